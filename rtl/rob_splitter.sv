// Frame splitter

module rob_splitter #(
  parameter int TAG_BITS    = 6,
  parameter int RDQ_CREDITS = 8
) (
  input  logic                clk,
  input  logic                rst,

  // Frame queue heads
  input  logic [3:0]          load,
  input  logic [3:0]          pending,
  input  logic [3:0][41:0]    head_block,
  input  logic [3:0]          head_first_half,
  input  logic [3:0][4:0]     head_offset,
  input  logic [3:0][4:0]     head_keep,
  input  logic [3:0][6:0]     head_reads,
  input  logic [3:0]          head_last_half,
  input  logic [3:0]          head_extra,
  output logic [3:0]          busy,

  // Tag pool
  input  logic [TAG_BITS:0]   free_count,
  input  logic [TAG_BITS-1:0] allocate_tag,
  output logic                allocate,
  input  logic                free_valid,
  input  logic [TAG_BITS-1:0] free_tag,

  // Read requests
  input  logic                read_credit,
  output logic                request_valid,
  output logic [TAG_BITS-1:0] request_tag,
  output logic [41:0]         request_addr,

  // Slot table entry and link
  output logic [1:0]          request_ring,
  output logic [4:0]          request_offset,
  output logic [4:0]          request_keep,
  output logic [5:0]          request_flags,
  output logic                link_prev_valid,
  output logic [TAG_BITS-1:0] link_prev
);

  localparam int CREDIT_BITS = $clog2(RDQ_CREDITS + 1);

  logic [3:0][41:0] block;
  logic [3:0][6:0] reads_left;
  logic [3:0] first;
  logic [3:0] first_half;
  logic [3:0][4:0] offset;
  logic [3:0][4:0] keep;
  logic [3:0] last_half;
  logic [3:0] extra;
  logic [3:0][TAG_BITS-1:0] tail;
  logic [3:0] tail_valid;
  logic [CREDIT_BITS-1:0] credits;
  logic [1:0] last_ring;

  logic [3:0][41:0] block_next;
  logic [3:0] needy;
  logic [3:0] needy_q;
  logic [3:0] eligible;
  logic [3:0] eligible_q;
  logic decide;
  logic needy_rose;
  logic [3:0] grant;
  logic [1:0] grant_ring;
  logic grant_end;
  logic [5:0] grant_flags;

  // Count the other rings that wait for their first tag
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      needy[r] = (busy[r] || pending[r]) && !tail_valid[r];
    end
    for (int r = 0; r < 4; r++) begin
      logic [TAG_BITS:0] others;
      others = '0;
      for (int o = 0; o < 4; o++) begin
        if (o != r) begin
          others = others + (TAG_BITS + 1)'(needy[o]);
        end
      end
      eligible[r] = busy[r] && free_count > others && credits != '0;
    end
  end

  // Evaluate the reservation rule in one cycle and allocate in the next.
  // A ring that turned needy in between cancels the allocation, so the rule holds exactly.
  assign needy_rose = |(needy & ~needy_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      decide <= 1'b0;
      eligible_q <= '0;
      needy_q <= '0;
    end else begin
      decide <= !decide;
      eligible_q <= eligible;
      needy_q <= needy;
    end
  end

  // Round robin over eligible rings
  always_comb begin
    grant = '0;
    grant_ring = '0;
    for (int i = 4; i >= 1; i--) begin
      logic [1:0] candidate;
      candidate = last_ring + 2'(i);
      if (eligible_q[candidate]) begin
        grant = 4'b0001 << candidate;
        grant_ring = candidate;
      end
    end
    if (!decide || needy_rose) begin
      grant = '0;
    end
    allocate = |grant;
  end

  // Increment each block address through a prefix tree of ones
  generate
    for (genvar r = 0; r < 4; r++) begin : g_increment
      logic [6:0][41:0] ones;
      assign ones[0] = block[r];
      for (genvar k = 0; k < 6; k++) begin : g_level
        for (genvar i = 0; i < 42; i++) begin : g_bit
          if (i >= (1 << k)) begin : g_pair
            assign ones[k + 1][i] = ones[k][i] & ones[k][i - (1 << k)];
          end else begin : g_pass
            assign ones[k + 1][i] = ones[k][i];
          end
        end
      end
      assign block_next[r] = block[r] ^ {ones[6][40:0], 1'b1};
    end
  endgenerate

  // Flags of the tag taken now
  assign grant_end = reads_left[grant_ring] == 7'd1;
  assign grant_flags = {
    offset[grant_ring] != 5'd0,
    extra[grant_ring],
    !(grant_end && !last_half[grant_ring]),
    !(first[grant_ring] && first_half[grant_ring]),
    grant_end,
    first[grant_ring]
  };

  // Split state of each ring
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst) begin
        busy[r] <= 1'b0;
      end else if (load[r]) begin
        busy[r] <= 1'b1;
      end else if (grant[r] && reads_left[r] == 7'd1) begin
        busy[r] <= 1'b0;
      end
      if (load[r]) begin
        block[r] <= head_block[r];
        reads_left[r] <= head_reads[r];
        first[r] <= 1'b1;
        first_half[r] <= head_first_half[r];
        offset[r] <= head_offset[r];
        keep[r] <= head_keep[r];
        last_half[r] <= head_last_half[r];
        extra[r] <= head_extra[r];
      end else if (grant[r]) begin
        block[r] <= block_next[r];
        reads_left[r] <= reads_left[r] - 7'd1;
        first[r] <= 1'b0;
      end
    end
  end

  // Ring tails
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst) begin
        tail_valid[r] <= 1'b0;
      end else if (grant[r]) begin
        tail_valid[r] <= 1'b1;
      end else if (free_valid && free_tag == tail[r]) begin
        tail_valid[r] <= 1'b0;
      end
      if (grant[r]) begin
        tail[r] <= allocate_tag;
      end
    end
  end

  // Read-request credits and arbitration state
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(RDQ_CREDITS);
      last_ring <= 2'd3;
    end else begin
      if (allocate && !read_credit) begin
        credits <= credits - CREDIT_BITS'(1);
      end else if (read_credit && !allocate) begin
        credits <= credits + CREDIT_BITS'(1);
      end
      if (allocate) begin
        last_ring <= grant_ring;
      end
    end
  end

  // Register the read request and the table update
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= allocate;
    end
    if (allocate) begin
      request_tag <= allocate_tag;
      request_addr <= block[grant_ring];
      request_ring <= grant_ring;
      request_offset <= offset[grant_ring];
      request_keep <= keep[grant_ring];
      request_flags <= grant_flags;
      link_prev_valid <= tail_valid[grant_ring];
      link_prev <= tail[grant_ring];
    end
  end

endmodule
