// Frame queue

module rob_frame_queue (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 request_valid,
  input  logic [1:0]           request_ring,
  input  logic [47:0]          request_addr,
  input  logic [12:0]          request_len,

  input  logic [3:0]           ring_enable,
  input  logic [3:0]           split_busy,

  output logic [3:0]           load,
  output logic [3:0]           pending,
  output logic [3:0][41:0]     head_block,
  output logic [3:0]           head_first_half,
  output logic [3:0][4:0]      head_offset,
  output logic [3:0][4:0]      head_keep,
  output logic [3:0][6:0]      head_reads,
  output logic [3:0]           head_last_half,
  output logic [3:0]           head_extra,

  output logic [3:0]           credit
);

  localparam int ENTRY_BITS = 42 + 1 + 5 + 5 + 7 + 1 + 1;

  logic [12:0] length_less;
  logic arrival_valid;
  logic [1:0] arrival_ring;
  logic [47:0] arrival_addr;
  logic [12:0] arrival_length_less;
  logic block_carry;
  logic half_carry;
  logic lane_carry;
  logic [6:0] blocks_plus_one;
  logic [6:0] blocks_plus_two;
  logic [ENTRY_BITS-1:0] request_entry;
  logic [3:0][1:0][ENTRY_BITS-1:0] entry;
  logic [3:0][1:0] count;
  logic [3:0] push;

  // Carry into one bit of a 6-bit sum as an OR of generate terms
  function automatic logic carry_into(input logic [5:0] a, input logic [5:0] b, input int position);
    logic [5:0] generate_bits;
    logic [5:0] propagate_bits;
    logic [5:0] between;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    carry_into = 1'b0;
    for (int j = 0; j < position; j++) begin
      between = 6'(((1 << position) - 1) & ~((1 << (j + 1)) - 1));
      carry_into = carry_into | (generate_bits[j] && &(propagate_bits | ~between));
    end
  endfunction

  // Take one from the length
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      length_less[i] = request_len[i] ^ ~|(request_len & 13'((1 << i) - 1));
    end
  end

  // Derive the frame geometry in the second cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= request_valid;
    end
    arrival_ring <= request_ring;
    arrival_addr <= request_addr;
    arrival_length_less <= length_less;
  end

  assign block_carry = carry_into(arrival_addr[5:0], arrival_length_less[5:0], 6);
  assign half_carry = carry_into(arrival_addr[5:0], arrival_length_less[5:0], 5);
  assign lane_carry = carry_into({1'b0, arrival_addr[4:0]}, {1'b0, arrival_length_less[4:0]}, 5);
  assign blocks_plus_one = arrival_length_less[12:6] + 7'd1;
  assign blocks_plus_two = arrival_length_less[12:6] + 7'd2;

  assign request_entry = {
    arrival_addr[47:6],
    arrival_addr[5],
    arrival_addr[4:0],
    arrival_length_less[4:0],
    block_carry ? blocks_plus_two : blocks_plus_one,
    arrival_addr[5] ^ arrival_length_less[5] ^ half_carry,
    arrival_addr[4:0] != 5'd0 && !lane_carry
  };

  // Dequeue into a free split state of an enabled ring
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      pending[r] = ring_enable[r] && count[r] != 2'd0;
      load[r] = pending[r] && !split_busy[r];
      {head_block[r], head_first_half[r], head_offset[r], head_keep[r], head_reads[r], head_last_half[r], head_extra[r]} = entry[r][0];
    end
  end

  // Credits keep a ring's queue from overflowing
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      push[r] = arrival_valid && arrival_ring == 2'(r) && count[r] != 2'd2;
    end
  end

  // Two entries per ring
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst) begin
        count[r] <= 2'd0;
      end else begin
        count[r] <= count[r] + 2'(push[r]) - 2'(load[r]);
      end
      if (load[r]) begin
        entry[r][0] <= entry[r][1];
      end
      if (push[r] && (count[r] == 2'd0 || (count[r] == 2'd1 && load[r]))) begin
        entry[r][0] <= request_entry;
      end else if (push[r]) begin
        entry[r][1] <= request_entry;
      end
    end
  end

  // Return a frame credit per dequeue
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
    end else begin
      credit <= load;
    end
  end

endmodule
