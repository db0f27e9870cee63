// Reset synchronizer

module rob_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stage;

  // Assert at once, release after two edges. The flops are kept because
  // synthesis would otherwise merge a copy that serves the other end of the strip.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign rst = stage[1];

endmodule
