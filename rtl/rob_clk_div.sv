// Register clock divider

module rob_clk_div (
  input  logic clk,
  input  logic core_rst,
  input  logic reg_rst,
  input  logic test_mode,
  output logic reg_clk,
  output logic phase
);

  logic phase_q;

  // Toggle the phase, hold it only while both domains are in reset
  always_ff @(posedge clk) begin
    if (core_rst && reg_rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // Pass every second core edge
  rob_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (test_mode),
    .gated_clk   (reg_clk)
  );

  assign phase = phase_q;

endmodule
