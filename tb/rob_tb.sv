// Reorder engine testbench

`timescale 1ns/1ps

module rob_tb;

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real high_ns;
  real low_ns;
  longint watchdog_cycles;

  // Specification numbers
  localparam int CORE_RESET_CYCLES = 12;
  localparam int REG_RESET_CYCLES = 8;
  localparam int REG_AFTER_CORE = 11;
  localparam int CLOSE_EDGES = 1;
  localparam int OPEN_CYCLES = 9;
  localparam int REG_OPEN_EDGES = 2;
  localparam int MAX_LATENCY = 4000;
  localparam int QUANTUM_SHORT_A = 64;
  localparam int QUANTUM_SHORT_B = 96;
  localparam int RELEASE_LATENCY = 7;
  localparam int READAHEAD_GAP = 22;
  localparam int OVERDRAW_BYTES = 11 * 32;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_ERRORS = 12'h008;
  localparam logic [11:0] ADDR_QUANTUM = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h524F_4201;

  // Design ports
  logic core_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [8:0] m_axi_arid;
  logic [47:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [8:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic req_valid;
  logic req_ready;
  logic [4:0] req_ring;
  logic [47:0] req_addr;
  logic [12:0] req_len;
  logic req_credit_valid;
  logic [4:0] req_credit_ring;
  logic rel_tvalid;
  logic rel_tready;
  logic [255:0] rel_tdata;
  logic [31:0] rel_tkeep;
  logic rel_tlast;
  logic [4:0] rel_tdest;
  logic rel_tuser;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic reg_clk_phase;
  logic test_mode;
  logic scan_en;
  logic [68:0] scan_in;
  logic [68:0] scan_out;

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

  // ---------------------------------------------------------------------
  // Random numbers, data and reporting

  logic [63:0] prng_state;
  logic [63:0] noise_state;
  logic [63:0] data_seed;
  longint cycle;
  int error_count;
  int note_count;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[47:16];
  endfunction

  // Idle payload values come from their own stream, so that they leave the traffic unchanged
  function automatic logic [31:0] noise32();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic longint max_cycle(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [7:0] mem_byte(logic [47:0] address);
    logic [63:0] x;
    x = {16'h0, address} ^ data_seed;
    x = x * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x[7:0];
  endfunction

  function automatic logic [255:0] mem_beat(logic [47:0] address);
    logic [255:0] beat;
    for (int k = 0; k < 32; k++) beat[8*k +: 8] = mem_byte(address + 48'(k));
    return beat;
  endfunction

  int message_seen [string];

  // Show each message twice at most, and 40 in all
  function automatic void fail(string message);
    error_count++;
    if (!message_seen.exists(message)) message_seen[message] = 0;
    message_seen[message]++;
    if (message_seen[message] == 3 && error_count <= 40) $display("ERROR cycle %0d: %s (repeats are not shown)", cycle, message);
    if (message_seen[message] > 2) return;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 40) $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 10) $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------
  // Bench state

  typedef struct packed {
    logic [47:0] addr;
    int len;
    int seq;
    int done;
    int err_read;
    logic [1:0] err_beats;
    int delay_read;
    int delay_cycles;
    int late_read;
    int late_cycles;
    logic err;
    int beats_back;
    longint resident;
    logic [131:0] failed;
  } frame_t;

  typedef struct packed {
    logic [41:0] block;
    int seq;
    int index;
    int reads;
  } need_t;

  // descriptor engine
  frame_t send_q[32][$];
  int credits[32];
  int gen_left[32];
  int gen_min[32];
  int gen_max[32];
  int gen_align[32];
  int cap_bytes[32];
  int outstanding[32];
  int next_seq[32];
  int req_gap_pct;
  bit req_pause;
  bit req_stall_allowed;
  int overdraw_ring;
  bit req_busy;
  int req_ring_sel;
  frame_t req_frame;
  int req_rr;
  longint last_req_cycle;
  int frames_sent;

  // scoreboard
  frame_t expect_q[32][$];
  need_t need_q[32][$];
  int frames_done[32];
  longint first_beat_cycle[32];
  longint head_since[32];
  longint release_wait[32];
  longint bytes_done[32];
  int error_frames_seen;
  int beats_seen;
  longint last_beat_cycle;

  // read slave
  logic rd_busy [512];
  int rd_ring [512];
  int rd_seq [512];
  int rd_index [512];
  logic [41:0] rd_block [512];
  int rd_sent [512];
  logic [1:0] rd_errmask [512];
  logic [1:0] rd_needed [512];
  int rd_delay1 [512];
  int bucket [4096][$];
  int ready_q [$];
  int held_q [32][$];
  bit hold_ring [32];
  int lat_min;
  int lat_max;
  int lat_long_pct;
  int lat_long_max;
  int r_idle_pct;
  bit r_burst;
  int r_forced;
  bit r_cur_valid;
  int r_cur_id;
  int ar_ready_pct;
  int random_err_pct;
  int reads_issued;
  int ring_reads[32];
  int reads_outstanding;
  longint last_ar_cycle;
  int error_beats_sent;

  // release sink
  int tready_pct;
  bit tready_hold;
  int tready_burst;

  // port watch
  bit core_checks;
  bit reg_checks;
  int core_reset_age;
  int reg_reset_edges;
  longint core_release_cycle;
  longint reg_release_cycle;
  bit req_open;
  bit rready_open;
  int req_open_delay;
  int rready_open_delay;
  int req_open_first;
  int rready_open_first;
  bit prev_arvalid;
  bit prev_ar_taken;
  logic [56:0] prev_ar;
  bit prev_tvalid;
  bit prev_t_taken;
  logic [295:0] prev_beat;
  bit phase_seen_prev;
  bit reg_edge_now;
  int both_reset_quiet;
  bit core_rst_seen;
  bit reg_rst_seen;
  bit phase_last;
  int reg_open_delay;
  int reg_open_first;
  bit reg_open;
  longint reg_points;
  longint reg_release_point;

  // throughput window
  bit measure_on;
  longint measure_first;
  longint measure_last;
  longint measure_beats;
  longint measure_bytes;
  longint measure_ring_bytes[32];

  // frame_boundary backlog accounting
  bit track_backlog;
  int backlog_delay;
  longint ret_time [longint];
  longint contended_cycles;
  longint contended_periods;
  bit contended_prev;
  longint contended_bytes[32];
  int backlog_rings[2];

  // read-ahead order: ARIDs in AR order
  bit ar_watch;
  int ar_log [$];

  // AXI4-Lite master
  typedef struct packed {
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] exp_resp;
    logic check_data;
    logic [31:0] exp_data;
    int aw_delay;
    int w_delay;
    int resp_delay;
    int id;
  } axil_op_t;

  axil_op_t axil_q[$];
  axil_op_t axil_cur;
  bit axil_busy;
  bit axil_aw_done;
  bit axil_w_done;
  int axil_aw_count;
  int axil_w_count;
  int axil_resp_count;
  int axil_next_id;
  bit axil_done [int];
  bit axil_aborted [int];
  logic [31:0] axil_rdata [int];
  int axil_ops_done;
  bit axil_random_timing;

  // register model
  logic [31:0] model_enable;
  logic [12:0] model_quantum[32];
  int model_errors;

  event tick;

  // ---------------------------------------------------------------------
  // Helpers

  function automatic logic [47:0] ring_base(int ring);
    return {3'b000, 5'(ring), 40'h0};
  endfunction

  function automatic int frame_reads(logic [47:0] addr, int len);
    return int'(((addr + 48'(len) - 48'd1) >> 6) - (addr >> 6)) + 1;
  endfunction

  function automatic frame_t make_frame(int ring, logic [47:0] offset, int len);
    frame_t f;
    f = '0;
    f.addr = ring_base(ring) + offset;
    f.len = len;
    f.err_read = -1;
    f.delay_read = -1;
    f.late_read = -1;
    return f;
  endfunction

  function automatic frame_t gen_frame(int ring);
    logic [47:0] offset;
    int len;
    len = rand_range(gen_min[ring], gen_max[ring]);
    offset = {8'h0, 8'(rand32()), rand32()};
    offset[47:32] = 16'h0;
    offset[31:30] = 2'b00;
    if (gen_align[ring] == 1) offset[5:0] = 6'h0;
    if (gen_align[ring] == 2) offset[4:0] = 5'h0;
    if (gen_align[ring] == 3 && chance(30)) offset[5:0] = 6'h0;
    return make_frame(ring, offset, len);
  endfunction

  function automatic int frame_slot(int ring, int seq);
    int index;
    if (expect_q[ring].size() == 0) return -1;
    index = seq - expect_q[ring][0].seq;
    if (index < 0 || index >= expect_q[ring].size()) return -1;
    return index;
  endfunction

  function automatic longint ret_key(int ring, int seq, int index, int beat);
    return ((longint'(ring) * 64'd16777216 + longint'(seq)) * 256 + longint'(index)) * 2 + longint'(beat);
  endfunction

  function automatic void clear_traffic();
    for (int r = 0; r < 32; r++) begin
      expect_q[r].delete();
      need_q[r].delete();
      held_q[r].delete();
      outstanding[r] = 0;
      credits[r] = 0;
    end
    for (int i = 0; i < 512; i++) rd_busy[i] = 1'b0;
    for (int i = 0; i < 4096; i++) bucket[i].delete();
    ready_q.delete();
    ret_time.delete();
    reads_outstanding = 0;
    r_forced = -1;
    r_cur_valid = 1'b0;
    req_busy = 1'b0;
    prev_arvalid = 1'b0;
    prev_tvalid = 1'b0;
  endfunction

  function automatic void schedule_read(int id, int delay);
    if (delay <= 0) ready_q.push_back(id);
    else bucket[int'((cycle + longint'(delay)) % 4096)].push_back(id);
  endfunction

  function automatic int read_latency();
    if (lat_long_pct > 0 && chance(lat_long_pct)) return rand_range(lat_max, lat_long_max);
    return rand_range(lat_min, lat_max);
  endfunction

  // ---------------------------------------------------------------------
  // Port checks

  task automatic check_ports();
    // Catch unknown control outputs
    if (core_checks) begin
      if ($isunknown({req_ready, req_credit_valid, rel_tvalid, m_axi_arvalid, m_axi_rready, reg_clk_phase}))
        fail("unknown value on a core control output");
      if (req_credit_valid === 1'b1 && $isunknown(req_credit_ring)) fail("unknown req_credit_ring");
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        fail("unknown AR payload");
      if (rel_tvalid === 1'b1 && $isunknown({rel_tkeep, rel_tlast, rel_tdest, rel_tuser}))
        fail("unknown release sideband");
    end

    // Close the core ports during reset
    if (!core_rst_n) begin
      core_reset_age++;
      if (core_reset_age >= CLOSE_EDGES && core_checks) begin
        if (req_ready !== 1'b0) fail("req_ready high during core reset");
        if (m_axi_rready !== 1'b0) fail("m_axi_rready high during core reset");
        if (m_axi_arvalid !== 1'b0) fail("m_axi_arvalid high during core reset");
        if (rel_tvalid !== 1'b0) fail("rel_tvalid high during core reset");
        if (req_credit_valid !== 1'b0) fail("req_credit_valid high during core reset");
      end
    end else begin
      // Keep every valid low until the ports open
      if (core_checks && !req_open && (rel_tvalid !== 1'b0 || req_credit_valid !== 1'b0))
        fail("east port valid raised before the ports opened");
      if (core_checks && !rready_open && m_axi_arvalid !== 1'b0) fail("m_axi_arvalid raised before the ports opened");

      // Watch the ports open after reset
      if (!req_open) begin
        if (req_ready === 1'b1) begin
          req_open = 1'b1;
          req_open_delay = int'(cycle - core_release_cycle);
          if (req_open_first < 0) req_open_first = req_open_delay;
          if (req_open_delay != OPEN_CYCLES)
            fail($sformatf("req_ready opened %0d cycles after the core reset ended", req_open_delay));
        end else if (cycle - core_release_cycle > OPEN_CYCLES) begin
          fail("req_ready did not open after core reset");
          req_open = 1'b1;
        end
      end else if (req_ready !== 1'b1 && !req_stall_allowed) begin
        fail("req_ready low outside reset");
      end
      if (!rready_open) begin
        if (m_axi_rready === 1'b1) begin
          rready_open = 1'b1;
          rready_open_delay = int'(cycle - core_release_cycle);
          if (rready_open_first < 0) rready_open_first = rready_open_delay;
          if (rready_open_delay != OPEN_CYCLES)
            fail($sformatf("m_axi_rready opened %0d cycles after the core reset ended", rready_open_delay));
        end else if (cycle - core_release_cycle > OPEN_CYCLES) begin
          fail("m_axi_rready did not open after core reset");
          rready_open = 1'b1;
        end
      end else if (m_axi_rready !== 1'b1) begin
        fail("m_axi_rready low outside reset");
      end
    end

    // Hold AR and release payloads until taken
    if (core_rst_n && core_reset_age == 0) begin
      if (prev_arvalid && !prev_ar_taken) begin
        if (m_axi_arvalid !== 1'b1) fail("m_axi_arvalid dropped before AR handshake");
        else if ({m_axi_arid, m_axi_araddr} !== prev_ar) fail("AR payload changed before handshake");
      end
      if (prev_tvalid && !prev_t_taken) begin
        if (rel_tvalid !== 1'b1) fail("rel_tvalid dropped before handshake");
        else if ({rel_tdata, rel_tkeep, rel_tlast, rel_tdest, rel_tuser} !== prev_beat)
          fail("release payload changed before handshake");
      end
    end

    // Divide the register clock by two
    if (core_rst_n || reg_rst_n) both_reset_quiet++;
    else both_reset_quiet = 0;
    if (core_rst_n != core_rst_seen || reg_rst_n != reg_rst_seen) begin
      // The clock may restart up to three cycles after either reset is released
      if ((core_rst_n && !core_rst_seen) || (reg_rst_n && !reg_rst_seen)) both_reset_quiet = 0;
      core_rst_seen = core_rst_n;
      reg_rst_seen = reg_rst_n;
    end
    if (both_reset_quiet > 3 && reg_clk_phase === phase_last)
      fail($sformatf("reg_clk_phase did not alternate, %0d cycles after both resets", both_reset_quiet));
    if (!core_rst_n && !reg_rst_n && core_reset_age > 2 && reg_clk_phase !== 1'b0)
      fail("reg_clk_phase not 0 while both resets are asserted");
    phase_last = reg_clk_phase;
  endtask

  task automatic check_reg_ports();
    if (reg_checks && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      fail("unknown value on an AXI4-Lite control output");
    if (reg_checks && s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) fail("unknown BRESP");
    if (reg_checks && s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) fail("unknown RDATA or RRESP");
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges > 1 && reg_checks) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
          fail("AXI4-Lite port open during register reset");
      end
    end else if (!reg_open) begin
      if (s_axil_arready === 1'b1 || s_axil_awready === 1'b1) begin
        reg_open = 1'b1;
        reg_open_delay = int'(reg_points - reg_release_point);
        if (reg_open_first < 0) reg_open_first = reg_open_delay;
        if (reg_open_delay != REG_OPEN_EDGES)
          fail($sformatf("AXI4-Lite port opened %0d register cycles after its reset ended", reg_open_delay));
      end else if (reg_points - reg_release_point > REG_OPEN_EDGES) begin
        fail("AXI4-Lite port did not open after register reset");
        reg_open = 1'b1;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Frame credits

  task automatic credit_model();
    if (!core_rst_n) return;
    if (req_credit_valid === 1'b1) begin
      credits[req_credit_ring]++;
      if (credits[req_credit_ring] > 2)
        fail($sformatf("ring %0d received a third frame credit", req_credit_ring));
    end
  endtask

  // ---------------------------------------------------------------------
  // Descriptor engine

  function automatic bit ring_ready(int ring);
    frame_t f;
    if (credits[ring] <= 0 && ring != overdraw_ring) return 1'b0;
    if (send_q[ring].size() == 0) begin
      if (gen_left[ring] == 0) return 1'b0;
      send_q[ring].push_back(gen_frame(ring));
      if (gen_left[ring] > 0) gen_left[ring]--;
    end
    f = send_q[ring][0];
    if (cap_bytes[ring] > 0 && outstanding[ring] + f.len > cap_bytes[ring]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic accept_frame(int ring, frame_t f);
    int first;
    int reads;
    need_t n;
    f.seq = next_seq[ring];
    next_seq[ring]++;
    f.done = 0;
    f.err = 1'b0;
    f.beats_back = 0;
    f.resident = 0;
    f.failed = '0;
    reads = frame_reads(f.addr, f.len);
    for (int i = 0; i < reads; i++) begin
      n.block = f.addr[47:6] + 42'(i);
      n.seq = f.seq;
      n.index = i;
      n.reads = reads;
      need_q[ring].push_back(n);
    end
    expect_q[ring].push_back(f);
    outstanding[ring] += f.len;
    credits[ring]--;
    if (ring == overdraw_ring) overdraw_ring = -1;
    frames_sent++;
    last_req_cycle = cycle + 1;
  endtask

  task automatic req_model();
    int ring;
    if (!core_rst_n) begin
      req_valid = 1'b0;
      req_busy = 1'b0;
      return;
    end
    if (!req_busy && !req_pause && !chance(req_gap_pct)) begin
      for (int k = 1; k <= 32; k++) begin
        ring = (req_rr + k) % 32;
        if (ring_ready(ring)) begin
          req_busy = 1'b1;
          req_ring_sel = ring;
          req_frame = send_q[ring].pop_front();
          req_rr = ring;
          break;
        end
      end
    end
    req_valid = req_busy;
    req_ring = 5'(req_ring_sel);
    req_addr = req_frame.addr;
    req_len = 13'(req_frame.len);
    if (req_busy && req_ready === 1'b1) begin
      accept_frame(req_ring_sel, req_frame);
      req_busy = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------
  // AXI4 read slave: address channel

  task automatic accept_ar();
    int ring;
    int id;
    int found;
    int slot;
    int delay;
    need_t n;
    frame_t f;
    logic [47:0] first;
    logic [47:0] last;
    logic [47:0] block_addr;
    int late;

    id = int'(m_axi_arid);
    late = 0;
    if (m_axi_arlen !== 8'd1) fail($sformatf("ARLEN %0d", m_axi_arlen));
    if (m_axi_arsize !== 3'd5) fail($sformatf("ARSIZE %0d", m_axi_arsize));
    if (m_axi_arburst !== 2'd1) fail($sformatf("ARBURST %0d", m_axi_arburst));
    if (m_axi_araddr[5:0] !== 6'd0) fail($sformatf("ARADDR %h not 64-byte aligned", m_axi_araddr));
    if (rd_busy[id]) begin
      fail($sformatf("ARID %h reused while outstanding", m_axi_arid));
      return;
    end

    // Find the ring of the ARID's slice whose frame needs the block
    found = -1;
    ring = 0;
    for (int local_ring = 0; local_ring < 4 && found < 0; local_ring++) begin
      ring = int'(m_axi_arid[8:6]) + 8 * local_ring;
      for (int i = 0; i < need_q[ring].size(); i++) begin
        if (need_q[ring][i].block == m_axi_araddr[47:6]) begin
          found = i;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("read of %h that no accepted frame of slice %0d needs", m_axi_araddr, m_axi_arid[8:6]));
      return;
    end
    n = need_q[ring][found];
    need_q[ring].delete(found);

    rd_busy[id] = 1'b1;
    rd_ring[id] = ring;
    rd_seq[id] = n.seq;
    rd_index[id] = n.index;
    rd_block[id] = n.block;
    rd_sent[id] = 0;
    rd_errmask[id] = 2'b00;
    rd_delay1[id] = 0;
    rd_needed[id] = 2'b00;
    reads_issued++;
    ring_reads[ring]++;
    reads_outstanding++;
    last_ar_cycle = cycle;
    if (ar_watch) ar_log.push_back(id);

    // Mark the beats that hold frame bytes
    slot = frame_slot(ring, n.seq);
    if (slot >= 0) begin
      f = expect_q[ring][slot];
      first = f.addr;
      last = f.addr + 48'(f.len) - 48'd1;
      block_addr = {n.block, 6'h0};
      if (first < block_addr + 48'd32 && last >= block_addr) rd_needed[id][0] = 1'b1;
      if (first < block_addr + 48'd64 && last >= block_addr + 48'd32) rd_needed[id][1] = 1'b1;
      if (f.err_read == n.index || (f.err_read == -2 && n.index == n.reads - 1)) rd_errmask[id] = f.err_beats;
      if (f.delay_read == n.index || f.delay_read == -2 || (f.delay_read == -3 && n.index == n.reads - 1))
        rd_delay1[id] = f.delay_cycles;
      late = (f.late_read == n.index) ? f.late_cycles : 0;
    end
    if (random_err_pct > 0 && chance(random_err_pct)) begin
      rd_errmask[id] = rd_needed[id] & 2'(rand_range(1, 3));
    end

    if (hold_ring[ring]) held_q[ring].push_back(id);
    else begin
      delay = (late > 0) ? late : read_latency();
      schedule_read(id, delay);
    end
  endtask

  task automatic ar_model();
    bit ready;
    if (!core_rst_n) begin
      m_axi_arready = 1'b0;
      prev_arvalid = 1'b0;
      return;
    end
    ready = chance(ar_ready_pct);
    m_axi_arready = ready;
    prev_arvalid = (m_axi_arvalid === 1'b1);
    prev_ar_taken = prev_arvalid && ready;
    prev_ar = {m_axi_arid, m_axi_araddr};
    if (m_axi_arvalid === 1'b1 && ready) accept_ar();
  endtask

  // ---------------------------------------------------------------------
  // AXI4 read slave: data channel

  task automatic send_beat(int id);
    int beat;
    int ring;
    int slot;
    frame_t f;
    beat = rd_sent[id];
    ring = rd_ring[id];
    slot = frame_slot(ring, rd_seq[id]);
    if (slot >= 0) begin
      f = expect_q[ring][slot];
      f.beats_back++;
      if (f.beats_back == 2 * frame_reads(f.addr, f.len)) f.resident = cycle;
      expect_q[ring][slot] = f;
    end else begin
      fail($sformatf("ring %0d frame %0d was released before beat %0d of its read %0d arrived", ring, rd_seq[id],
                     beat, rd_index[id]));
    end
    if (rd_errmask[id][beat]) begin
      error_beats_sent++;
      slot = frame_slot(ring, rd_seq[id]);
      if (slot >= 0) begin
        f = expect_q[ring][slot];
        f.err = 1'b1;
        f.failed[2 * rd_index[id] + beat] = 1'b1;
        expect_q[ring][slot] = f;
      end else begin
        note($sformatf("failed beat of ring %0d frame %0d arrived after the frame was released", ring, rd_seq[id]));
      end
    end
    if (track_backlog) ret_time[ret_key(ring, rd_seq[id], rd_index[id], beat)] = cycle;
    rd_sent[id]++;
    if (beat == 0) begin
      if (rd_delay1[id] > 0) schedule_read(id, rd_delay1[id]);
      else if (r_burst) r_forced = id;
      else ready_q.push_back(id);
    end else begin
      rd_busy[id] = 1'b0;
      reads_outstanding--;
    end
  endtask

  task automatic r_model();
    int slot;
    int pick;
    int id;
    int beat;
    logic [47:0] address;
    if (!core_rst_n) begin
      m_axi_rvalid = 1'b0;
      r_cur_valid = 1'b0;
      return;
    end

    // Collect reads that fall due
    while (bucket[int'(cycle % 4096)].size() > 0) ready_q.push_back(bucket[int'(cycle % 4096)].pop_front());

    // Choose the next beat
    if (!r_cur_valid) begin
      if (r_forced >= 0) begin
        r_cur_id = r_forced;
        r_forced = -1;
        r_cur_valid = 1'b1;
      end else if (ready_q.size() > 0 && !chance(r_idle_pct)) begin
        pick = int'(rand32() % unsigned'(ready_q.size()));
        r_cur_id = ready_q[pick];
        ready_q[pick] = ready_q[ready_q.size() - 1];
        void'(ready_q.pop_back());
        r_cur_valid = 1'b1;
      end
    end

    // Drive the beat
    id = r_cur_id;
    beat = rd_sent[id];
    address = {rd_block[id], 6'h0} + (beat == 1 ? 48'd32 : 48'd0);
    m_axi_rvalid = r_cur_valid;
    m_axi_rid = 9'(id);
    m_axi_rlast = (beat == 1);
    m_axi_rresp = 2'b00;
    m_axi_rdata = '0;
    if (r_cur_valid) begin
      if (rd_errmask[id][beat]) begin
        m_axi_rresp = 2'(1 + (rd_index[id] + beat + id) % 3);
        m_axi_rdata = {8{rand32()}};
      end else begin
        m_axi_rdata = mem_beat(address);
      end
    end
    if (r_cur_valid && m_axi_rready === 1'b1) begin
      send_beat(id);
      r_cur_valid = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Frame builder sink and scoreboard

  function automatic bit ring_backlogged(int ring);
    int slot;
    int offset;
    frame_t f;
    logic [47:0] address;
    longint key;
    if (expect_q[ring].size() == 0) return 1'b0;
    for (int step = 0; step < 3; step++) begin
      slot = 0;
      offset = expect_q[ring][0].done + (step == 0 ? 0 : (step == 1 ? 32 : 63));
      while (slot < expect_q[ring].size() && offset >= expect_q[ring][slot].len) begin
        offset -= expect_q[ring][slot].len;
        slot++;
      end
      if (slot >= expect_q[ring].size()) return 1'b0;
      f = expect_q[ring][slot];
      address = f.addr + 48'(offset);
      key = ret_key(ring, f.seq, int'((address >> 6) - (f.addr >> 6)), int'(address[5]));
      if (!ret_time.exists(key)) return 1'b0;
      if (ret_time[key] > cycle - longint'(backlog_delay)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Bytes of a ring, from its release point on, whose beats have all arrived
  function automatic int resident_bytes(int ring);
    int total;
    int pos;
    frame_t f;
    logic [47:0] address;
    total = 0;
    for (int slot = 0; slot < expect_q[ring].size(); slot++) begin
      f = expect_q[ring][slot];
      pos = f.done;
      while (pos < f.len) begin
        address = f.addr + 48'(pos);
        if (!ret_time.exists(ret_key(ring, f.seq, int'((address >> 6) - (f.addr >> 6)), int'(address[5])))) begin
          return total;
        end
        total += 32 - int'(address[4:0]);
        pos += 32 - int'(address[4:0]);
      end
      total -= pos - f.len;
    end
    return total;
  endfunction

  task automatic check_beat();
    int ring;
    int count;
    int pos;
    int index;
    int beat;
    bit contended;
    frame_t f;
    logic [31:0] keep;
    logic [47:0] address;

    ring = int'(rel_tdest);
    beats_seen++;
    last_beat_cycle = cycle;
    if (expect_q[ring].size() == 0) begin
      fail($sformatf("beat for ring %0d with no frame outstanding", ring));
      return;
    end
    f = expect_q[ring][0];
    pos = f.done;
    count = f.len - pos;
    if (count > 32) count = 32;
    keep = 32'((64'd1 << count) - 64'd1);
    if (pos == 0) first_beat_cycle[ring] = cycle;
    if ($test$plusargs("trace")) $display("beat %0d ring %0d frame %0d pos %0d len %0d", cycle, ring, f.seq, pos, f.len);

    // Count the contended beats of the two measured rings
    if (track_backlog && measure_on) begin
      contended = ring_backlogged(backlog_rings[0]) && ring_backlogged(backlog_rings[1]);
      if (contended) contended_bytes[ring] += longint'(count);
    end

    if (rel_tkeep !== keep)
      fail($sformatf("ring %0d frame %0d byte %0d: TKEEP %h, expected %h", ring, f.seq, pos, rel_tkeep, keep));
    if (rel_tlast !== (pos + count == f.len))
      fail($sformatf("ring %0d frame %0d byte %0d: TLAST %b", ring, f.seq, pos, rel_tlast));
    if (pos + count == f.len && f.beats_back != 2 * frame_reads(f.addr, f.len))
      fail($sformatf("ring %0d frame %0d: TLAST released with %0d of its %0d read beats received", ring, f.seq,
                     f.beats_back, 2 * frame_reads(f.addr, f.len)));
    if (rel_tuser !== ((pos + count == f.len) ? f.err : 1'b0))
      fail($sformatf("ring %0d frame %0d byte %0d: TUSER %b, expected %b", ring, f.seq, pos, rel_tuser,
                     (pos + count == f.len) ? f.err : 1'b0));
    for (int k = 0; k < count; k++) begin
      address = f.addr + 48'(pos + k);
      index = int'((address >> 6) - (f.addr >> 6));
      beat = int'(address[5]);
      if (f.failed[2 * index + beat]) continue;
      if ($isunknown(rel_tdata[8*k +: 8]) || rel_tdata[8*k +: 8] !== mem_byte(address)) begin
        fail($sformatf("ring %0d frame %0d (addr %h len %0d) byte %0d: data %h, expected %h", ring, f.seq, f.addr,
                       f.len, pos + k, rel_tdata[8*k +: 8], mem_byte(address)));
        break;
      end
    end

    f.done = pos + count;
    outstanding[ring] -= count;
    bytes_done[ring] += longint'(count);
    if (measure_on) begin
      if (measure_beats == 0) measure_first = cycle;
      measure_last = cycle;
      measure_beats++;
      measure_bytes += longint'(count);
      measure_ring_bytes[ring] += longint'(count);
    end
    if (f.done >= f.len) begin
      if (rel_tuser === 1'b1) error_frames_seen++;
      frames_done[ring]++;
      release_wait[ring] = max_cycle(release_wait[ring], cycle - max_cycle(f.resident, head_since[ring]));
      head_since[ring] = cycle;
      if (track_backlog) begin
        for (int i = 0; i < frame_reads(f.addr, f.len); i++) begin
          ret_time.delete(ret_key(ring, f.seq, i, 0));
          ret_time.delete(ret_key(ring, f.seq, i, 1));
        end
      end
      void'(expect_q[ring].pop_front());
    end else begin
      expect_q[ring][0] = f;
    end
  endtask

  task automatic sink_model();
    bit ready;
    bit contended;
    if (!core_rst_n) begin
      rel_tready = 1'b0;
      prev_tvalid = 1'b0;
      return;
    end
    if (tready_hold) ready = 1'b0;
    else if (tready_burst > 0) ready = ((cycle / tready_burst) % 3) != 2 && chance(tready_pct);
    else ready = chance(tready_pct);
    rel_tready = ready;
    prev_tvalid = (rel_tvalid === 1'b1);
    prev_t_taken = prev_tvalid && ready;
    prev_beat = {rel_tdata, rel_tkeep, rel_tlast, rel_tdest, rel_tuser};

    // Count contended cycles of the two measured rings
    if (track_backlog && measure_on) begin
      contended = ring_backlogged(backlog_rings[0]) && ring_backlogged(backlog_rings[1]);
      if (contended) contended_cycles++;
      if (contended && !contended_prev) contended_periods++;
      contended_prev = contended;
    end

    if (rel_tvalid === 1'b1 && ready) check_beat();
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite master, stepped just after each register clock edge

  // Drive random payloads while their valid is low
  task automatic drive_axil_payload();
    s_axil_awaddr = s_axil_awvalid ? axil_cur.addr : 12'(noise32());
    s_axil_araddr = s_axil_arvalid ? axil_cur.addr : 12'(noise32());
    s_axil_wdata = s_axil_wvalid ? axil_cur.data : noise32();
    s_axil_wstrb = s_axil_wvalid ? axil_cur.strb : 4'(noise32());
  endtask

  task automatic axil_model();
    logic [31:0] expected;
    if (!reg_rst_n) begin
      // Drop the transfer in progress and every queued one, since the master is reset too
      if (axil_busy) begin
        axil_aborted[axil_cur.id] = 1'b1;
        axil_done[axil_cur.id] = 1'b1;
        axil_busy = 1'b0;
      end
      while (axil_q.size() > 0) begin
        axil_cur = axil_q.pop_front();
        axil_aborted[axil_cur.id] = 1'b1;
        axil_done[axil_cur.id] = 1'b1;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      drive_axil_payload();
      return;
    end

    // Reject responses without a request
    if (s_axil_bvalid === 1'b1 && !(axil_busy && axil_cur.write && axil_aw_done && axil_w_done))
      fail("BVALID without a completed write address and data");
    if (s_axil_rvalid === 1'b1 && !(axil_busy && !axil_cur.write && axil_aw_done))
      fail("RVALID without a read address");

    // Start the next transfer
    if (!axil_busy && axil_q.size() > 0) begin
      axil_cur = axil_q.pop_front();
      axil_busy = 1'b1;
      axil_aw_done = 1'b0;
      axil_w_done = !axil_cur.write;
      axil_aw_count = axil_cur.aw_delay;
      axil_w_count = axil_cur.w_delay;
      axil_resp_count = axil_cur.resp_delay;
    end

    s_axil_awvalid = axil_busy && axil_cur.write && !axil_aw_done && axil_aw_count == 0;
    s_axil_wvalid = axil_busy && axil_cur.write && !axil_w_done && axil_w_count == 0;
    s_axil_bready = axil_busy && axil_cur.write && axil_aw_done && axil_w_done && axil_resp_count == 0;
    s_axil_arvalid = axil_busy && !axil_cur.write && !axil_aw_done && axil_aw_count == 0;
    s_axil_rready = axil_busy && !axil_cur.write && axil_aw_done && axil_resp_count == 0;
    drive_axil_payload();

    // Complete a response
    if (axil_busy && axil_cur.write && s_axil_bvalid === 1'b1 && s_axil_bready) begin
      if (s_axil_bresp !== axil_cur.exp_resp)
        fail($sformatf("write %h: BRESP %0d, expected %0d", axil_cur.addr, s_axil_bresp, axil_cur.exp_resp));
      axil_done[axil_cur.id] = 1'b1;
      axil_busy = 1'b0;
      axil_ops_done++;
    end
    if (axil_busy && !axil_cur.write && s_axil_rvalid === 1'b1 && s_axil_rready) begin
      if (s_axil_rresp !== axil_cur.exp_resp)
        fail($sformatf("read %h: RRESP %0d, expected %0d", axil_cur.addr, s_axil_rresp, axil_cur.exp_resp));
      if (axil_cur.check_data && s_axil_rdata !== axil_cur.exp_data)
        fail($sformatf("read %h: %h, expected %h", axil_cur.addr, s_axil_rdata, axil_cur.exp_data));
      axil_rdata[axil_cur.id] = s_axil_rdata;
      axil_done[axil_cur.id] = 1'b1;
      axil_busy = 1'b0;
      axil_ops_done++;
    end

    // Advance the address and data phases
    if (s_axil_awvalid && s_axil_awready === 1'b1) axil_aw_done = 1'b1;
    if (s_axil_arvalid && s_axil_arready === 1'b1) axil_aw_done = 1'b1;
    if (s_axil_wvalid && s_axil_wready === 1'b1) axil_w_done = 1'b1;
    if (axil_aw_count > 0) axil_aw_count--;
    if (axil_w_count > 0) axil_w_count--;
    if (axil_busy && axil_aw_done && axil_w_done && axil_resp_count > 0) axil_resp_count--;
  endtask

  // ---------------------------------------------------------------------
  // Cycle loop: sample outputs and drive inputs at the falling edge

  always @(negedge core_clk) begin
    cycle++;
    reg_edge_now = phase_seen_prev;
    phase_seen_prev = (reg_clk_phase === 1'b1);
    check_ports();
    credit_model();
    sink_model();
    ar_model();
    r_model();
    req_model();
    if (reg_edge_now) begin
      reg_points++;
      check_reg_ports();
      axil_model();
    end
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_run();
    end
    if (error_count > 200) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
    -> tick;
  end

  // ---------------------------------------------------------------------
  // Test tasks

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic progress(string what);
    $display("[%0d] %s: sent %0d frames, released %0d beats, %0d reads issued, %0d errors", cycle, what,
             frames_sent, beats_seen, reads_issued, error_count);
  endtask

  function automatic int pending_frames();
    int total;
    total = 0;
    for (int r = 0; r < 32; r++) total += expect_q[r].size() + send_q[r].size() + ((gen_left[r] != 0) ? 1 : 0);
    return total;
  endfunction

  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (pending_frames() > 0 || reads_outstanding > 0) begin
      @(tick);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d frames and %0d reads pending", limit,
                       pending_frames(), reads_outstanding));
        for (int r = 0; r < 32; r++) begin
          if (expect_q[r].size() > 0)
            $display("  ring %0d: %0d frames outstanding, first addr %h len %0d released %0d, %0d reads not issued",
                     r, expect_q[r].size(), expect_q[r][0].addr, expect_q[r][0].len, expect_q[r][0].done,
                     need_q[r].size());
        end
        // Stop here, since every later step would wait for the same traffic
        finish_run();
      end
      if ((cycle - start) % 5000 == 0) progress("draining");
    end
  endtask

  function automatic void stop_generation();
    for (int r = 0; r < 32; r++) gen_left[r] = 0;
  endfunction

  function automatic void set_generation(int ring, int count, int min_len, int max_len, int align);
    gen_left[ring] = count;
    gen_min[ring] = min_len;
    gen_max[ring] = max_len;
    gen_align[ring] = align;
  endfunction

  function automatic void set_defaults();
    for (int r = 0; r < 32; r++) begin
      gen_left[r] = 0;
      gen_min[r] = 1;
      gen_max[r] = 4096;
      gen_align[r] = 0;
      cap_bytes[r] = 0;
      hold_ring[r] = 1'b0;
    end
    lat_min = 4;
    lat_max = 40;
    lat_long_pct = 0;
    lat_long_max = 40;
    r_idle_pct = 0;
    r_burst = 1'b0;
    ar_ready_pct = 100;
    random_err_pct = 0;
    tready_pct = 100;
    tready_hold = 1'b0;
    tready_burst = 0;
    req_gap_pct = 0;
    req_pause = 1'b0;
    req_stall_allowed = 1'b0;
    overdraw_ring = -1;
  endfunction

  function automatic void release_held(int ring);
    while (held_q[ring].size() > 0) schedule_read(held_q[ring].pop_front(), read_latency());
  endfunction

  // Assert the core reset for a count of edges, starting at this falling edge
  task automatic core_reset(int edges);
    core_rst_n = 1'b0;
    core_reset_age = 0;
    clear_traffic();
    req_valid = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    rel_tready = 1'b0;
    repeat (edges) @(tick);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_reset_age = 0;
    req_open = 1'b0;
    rready_open = 1'b0;
    for (int r = 0; r < 32; r++) credits[r] = 2;
  endtask

  task automatic reg_reset_start();
    reg_rst_n = 1'b0;
    reg_reset_edges = 0;
  endtask

  task automatic reg_reset_end();
    reg_rst_n = 1'b1;
    reg_open = 1'b0;
    reg_release_point = reg_points;
    model_enable = 32'hFFFF_FFFF;
    for (int r = 0; r < 32; r++) model_quantum[r] = 13'h200;
    model_errors = 0;
    error_frames_seen = 0;
  endtask

  task automatic reg_reset(int cycles);
    reg_reset_start();
    repeat (cycles) @(tick);
    reg_reset_end();
  endtask

  function automatic int axil_post(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                   logic [1:0] exp_resp, bit check_data, logic [31:0] exp_data,
                                   int aw_delay = -1, int w_delay = -1);
    axil_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.exp_resp = exp_resp;
    op.check_data = check_data;
    op.exp_data = exp_data;
    op.aw_delay = axil_random_timing ? rand_range(0, 3) : 0;
    op.w_delay = axil_random_timing ? rand_range(0, 3) : 0;
    op.resp_delay = axil_random_timing ? rand_range(0, 2) : 0;
    if (aw_delay >= 0) op.aw_delay = aw_delay;
    if (w_delay >= 0) op.w_delay = w_delay;
    op.id = axil_next_id;
    axil_next_id++;
    axil_done[op.id] = 1'b0;
    axil_aborted[op.id] = 1'b0;
    axil_q.push_back(op);
    return op.id;
  endfunction

  task automatic axil_wait(int id);
    longint start;
    start = cycle;
    while (!axil_done[id]) begin
      @(tick);
      if (cycle - start > 2000) begin
        fail($sformatf("AXI4-Lite transfer %0d did not complete", id));
        axil_done[id] = 1'b1;
        axil_busy = 1'b0;
        return;
      end
    end
  endtask

  function automatic bit reg_mapped(logic [11:0] addr);
    if (addr == ADDR_ID || addr == ADDR_ENABLE || addr == ADDR_ERRORS) return 1'b1;
    if (addr >= ADDR_QUANTUM && addr < ADDR_QUANTUM + 12'd128 && addr[1:0] == 2'b00) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] addr);
    if (addr == ADDR_ID) return ID_VALUE;
    if (addr == ADDR_ENABLE) return model_enable;
    if (addr == ADDR_ERRORS) return {16'h0, 16'(model_errors > 65535 ? 65535 : model_errors)};
    if (reg_mapped(addr)) return {19'h0, model_quantum[(addr - ADDR_QUANTUM) >> 2]};
    return 32'h0;
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] mask;
    logic [31:0] merged;
    int ring;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    if (addr == ADDR_ENABLE) model_enable = (model_enable & ~mask) | (data & mask);
    else if (addr == ADDR_ERRORS) begin
      model_errors = 0;
      error_frames_seen = 0;
    end else if (addr >= ADDR_QUANTUM && reg_mapped(addr)) begin
      ring = int'((addr - ADDR_QUANTUM) >> 2);
      merged = ({19'h0, model_quantum[ring]} & ~mask) | (data & mask);
      model_quantum[ring] = (merged[12:0] < 13'd32) ? 13'd32 : merged[12:0];
    end
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int aw_delay = -1,
                          int w_delay = -1);
    int id;
    id = axil_post(1'b1, addr, data, strb, reg_mapped(addr) ? 2'b00 : 2'b10, 1'b0, 32'h0, aw_delay, w_delay);
    axil_wait(id);
    if (!axil_aborted[id] && reg_mapped(addr)) model_write(addr, data, strb);
  endtask

  task automatic reg_read(logic [11:0] addr);
    int id;
    model_errors = error_frames_seen;
    id = axil_post(1'b0, addr, 32'h0, 4'h0, reg_mapped(addr) ? 2'b00 : 2'b10, 1'b1, model_read(addr));
    axil_wait(id);
  endtask

  task automatic set_quantum(int ring, int bytes);
    reg_write(ADDR_QUANTUM + 12'(4 * ring), 32'(bytes));
  endtask

  task automatic wait_quiet_ar(int quiet, int limit);
    longint start;
    start = cycle;
    while (cycle - last_ar_cycle < longint'(quiet) && cycle - start < longint'(limit)) @(tick);
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // Frames across every power-of-two address boundary, one local ring of each slice at a time
  task automatic crossing_phase();
    frame_t f;
    lat_min = 2;
    lat_max = 20;
    lat_long_pct = 0;
    for (int local_ring = 0; local_ring < 4; local_ring++) begin
      progress($sformatf("random: local ring %0d across address boundaries", local_ring));
      for (int s = 0; s < 8; s++) begin
        for (int k = 7; k < 48; k++) begin
          f = make_frame(s + 8 * local_ring, 48'h0, 2 + 31 * (k % 4));
          // Add the ring region only below bit 40, since higher boundaries carry into its field
          f.addr = (48'd1 << k) - 48'd1 - 48'(16 * (k % 2));
          if (k < 40) f.addr = f.addr + ring_base(s + 8 * local_ring);
          send_q[s + 8 * local_ring].push_back(f);

          // Repeat with random bits above the boundary, so that the carry meets both values of every bit
          if (k < 47) begin
            f = make_frame(s + 8 * local_ring, 48'h0, 2 + 31 * ((k + 1) % 4));
            f.addr = {1'b0, 15'(rand32()), rand32()};
            f.addr = (f.addr | ((48'd1 << k) - 48'd1)) - 48'(16 * ((k + 1) % 2));
            send_q[s + 8 * local_ring].push_back(f);
          end
        end
      end
      drain(8000);
    end
  endtask

  task automatic run_random();
    int end_cycle;
    progress("random traffic on 32 rings");
    axil_random_timing = 1'b1;
    for (int r = 0; r < 32; r += 3) set_quantum(r, rand_range(32, 3000));
    for (int r = 0; r < 32; r++) begin
      set_generation(r, -1, 1, 4096, 3);
      if (r % 3 == 0) gen_max[r] = 128;
      if (r % 3 == 1) gen_max[r] = 1024;
    end
    lat_min = 2;
    lat_max = 120;
    lat_long_pct = 25;
    lat_long_max = 1500;
    r_idle_pct = 10;
    ar_ready_pct = 80;
    tready_pct = 75;
    tready_burst = 97;
    req_gap_pct = 20;
    random_err_pct = 1;
    end_cycle = int'(cycle) + 22000;
    while (cycle < end_cycle) begin
      wait_cycles(2000);
      progress("random");
      if (cycle > end_cycle - 16000 && cycle < end_cycle - 13000) begin
        reg_write(ADDR_ENABLE, 32'hFFFF_FFFF & ~32'h0000_0110);
        wait_cycles(1500);
        reg_read(ADDR_ENABLE);
        reg_write(ADDR_ENABLE, 32'hFFFF_FFFF);
      end
    end
    stop_generation();
    drain(30000);
    crossing_phase();
    reg_read(ADDR_ERRORS);
    for (int r = 0; r < 32; r += 3) reg_read(ADDR_QUANTUM + 12'(4 * r));
  endtask

  task automatic run_workload();
    longint start;
    longint window_start;
    longint window_end;
    int latency;
    real gbps;
    latency = int'(1000.0 / period_ns + 0.5);
    lat_min = latency;
    lat_max = latency;
    for (int r = 0; r < 8; r++) set_generation(r, -1, 64, 4096, 0);
    start = cycle;
    window_start = start + longint'(4000.0 / period_ns);
    window_end = start + longint'(20000.0 / period_ns);
    $display("[%0d] workload: 8 rings, reads returned after %0d cycles, window %0d to %0d", cycle, latency,
             window_start, window_end);
    while (cycle < window_start) begin
      wait_cycles(2000);
      progress("warm-up");
    end
    measure_on = 1'b1;
    while (cycle < window_end) begin
      wait_cycles(2000);
      progress("measuring");
    end
    measure_on = 1'b0;
    stop_generation();
    gbps = real'(measure_bytes) * 8.0 / (real'(window_end - window_start) * period_ns);
    $display("workload: %0d bytes in %0d cycles, %0d beats", measure_bytes, window_end - window_start, measure_beats);
    for (int r = 0; r < 8; r++) $display("  ring %0d: %0d bytes", r, measure_ring_bytes[r]);
    $display("FIGURE release_gbps %0.2f", gbps);
    drain(10000);
  endtask

  task automatic run_peak();
    int budget;
    int total[8];
    int resident[8];
    longint start_bytes[8];
    longint open_cycle;
    longint first_done;
    real percent;
    frame_t f;
    budget = 24576;
    for (int r = 0; r < 8; r++) begin
      total[r] = 0;
      while (total[r] < budget) begin
        gen_min[r] = 64;
        gen_max[r] = 4096;
        f = gen_frame(r);
        if (total[r] + f.len > budget) f.len = budget - total[r];
        if (f.len < 1) f.len = 1;
        send_q[r].push_back(f);
        total[r] += f.len;
      end
    end
    lat_min = 4;
    lat_max = 16;
    tready_hold = 1'b1;
    track_backlog = 1'b1;
    progress("peak: filling the slices");
    wait_cycles(200);
    // Wait for the pools to fill and every read to return, since the R channel is no wider than the stream
    wait_quiet_ar(300, 20000);
    while (reads_outstanding > 0) @(tick);
    wait_cycles(50);
    for (int r = 0; r < 8; r++) begin
      resident[r] = resident_bytes(r);
      start_bytes[r] = bytes_done[r];
      $display("peak: ring %0d holds %0d bytes", r, resident[r]);
    end
    open_cycle = cycle;
    progress("peak: stream opened");
    tready_hold = 1'b0;
    measure_on = 1'b1;
    first_done = 0;
    // End the window when a ring has fewer than 8 beats left of the data held at the opening
    while (first_done == 0) begin
      @(tick);
      for (int r = 0; r < 8; r++) begin
        if (bytes_done[r] - start_bytes[r] >= longint'(resident[r] - 256)) begin
          first_done = cycle;
          $display("[%0d] peak: ring %0d is down to its last 8 beats of resident data", cycle, r);
          break;
        end
      end
      if (cycle - open_cycle > 20000) begin
        fail("peak run did not finish");
        first_done = cycle;
      end
    end
    measure_on = 1'b0;
    percent = 100.0 * real'(measure_beats) / real'(measure_last - measure_first + 1);
    $display("peak: %0d beats from cycle %0d to %0d (first beat after TREADY rose to the beat that left a ring with 8 resident beats)",
             measure_beats, measure_first, measure_last);
    track_backlog = 1'b0;
    $display("FIGURE release_beat_pct %0.2f", percent);
    drain(20000);
  endtask

  task automatic run_errors();
    frame_t f;
    int cases;
    int offsets[4];
    int lengths[5];
    offsets = '{0, 16, 40, 63};
    lengths = '{20, 64, 200, 1000, 4096};
    lat_min = 4;
    lat_max = 60;
    tready_pct = 80;
    cases = 0;
    for (int read_sel = 0; read_sel < 3; read_sel++) begin
      for (int beats = 1; beats <= 3; beats++) begin
        for (int o = 0; o < 4; o++) begin
          for (int l = 0; l < 5; l++) begin
            f = make_frame((cases % 9), 48'h1000 * 48'(cases) + 48'(offsets[o]), lengths[l]);
            f.err_read = read_sel == 0 ? 0 : (read_sel == 1 ? frame_reads(f.addr, f.len) / 2 : -2);
            f.err_beats = 2'(beats);
            send_q[cases % 9].push_back(f);
            if (cases % 4 == 0) send_q[cases % 9].push_back(make_frame(cases % 9, 48'h80_0000 + 48'h1000 * 48'(cases) + 48'(offsets[o]), lengths[l]));
            cases++;
          end
        end
      end
    end
    // Failed beats that return after the rest of their frame
    for (int i = 0; i < 3; i++) begin
      f = make_frame(20, 48'h40_0000 + 48'h1000 * 48'(i), 32);
      f.err_read = 0;
      f.err_beats = 2'b10;
      f.delay_read = 0;
      f.delay_cycles = 50 + 40 * i;
      send_q[20].push_back(f);
      f = make_frame(21, 48'h40_0000 + 48'h1000 * 48'(i), 96);
      f.err_read = -2;
      f.err_beats = 2'b10;
      f.delay_read = -3;
      f.delay_cycles = 50 + 40 * i;
      send_q[21].push_back(f);
      f = make_frame(22, 48'h40_0030 + 48'h1000 * 48'(i), 96);
      f.err_read = 1;
      f.err_beats = 2'b01;
      f.late_read = 1;
      f.late_cycles = 150 + 40 * i;
      send_q[22].push_back(f);
      cases += 3;
    end
    $display("[%0d] errors: %0d frames with failed reads queued", cycle, cases);
    drain(60000);
    progress("errors");
    wait_cycles(20);
    $display("errors: %0d frames released with TUSER set, %0d failed beats sent", error_frames_seen, error_beats_sent);
    reg_read(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'h0);
    reg_read(ADDR_ERRORS);
  endtask

  task automatic run_registers();
    logic [11:0] unmapped[8];
    frame_t f;
    progress("registers: reset values");
    reg_read(ADDR_ID);
    reg_read(ADDR_ENABLE);
    reg_read(ADDR_ERRORS);
    for (int r = 0; r < 32; r++) reg_read(ADDR_QUANTUM + 12'(4 * r));

    progress("registers: read and write");
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_read(ADDR_ID);
    reg_write(ADDR_ENABLE, 32'h5A5A_A5A5);
    reg_read(ADDR_ENABLE);
    reg_write(ADDR_ENABLE, 32'h0000_0000, 4'b0001);
    reg_read(ADDR_ENABLE);
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFF, 4'b0101);
    reg_read(ADDR_ENABLE);
    reg_write(ADDR_ENABLE, 32'h0000_0000, 4'b1010);
    reg_read(ADDR_ENABLE);
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    reg_read(ADDR_ENABLE);
    for (int r = 0; r < 32; r++) reg_write(ADDR_QUANTUM + 12'(4 * r), 32'(40 + 97 * r));
    for (int r = 0; r < 32; r++) reg_read(ADDR_QUANTUM + 12'(4 * r));

    progress("registers: quantum clamp and strobes");
    reg_write(ADDR_QUANTUM + 12'd4, 32'd0);
    reg_read(ADDR_QUANTUM + 12'd4);
    reg_write(ADDR_QUANTUM + 12'd8, 32'd31);
    reg_read(ADDR_QUANTUM + 12'd8);
    reg_write(ADDR_QUANTUM + 12'd12, 32'd32);
    reg_read(ADDR_QUANTUM + 12'd12);
    reg_write(ADDR_QUANTUM + 12'd16, 32'd33);
    reg_read(ADDR_QUANTUM + 12'd16);
    reg_write(ADDR_QUANTUM + 12'd20, 32'hFFFF_FFFF);
    reg_read(ADDR_QUANTUM + 12'd20);
    reg_write(ADDR_QUANTUM + 12'd24, 32'h0000_1FFF);
    reg_write(ADDR_QUANTUM + 12'd24, 32'h0000_0000, 4'b0010);
    reg_read(ADDR_QUANTUM + 12'd24);
    reg_write(ADDR_QUANTUM + 12'd28, 32'h0000_0200);
    reg_write(ADDR_QUANTUM + 12'd28, 32'h0000_0010, 4'b0001);
    reg_read(ADDR_QUANTUM + 12'd28);
    reg_write(ADDR_QUANTUM + 12'd32, 32'h0000_0200);
    reg_write(ADDR_QUANTUM + 12'd32, 32'h0000_0000, 4'b0010);
    reg_read(ADDR_QUANTUM + 12'd32);
    reg_write(ADDR_QUANTUM + 12'd36, 32'h0000_0000, 4'b0000);
    reg_read(ADDR_QUANTUM + 12'd36);

    progress("registers: unmapped offsets");
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      reg_read(unmapped[i]);
      reg_write(unmapped[i], 32'h0);
    end
    reg_read(ADDR_ENABLE);
    reg_read(ADDR_QUANTUM);
    reg_read(ADDR_QUANTUM + 12'h07C);

    progress("registers: transfer timing");
    axil_random_timing = 1'b1;
    for (int i = 0; i < 24; i++) begin
      reg_write(ADDR_QUANTUM + 12'(4 * (i % 32)), 32'(rand_range(0, 8191)), 4'(rand_range(0, 15)));
      reg_read(ADDR_QUANTUM + 12'(4 * (i % 32)));
    end
    axil_random_timing = 1'b0;

    // Hold the address or the data back by a few edges, with random payloads on the idle channel
    progress("registers: address and data apart");
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_QUANTUM + 12'(4 * (3 * i + 1)), 32'(100 + 37 * i), 4'hF, (i % 2 == 1) ? 1 + i % 3 : 0,
                (i % 2 == 0) ? 1 + i % 3 : 0);
      reg_read(ADDR_QUANTUM + 12'(4 * (3 * i + 1)));
    end
    reg_write(ADDR_ENABLE, 32'hFFFF_FF0F, 4'hF, 0, 3);
    reg_read(ADDR_ENABLE);
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFF, 4'hF, 3, 0);
    reg_read(ADDR_ENABLE);

    progress("registers: error count");
    for (int i = 0; i < 3; i++) begin
      f = make_frame(1, 48'h4000 * 48'(i) + 48'd8, 100);
      f.err_read = 0;
      f.err_beats = 2'b01;
      send_q[1].push_back(f);
    end
    send_q[1].push_back(make_frame(1, 48'h10_0000, 300));
    drain(5000);
    wait_cycles(20);
    reg_read(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'h0000_0000);
    reg_read(ADDR_ERRORS);
    f = make_frame(2, 48'h2000, 64);
    f.err_read = -2;
    f.err_beats = 2'b10;
    send_q[2].push_back(f);
    drain(5000);
    wait_cycles(20);
    reg_read(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF, 4'b0001);
    reg_read(ADDR_ERRORS);

    progress("registers: ring enable");
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFB);
    wait_cycles(20);
    send_q[2].push_back(make_frame(2, 48'h30_0000, 500));
    send_q[2].push_back(make_frame(2, 48'h31_0007, 70));
    send_q[10].push_back(make_frame(10, 48'h30_0000, 500));
    wait_cycles(600);
    if (need_q[2].size() != frame_reads(ring_base(2) + 48'h30_0000, 500) + frame_reads(ring_base(2) + 48'h31_0007, 70))
      fail($sformatf("disabled ring 2 issued reads (%0d still unread)", need_q[2].size()));
    if (expect_q[10].size() != 0) fail("ring 10 did not release while its slice-mate ring 2 was disabled");
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    drain(5000);
  endtask

  // Background traffic for reset runs
  task automatic background_traffic(int rings);
    for (int r = 0; r < rings; r++) set_generation((r * 5) % 32, -1, 1, 600, 3);
    lat_min = 2;
    lat_max = 40;
    tready_pct = 85;
    ar_ready_pct = 90;
    r_idle_pct = 5;
  endtask

  task automatic check_after_reset(string what);
    frame_t f;
    // Send a frame on the first cycle the port is open
    f = make_frame(7, 48'h50_0000 + 48'(rand_range(0, 4095)), rand_range(1, 300));
    send_q[7].push_front(f);
    drain(8000);
  endtask

  task automatic run_reset_core();
    frame_t f;
    longint trigger;
    longint beat_start;
    int latency_total;
    progress("reset_core: reset against a request");
    for (int offset = -1; offset <= 14; offset++) begin
      background_traffic(6);
      wait_cycles(rand_range(100, 300));
      // Queue a request for a ring without traffic, so that its handshake cycle is known
      req_gap_pct = 0;
      while (req_busy || credits[3] == 0) @(tick);
      req_pause = 1'b1;
      @(tick);
      send_q[3].push_front(make_frame(3, 48'h60_0000 + 48'h1000 * 48'(offset + 3), 200));
      req_rr = 2;
      req_pause = 1'b0;
      trigger = cycle + 2;
      while (cycle < trigger + longint'(offset) - 1) @(tick);
      stop_generation();
      core_reset(CORE_RESET_CYCLES);
      for (int r = 0; r < 32; r++) send_q[r].delete();
      check_after_reset("request");
    end
    progress("reset_core: reset against a grant");
    // Learn the completion-to-beat latency of an idle engine
    stop_generation();
    drain(4000);
    hold_ring[4] = 1'b1;
    send_q[4].push_back(make_frame(4, 48'h70_0000, 64));
    wait_cycles(80);
    lat_min = 0;
    lat_max = 0;
    release_held(4);
    hold_ring[4] = 1'b0;
    beat_start = cycle;
    while (frames_done[4] == 0) @(tick);
    latency_total = int'(first_beat_cycle[4] - beat_start);
    $display("[%0d] reset_core: first beat %0d cycles after the completion", cycle, latency_total);
    for (int offset = 0; offset <= latency_total + 3; offset++) begin
      background_traffic(4);
      wait_cycles(rand_range(100, 200));
      stop_generation();
      hold_ring[4] = 1'b1;
      send_q[4].push_back(make_frame(4, 48'h71_0000 + 48'h1000 * 48'(offset), 64));
      // Let the other reads finish so that the completion goes out at once
      while (reads_outstanding > held_q[4].size() || held_q[4].size() == 0) @(tick);
      lat_min = 0;
      lat_max = 0;
      release_held(4);
      hold_ring[4] = 1'b0;
      wait_cycles(offset);
      core_reset(CORE_RESET_CYCLES);
      check_after_reset("grant");
    end
  endtask

  task automatic run_reset_reg();
    int id;
    progress("reset_reg: register reset during transfers, core traffic running");
    background_traffic(10);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        wait_cycles(rand_range(20, 60));
        // Wait for a register clock edge so the sweep starts at a fixed phase
        while (!reg_edge_now) @(tick);
        if (kind == 0) id = axil_post(1'b1, ADDR_ENABLE, 32'hFFFF_FFFE, 4'hF, 2'b00, 1'b0, 32'h0);
        else if (kind == 1) id = axil_post(1'b1, ADDR_QUANTUM + 12'd12, 32'h40, 4'hF, 2'b00, 1'b0, 32'h0);
        else id = axil_post(1'b0, ADDR_ID, 32'h0, 4'h0, 2'b00, 1'b1, ID_VALUE);
        wait_cycles(offset);
        reg_reset(REG_RESET_CYCLES);
        // Read in the first cycle after reset
        reg_read(ADDR_ID);
        reg_read(ADDR_ENABLE);
        reg_read(ADDR_QUANTUM + 12'd12);
        reg_read(ADDR_ERRORS);
      end
      progress("reset_reg");
    end
    // Leave ring 0 enabled and see the traffic through
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    stop_generation();
    drain(20000);
  endtask

  task automatic run_reset_both();
    int mode;
    progress("reset_both: both resets from a random state");
    for (int round = 0; round < 10; round++) begin
      background_traffic(8);
      random_err_pct = 2;
      wait_cycles(rand_range(50, 900));
      mode = round % 5;
      stop_generation();
      for (int r = 0; r < 32; r++) send_q[r].delete();
      if (round > 0 && chance(50)) void'(axil_post(1'b1, ADDR_QUANTUM + 12'(4 * rand_range(0, 31)), 32'h80, 4'hF, 2'b00, 1'b0, 0));
      // Release the register reset late enough whenever both resets overlap
      case (mode)
        0: begin
          reg_reset_start();
          core_reset(CORE_RESET_CYCLES);
          wait_cycles(REG_AFTER_CORE);
          reg_reset_end();
        end
        1: begin
          reg_reset_start();
          wait_cycles(3);
          core_reset(CORE_RESET_CYCLES);
          wait_cycles(REG_AFTER_CORE);
          reg_reset_end();
        end
        2: begin
          fork
            core_reset(CORE_RESET_CYCLES);
            begin
              wait_cycles(5);
              reg_reset_start();
            end
          join
          wait_cycles(REG_AFTER_CORE);
          reg_reset_end();
        end
        3: begin
          reg_reset(REG_RESET_CYCLES);
          core_reset(CORE_RESET_CYCLES);
        end
        default: begin
          core_reset(CORE_RESET_CYCLES);
          reg_reset(REG_RESET_CYCLES);
        end
      endcase
      while (axil_busy || axil_q.size() > 0) @(tick);
      reg_read(ADDR_ID);
      reg_read(ADDR_QUANTUM + 12'd20);
      reg_read(ADDR_ERRORS);
      random_err_pct = 0;
      check_after_reset("both");
      progress($sformatf("reset_both round %0d", round));
    end
  endtask

  task automatic run_aligned_late_beat();
    frame_t f;
    int delays[4];
    delays = '{20, 33, 60, 150};
    progress("aligned_late_beat: warming the slots");
    set_generation(0, 60, 1, 300, 3);
    set_generation(8, 60, 1, 300, 3);
    drain(20000);
    for (int r = 1; r < 8; r++) set_generation(r, -1, 32, 512, 3);
    set_generation(8, -1, 32, 256, 3);
    lat_min = 1;
    lat_max = 12;
    for (int i = 0; i < 4; i++) begin
      for (int shape = 0; shape < 7; shape++) begin
        case (shape)
          0: f = make_frame(0, 48'h10_0000 + 48'h1000 * 48'(i), 64);
          1: f = make_frame(0, 48'h20_0000 + 48'h1000 * 48'(i), 128);
          2: f = make_frame(0, 48'h30_0000 + 48'h1000 * 48'(i), 96);
          3: f = make_frame(0, 48'h40_0020 + 48'h1000 * 48'(i), 96);
          4: f = make_frame(0, 48'h50_0010 + 48'h1000 * 48'(i), 64);
          5: f = make_frame(0, 48'h60_0000 + 48'h1000 * 48'(i), 640);
          // Read-ahead whose first beat comes back late
          default: f = make_frame(0, 48'h68_0010 + 48'h1000 * 48'(i), 40);
        endcase
        f.delay_read = (shape == 1) ? -3 : ((shape == 5) ? -2 : ((shape == 6) ? -1 : 0));
        f.delay_cycles = delays[i];
        if (shape == 6) begin
          f.late_read = 0;
          f.late_cycles = delays[i];
        end
        send_q[0].push_back(f);
        send_q[0].push_back(make_frame(0, 48'h70_0000 + 48'h1000 * 48'(i * 8 + shape), 64));
      end

      // Frame boundary with a read-ahead on each side, ring 8 of the same slice in between
      send_q[0].push_back(make_frame(0, 48'h78_0030 + 48'h1000 * 48'(i), 96));
      send_q[0].push_back(make_frame(0, 48'h79_0030 + 48'h1000 * 48'(i), 32));
      send_q[8].push_back(make_frame(8, 48'h78_0020 + 48'h1000 * 48'(i), 32));
      wait_cycles(800);
      progress("aligned_late_beat");
    end
    stop_generation();
    drain(20000);
  endtask

  // Measure one regime of two rings and judge the DRR byte share
  task automatic boundary_phase(string what, int ring_a, int ring_b, int quantum_a, int quantum_b, int min_len,
                                int max_len, int align, int cap_a, int cap_b);
    longint total;
    longint window;
    int done_a;
    int done_b;
    real share;
    real expected;
    real tolerance;
    set_quantum(ring_a, quantum_a);
    set_quantum(ring_b, quantum_b);
    set_generation(ring_a, -1, min_len, max_len, align);
    set_generation(ring_b, -1, min_len, max_len, align);
    cap_bytes[ring_a] = cap_a;
    cap_bytes[ring_b] = cap_b;
    lat_min = 4;
    lat_max = 12;
    // Throttle the stream below the R channel so that data piles up and the DRR sets the order
    tready_pct = 50;
    track_backlog = 1'b1;
    backlog_delay = 40;
    backlog_rings = '{ring_a, ring_b};
    progress($sformatf("frame_boundary: %s, rings %0d and %0d, quanta %0d and %0d", what, ring_a, ring_b, quantum_a,
                       quantum_b));
    wait_cycles(2000);
    done_a = frames_done[ring_a];
    done_b = frames_done[ring_b];
    measure_beats = 0;
    contended_cycles = 0;
    contended_periods = 0;
    contended_prev = 1'b0;
    contended_bytes[ring_a] = 0;
    contended_bytes[ring_b] = 0;
    measure_ring_bytes[ring_a] = 0;
    measure_ring_bytes[ring_b] = 0;
    measure_on = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(2000);
      progress("frame_boundary");
    end
    measure_on = 1'b0;
    stop_generation();
    total = contended_bytes[ring_a] + contended_bytes[ring_b];
    window = measure_last - measure_first + 1;
    $display("frame_boundary %s: ring %0d %0d frames, ring %0d %0d frames, %0d and %0d bytes in %0d cycles", what,
             ring_a, frames_done[ring_a] - done_a, ring_b, frames_done[ring_b] - done_b, measure_ring_bytes[ring_a],
             measure_ring_bytes[ring_b], window);
    $display("frame_boundary %s: both rings backlogged in %0d cycles, %0d periods", what, contended_cycles,
             contended_periods);
    if (frames_done[ring_a] - done_a < 20 || frames_done[ring_b] - done_b < 20)
      fail($sformatf("%s: ring %0d or %0d did not progress", what, ring_a, ring_b));
    if (contended_cycles * 2 < window)
      fail($sformatf("%s: both rings backlogged in less than half of the window, so the share cannot be judged", what));
    if (total > 0) begin
      share = real'(contended_bytes[ring_a]) / real'(total);
      expected = real'(quantum_a) / real'(quantum_a + quantum_b);
      // Each backlogged period can end anywhere inside a round: one larger quantum plus 8 beats in flight
      tolerance = real'(contended_periods + 1) * real'((quantum_a > quantum_b ? quantum_a : quantum_b) + 8 * 32) /
                  real'(total);
      if (tolerance < 0.01) tolerance = 0.01;
      $display("frame_boundary %s: ring %0d share %0.4f of backlogged bytes, quantum share %0.4f, tolerance %0.4f",
               what, ring_a, share, expected, tolerance);
      if (share < expected - tolerance || share > expected + tolerance)
        fail($sformatf("%s: DRR byte share %0.4f outside %0.4f +- %0.4f", what, share, expected, tolerance));
    end else begin
      fail($sformatf("%s: no backlogged bytes measured", what));
    end
    tready_pct = 100;
    drain(20000);
    cap_bytes[ring_a] = 0;
    cap_bytes[ring_b] = 0;
    track_backlog = 1'b0;
    ret_time.delete();
  endtask

  task automatic run_frame_boundary();
    // Keep the two rings inside the tag pool, so that the DRR and not the tag allocation sets the share
    boundary_phase("aligned frames", 0, 8, 512, 1024, 256, 512, 1, 1200, 2400);
    boundary_phase("unaligned frames", 0, 8, 512, 1024, 65, 400, 0, 1600, 2400);
    // Short rounds on two slices, so that many charges meet a quantum addition, with rings that differ in bit 2
    boundary_phase("short rounds", 19, 23, QUANTUM_SHORT_A, QUANTUM_SHORT_B, 256, 512, 1, 0, 0);
  endtask

  task automatic run_disabled_ring();
    frame_t f;
    int done_before[32];
    int reads_before[32];
    longint wait_limit;
    longint head_wait;
    progress("disabled_ring: ring 0 takes the whole tag pool of slice 0");
    hold_ring[0] = 1'b1;
    send_q[0].push_back(make_frame(0, 48'h10_0010, 4096));
    send_q[0].push_back(make_frame(0, 48'h20_0000, 1000));
    wait_cycles(400);
    $display("[%0d] disabled_ring: ring 0 holds %0d reads", cycle, held_q[0].size());
    if (held_q[0].size() < 64) fail($sformatf("ring 0 took %0d tags, expected the whole pool of 64", held_q[0].size()));
    for (int r = 1; r < 8; r++) set_generation(r, -1, 1, 400, 3);
    for (int r = 8; r < 32; r += 8) set_generation(r, -1, 1, 400, 3);
    lat_min = 2;
    lat_max = 60;
    wait_cycles(300);
    for (int r = 0; r < 32; r++) begin
      done_before[r] = frames_done[r];
      reads_before[r] = ring_reads[r];
      release_wait[r] = 0;
    end
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFE);
    wait_cycles(100);
    progress("disabled_ring: ring 0 disabled, releasing its reads");
    hold_ring[0] = 1'b0;
    release_held(0);
    wait_cycles(3000);
    progress("disabled_ring");

    // The background rings keep the read data channel busy, so reads return hundreds of cycles late
    // and in random order, and the count of frames that a slice-mate finishes here is a matter of
    // chance. Check instead that each slice-mate frame (at most 400 bytes, below the quantum) is
    // released within two DRR rounds once its reads have returned and the frame before it is out,
    // in each of which every active ring may spend its quantum and the beats in flight, plus the
    // read-ahead gap and the release latency.
    wait_limit = longint'(READAHEAD_GAP + RELEASE_LATENCY);
    for (int r = 0; r < 32; r++)
      if (r == 0 || gen_left[r] != 0) wait_limit += 2 * longint'((model_quantum[r] + OVERDRAW_BYTES) / 32);
    $display("  a slice-mate frame must be released within %0d cycles once its reads have returned", wait_limit);
    for (int r = 0; r < 32; r += 8) begin
      head_wait = 0;
      if (expect_q[r].size() > 0 && expect_q[r][0].resident > 0)
        head_wait = cycle - max_cycle(expect_q[r][0].resident, head_since[r]);
      release_wait[r] = max_cycle(release_wait[r], head_wait);
      $display("  ring %0d: %0d frames released while ring 0 was disabled, %0d reads issued, %0d frames outstanding, %0d credits, %0d reads not issued, longest wait of a resident frame %0d cycles",
               r, frames_done[r] - done_before[r], ring_reads[r] - reads_before[r], expect_q[r].size(), credits[r],
               need_q[r].size(), release_wait[r]);
    end
    if (bytes_done[0] < 4000) fail($sformatf("disabled ring 0 released only %0d bytes of fetched data", bytes_done[0]));
    for (int r = 8; r < 32; r += 8) begin
      if (ring_reads[r] == reads_before[r]) fail($sformatf("slice-mate ring %0d took no tag from the pool of ring 0", r));
      if (release_wait[r] > wait_limit)
        fail($sformatf("slice-mate ring %0d held a frame with all its reads returned for %0d cycles, limit %0d", r,
                       release_wait[r], wait_limit));
    end
    for (int r = 1; r < 8; r++)
      if (frames_done[r] - done_before[r] < 10) fail($sformatf("ring %0d made no progress", r));
    stop_generation();
    wait_cycles(3000);
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    drain(20000);
    credit_violation_phase();
  endtask

  // Wait until the descriptor engine has handed over every frame of a ring
  task automatic wait_sent(int ring, string what);
    longint start;
    start = cycle;
    while ((send_q[ring].size() > 0 || (req_busy && req_ring_sel == ring)) && cycle - start < 500) @(tick);
    if (send_q[ring].size() > 0 || (req_busy && req_ring_sel == ring))
      fail($sformatf("%s: the request for ring %0d was not accepted", what, ring));
  endtask

  // A request for a ring that has no credit is held, and req_ready falls for
  // every ring, until an entry of that ring is free. The entry's credit is
  // still pulsed, so the bench counts the request as a credit spent below zero.
  task automatic credit_violation_phase();
    string what;
    longint start;
    int low_cycles;
    what = "disabled_ring: request without a credit";
    progress(what);
    reg_write(ADDR_ENABLE, 32'hFFFF_FFDF);
    send_q[5].push_back(make_frame(5, 48'h30_0000, 100));
    wait_sent(5, what);
    send_q[5].push_back(make_frame(5, 48'h30_1000, 200));
    wait_sent(5, what);
    if (credits[5] != 0) fail($sformatf("%s: ring 5 holds %0d credits, expected 0", what, credits[5]));

    // Send the request without a credit, then requests of two other rings
    req_stall_allowed = 1'b1;
    overdraw_ring = 5;
    send_q[5].push_back(make_frame(5, 48'h30_2000, 300));
    wait_sent(5, what);
    send_q[6].push_back(make_frame(6, 48'h30_3000, 64));
    wait_sent(6, what);
    send_q[7].push_back(make_frame(7, 48'h30_4000, 64));
    wait_cycles(20);
    start = cycle;
    low_cycles = 0;
    while (cycle - start < 200) begin
      @(tick);
      if (req_ready === 1'b0) low_cycles++;
    end
    if (low_cycles != 200) fail($sformatf("%s: req_ready was high in %0d of 200 cycles with the request held", what,
                                          200 - low_cycles));
    if (send_q[7].size() == 0 && !(req_busy && req_ring_sel == 7))
      fail($sformatf("%s: ring 7's request was accepted while the request without a credit was held", what));

    // Free an entry of ring 5, after which every frame goes through
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    start = cycle;
    while (req_ready !== 1'b1 && cycle - start < 500) @(tick);
    if (req_ready !== 1'b1) fail($sformatf("%s: req_ready stayed low after ring 5 was enabled", what));
    wait_sent(7, what);
    req_stall_allowed = 1'b0;
    drain(5000);
    if (credits[5] != 2) fail($sformatf("%s: ring 5 holds %0d credits after draining, expected 2", what, credits[5]));
  endtask

  // One ring on each slice, local ring rotated by shift, so that no other link moves the slot table
  task automatic lone_ring_phase(int shift);
    int ring[8];
    logic [47:0] base;
    base = 48'h20_0000 + 48'h10_0000 * 48'(shift);
    for (int s = 0; s < 8; s++) ring[s] = s + 8 * ((s + shift) % 4);
    lat_min = 30;
    lat_max = 40;

    // Link a one-read frame behind a four-read frame before the release reaches its last tag
    progress($sformatf("tag_reuse: lone rings, shift %0d, second frame linked early", shift));
    for (int s = 0; s < 8; s++) begin
      send_q[ring[s]].push_back(make_frame(ring[s], base, 256));
      send_q[ring[s]].push_back(make_frame(ring[s], base + 48'h1000, 32));
    end
    drain(3000);

    // End a frame on its residual beat with no frame behind it, then send one more
    progress($sformatf("tag_reuse: lone rings, shift %0d, residual beat with nothing linked", shift));
    for (int s = 0; s < 8; s++) send_q[ring[s]].push_back(make_frame(ring[s], base + 48'h2000, 384));
    drain(3000);
    for (int s = 0; s < 8; s++) send_q[ring[s]].push_back(make_frame(ring[s], base + 48'h3010, 144));
    drain(3000);
    for (int s = 0; s < 8; s++) send_q[ring[s]].push_back(make_frame(ring[s], base + 48'h4000, 64));
    drain(3000);
  endtask

  // Give local ring high tags 32 and up, while tags 0 to 31 of a slice-mate have beat 0 written
  task automatic high_tag_phase(int high);
    frame_t f;
    longint start;
    int low;
    logic [47:0] base;
    low = (high + 1) % 4;
    base = 48'h60_0000 + 48'h10_0000 * 48'(high);
    progress($sformatf("tag_reuse: local ring %0d on tags 32 and up", high));
    lat_min = 4;
    lat_max = 20;
    for (int s = 0; s < 8; s++) begin
      f = make_frame(s + 8 * low, base, 2048);
      f.delay_read = -2;
      f.delay_cycles = 500;
      send_q[s + 8 * low].push_back(f);
    end
    start = cycle;
    while (cycle - start < 2000) begin
      int left;
      left = 0;
      for (int s = 0; s < 8; s++) left += need_q[s + 8 * low].size() + send_q[s + 8 * low].size();
      if (left == 0) break;
      @(tick);
    end
    for (int s = 0; s < 8; s++) begin
      hold_ring[s + 8 * high] = 1'b1;
      send_q[s + 8 * high].push_back(make_frame(s + 8 * high, base + 48'h8000, 1024));
    end
    wait_cycles(250);
    for (int s = 0; s < 8; s++) begin
      if (held_q[s + 8 * high].size() != 16)
        fail($sformatf("ring %0d issued %0d of its 16 reads", s + 8 * high, held_q[s + 8 * high].size()));
      hold_ring[s + 8 * high] = 1'b0;
      release_held(s + 8 * high);
    end
    drain(3000);
  endtask

  // Give local ring high tags 32 and up, while every read of a slice-mate on
  // tags 0 to 31 is held. A tag's credit needs only its own two beats, so the
  // frame on the high tags must be released while the low tags wait.
  task automatic held_partner_phase(int high);
    int low;
    int done_high[8];
    longint start;
    bit waiting;
    logic [47:0] base;
    low = (high + 1) % 4;
    base = 48'h70_0000 + 48'h10_0000 * 48'(high);
    progress($sformatf("tag_reuse: local ring %0d on tags 32 and up, tags 0 to 31 held", high));
    lat_min = 4;
    lat_max = 20;
    for (int s = 0; s < 8; s++) begin
      hold_ring[s + 8 * low] = 1'b1;
      send_q[s + 8 * low].push_back(make_frame(s + 8 * low, base, 2048));
    end
    for (int s = 0; s < 8; s++) wait_held(s + 8 * low, 32, 2000, "tag_reuse: held partner");
    for (int s = 0; s < 8; s++) begin
      done_high[s] = frames_done[s + 8 * high];
      send_q[s + 8 * high].push_back(make_frame(s + 8 * high, base + 48'h8000, 1024));
    end
    start = cycle;
    do begin
      @(tick);
      waiting = 1'b0;
      for (int s = 0; s < 8; s++) if (frames_done[s + 8 * high] == done_high[s]) waiting = 1'b1;
    end while (waiting && cycle - start < 1500);
    for (int s = 0; s < 8; s++) begin
      if (frames_done[s + 8 * high] == done_high[s])
        fail($sformatf("ring %0d on tags 32 and up was not released while tags 0 to 31 were held", s + 8 * high));
      hold_ring[s + 8 * low] = 1'b0;
      release_held(s + 8 * low);
    end
    drain(3000);
  endtask

  // End a two-read frame on tag 8j + s of slice s, with a one-read frame linked behind it early
  task automatic last_tag_phase(int round);
    longint start;
    int low;
    int high;
    int tag;
    int left;
    logic [47:0] base;
    low = (round + 1) % 4;
    high = round % 4;
    base = 48'hA0_0000 + 48'h1_0000 * 48'(round);
    progress($sformatf("tag_reuse: frames ending on tags %0d to %0d", 8 * round, 8 * round + 7));
    lat_min = 30;
    lat_max = 40;
    // Hold the lower tags with a slice-mate's reads
    for (int s = 0; s < 8; s++) begin
      tag = 8 * round + s;
      if (tag >= 2) begin
        hold_ring[s + 8 * low] = 1'b1;
        send_q[s + 8 * low].push_back(make_frame(s + 8 * low, base, 64 * (tag - 1)));
      end
    end
    start = cycle;
    do begin
      @(tick);
      left = 0;
      for (int s = 0; s < 8; s++) left += need_q[s + 8 * low].size() + send_q[s + 8 * low].size();
    end while (left > 0 && cycle - start < 2000);
    for (int s = 0; s < 8; s++) begin
      send_q[s + 8 * high].push_back(make_frame(s + 8 * high, base + 48'h8000, 128));
      send_q[s + 8 * high].push_back(make_frame(s + 8 * high, base + 48'h9000, 32));
    end
    wait_cycles(200);
    for (int s = 0; s < 8; s++) begin
      hold_ring[s + 8 * low] = 1'b0;
      release_held(s + 8 * low);
    end
    drain(3000);
  endtask

  // Wait until a held ring has issued a count of reads
  task automatic wait_held(int ring, int count, int limit, string what);
    longint start;
    start = cycle;
    while (held_q[ring].size() < count && cycle - start < longint'(limit)) @(tick);
    if (held_q[ring].size() < count) fail($sformatf("%s: ring %0d issued %0d of %0d reads", what, ring,
                                                    held_q[ring].size(), count));
  endtask

  // Two read-aheads of one slice that wait for a free read cycle together are
  // served in round robin, from the local ring after the one served last. A
  // lone read-ahead of local ring 3 sets that point. Local ring 2 then streams
  // resident data and takes every read cycle, while local ring 1 and, a few
  // cycles later, local ring 3 become ready, so local ring 1 must be served
  // first. Each of these read-aheads reads the only needed half of its tag and
  // frees it, and local ring 0 waits for exactly those two tags, the lowest of
  // the slice, so the order of their reuse on AR is the order of service.
  task automatic readahead_order_phase(int slice, int lag);
    int ring[4];
    int id_first;
    int id_second;
    int seen_first;
    int seen_second;
    int busy;
    longint start;
    logic [47:0] base;
    string what;
    for (int l = 0; l < 4; l++) ring[l] = slice + 8 * l;
    base = 48'hC0_0000 + 48'h1_0000 * 48'(4 * slice + lag);
    what = $sformatf("tag_reuse: read-ahead order, slice %0d, lag %0d", slice, lag);
    progress(what);
    lat_min = 6;
    lat_max = 6;

    // Serve a lone read-ahead of local ring 3
    send_q[ring[3]].push_back(make_frame(ring[3], base + 48'h3000 + 48'd40, 24));
    drain(2000);

    // Put local rings 1 and 3 on tags 0 and 1, each one read whose only needed half is the read-ahead
    hold_ring[ring[1]] = 1'b1;
    hold_ring[ring[3]] = 1'b1;
    send_q[ring[1]].push_back(make_frame(ring[1], base + 48'd40, 24));
    wait_held(ring[1], 1, 500, what);
    send_q[ring[3]].push_back(make_frame(ring[3], base + 48'h1000 + 48'd40, 24));
    wait_held(ring[3], 1, 500, what);
    if (held_q[ring[1]].size() != 1 || held_q[ring[3]].size() != 1) return;
    id_first = held_q[ring[1]][0];
    id_second = held_q[ring[3]][0];
    if (id_first != 64 * slice || id_second != 64 * slice + 1)
      fail($sformatf("%s: local rings 1 and 3 took ARIDs %h and %h, not the slice's tags 0 and 1", what, id_first,
                     id_second));

    // Make local ring 2's frame resident behind a held stream, and let local ring 0 take every other tag
    tready_hold = 1'b1;
    hold_ring[ring[0]] = 1'b1;
    send_q[ring[2]].push_back(make_frame(ring[2], base + 48'h2000, 2048));
    send_q[ring[0]].push_back(make_frame(ring[0], base + 48'h8000, 4096));
    start = cycle;
    do begin
      @(tick);
      busy = need_q[ring[2]].size() + send_q[ring[2]].size();
      for (int id = 64 * slice; id < 64 * slice + 64; id++) if (rd_busy[id] && rd_ring[id] == ring[2]) busy++;
    end while (busy > 0 && cycle - start < 1000);
    if (busy > 0) fail($sformatf("%s: local ring 2's reads did not return", what));

    // Stream local ring 2, then make local ring 1 ready, and local ring 3 a little later
    start = bytes_done[ring[2]];
    tready_hold = 1'b0;
    for (int i = 0; i < 200 && bytes_done[ring[2]] < start + 256; i++) @(tick);
    ar_log.delete();
    ar_watch = 1'b1;
    hold_ring[ring[1]] = 1'b0;
    release_held(ring[1]);
    wait_cycles(2 + lag);
    hold_ring[ring[3]] = 1'b0;
    release_held(ring[3]);

    // Find the reuse of both tags
    start = cycle;
    seen_first = -1;
    seen_second = -1;
    while ((seen_first < 0 || seen_second < 0) && cycle - start < 1000) begin
      @(tick);
      for (int i = 0; i < ar_log.size(); i++) begin
        if (ar_log[i] == id_first && seen_first < 0) seen_first = i;
        if (ar_log[i] == id_second && seen_second < 0) seen_second = i;
      end
    end
    ar_watch = 1'b0;
    if (expect_q[ring[2]].size() == 0 || expect_q[ring[2]][0].done >= 2048 - 256)
      fail($sformatf("%s: local ring 2 was no longer streaming", what));
    if (seen_first < 0 || seen_second < 0)
      fail($sformatf("%s: tags 0 and 1 were not reused (positions %0d and %0d)", what, seen_first, seen_second));
    else if (seen_second < seen_first)
      fail($sformatf("%s: local ring 3's read-ahead was served before local ring 1's", what));

    hold_ring[ring[0]] = 1'b0;
    release_held(ring[0]);
    lat_min = 4;
    lat_max = 40;
    drain(3000);
  endtask

  task automatic run_tag_reuse();
    frame_t f;
    int delays[3];
    int start_done;
    longint held_start;
    for (int shift = 0; shift < 4; shift++) lone_ring_phase(shift);
    for (int round = 0; round < 8; round++) last_tag_phase(round);
    for (int high = 0; high < 4; high++) high_tag_phase(high);
    for (int high = 0; high < 4; high++) held_partner_phase(high);
    delays = '{300, 700, 1500};
    for (int i = 0; i < 3; i++) begin
      start_done = frames_done[0];
      progress("tag_reuse: unneeded beat held back");
      f = make_frame(0, 48'h10_0000 + 48'h1000 * 48'(i), (i == 2) ? 1 : 32);
      if (i == 1) f.addr = f.addr + 48'd8;
      if (i == 1) f.len = 20;
      f.delay_read = 0;
      f.delay_cycles = delays[i];
      send_q[0].push_back(f);
      // Take every other tag of the slice while the first waits for its unneeded beat
      send_q[8].push_back(make_frame(8, 48'h50_0000 + 48'h1_0000 * 48'(i), 4096));
      // Load the slice while the tag waits for its unneeded beat
      set_generation(0, 150, 1, 256, 3);
      set_generation(8, 150, 1, 256, 3);
      set_generation(16, 100, 1, 1024, 3);
      lat_min = 1;
      lat_max = 20;
      drain(40000);
    end
    for (int slice = 0; slice < 8; slice++) begin
      for (int lag = 0; lag < 2; lag++) readahead_order_phase(slice, lag);
    end
  endtask

  // ---------------------------------------------------------------------
  // Start and end

  task automatic finish_run();
    $display("summary: test %s seed %0d, %0d cycles, %0d frames sent, %0d beats released, %0d reads, %0d register transfers",
             test_name, seed, cycle, frames_sent, beats_seen, reads_issued, axil_ops_done);
    if (req_open_first >= 0) $display("summary: req_ready opens %0d cycles after the core reset ends", req_open_first);
    if (rready_open_first >= 0) $display("summary: m_axi_rready opens %0d cycles after the core reset ends", rready_open_first);
    if (reg_open_first >= 0) $display("summary: AXI4-Lite opens %0d register cycles after its reset ends", reg_open_first);
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0) $display("BENCH FAIL: %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    prng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    noise_state = 64'h6A09_E667_F3BC_C908 ^ 64'(seed);
    data_seed = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    watchdog_cycles = 80000;
    if (test_name == "random") watchdog_cycles = 90000;
    cycle = 0;
    error_count = 0;
    note_count = 0;
    core_checks = 1'b0;
    reg_checks = 1'b0;
    req_open_first = -1;
    rready_open_first = -1;
    reg_open_first = -1;
    reg_open = 1'b1;
    req_open = 1'b1;
    rready_open = 1'b1;
    both_reset_quiet = 0;
    core_rst_seen = 1'b0;
    reg_rst_seen = 1'b0;
    phase_last = 1'b0;
    phase_seen_prev = 1'b0;
    reg_edge_now = 1'b0;
    reg_points = 0;
    axil_next_id = 0;
    axil_busy = 1'b0;
    axil_ops_done = 0;
    axil_random_timing = 1'b0;
    measure_on = 1'b0;
    measure_beats = 0;
    measure_bytes = 0;
    measure_first = 0;
    measure_last = 0;
    track_backlog = 1'b0;
    ar_watch = 1'b0;
    contended_cycles = 0;
    contended_periods = 0;
    contended_prev = 1'b0;
    frames_sent = 0;
    beats_seen = 0;
    reads_issued = 0;
    error_beats_sent = 0;
    error_frames_seen = 0;
    last_ar_cycle = 0;
    last_beat_cycle = 0;
    req_rr = 31;
    req_ring_sel = 0;
    req_frame = '0;
    r_cur_id = 0;
    for (int r = 0; r < 32; r++) begin
      next_seq[r] = 0;
      frames_done[r] = 0;
      ring_reads[r] = 0;
      head_since[r] = 0;
      release_wait[r] = 0;
      bytes_done[r] = 0;
      measure_ring_bytes[r] = 0;
      contended_bytes[r] = 0;
      model_quantum[r] = 13'h200;
    end
    model_enable = 32'hFFFF_FFFF;
    model_errors = 0;
    set_defaults();
    clear_traffic();

    // Quiet inputs
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    req_valid = 1'b0;
    req_ring = '0;
    req_addr = '0;
    req_len = '0;
    rel_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    $display("rob_tb: test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);
  end

  // Core clock
  initial begin
    #(1.0);
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  // Main sequence
  initial begin
    @(tick);
    reg_reset_start();
    core_reset(24);
    wait_cycles(REG_AFTER_CORE);
    reg_reset_end();
    core_checks = 1'b1;
    reg_checks = 1'b1;
    while (!req_open) @(tick);
    progress($sformatf("out of reset, test %s", test_name));
    case (test_name)
      "random": run_random();
      "workload": run_workload();
      "peak": run_peak();
      "errors": run_errors();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "aligned_late_beat": run_aligned_late_beat();
      "frame_boundary": run_frame_boundary();
      "disabled_ring": run_disabled_ring();
      "tag_reuse": run_tag_reuse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    if (pending_frames() > 0) fail("frames left at the end of the run");
    finish_run();
  end

endmodule
