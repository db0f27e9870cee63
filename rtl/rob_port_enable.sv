// Port enable after reset

module rob_port_enable #(
  parameter int DELAY = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  output logic open
);

  localparam int COUNT_BITS = $clog2(DELAY + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic open_q;

  // Count cycles once both resets have ended
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      count_q <= '0;
      open_q <= 1'b0;
    end else if (!open_q) begin
      count_q <= count_q + 1'b1;
      open_q <= count_q == COUNT_BITS'(DELAY - 1);
    end
  end

  // Close at once on the port's own reset copy
  assign open = open_q && !port_rst;

endmodule
