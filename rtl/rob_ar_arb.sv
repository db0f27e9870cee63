// Read-request arbiter

module rob_ar_arb (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_open,
  input  logic             scan_en,

  // Read requests from the spine
  input  logic [7:0]       rdq_valid,
  input  logic [7:0][5:0]  rdq_tag,
  input  logic [7:0][41:0] rdq_addr,
  output logic [7:0]       rdq_credit,

  // AXI4 read address
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [8:0]       m_axi_arid,
  output logic [47:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 6 + 42;

  logic [7:0][DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [7:0][DEPTH-1:0] entry_write;
  logic [7:0][DEPTH-1:0] entry_clk;
  logic [7:0][3:0] write_ptr;
  logic [7:0][3:0] read_ptr;
  logic [7:0] nonempty;
  logic [7:0][ENTRY_BITS-1:0] head;
  logic [7:0] mask_q;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [7:0] pick;
  logic [7:0] pop;
  logic load;
  logic [2:0] pick_slice;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic arvalid_q;
  logic [8:0] arid_q;
  logic [41:0] block_q;

  // Write each slice's queue through one clock gate per entry
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_write[s][e] = rdq_valid[s] && write_ptr[s][2:0] == 3'(e);
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_queue
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[s][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[s][e])
      );

      logic [ENTRY_BITS-1:0] value;

      always_ff @(posedge entry_clk[s][e]) begin
        value <= {rdq_tag[s], rdq_addr[s]};
      end

      assign entry[s][e] = value;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst) begin
        write_ptr[s] <= '0;
        read_ptr[s] <= '0;
      end else begin
        if (rdq_valid[s]) begin
          write_ptr[s] <= write_ptr[s] + 4'd1;
        end
        if (pop[s]) begin
          read_ptr[s] <= read_ptr[s] + 4'd1;
        end
      end
    end
  end

  // Read the queue heads
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      nonempty[s] = write_ptr[s] != read_ptr[s];
      head[s] = entry[s][read_ptr[s][2:0]];
    end
  end

  // Pick round robin, starting above the last slice served
  assign masked = nonempty & mask_q;
  assign candidates = masked != '0 ? masked : nonempty;
  assign pick = candidates & (~candidates + 8'd1);
  assign load = !arvalid_q || (m_axi_arready && port_open);
  assign pop = load ? pick : '0;

  always_comb begin
    pick_slice = '0;
    pick_entry = '0;
    for (int s = 0; s < 8; s++) begin
      pick_slice = pick_slice | (pick[s] ? 3'(s) : 3'd0);
      pick_entry = pick_entry | (pick[s] ? head[s] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_q <= '0;
      arvalid_q <= 1'b0;
      rdq_credit <= '0;
    end else begin
      rdq_credit <= pop;
      if (load) begin
        arvalid_q <= nonempty != '0;
      end
      if (pop != '0) begin
        mask_q <= ~(pick | (pick - 8'd1));
      end
    end
  end

  // Load the address register
  always_ff @(posedge clk) begin
    if (load) begin
      arid_q <= {pick_slice, pick_entry[47:42]};
      block_q <= pick_entry[41:0];
    end
  end

  assign m_axi_arvalid = arvalid_q && port_open;
  assign m_axi_arid = arid_q;
  assign m_axi_araddr = {block_q, 6'd0};
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

endmodule
