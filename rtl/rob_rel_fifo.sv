// Release FIFO and stream output

module rob_rel_fifo (
  input  logic                clk,
  input  logic                rst,
  input  logic                port_open,
  input  logic                scan_en,

  // Merged beats from the mid-strip and pad stages
  input  logic [2:0]          in_valid,
  input  logic [2:0][4:0]     in_ring,
  input  logic [2:0][255:0]   in_data,
  input  logic [2:0][31:0]    in_keep,
  input  logic [2:0]          in_last,
  input  logic [2:0]          in_err,

  // Room and charges for the deficit round robin
  input  logic                grant_any,
  output logic                room,
  output logic                charge_valid,
  output logic [4:0]          charge_ring,
  output logic [5:0]          charge_bytes,

  // Release stream
  output logic                rel_tvalid,
  input  logic                rel_tready,
  output logic [255:0]        rel_tdata,
  output logic [31:0]         rel_tkeep,
  output logic                rel_tlast,
  output logic [4:0]          rel_tdest,
  output logic                rel_tuser,

  // Error frames for the register clock
  input  logic                reg_phase,
  output logic [1:0]          err_delta
);

  localparam int DEPTH = 7;
  localparam int ENTRY_BITS = 5 + 1 + 1 + 5 + 256;

  logic                  arrive;
  logic [4:0]            arrive_ring;
  logic [255:0]          arrive_data;
  logic [31:0]           arrive_keep;
  logic                  arrive_last;
  logic                  arrive_err;
  logic [4:0]            arrive_lane;
  logic [32:0]           keep_edge;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]      entry_write;
  logic [DEPTH-1:0]      entry_clk;
  logic [2:0]            write_ptr;
  logic [2:0]            read_ptr;
  logic [2:0]            fill;
  logic                  empty;
  logic [ENTRY_BITS-1:0] head;
  logic [4:0]            head_lane;
  logic [31:0]           head_keep;

  logic                  out_valid_q;
  logic [255:0]          out_data_q;
  logic [31:0]           out_keep_q;
  logic                  out_last_q;
  logic [4:0]            out_dest_q;
  logic                  out_user_q;
  logic                  pop;
  logic                  load;
  logic                  take_head;
  logic                  bypass;
  logic                  push;

  logic [3:0]            outstanding;
  logic                  error_event_q;
  logic                  error_held_q;

  // Merge the three stages
  always_comb begin
    arrive_ring = '0;
    arrive_data = '0;
    arrive_keep = '0;
    arrive_last = 1'b0;
    arrive_err = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (in_valid[i]) begin
        arrive_ring = arrive_ring | in_ring[i];
        arrive_data = arrive_data | in_data[i];
        arrive_keep = arrive_keep | in_keep[i];
        arrive_last = arrive_last | in_last[i];
        arrive_err = arrive_err | in_err[i];
      end
    end
  end

  assign arrive = in_valid != '0;

  // Encode the last lane of a keep that fills from lane 0
  assign keep_edge = {1'b0, arrive_keep} & ~{2'b00, arrive_keep[31:1]};

  always_comb begin
    arrive_lane = '0;
    for (int i = 0; i < 32; i++) begin
      arrive_lane = arrive_lane | (keep_edge[i] ? 5'(i) : 5'd0);
    end
  end

  // Charge each beat's bytes to its ring
  always_ff @(posedge clk) begin
    if (rst) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    charge_ring <= arrive_ring;
    charge_bytes <= {1'b0, arrive_lane} + 6'd1;
  end

  // Route arrivals around the FIFO when it is empty
  assign pop = out_valid_q && port_open && rel_tready;
  assign load = !out_valid_q || pop;
  assign empty = fill == 3'd0;
  assign take_head = load && !empty;
  assign bypass = load && empty && arrive;
  assign push = arrive && !bypass;

  // Write entries through one clock gate each
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_write[e] = push && write_ptr == 3'(e);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= {arrive_ring, arrive_last, arrive_err, arrive_lane, arrive_data};
    end

    assign entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == 3'(DEPTH - 1) ? 3'd0 : write_ptr + 3'd1;
      end
      if (take_head) begin
        read_ptr <= read_ptr == 3'(DEPTH - 1) ? 3'd0 : read_ptr + 3'd1;
      end
      fill <= fill + 3'(push) - 3'(take_head);
    end
  end

  // Expand the stored lane count back into a keep
  assign head = entry[read_ptr];
  assign head_lane = head[260:256];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      head_keep[i] = 5'(i) <= head_lane;
    end
  end

  // Load the stream output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= !empty || arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (!empty) begin
        out_data_q <= head[255:0];
        out_keep_q <= head_keep;
        out_last_q <= head[262];
        out_user_q <= head[261] && head[262];
        out_dest_q <= head[267:263];
      end else begin
        out_data_q <= arrive_data;
        out_keep_q <= arrive_keep;
        out_last_q <= arrive_last;
        out_user_q <= arrive_err && arrive_last;
        out_dest_q <= arrive_ring;
      end
    end
  end

  assign rel_tvalid = out_valid_q && port_open;
  assign rel_tdata = out_data_q;
  assign rel_tkeep = out_keep_q;
  assign rel_tlast = out_last_q;
  assign rel_tdest = out_dest_q;
  assign rel_tuser = out_user_q;

  // Count beats granted and not yet taken; room covers every beat in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(grant_any) - 4'(pop);
    end
  end

  assign room = (grant_any ? outstanding <= 4'd6 : outstanding <= 4'd7) || (rel_tready && port_open);

  // Sum the error frames of both core cycles in each register cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      error_event_q <= 1'b0;
      error_held_q <= 1'b0;
    end else begin
      error_event_q <= pop && out_last_q && out_user_q;
      if (!reg_phase) begin
        error_held_q <= error_event_q;
      end
    end
  end

  assign err_delta = 2'(error_held_q) + 2'(error_event_q);

endmodule
