// Spine station

module rob_spine_station #(
  parameter int PAIR = 0
) (
  input  logic                                clk,

  // Reset pipeline
  input  logic                                rst_in,
  output logic                                rst_out,

  // Completions, eastbound, slices 2*PAIR and up
  input  logic [7-2*PAIR:0]                   cpl_in_valid,
  input  logic [5:0]                          cpl_in_tag,
  input  logic                                cpl_in_beat,
  input  logic                                cpl_in_err,
  input  logic [255:0]                        cpl_in_data,
  output logic [7-2*PAIR:0]                   cpl_out_valid,
  output logic [5:0]                          cpl_out_tag,
  output logic                                cpl_out_beat,
  output logic                                cpl_out_err,
  output logic [255:0]                        cpl_out_data,

  // Read-request credits, eastbound, slices 2*PAIR and up
  input  logic [7-2*PAIR:0]                   rdq_credit_in,
  output logic [7-2*PAIR:0]                   rdq_credit_out,

  // Read requests, westbound, slices 2*PAIR and up
  input  logic [7-2*PAIR:0]                   rdq_in_valid,
  input  logic [7-2*PAIR:0][5:0]              rdq_in_tag,
  input  logic [7-2*PAIR:0][41:0]             rdq_in_addr,
  output logic [7-2*PAIR:0]                   rdq_out_valid,
  output logic [7-2*PAIR:0][5:0]              rdq_out_tag,
  output logic [7-2*PAIR:0][41:0]             rdq_out_addr,

  // Frame requests, westbound, slices up to 2*PAIR+1
  input  logic [2*PAIR+1:0]                   frq_in_valid,
  input  logic [1:0]                          frq_in_ring,
  input  logic [47:0]                         frq_in_addr,
  input  logic [12:0]                         frq_in_len,
  output logic [2*PAIR+1:0]                   frq_out_valid,
  output logic [1:0]                          frq_out_ring,
  output logic [47:0]                         frq_out_addr,
  output logic [12:0]                         frq_out_len,

  // Ring enables, westbound, slices up to 2*PAIR+1
  input  logic [2*PAIR+1:0][3:0]              ring_enable_in,
  output logic [2*PAIR+1:0][3:0]              ring_enable_out,

  // Slice credits, eastbound, slices up to 2*PAIR+1
  input  logic [2*PAIR+1:0][3:0]              crd_in_beat,
  input  logic [2*PAIR+1:0]                   crd_in_readahead,
  input  logic [2*PAIR+1:0][3:0]              frq_credit_in,
  output logic [2*PAIR+1:0][3:0]              crd_out_beat,
  output logic [2*PAIR+1:0]                   crd_out_readahead,
  output logic [2*PAIR+1:0][3:0]              frq_credit_out
);

  // Pipeline the reset
  always_ff @(posedge clk) begin
    rst_out <= rst_in;
  end

  // Register valid and credit bits with the local reset copy
  always_ff @(posedge clk) begin
    if (rst_out) begin
      cpl_out_valid <= '0;
      rdq_credit_out <= '0;
      rdq_out_valid <= '0;
      frq_out_valid <= '0;
      crd_out_beat <= '0;
      crd_out_readahead <= '0;
      frq_credit_out <= '0;
    end else begin
      cpl_out_valid <= cpl_in_valid;
      rdq_credit_out <= rdq_credit_in;
      rdq_out_valid <= rdq_in_valid;
      frq_out_valid <= frq_in_valid;
      crd_out_beat <= crd_in_beat;
      crd_out_readahead <= crd_in_readahead;
      frq_credit_out <= frq_credit_in;
    end
  end

  // Register payloads without reset
  always_ff @(posedge clk) begin
    cpl_out_tag <= cpl_in_tag;
    cpl_out_beat <= cpl_in_beat;
    cpl_out_err <= cpl_in_err;
    cpl_out_data <= cpl_in_data;
    rdq_out_tag <= rdq_in_tag;
    rdq_out_addr <= rdq_in_addr;
    frq_out_ring <= frq_in_ring;
    frq_out_addr <= frq_in_addr;
    frq_out_len <= frq_in_len;
    ring_enable_out <= ring_enable_in;
  end

endmodule
