// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 69;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 5.0;
  localparam int LEAD = 16;
  localparam int BURST = 48;
  localparam int TAIL = 64;
  localparam int MAX_CYCLES = 16384;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                expected [0:CHAINS-1];
  logic [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  int                cycles;
  int                passed;
  int                failed;

`ifdef SCAN_TOP
  // Hold both resets and every functional input low
  rob_top dut (
    .core_clk       (clk),
    .core_rst_n     (1'b0),
    .reg_rst_n      (1'b0),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .m_axi_rid      (9'd0),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_ring       (5'd0),
    .req_addr       (48'd0),
    .req_len        (13'd0),
    .req_credit_valid (),
    .req_credit_ring  (),
    .rel_tvalid     (),
    .rel_tready     (1'b0),
    .rel_tdata      (),
    .rel_tkeep      (),
    .rel_tlast      (),
    .rel_tdest      (),
    .rel_tuser      (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .reg_clk_phase  (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // Hold the reset and every functional input low
  rob_slice dut (
    .clk           (clk),
    .rst           (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ring_enable   (4'd0),
    .frq_valid     (1'b0),
    .frq_ring      (2'd0),
    .frq_addr      (48'd0),
    .frq_len       (13'd0),
    .frq_credit    (),
    .rdq_valid     (),
    .rdq_tag       (),
    .rdq_addr      (),
    .rdq_credit    (1'b0),
    .cpl_valid     (1'b0),
    .cpl_tag       (6'd0),
    .cpl_beat      (1'b0),
    .cpl_err       (1'b0),
    .cpl_data      (256'd0),
    .crd_beat      (),
    .crd_readahead (),
    .gnt_valid     (1'b0),
    .gnt_ring      (2'd0),
    .rls_valid     (),
    .rls_ring      (),
    .rls_data      (),
    .rls_keep      (),
    .rls_last      (),
    .rls_err       ()
  );
`endif

  // Bit s of the stream shifted into one chain: zeros, a burst, then ones.
  // The burst holds every transition (0011), the chain number and a
  // pseudo-random tail, so that a chain swapped with another or shifted by
  // one position cannot match.
  function automatic logic stream_bit(input int chain, input int s);
    logic [15:0] lfsr;
    int          k;
    if (s < LEAD) begin
      return 1'b0;
    end
    if (s >= LEAD + BURST) begin
      return 1'b1;
    end
    k = s - LEAD;
    if (k < 4) begin
      return k >= 2;
    end
    if (k < 12) begin
      return chain[11 - k];
    end
    lfsr = 16'hACE1 ^ 16'(chain * 40503);
    for (int i = 12; i <= k; i++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    return lfsr[0];
  endfunction

  function automatic string polarity_name(input logic polarity);
    if (polarity) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // Compare one chain's output with its input delayed by a length and
  // inverted by a polarity, from the cycle where the first input bit
  // reaches the output
  function automatic bit aligned(input int chain, input int length, input logic polarity);
    for (int s = length; s < cycles; s++) begin
      if (observed[s][chain] !== (stream_bit(chain, s - length) ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string lengths_file;
    int    longest;
    int    found;
    int    measured;
    logic  measured_polarity;
    logic  polarity;
    int    ones;
    int    unknown;

    // Read the chain lengths of the chain table
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan: FAIL no +lengths file given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
    end
    $readmemh(lengths_file, expected);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected[c] <= 0) begin
        $display("scan: FAIL chain %0d has no length in %s", c, lengths_file);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      longest = (expected[c] > longest) ? expected[c] : longest;
    end
    cycles = LEAD + BURST + longest + longest / 4 + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL %0d cycles needed, the testbench holds %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles with scan_en = 1 and test_mode = 1",
             CHAINS, longest, cycles);

    // Shift: sample before each rising edge, then present the next bit
    for (int s = 0; s < cycles; s++) begin
      #(PERIOD_NS / 4);
      observed[s] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream_bit(c, s);
      end
      #(PERIOD_NS / 4) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      if (s % 500 == 499) begin
        $display("scan: %0d cycles shifted", s + 1);
      end
    end

    // Judge each chain at its table length, then search for the length it has
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      polarity = 1'(expected[c] % 2);
      if (aligned(c, expected[c], polarity)) begin
        $display("scan: chain %0d PASS %0d flops measured, %0d in the table, output %s",
                 c, expected[c], expected[c], polarity_name(polarity));
        passed++;
        continue;
      end
      found = 0;
      measured = -1;
      measured_polarity = 1'b0;
      for (int length = 0; length <= cycles - LEAD - BURST - TAIL; length++) begin
        for (int p = 0; p < 2; p++) begin
          if (aligned(c, length, 1'(p))) begin
            found++;
            measured = length;
            measured_polarity = 1'(p);
          end
        end
      end
      if (found == 1) begin
        $display("scan: chain %0d FAIL %0d flops measured with output %s, %0d in the table (output %s)",
                 c, measured, polarity_name(measured_polarity), expected[c], polarity_name(polarity));
      end else begin
        ones = 0;
        unknown = 0;
        for (int s = cycles / 2; s < cycles; s++) begin
          if (observed[s][c] === 1'b1) begin
            ones++;
          end else if (observed[s][c] !== 1'b0) begin
            unknown++;
          end
        end
        $display("scan: chain %0d FAIL no single length found (%0d found), %0d flops in the table; last %0d samples: %0d ones, %0d unknown",
                 c, found, expected[c], cycles - cycles / 2, ones, unknown);
      end
      failed++;
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
