// Control and status registers

module rob_regs (
  input  logic              clk,
  input  logic              rst,

  // AXI4-Lite slave
  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [11:0]       s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  // Core-clock side
  input  logic [1:0]        err_delta,
  output logic [31:0]       ring_enable,
  output logic [31:0][12:0] quantum
);

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        write;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [31:0] enable_merged;
  logic [12:0] quantum_merged;
  logic [12:0] quantum_written;
  logic [15:0] err_count;
  logic [16:0] err_sum;

  // Hold the write address and data until both are present
  assign write = aw_held && w_held && !bvalid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
      end else if (write) begin
        aw_held <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held <= 1'b1;
      end else if (write) begin
        w_held <= 1'b0;
      end
      if (write) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (write) begin
      bresp_q <= write_mapped ? OKAY : SLVERR;
    end
  end

  assign s_axil_awready = !aw_held && !rst;
  assign s_axil_wready = !w_held && !rst;
  assign s_axil_bvalid = bvalid_q && !rst;
  assign s_axil_bresp = bresp_q;

  // Decode the write
  assign write_mapped = aw_word <= 10'd2 || aw_word[9:5] == 5'b00010;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      enable_merged[8*b +: 8] = w_strb[b] ? w_data[8*b +: 8] : ring_enable[8*b +: 8];
    end
    quantum_merged[7:0] = w_strb[0] ? w_data[7:0] : quantum[aw_word[4:0]][7:0];
    quantum_merged[12:8] = w_strb[1] ? w_data[12:8] : quantum[aw_word[4:0]][12:8];
    quantum_written = quantum_merged < 13'd32 ? 13'd32 : quantum_merged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_enable <= '1;
      for (int r = 0; r < 32; r++) begin
        quantum[r] <= 13'h200;
      end
    end else if (write) begin
      if (aw_word == 10'd1) begin
        ring_enable <= enable_merged;
      end
      for (int r = 0; r < 32; r++) begin
        if (aw_word == 10'(64 + r)) begin
          quantum[r] <= quantum_written;
        end
      end
    end
  end

  // Count error frames from the core clock, saturating; a write clears first
  assign err_sum = {1'b0, (write && aw_word == 10'd2) ? 16'd0 : err_count} + {15'd0, err_delta};

  always_ff @(posedge clk) begin
    if (rst) begin
      err_count <= '0;
    end else begin
      err_count <= err_sum[16] ? 16'hFFFF : err_sum[15:0];
    end
  end

  // Serve one read at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_held <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held <= 1'b1;
      end else if (!rvalid_q) begin
        ar_held <= 1'b0;
      end
      if (ar_held && !rvalid_q) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_word <= s_axil_araddr[11:2];
    end
    if (ar_held && !rvalid_q) begin
      rdata_q <= read_value;
      rresp_q <= read_mapped ? OKAY : SLVERR;
    end
  end

  assign read_mapped = ar_word <= 10'd2 || ar_word[9:5] == 5'b00010;

  always_comb begin
    read_value = '0;
    if (ar_word == 10'd0) begin
      read_value = ID_VALUE;
    end
    if (ar_word == 10'd1) begin
      read_value = ring_enable;
    end
    if (ar_word == 10'd2) begin
      read_value = {16'd0, err_count};
    end
    if (ar_word[9:5] == 5'b00010) begin
      read_value = {19'd0, quantum[ar_word[4:0]]};
    end
  end

  assign s_axil_arready = !ar_held && !rvalid_q && !rst;

  // Byte offsets within a word select the whole word
  // verilator lint_off UNUSEDSIGNAL
  logic unused_offset;
  assign unused_offset = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};
  // verilator lint_on UNUSEDSIGNAL
  assign s_axil_rvalid = rvalid_q && !rst;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

endmodule
