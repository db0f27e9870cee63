// Completion router

module rob_cpl_router (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_open,

  // AXI4 read data
  input  logic         m_axi_rvalid,
  input  logic [8:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // Completion spine, one valid per slice
  output logic [7:0]   cpl_valid,
  output logic [5:0]   cpl_tag,
  output logic         cpl_beat,
  output logic         cpl_err,
  output logic [255:0] cpl_data
);

  logic         valid_q;
  logic [8:0]   id_q;
  logic [255:0] data_q;
  logic [1:0]   resp_q;
  logic         last_q;

  // Take every beat offered while the port is open
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= m_axi_rvalid && port_open;
    end
  end

  always_ff @(posedge clk) begin
    id_q <= m_axi_rid;
    data_q <= m_axi_rdata;
    resp_q <= m_axi_rresp;
    last_q <= m_axi_rlast;
  end

  // Steer by the slice field of the ID
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      cpl_valid[s] = valid_q && id_q[8:6] == 3'(s);
    end
  end

  assign cpl_tag = id_q[5:0];
  assign cpl_beat = last_q;
  assign cpl_err = resp_q != 2'b00;
  assign cpl_data = data_q;

endmodule
