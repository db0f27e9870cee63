// Clock gate

module rob_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the kit's integrated gate so that timing sees a clock gating check
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
