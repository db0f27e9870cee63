// Release merge stage

module rob_rel_mux #(
  parameter int SOURCES = 2,
  parameter int FIRST_SLICE = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  // Grants toward the slices
  input  logic [SOURCES-1:0]         gnt_in_valid,
  input  logic [SOURCES-1:0][1:0]    gnt_in_ring,
  output logic [SOURCES-1:0]         gnt_out_valid,
  output logic [SOURCES-1:0][1:0]    gnt_out_ring,

  // Release beats from the slices
  input  logic [SOURCES-1:0]         rls_valid,
  input  logic [SOURCES-1:0][1:0]    rls_ring,
  input  logic [SOURCES-1:0][255:0]  rls_data,
  input  logic [SOURCES-1:0][31:0]   rls_keep,
  input  logic [SOURCES-1:0]         rls_last,
  input  logic [SOURCES-1:0]         rls_err,

  // Merged release beat
  output logic                       out_valid,
  output logic [4:0]                 out_ring,
  output logic [255:0]               out_data,
  output logic [31:0]                out_keep,
  output logic                       out_last,
  output logic                       out_err
);

  logic [4:0]   ring;
  logic [255:0] data;
  logic [31:0]  keep;
  logic         last;
  logic         err;

  // Register the grants once on their way west
  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_out_valid <= '0;
    end else begin
      gnt_out_valid <= gnt_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    gnt_out_ring <= gnt_in_ring;
  end

  // Merge the beats; the fixed grant schedule allows at most one per cycle
  always_comb begin
    ring = '0;
    data = '0;
    keep = '0;
    last = 1'b0;
    err = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      if (rls_valid[i]) begin
        ring = ring | {rls_ring[i], 3'(FIRST_SLICE + i)};
        data = data | rls_data[i];
        keep = keep | rls_keep[i];
        last = last | rls_last[i];
        err = err | rls_err[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rls_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    out_ring <= ring;
    out_data <= data;
    out_keep <= keep;
    out_last <= last;
    out_err <= err;
  end

endmodule
