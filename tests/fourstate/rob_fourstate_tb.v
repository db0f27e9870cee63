// Four-state control output check

`timescale 1ns/1ps

module rob_fourstate_tb;

  // Minimum reset lengths from the Enschede-ROB specification (Resets)
  localparam integer CORE_RESET_CYCLES = 12;
  localparam integer REG_RESET_CYCLES = 8;
  localparam integer REG_AFTER_CORE = 8;

  // The ports close through the asynchronous set of their synchronizers, and the phase register takes one edge
  localparam integer ACT_EDGES = 1;

  localparam integer OPEN_TIMEOUT = 40;
  localparam integer DRAIN_TIMEOUT = 4000;
  localparam integer MAX_FRAMES = 64;
  localparam integer MAX_READS = 256;
  localparam integer MAX_REPORTS = 24;

  reg          core_clk;
  reg          core_rst_n;
  reg          reg_rst_n;
  wire         m_axi_arvalid;
  reg          m_axi_arready;
  wire [8:0]   m_axi_arid;
  wire [47:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  reg          m_axi_rvalid;
  wire         m_axi_rready;
  reg  [8:0]   m_axi_rid;
  reg  [255:0] m_axi_rdata;
  reg  [1:0]   m_axi_rresp;
  reg          m_axi_rlast;
  reg          req_valid;
  wire         req_ready;
  reg  [4:0]   req_ring;
  reg  [47:0]  req_addr;
  reg  [12:0]  req_len;
  wire         req_credit_valid;
  wire [4:0]   req_credit_ring;
  wire         rel_tvalid;
  reg          rel_tready;
  wire [255:0] rel_tdata;
  wire [31:0]  rel_tkeep;
  wire         rel_tlast;
  wire [4:0]   rel_tdest;
  wire         rel_tuser;
  reg  [11:0]  s_axil_awaddr;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  reg  [11:0]  s_axil_araddr;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready;
  wire         reg_clk_phase;
  reg          test_mode;
  reg          scan_en;
  reg  [68:0]  scan_in;
  wire [68:0]  scan_out;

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
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .reg_clk_phase    (reg_clk_phase),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Core clock, 888.89 ps
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.444 core_clk = 1'b1;
      #0.445 core_clk = 1'b0;
    end
  end

  reg [63:0] cycle;
  reg [15:0] lfsr;

  initial begin
    cycle = 64'd0;
    lfsr = 16'hACE1;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 64'd1;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // Top port checks, in the middle of every cycle once the first reset has acted
  reg     top_armed;
  integer top_cycles;
  integer unknown_count;
  integer reported;
  integer errors;

  initial begin
    top_armed = 1'b0;
    top_cycles = 0;
    unknown_count = 0;
    reported = 0;
    errors = 0;
  end

  task check;
    input [8*24-1:0] name;
    input            value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown_count = unknown_count + 1;
        if (reported < MAX_REPORTS) begin
          $display("fourstate: X on %0s in cycle %0d", name, cycle);
          reported = reported + 1;
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (top_armed) begin
      top_cycles = top_cycles + 1;
      check("m_axi_arvalid", m_axi_arvalid);
      check("m_axi_arlen", ^m_axi_arlen);
      check("m_axi_arsize", ^m_axi_arsize);
      check("m_axi_arburst", ^m_axi_arburst);
      check("m_axi_rready", m_axi_rready);
      check("req_ready", req_ready);
      check("req_credit_valid", req_credit_valid);
      check("rel_tvalid", rel_tvalid);
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      check("reg_clk_phase", reg_clk_phase);
      check("scan_out", ^scan_out);
      if (m_axi_arvalid === 1'b1) begin
        check("m_axi_arid", ^m_axi_arid);
      end
      if (req_credit_valid === 1'b1) begin
        check("req_credit_ring", ^req_credit_ring);
      end
      if (rel_tvalid === 1'b1) begin
        check("rel_tkeep", ^rel_tkeep);
        check("rel_tlast", rel_tlast);
        check("rel_tdest", ^rel_tdest);
        check("rel_tuser", rel_tuser);
      end
      if (s_axil_bvalid === 1'b1) begin
        check("s_axil_bresp", ^s_axil_bresp);
      end
      if (s_axil_rvalid === 1'b1) begin
        check("s_axil_rresp", ^s_axil_rresp);
      end
    end
  end

  // Slice boundary checks
  rob_fourstate_slice_probe #(.SLICE(0)) u_probe_0 (
    .clk (core_clk), .cycle (cycle), .rst (dut.u_slice_0.rst), .scan_out (dut.u_slice_0.scan_out),
    .frq_credit (dut.u_slice_0.frq_credit), .rdq_valid (dut.u_slice_0.rdq_valid), .rdq_tag (dut.u_slice_0.rdq_tag),
    .crd_beat (dut.u_slice_0.crd_beat), .crd_readahead (dut.u_slice_0.crd_readahead),
    .rls_valid (dut.u_slice_0.rls_valid), .rls_ring (dut.u_slice_0.rls_ring), .rls_keep (dut.u_slice_0.rls_keep),
    .rls_last (dut.u_slice_0.rls_last), .rls_err (dut.u_slice_0.rls_err)
  );

  rob_fourstate_slice_probe #(.SLICE(1)) u_probe_1 (
    .clk (core_clk), .cycle (cycle), .rst (dut.u_slice_1.rst), .scan_out (dut.u_slice_1.scan_out),
    .frq_credit (dut.u_slice_1.frq_credit), .rdq_valid (dut.u_slice_1.rdq_valid), .rdq_tag (dut.u_slice_1.rdq_tag),
    .crd_beat (dut.u_slice_1.crd_beat), .crd_readahead (dut.u_slice_1.crd_readahead),
    .rls_valid (dut.u_slice_1.rls_valid), .rls_ring (dut.u_slice_1.rls_ring), .rls_keep (dut.u_slice_1.rls_keep),
    .rls_last (dut.u_slice_1.rls_last), .rls_err (dut.u_slice_1.rls_err)
  );

  rob_fourstate_slice_probe #(.SLICE(2)) u_probe_2 (
    .clk (core_clk), .cycle (cycle), .rst (dut.u_slice_2.rst), .scan_out (dut.u_slice_2.scan_out),
    .frq_credit (dut.u_slice_2.frq_credit), .rdq_valid (dut.u_slice_2.rdq_valid), .rdq_tag (dut.u_slice_2.rdq_tag),
    .crd_beat (dut.u_slice_2.crd_beat), .crd_readahead (dut.u_slice_2.crd_readahead),
    .rls_valid (dut.u_slice_2.rls_valid), .rls_ring (dut.u_slice_2.rls_ring), .rls_keep (dut.u_slice_2.rls_keep),
    .rls_last (dut.u_slice_2.rls_last), .rls_err (dut.u_slice_2.rls_err)
  );

  rob_fourstate_slice_probe #(.SLICE(3)) u_probe_3 (
    .clk (core_clk), .cycle (cycle), .rst (dut.u_slice_3.rst), .scan_out (dut.u_slice_3.scan_out),
    .frq_credit (dut.u_slice_3.frq_credit), .rdq_valid (dut.u_slice_3.rdq_valid), .rdq_tag (dut.u_slice_3.rdq_tag),
    .crd_beat (dut.u_slice_3.crd_beat), .crd_readahead (dut.u_slice_3.crd_readahead),
    .rls_valid (dut.u_slice_3.rls_valid), .rls_ring (dut.u_slice_3.rls_ring), .rls_keep (dut.u_slice_3.rls_keep),
    .rls_last (dut.u_slice_3.rls_last), .rls_err (dut.u_slice_3.rls_err)
  );

  rob_fourstate_slice_probe #(.SLICE(4)) u_probe_4 (
    .clk (core_clk), .cycle (cycle), .rst (dut.u_slice_4.rst), .scan_out (dut.u_slice_4.scan_out),
    .frq_credit (dut.u_slice_4.frq_credit), .rdq_valid (dut.u_slice_4.rdq_valid), .rdq_tag (dut.u_slice_4.rdq_tag),
    .crd_beat (dut.u_slice_4.crd_beat), .crd_readahead (dut.u_slice_4.crd_readahead),
    .rls_valid (dut.u_slice_4.rls_valid), .rls_ring (dut.u_slice_4.rls_ring), .rls_keep (dut.u_slice_4.rls_keep),
    .rls_last (dut.u_slice_4.rls_last), .rls_err (dut.u_slice_4.rls_err)
  );

  rob_fourstate_slice_probe #(.SLICE(5)) u_probe_5 (
    .clk (core_clk), .cycle (cycle), .rst (dut.u_slice_5.rst), .scan_out (dut.u_slice_5.scan_out),
    .frq_credit (dut.u_slice_5.frq_credit), .rdq_valid (dut.u_slice_5.rdq_valid), .rdq_tag (dut.u_slice_5.rdq_tag),
    .crd_beat (dut.u_slice_5.crd_beat), .crd_readahead (dut.u_slice_5.crd_readahead),
    .rls_valid (dut.u_slice_5.rls_valid), .rls_ring (dut.u_slice_5.rls_ring), .rls_keep (dut.u_slice_5.rls_keep),
    .rls_last (dut.u_slice_5.rls_last), .rls_err (dut.u_slice_5.rls_err)
  );

  rob_fourstate_slice_probe #(.SLICE(6)) u_probe_6 (
    .clk (core_clk), .cycle (cycle), .rst (dut.u_slice_6.rst), .scan_out (dut.u_slice_6.scan_out),
    .frq_credit (dut.u_slice_6.frq_credit), .rdq_valid (dut.u_slice_6.rdq_valid), .rdq_tag (dut.u_slice_6.rdq_tag),
    .crd_beat (dut.u_slice_6.crd_beat), .crd_readahead (dut.u_slice_6.crd_readahead),
    .rls_valid (dut.u_slice_6.rls_valid), .rls_ring (dut.u_slice_6.rls_ring), .rls_keep (dut.u_slice_6.rls_keep),
    .rls_last (dut.u_slice_6.rls_last), .rls_err (dut.u_slice_6.rls_err)
  );

  rob_fourstate_slice_probe #(.SLICE(7)) u_probe_7 (
    .clk (core_clk), .cycle (cycle), .rst (dut.u_slice_7.rst), .scan_out (dut.u_slice_7.scan_out),
    .frq_credit (dut.u_slice_7.frq_credit), .rdq_valid (dut.u_slice_7.rdq_valid), .rdq_tag (dut.u_slice_7.rdq_tag),
    .crd_beat (dut.u_slice_7.crd_beat), .crd_readahead (dut.u_slice_7.crd_readahead),
    .rls_valid (dut.u_slice_7.rls_valid), .rls_ring (dut.u_slice_7.rls_ring), .rls_keep (dut.u_slice_7.rls_keep),
    .rls_last (dut.u_slice_7.rls_last), .rls_err (dut.u_slice_7.rls_err)
  );

  // Descriptor engine: sends the listed frames in order against its credits
  reg          engine_enable;
  integer      credits [0:31];
  reg  [4:0]   frame_ring [0:MAX_FRAMES-1];
  reg  [47:0]  frame_addr [0:MAX_FRAMES-1];
  reg  [12:0]  frame_len [0:MAX_FRAMES-1];
  integer      frames_listed;
  integer      next_frame;
  integer      frames_sent;
  integer      r;

  initial begin
    engine_enable = 1'b0;
    frames_listed = 0;
    next_frame = 0;
    frames_sent = 0;
    for (r = 0; r < 32; r = r + 1) begin
      credits[r] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (engine_enable) begin
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        credits[req_ring] = credits[req_ring] - 1;
        next_frame = next_frame + 1;
        frames_sent = frames_sent + 1;
      end
      if (req_credit_valid === 1'b1) begin
        credits[req_credit_ring] = credits[req_credit_ring] + 1;
      end
    end
    #0.1;
    if (engine_enable && next_frame < frames_listed && credits[frame_ring[next_frame]] > 0) begin
      req_valid = 1'b1;
      req_ring = frame_ring[next_frame];
      req_addr = frame_addr[next_frame];
      req_len = frame_len[next_frame];
    end else if (core_rst_n !== 1'bx) begin
      req_valid = 1'b0;
    end
  end

  task add_frame;
    input [4:0]  ring;
    input [47:0] addr;
    input [12:0] len;
    begin
      frame_ring[frames_listed] = ring;
      frame_addr[frames_listed] = addr;
      frame_len[frames_listed] = len;
      frames_listed = frames_listed + 1;
    end
  endtask

  // Fabric: returns every read after a pseudo-random delay; reads in the error window get SLVERR
  reg          fabric_enable;
  reg          read_busy [0:MAX_READS-1];
  reg  [8:0]   read_id [0:MAX_READS-1];
  reg  [47:0]  read_block [0:MAX_READS-1];
  reg  [63:0]  read_due [0:MAX_READS-1];
  integer      beat_state;
  integer      beat_read;
  integer      reads_taken;
  integer      beats_returned;
  integer      i;
  integer      pick;

  initial begin
    fabric_enable = 1'b0;
    beat_state = 0;
    beat_read = 0;
    reads_taken = 0;
    beats_returned = 0;
    for (i = 0; i < MAX_READS; i = i + 1) begin
      read_busy[i] = 1'b0;
    end
  end

  task present_beat;
    input integer slot;
    input         second;
    integer       k;
    reg    [47:0] start;
    begin
      start = read_block[slot] + (second ? 48'd32 : 48'd0);
      m_axi_rvalid = 1'b1;
      m_axi_rid = read_id[slot];
      m_axi_rlast = second;
      m_axi_rresp = (second && read_block[slot][28]) ? 2'b10 : 2'b00;
      for (k = 0; k < 8; k = k + 1) begin
        m_axi_rdata[32*k +: 32] = start[31:0] + 4 * k;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!fabric_enable) begin
      beat_state = 0;
      for (i = 0; i < MAX_READS; i = i + 1) begin
        read_busy[i] = 1'b0;
      end
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
        pick = -1;
        for (i = MAX_READS - 1; i >= 0; i = i - 1) begin
          if (!read_busy[i]) begin
            pick = i;
          end
        end
        if (pick < 0) begin
          $display("fourstate: ERROR fabric read table full");
          errors = errors + 1;
        end else begin
          read_busy[pick] = 1'b1;
          read_id[pick] = m_axi_arid;
          read_block[pick] = m_axi_araddr;
          read_due[pick] = cycle + 8 + lfsr[4:0];
          reads_taken = reads_taken + 1;
        end
      end
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
        beats_returned = beats_returned + 1;
        if (beat_state == 1) begin
          beat_state = 2;
        end else begin
          read_busy[beat_read] = 1'b0;
          beat_state = 0;
        end
      end
    end
    #0.1;
    if (!fabric_enable) begin
      if (core_rst_n !== 1'bx) begin
        m_axi_rvalid = 1'b0;
      end
    end else if (beat_state == 2) begin
      present_beat(beat_read, 1'b1);
    end else if (beat_state == 0) begin
      // Serve due reads starting at a random slot so that they return out of order
      pick = -1;
      for (i = 0; i < MAX_READS; i = i + 1) begin
        if (pick < 0 && read_busy[(i + lfsr[7:0]) % MAX_READS] && read_due[(i + lfsr[7:0]) % MAX_READS] <= cycle) begin
          pick = (i + lfsr[7:0]) % MAX_READS;
        end
      end
      if (pick >= 0) begin
        beat_read = pick;
        beat_state = 1;
        present_beat(pick, 1'b0);
      end else begin
        m_axi_rvalid = 1'b0;
      end
    end
  end

  // Frame builder: TREADY low in about a quarter of the cycles
  reg     sink_enable;
  integer beats_released;
  integer frames_released;
  integer error_frames;

  initial begin
    sink_enable = 1'b0;
    beats_released = 0;
    frames_released = 0;
    error_frames = 0;
  end

  always @(posedge core_clk) begin
    if (sink_enable && rel_tvalid === 1'b1 && rel_tready === 1'b1) begin
      beats_released = beats_released + 1;
      if (rel_tlast === 1'b1) begin
        frames_released = frames_released + 1;
        if (rel_tuser === 1'b1) begin
          error_frames = error_frames + 1;
        end
      end
    end
    #0.1;
    if (sink_enable) begin
      rel_tready = lfsr[3] | lfsr[9];
    end
  end

  // AXI4-Lite master on the register clock edges, found from reg_clk_phase
  event   reg_edge;
  integer register_writes;
  integer register_reads;

  initial begin
    register_writes = 0;
    register_reads = 0;
  end

  always @(posedge core_clk) begin
    if (reg_clk_phase === 1'b1) begin
      -> reg_edge;
    end
  end

  task axil_write;
    input [11:0] addr;
    input [31:0] data;
    input [3:0]  strb;
    integer      n;
    reg          aw_done;
    reg          w_done;
    reg          b_done;
    begin
      @(reg_edge);
      #0.1;
      s_axil_awaddr = addr;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      b_done = 1'b0;
      n = 0;
      while (!b_done && n < 40) begin
        @(reg_edge);
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
          aw_done = 1'b1;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
          w_done = 1'b1;
        end
        if (s_axil_bvalid === 1'b1) begin
          b_done = 1'b1;
          $display("fourstate: register write %h = %h, response %b", addr, data, s_axil_bresp);
        end
        #0.1;
        if (aw_done) begin
          s_axil_awvalid = 1'b0;
        end
        if (w_done) begin
          s_axil_wvalid = 1'b0;
        end
        n = n + 1;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      if (b_done) begin
        register_writes = register_writes + 1;
      end else begin
        $display("fourstate: ERROR register write %h got no response", addr);
        errors = errors + 1;
      end
    end
  endtask

  task axil_read;
    input [11:0] addr;
    integer      n;
    reg          ar_done;
    reg          r_done;
    begin
      @(reg_edge);
      #0.1;
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      ar_done = 1'b0;
      r_done = 1'b0;
      n = 0;
      while (!r_done && n < 40) begin
        @(reg_edge);
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
          ar_done = 1'b1;
        end
        if (s_axil_rvalid === 1'b1) begin
          r_done = 1'b1;
          $display("fourstate: register read %h = %h, response %b", addr, s_axil_rdata, s_axil_rresp);
        end
        #0.1;
        if (ar_done) begin
          s_axil_arvalid = 1'b0;
        end
        n = n + 1;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      if (r_done) begin
        register_reads = register_reads + 1;
      end else begin
        $display("fourstate: ERROR register read %h got no response", addr);
        errors = errors + 1;
      end
    end
  endtask

  // Wait for the frame ports to open after a core reset
  task wait_open;
    integer n;
    begin
      n = 0;
      while (req_ready !== 1'b1 && n < OPEN_TIMEOUT) begin
        @(posedge core_clk);
        n = n + 1;
      end
      if (req_ready !== 1'b1) begin
        $display("fourstate: ERROR req_ready not 1 within %0d cycles of the core reset", OPEN_TIMEOUT);
        errors = errors + 1;
      end
      #0.1;
      for (r = 0; r < 32; r = r + 1) begin
        credits[r] = 2;
      end
      engine_enable = 1'b1;
      fabric_enable = 1'b1;
      sink_enable = 1'b1;
    end
  endtask

  // Wait until every listed frame has been released
  task drain;
    input integer expected;
    integer n;
    begin
      n = 0;
      while (frames_released < expected && n < DRAIN_TIMEOUT) begin
        @(posedge core_clk);
        n = n + 1;
      end
      if (frames_released < expected) begin
        $display("fourstate: ERROR %0d of %0d frames released after %0d cycles", frames_released, expected,
                 DRAIN_TIMEOUT);
        errors = errors + 1;
      end
    end
  endtask

  task reset_core;
    input integer cycles;
    begin
      @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b0;
      engine_enable = 1'b0;
      fabric_enable = 1'b0;
      sink_enable = 1'b0;
      rel_tready = 1'b1;
      repeat (cycles) @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b1;
    end
  endtask

  integer base;
  integer slice_unknown;
  integer slice_cycles;

  initial begin
    // Leave every input unknown for the first cycles
    core_rst_n = 1'bx;
    reg_rst_n = 1'bx;
    repeat (3) @(posedge core_clk);

    // Assert both resets together, each at its minimum length
    $display("fourstate: both resets asserted in cycle %0d", cycle);
    #0.3;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rid = 9'd0;
    m_axi_rdata = 256'd0;
    m_axi_rresp = 2'b00;
    m_axi_rlast = 1'b0;
    req_valid = 1'b0;
    req_ring = 5'd0;
    req_addr = 48'd0;
    req_len = 13'd1;
    rel_tready = 1'b1;
    s_axil_awaddr = 12'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 69'd0;
    repeat (ACT_EDGES) @(posedge core_clk);
    #0.1;
    top_armed = 1'b1;
    repeat (CORE_RESET_CYCLES - ACT_EDGES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (REG_AFTER_CORE) @(posedge core_clk);
    #0.3;
    reg_rst_n = 1'b1;
    $display("fourstate: core reset released after %0d cycles, register reset %0d cycles later", CORE_RESET_CYCLES,
             REG_AFTER_CORE);
    wait_open;
    $display("fourstate: ports open in cycle %0d", cycle);

    // Frames on every slice and several local rings, with register traffic beside them
    add_frame(5'd0, 48'h0000_0100_0000, 13'd64);
    add_frame(5'd1, 48'h0000_0200_0013, 13'd100);
    add_frame(5'd2, 48'h0000_0300_0020, 13'd1);
    add_frame(5'd3, 48'h0000_0400_003F, 13'd33);
    add_frame(5'd4, 48'h0000_1500_0000, 13'd256);
    add_frame(5'd5, 48'h0000_0600_0008, 13'd200);
    add_frame(5'd6, 48'h0000_0700_0030, 13'd31);
    add_frame(5'd7, 48'h0000_0800_0001, 13'd65);
    add_frame(5'd8, 48'h0000_0900_0000, 13'd128);
    add_frame(5'd13, 48'h0000_0A00_0011, 13'd300);
    add_frame(5'd18, 48'h0000_1B00_0022, 13'd7);
    add_frame(5'd31, 48'h0000_0C00_0005, 13'd96);
    add_frame(5'd0, 48'h0000_0D00_0040, 13'd32);
    add_frame(5'd8, 48'h0000_0E00_0010, 13'd64);
    add_frame(5'd16, 48'h0000_0F00_0000, 13'd160);
    add_frame(5'd24, 48'h0000_1000_0021, 13'd45);
    $display("fourstate: %0d frames with register accesses", frames_listed);
    fork
      drain(frames_listed);
      begin
        axil_read(12'h000);
        axil_write(12'h114, 32'h0000_0040, 4'b0011);
        axil_read(12'h114);
        axil_write(12'h004, 32'hFFFF_FFFF, 4'b1111);
        axil_read(12'h00C);
        axil_write(12'h00C, 32'h0000_0001, 4'b1111);
        axil_read(12'h008);
        axil_write(12'h008, 32'h0000_0000, 4'b1111);
        axil_read(12'h008);
      end
    join
    $display("fourstate: %0d frames released, %0d with TUSER in cycle %0d", frames_released, error_frames, cycle);

    // Register reset alone in mid-traffic
    base = frames_listed;
    add_frame(5'd1, 48'h0000_2100_0000, 13'd512);
    add_frame(5'd2, 48'h0000_2200_0007, 13'd300);
    add_frame(5'd5, 48'h0000_2300_0000, 13'd128);
    add_frame(5'd10, 48'h0000_2400_0019, 13'd80);
    repeat (20) @(posedge core_clk);
    $display("fourstate: register reset alone in cycle %0d", cycle);
    #0.3;
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge core_clk);
    #0.3;
    reg_rst_n = 1'b1;
    axil_read(12'h004);
    drain(frames_listed);
    $display("fourstate: %0d frames released in cycle %0d", frames_released, cycle);

    // Core reset alone in mid-traffic; accepted frames are dropped
    add_frame(5'd3, 48'h0000_3100_0000, 13'd1024);
    add_frame(5'd4, 48'h0000_3200_0003, 13'd700);
    add_frame(5'd12, 48'h0000_3300_0000, 13'd512);
    repeat (40) @(posedge core_clk);
    $display("fourstate: core reset alone in cycle %0d", cycle);
    reset_core(CORE_RESET_CYCLES);
    next_frame = frames_listed;
    wait_open;
    $display("fourstate: ports open in cycle %0d", cycle);
    base = frames_released;
    add_frame(5'd6, 48'h0000_3400_0000, 13'd64);
    add_frame(5'd7, 48'h0000_3500_001F, 13'd90);
    add_frame(5'd14, 48'h0000_3600_0000, 13'd33);
    add_frame(5'd29, 48'h0000_3700_0002, 13'd200);
    fork
      drain(base + 4);
      axil_read(12'h100);
    join
    repeat (20) @(posedge core_clk);

    // Report
    slice_unknown = u_probe_0.unknown_count + u_probe_1.unknown_count + u_probe_2.unknown_count +
                    u_probe_3.unknown_count + u_probe_4.unknown_count + u_probe_5.unknown_count +
                    u_probe_6.unknown_count + u_probe_7.unknown_count;
    slice_cycles = u_probe_0.checked_cycles + u_probe_1.checked_cycles + u_probe_2.checked_cycles +
                   u_probe_3.checked_cycles + u_probe_4.checked_cycles + u_probe_5.checked_cycles +
                   u_probe_6.checked_cycles + u_probe_7.checked_cycles;
    $display("fourstate: traffic: %0d frames sent, %0d released (%0d with TUSER), %0d reads, %0d beats returned",
             frames_sent, frames_released, error_frames, reads_taken, beats_returned);
    $display("fourstate: registers: %0d writes, %0d reads", register_writes, register_reads);
    $display("fourstate: top ports checked in %0d cycles, %0d unknown values", top_cycles, unknown_count);
    $display("fourstate: slice boundaries checked in %0d slice cycles, %0d unknown values", slice_cycles,
             slice_unknown);
    if (frames_released == 0 || reads_taken == 0 || register_reads == 0 || register_writes == 0) begin
      $display("fourstate: ERROR traffic did not reach every port");
      errors = errors + 1;
    end
    if (unknown_count == 0 && slice_unknown == 0 && errors == 0) begin
      $display("PASS fourstate: no unknown control output in %0d cycles after reset", top_cycles);
    end else begin
      $display("FAIL fourstate: %0d unknown at the ports, %0d at the slices, %0d bench errors", unknown_count,
               slice_unknown, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50000;
    $display("FAIL fourstate: time-out");
    $finish;
  end

endmodule
