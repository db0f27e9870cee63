// Slice boundary probe

`timescale 1ns/1ps

module rob_fourstate_slice_probe #(
  parameter integer SLICE = 0
) (
  input wire         clk,
  input wire [63:0]  cycle,
  input wire         rst,
  input wire [7:0]   scan_out,
  input wire [3:0]   frq_credit,
  input wire         rdq_valid,
  input wire [5:0]   rdq_tag,
  input wire [3:0]   crd_beat,
  input wire         crd_readahead,
  input wire         rls_valid,
  input wire [1:0]   rls_ring,
  input wire [31:0]  rls_keep,
  input wire         rls_last,
  input wire         rls_err
);

  // The slice registers its reset at the port, and its output registers take it one edge later
  localparam integer ACT_EDGES = 2;

  integer armed_edges;
  integer unknown_count;
  integer checked_cycles;
  integer reported;

  initial begin
    armed_edges = 0;
    unknown_count = 0;
    checked_cycles = 0;
    reported = 0;
  end

  // Arm once the first reset has reached the port register
  always @(posedge clk) begin
    if (armed_edges > 0 && armed_edges < ACT_EDGES) begin
      armed_edges = armed_edges + 1;
    end else if (armed_edges == 0 && rst === 1'b1) begin
      armed_edges = 1;
    end
  end

  task check;
    input [8*24-1:0] name;
    input            value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown_count = unknown_count + 1;
        if (reported < 8) begin
          $display("fourstate: X on u_slice_%0d.%0s in cycle %0d", SLICE, name, cycle);
          reported = reported + 1;
        end
      end
    end
  endtask

  // Sample in the middle of every cycle
  always @(negedge clk) begin
    if (armed_edges >= ACT_EDGES) begin
      checked_cycles = checked_cycles + 1;
      check("scan_out", ^scan_out);
      check("frq_credit", ^frq_credit);
      check("rdq_valid", rdq_valid);
      check("crd_beat", ^crd_beat);
      check("crd_readahead", crd_readahead);
      check("rls_valid", rls_valid);
      if (rdq_valid === 1'b1) begin
        check("rdq_tag", ^rdq_tag);
      end
      if (rls_valid === 1'b1) begin
        check("rls_ring", ^rls_ring);
        check("rls_keep", ^rls_keep);
        check("rls_last", rls_last);
      end
      if (rls_valid === 1'b1 && rls_last === 1'b1) begin
        check("rls_err", rls_err);
      end
    end
  end

endmodule
