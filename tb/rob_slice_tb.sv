// Slice port testbench

`timescale 1ns/1ps

module rob_slice_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 64;

  real period_ns;
  int  errors;
  int  cycle;

  logic         clk;
  logic         rst;
  logic [3:0]   ring_enable;
  logic         frq_valid;
  logic [1:0]   frq_ring;
  logic [47:0]  frq_addr;
  logic [12:0]  frq_len;
  logic [3:0]   frq_credit;
  logic         rdq_valid;
  logic [5:0]   rdq_tag;
  logic [41:0]  rdq_addr;
  logic         rdq_credit;
  logic         cpl_valid;
  logic [5:0]   cpl_tag;
  logic         cpl_beat;
  logic         cpl_err;
  logic [255:0] cpl_data;
  logic [3:0]   crd_beat;
  logic         crd_readahead;
  logic         gnt_valid;
  logic [1:0]   gnt_ring;
  logic         rls_valid;
  logic [1:0]   rls_ring;
  logic [255:0] rls_data;
  logic [31:0]  rls_keep;
  logic         rls_last;
  logic         rls_err;
  logic [7:0]   scan_out;

  rob_slice dut (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .ring_enable   (ring_enable),
    .frq_valid     (frq_valid),
    .frq_ring      (frq_ring),
    .frq_addr      (frq_addr),
    .frq_len       (frq_len),
    .frq_credit    (frq_credit),
    .rdq_valid     (rdq_valid),
    .rdq_tag       (rdq_tag),
    .rdq_addr      (rdq_addr),
    .rdq_credit    (rdq_credit),
    .cpl_valid     (cpl_valid),
    .cpl_tag       (cpl_tag),
    .cpl_beat      (cpl_beat),
    .cpl_err       (cpl_err),
    .cpl_data      (cpl_data),
    .crd_beat      (crd_beat),
    .crd_readahead (crd_readahead),
    .gnt_valid     (gnt_valid),
    .gnt_ring      (gnt_ring),
    .rls_valid     (rls_valid),
    .rls_ring      (rls_ring),
    .rls_data      (rls_data),
    .rls_keep      (rls_keep),
    .rls_last      (rls_last),
    .rls_err       (rls_err)
  );

  // Check the pulses and flags that must be low with nothing to send. TLAST
  // and the error flag travel with a release beat only, so they are judged
  // in every cycle, valid or not.
  task automatic check_quiet(string when);
    if ({frq_credit, rdq_valid, crd_beat, crd_readahead, rls_valid, rls_last, rls_err} !== '0) begin
      errors++;
      if (errors <= 10)
        $display("ERROR cycle %0d %s: frq_credit %b rdq_valid %b crd_beat %b crd_readahead %b rls_valid %b rls_last %b rls_err %b",
                 cycle, when, frq_credit, rdq_valid, crd_beat, crd_readahead, rls_valid, rls_last, rls_err);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    errors = 0;
    cycle = 0;
    clk = 1'b0;
    rst = 1'b1;
    ring_enable = 4'hF;
    frq_valid = 1'b0;
    frq_ring = '0;
    frq_addr = '0;
    frq_len = '0;
    rdq_credit = 1'b0;
    cpl_valid = 1'b0;
    cpl_tag = '0;
    cpl_beat = 1'b0;
    cpl_err = 1'b0;
    cpl_data = '0;
    gnt_valid = 1'b0;
    gnt_ring = '0;
  end

  initial begin
    #(1.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Hold the reset, then idle, and sample at each falling edge
  initial begin
    $display("rob_slice_tb: idle slice, clock period %0.4f ns", period_ns);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      cycle++;
      if (cycle > SETTLE_CYCLES) check_quiet("in reset");
    end
    rst = 1'b0;
    $display("rob_slice_tb: reset released at cycle %0d", cycle);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_quiet("idle after reset");
    end
    $display("rob_slice_tb: %0d cycles, %0d errors", cycle, errors);
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(period_ns * 1000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
