// Grant to first beat latency

`timescale 1ns/1ps

module rob_latency_tb;

  // Limits from the Enschede-ROB requirements (Targets) and specification (Release latency)
  localparam int LIMIT_CYCLES = 8;
  localparam int PLANNED_CYCLES = 7;

  localparam real PERIOD_NS = 0.8889;
  localparam int FABRIC_LATENCY = 12;
  localparam int FRAME_TIMEOUT = 2000;
  localparam int IDLE_CYCLES = 16;

  // Rings 0 to 7 cover every slice at local ring 0; the rest cover local rings 1 to 3
  localparam int MEASURED_RINGS = 11;
  localparam int RING_LIST [MEASURED_RINGS] = '{0, 1, 2, 3, 4, 5, 6, 7, 11, 22, 31};

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [8:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [8:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [4:0]   req_ring = '0;
  logic [47:0]  req_addr = '0;
  logic [12:0]  req_len = '0;
  logic         req_credit_valid;
  logic [4:0]   req_credit_ring;
  logic         rel_tvalid;
  logic         rel_tready = 1'b1;
  logic [255:0] rel_tdata;
  logic [31:0]  rel_tkeep;
  logic         rel_tlast;
  logic [4:0]   rel_tdest;
  logic         rel_tuser;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         reg_clk_phase;
  logic [68:0]  scan_out;

  always #(PERIOD_NS / 2.0) core_clk = !core_clk;

  rob_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_ring         (req_ring),
    .req_addr         (req_addr),
    .req_len          (req_len),
    .req_credit_valid (req_credit_valid),
    .req_credit_ring  (req_credit_ring),
    .rel_tvalid       (rel_tvalid),
    .rel_tready       (rel_tready),
    .rel_tdata        (rel_tdata),
    .rel_tkeep        (rel_tkeep),
    .rel_tlast        (rel_tlast),
    .rel_tdest        (rel_tdest),
    .rel_tuser        (rel_tuser),
    .s_axil_awaddr    (12'd0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (32'd0),
    .s_axil_wstrb     (4'd0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_araddr    (12'd0),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b1),
    .reg_clk_phase    (reg_clk_phase),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (69'd0),
    .scan_out         (scan_out)
  );

  // Memory contents seen by the fabric
  function automatic logic [7:0] memory_byte(input logic [47:0] address);
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ 8'h5A;
  endfunction

  longint cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Fabric: take every read and return both beats in order after a fixed delay
  typedef struct {
    logic [8:0]  id;
    logic [47:0] block;
    longint      due;
  } read_t;

  read_t reads [$];

  assign m_axi_arready = 1'b1;

  always @(posedge core_clk) begin
    if (m_axi_arvalid && m_axi_arready) begin
      if (m_axi_arlen != 8'd1 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1) begin
        $display("latency: ERROR read %h has len %0d size %0d burst %0d", m_axi_arid, m_axi_arlen, m_axi_arsize,
                 m_axi_arburst);
        errors++;
      end
      reads.push_back('{id: m_axi_arid, block: m_axi_araddr, due: cycle + FABRIC_LATENCY});
    end

    if (m_axi_rvalid && m_axi_rready) begin
      if (m_axi_rlast) begin
        void'(reads.pop_front());
        m_axi_rvalid <= 1'b0;
      end else begin
        send_beat(1'b1);
      end
    end else if (!m_axi_rvalid && reads.size() != 0 && reads[0].due <= cycle) begin
      send_beat(1'b0);
    end
  end

  task automatic send_beat(input logic second);
    logic [47:0] start;
    start = reads[0].block + (second ? 48'd32 : 48'd0);
    m_axi_rvalid <= 1'b1;
    m_axi_rid <= reads[0].id;
    m_axi_rlast <= second;
    m_axi_rresp <= 2'b00;
    for (int k = 0; k < 32; k++) begin
      m_axi_rdata[8*k +: 8] <= memory_byte(start + 48'(k));
    end
  endtask

  // Frame-request credits held by the descriptor engine
  int credits [32];

  always @(posedge core_clk) begin
    if (req_credit_valid) begin
      credits[req_credit_ring]++;
    end
  end

  // Grant register of the DRR; each grant waits for its beat at the port
  longint grant_cycles [32][$];
  int     first_latency [32];
  int     worst_beat [32];
  int     beats_seen [32];
  logic   frame_done [32];
  logic [47:0] frame_addr [32];
  int     frame_len [32];

  always @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (dut.u_drr.gnt_valid[s]) begin
        grant_cycles[{dut.u_drr.gnt_ring[s], 3'(s)}].push_back(cycle);
      end
    end

    if (rel_tvalid && rel_tready) begin
      int ring;
      int latency;
      ring = int'(rel_tdest);
      if (grant_cycles[ring].size() == 0) begin
        $display("latency: ERROR beat of ring %0d at cycle %0d has no grant", ring, cycle);
        errors++;
      end else begin
        latency = int'(cycle - grant_cycles[ring].pop_front());
        if (beats_seen[ring] == 0) begin
          first_latency[ring] = latency;
          for (int k = 0; k < 32 && k < frame_len[ring]; k++) begin
            if (rel_tdata[8*k +: 8] != memory_byte(frame_addr[ring] + 48'(k))) begin
              $display("latency: ERROR ring %0d first beat byte %0d is %h, expected %h", ring, k,
                       rel_tdata[8*k +: 8], memory_byte(frame_addr[ring] + 48'(k)));
              errors++;
              break;
            end
          end
        end
        if (latency > worst_beat[ring]) begin
          worst_beat[ring] = latency;
        end
        beats_seen[ring]++;
        if (rel_tlast) begin
          frame_done[ring] = 1'b1;
        end
      end
    end
  end

  // Send one frame and wait for its last beat
  task automatic measure(input int ring, input logic [47:0] addr, input int len, output int first, output int worst);
    longint start;
    first = -1;
    worst = -1;
    beats_seen[ring] = 0;
    worst_beat[ring] = 0;
    frame_done[ring] = 1'b0;
    frame_addr[ring] = addr;
    frame_len[ring] = len;

    while (credits[ring] == 0) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    req_valid = 1'b1;
    req_ring = 5'(ring);
    req_addr = addr;
    req_len = 13'(len);
    do begin
      @(posedge core_clk);
    end while (!req_ready);
    credits[ring]--;
    @(negedge core_clk);
    req_valid = 1'b0;

    start = cycle;
    while (!frame_done[ring] && cycle - start < FRAME_TIMEOUT) begin
      @(posedge core_clk);
    end
    if (!frame_done[ring]) begin
      $display("latency: ERROR ring %0d frame at %h, %0d bytes, not released within %0d cycles", ring, addr, len,
               FRAME_TIMEOUT);
      errors++;
      return;
    end
    if (beats_seen[ring] != (len + 31) / 32) begin
      $display("latency: ERROR ring %0d released %0d beats, expected %0d", ring, beats_seen[ring], (len + 31) / 32);
      errors++;
    end
    first = first_latency[ring];
    worst = worst_beat[ring];
    repeat (IDLE_CYCLES) @(posedge core_clk);
  endtask

  int max_first = -1;
  int min_first = 1 << 30;
  int max_any = -1;
  int measured = 0;

  initial begin
    int first;
    int worst;
    int ring;
    longint wait_start;

    for (int r = 0; r < 32; r++) begin
      credits[r] = 0;
      first_latency[r] = -1;
      beats_seen[r] = 0;
      frame_done[r] = 1'b0;
    end

    // Reset both domains, then open the ports
    $display("latency: reset");
    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    reg_rst_n = 1'b1;
    wait_start = cycle;
    while (!req_ready && cycle - wait_start < 100) begin
      @(posedge core_clk);
    end
    if (!req_ready) begin
      $display("latency: ERROR req_ready never rose after reset");
      $display("FAIL latency: engine did not leave reset");
      $finish;
    end
    for (int r = 0; r < 32; r++) begin
      credits[r] = 2;
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Measure one aligned and one unaligned frame on each ring, alone
    for (int i = 0; i < MEASURED_RINGS; i++) begin
      ring = RING_LIST[i];
      for (int kind = 0; kind < 2; kind++) begin
        logic [47:0] addr;
        int len;
        addr = 48'h0000_1000_0000 + 48'(ring) * 48'h1_0000 + (kind == 0 ? 48'd0 : 48'd13);
        len = kind == 0 ? 64 : 100;
        measure(ring, addr, len, first, worst);
        if (first < 0) begin
          continue;
        end
        measured++;
        $display("latency: ring %0d (slice %0d, local ring %0d) %s frame: first beat %0d cycles, slowest beat %0d",
                 ring, ring % 8, ring / 8, kind == 0 ? "aligned  " : "unaligned", first, worst);
        if (first > LIMIT_CYCLES) begin
          $display("latency: ERROR ring %0d first beat %0d cycles exceeds %0d", ring, first, LIMIT_CYCLES);
          errors++;
        end
        max_first = first > max_first ? first : max_first;
        min_first = first < min_first ? first : min_first;
        max_any = worst > max_any ? worst : max_any;
      end
    end

    if (measured != 2 * MEASURED_RINGS) begin
      $display("latency: ERROR %0d of %0d frames measured", measured, 2 * MEASURED_RINGS);
      errors++;
    end
    if (measured != 0) begin
      $display("latency: same latency on every slice: %0s (first beat %0d to %0d cycles, planned %0d)",
               min_first == max_first ? "yes" : "no", min_first, max_first, PLANNED_CYCLES);
      $display("latency: slowest beat of any frame %0d cycles", max_any);
      $display("FIGURE grant_to_beat_cycles %0d", max_first);

      // Fail unequal latency, since the merged release bus relies on one schedule
      if (min_first != max_first) begin
        $display("latency: ERROR slices differ in grant to first beat");
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS latency: grant to first beat at most %0d cycles on %0d rings (limit %0d)", max_first,
               MEASURED_RINGS, LIMIT_CYCLES);
    end else begin
      $display("FAIL latency: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 200000);
    $display("FAIL latency: time-out");
    $finish;
  end

endmodule
