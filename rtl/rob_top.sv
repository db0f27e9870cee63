// Reorder engine top level

module rob_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [8:0]   m_axi_arid,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [8:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // Frame requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [4:0]   req_ring,
  input  logic [47:0]  req_addr,
  input  logic [12:0]  req_len,
  output logic         req_credit_valid,
  output logic [4:0]   req_credit_ring,

  // Release stream
  output logic         rel_tvalid,
  input  logic         rel_tready,
  output logic [255:0] rel_tdata,
  output logic [31:0]  rel_tkeep,
  output logic         rel_tlast,
  output logic [4:0]   rel_tdest,
  output logic         rel_tuser,

  // AXI4-Lite registers
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         reg_clk_phase,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [68:0]  scan_in,
  output logic [68:0]  scan_out
);

  // Open the ports two cycles after the last unit behind them leaves reset.
  // The slices of pair 3 leave reset five cycles after the west synchronizer
  // releases (four stations and the slice's own reset register), and the east
  // units four cycles after it, so both ends open in cycle 7.
  localparam int WEST_OPEN_DELAY = 7;
  localparam int EAST_OPEN_DELAY = 3;

  logic                 rst_west;
  logic                 rst_east_port;
  logic                 reg_rst_core;
  logic                 rst_reg;
  logic [3:0]           station_rst;
  logic                 rst_east;
  logic                 west_open;
  logic                 east_open;
  logic                 reg_clk;
  logic                 reg_phase;

  logic [7:0]           router_cpl_valid;
  logic [5:0]           router_cpl_tag;
  logic                 router_cpl_beat;
  logic                 router_cpl_err;
  logic [255:0]         router_cpl_data;
  logic [7:0]           arb_rdq_credit;

  logic [7:0]           east_frq_valid;
  logic [1:0]           east_frq_ring;
  logic [47:0]          east_frq_addr;
  logic [12:0]          east_frq_len;

  logic [3:0][5:0]      pair_cpl_tag;
  logic [3:0]           pair_cpl_beat;
  logic [3:0]           pair_cpl_err;
  logic [3:0][255:0]    pair_cpl_data;
  logic [3:0][1:0]      pair_frq_ring;
  logic [3:0][47:0]     pair_frq_addr;
  logic [3:0][12:0]     pair_frq_len;

  logic [7:0]       st0_cpl_valid;
  logic [7:0]       st0_rdq_credit;
  logic [7:0]       st0_rdq_valid;
  logic [7:0][5:0]  st0_rdq_tag;
  logic [7:0][41:0] st0_rdq_addr;
  logic [1:0]       st0_frq_valid;
  logic [1:0][3:0]  st0_ring_enable;
  logic [1:0][3:0]  st0_crd_beat;
  logic [1:0]       st0_crd_readahead;
  logic [1:0][3:0]  st0_frq_credit;

  logic [5:0]       st1_cpl_valid;
  logic [5:0]       st1_rdq_credit;
  logic [5:0]       st1_rdq_valid;
  logic [5:0][5:0]  st1_rdq_tag;
  logic [5:0][41:0] st1_rdq_addr;
  logic [3:0]       st1_frq_valid;
  logic [3:0][3:0]  st1_ring_enable;
  logic [3:0][3:0]  st1_crd_beat;
  logic [3:0]       st1_crd_readahead;
  logic [3:0][3:0]  st1_frq_credit;

  logic [3:0]       st2_cpl_valid;
  logic [3:0]       st2_rdq_credit;
  logic [3:0]       st2_rdq_valid;
  logic [3:0][5:0]  st2_rdq_tag;
  logic [3:0][41:0] st2_rdq_addr;
  logic [5:0]       st2_frq_valid;
  logic [5:0][3:0]  st2_ring_enable;
  logic [5:0][3:0]  st2_crd_beat;
  logic [5:0]       st2_crd_readahead;
  logic [5:0][3:0]  st2_frq_credit;

  logic [1:0]       st3_cpl_valid;
  logic [1:0]       st3_rdq_credit;
  logic [1:0]       st3_rdq_valid;
  logic [1:0][5:0]  st3_rdq_tag;
  logic [1:0][41:0] st3_rdq_addr;
  logic [7:0]       st3_frq_valid;
  logic [7:0][3:0]  st3_ring_enable;
  logic [7:0][3:0]  st3_crd_beat;
  logic [7:0]       st3_crd_readahead;
  logic [7:0][3:0]  st3_frq_credit;

  logic [7:0]           slice_cpl_valid;
  logic [7:0]           slice_rdq_credit;
  logic [7:0]           slice_frq_valid;
  logic [7:0][3:0]      slice_ring_enable;
  logic [7:0][3:0]      slice_frq_credit;
  logic [7:0]           slice_rdq_valid;
  logic [7:0][5:0]      slice_rdq_tag;
  logic [7:0][41:0]     slice_rdq_addr;
  logic [7:0][3:0]      slice_crd_beat;
  logic [7:0]           slice_crd_readahead;
  logic [7:0]           slice_gnt_valid;
  logic [7:0][1:0]      slice_gnt_ring;
  logic [7:0]           slice_rls_valid;
  logic [7:0][1:0]      slice_rls_ring;
  logic [7:0][255:0]    slice_rls_data;
  logic [7:0][31:0]     slice_rls_keep;
  logic [7:0]           slice_rls_last;
  logic [7:0]           slice_rls_err;

  logic [31:0]          ring_enable;
  logic [31:0][12:0]    quantum;
  logic [7:0][3:0]      enable_by_slice;
  logic [7:0]           drr_gnt_valid;
  logic [7:0][1:0]      drr_gnt_ring;
  logic                 grant_any;
  logic                 room;
  logic                 charge_valid;
  logic [4:0]           charge_ring;
  logic [5:0]           charge_bytes;
  logic [1:0]           err_delta;

  logic [2:0]           stage_valid;
  logic [2:0][4:0]      stage_ring;
  logic [2:0][255:0]    stage_data;
  logic [2:0][31:0]     stage_keep;
  logic [2:0]           stage_last;
  logic [2:0]           stage_err;

  // Synchronize the core reset at both ends of the strip
  rob_sync u_core_rst_west (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (rst_west)
  );

  rob_sync u_core_rst_east (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (rst_east_port)
  );

  // Synchronize the register reset for the clock divider and the registers
  rob_sync u_reg_rst_core (
    .clk   (core_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst_core)
  );

  rob_sync u_reg_rst (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (rst_reg)
  );

  // East units share the reset copy of the last station
  assign rst_east = station_rst[3];

  // Open each side once everything behind it is out of reset
  rob_port_enable #(
    .DELAY (WEST_OPEN_DELAY)
  ) u_west_open (
    .clk      (core_clk),
    .rst      (rst_west),
    .port_rst (rst_west),
    .open     (west_open)
  );

  rob_port_enable #(
    .DELAY (EAST_OPEN_DELAY)
  ) u_east_open (
    .clk      (core_clk),
    .rst      (rst_east),
    .port_rst (rst_east_port),
    .open     (east_open)
  );

  // Divide the register clock
  rob_clk_div u_clk_div (
    .clk       (core_clk),
    .core_rst  (rst_east_port),
    .reg_rst   (reg_rst_core),
    .test_mode (test_mode),
    .reg_clk   (reg_clk),
    .phase     (reg_phase)
  );

  assign reg_clk_phase = reg_phase;

  // Take completions at the west edge
  assign m_axi_rready = west_open;

  rob_cpl_router u_cpl_router (
    .clk          (core_clk),
    .rst          (rst_west),
    .port_open    (west_open),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .cpl_valid    (router_cpl_valid),
    .cpl_tag      (router_cpl_tag),
    .cpl_beat     (router_cpl_beat),
    .cpl_err      (router_cpl_err),
    .cpl_data     (router_cpl_data)
  );

  // Issue read requests at the west edge
  rob_ar_arb u_ar_arb (
    .clk           (core_clk),
    .rst           (rst_west),
    .port_open     (west_open),
    .scan_en       (scan_en),
    .rdq_valid     (st0_rdq_valid),
    .rdq_tag       (st0_rdq_tag),
    .rdq_addr      (st0_rdq_addr),
    .rdq_credit    (arb_rdq_credit),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst)
  );

  // Spine stations, one per slice pair from west to east
  rob_spine_station #(
    .PAIR (0)
  ) u_station_0 (
    .clk               (core_clk),
    .rst_in            (rst_west),
    .rst_out           (station_rst[0]),
    .cpl_in_valid      (router_cpl_valid),
    .cpl_in_tag        (router_cpl_tag),
    .cpl_in_beat       (router_cpl_beat),
    .cpl_in_err        (router_cpl_err),
    .cpl_in_data       (router_cpl_data),
    .cpl_out_valid     (st0_cpl_valid),
    .cpl_out_tag       (pair_cpl_tag[0]),
    .cpl_out_beat      (pair_cpl_beat[0]),
    .cpl_out_err       (pair_cpl_err[0]),
    .cpl_out_data      (pair_cpl_data[0]),
    .rdq_credit_in     (arb_rdq_credit),
    .rdq_credit_out    (st0_rdq_credit),
    .rdq_in_valid      ({st1_rdq_valid, slice_rdq_valid[1:0]}),
    .rdq_in_tag        ({st1_rdq_tag, slice_rdq_tag[1:0]}),
    .rdq_in_addr       ({st1_rdq_addr, slice_rdq_addr[1:0]}),
    .rdq_out_valid     (st0_rdq_valid),
    .rdq_out_tag       (st0_rdq_tag),
    .rdq_out_addr      (st0_rdq_addr),
    .frq_in_valid      (st1_frq_valid[1:0]),
    .frq_in_ring       (pair_frq_ring[1]),
    .frq_in_addr       (pair_frq_addr[1]),
    .frq_in_len        (pair_frq_len[1]),
    .frq_out_valid     (st0_frq_valid),
    .frq_out_ring      (pair_frq_ring[0]),
    .frq_out_addr      (pair_frq_addr[0]),
    .frq_out_len       (pair_frq_len[0]),
    .ring_enable_in    (st1_ring_enable[1:0]),
    .ring_enable_out   (st0_ring_enable),
    .crd_in_beat       (slice_crd_beat[1:0]),
    .crd_in_readahead  (slice_crd_readahead[1:0]),
    .frq_credit_in     (slice_frq_credit[1:0]),
    .crd_out_beat      (st0_crd_beat),
    .crd_out_readahead (st0_crd_readahead),
    .frq_credit_out    (st0_frq_credit)
  );

  rob_spine_station #(
    .PAIR (1)
  ) u_station_1 (
    .clk               (core_clk),
    .rst_in            (station_rst[0]),
    .rst_out           (station_rst[1]),
    .cpl_in_valid      (st0_cpl_valid[7:2]),
    .cpl_in_tag        (pair_cpl_tag[0]),
    .cpl_in_beat       (pair_cpl_beat[0]),
    .cpl_in_err        (pair_cpl_err[0]),
    .cpl_in_data       (pair_cpl_data[0]),
    .cpl_out_valid     (st1_cpl_valid),
    .cpl_out_tag       (pair_cpl_tag[1]),
    .cpl_out_beat      (pair_cpl_beat[1]),
    .cpl_out_err       (pair_cpl_err[1]),
    .cpl_out_data      (pair_cpl_data[1]),
    .rdq_credit_in     (st0_rdq_credit[7:2]),
    .rdq_credit_out    (st1_rdq_credit),
    .rdq_in_valid      ({st2_rdq_valid, slice_rdq_valid[3:2]}),
    .rdq_in_tag        ({st2_rdq_tag, slice_rdq_tag[3:2]}),
    .rdq_in_addr       ({st2_rdq_addr, slice_rdq_addr[3:2]}),
    .rdq_out_valid     (st1_rdq_valid),
    .rdq_out_tag       (st1_rdq_tag),
    .rdq_out_addr      (st1_rdq_addr),
    .frq_in_valid      (st2_frq_valid[3:0]),
    .frq_in_ring       (pair_frq_ring[2]),
    .frq_in_addr       (pair_frq_addr[2]),
    .frq_in_len        (pair_frq_len[2]),
    .frq_out_valid     (st1_frq_valid),
    .frq_out_ring      (pair_frq_ring[1]),
    .frq_out_addr      (pair_frq_addr[1]),
    .frq_out_len       (pair_frq_len[1]),
    .ring_enable_in    (st2_ring_enable[3:0]),
    .ring_enable_out   (st1_ring_enable),
    .crd_in_beat       ({slice_crd_beat[3:2], st0_crd_beat}),
    .crd_in_readahead  ({slice_crd_readahead[3:2], st0_crd_readahead}),
    .frq_credit_in     ({slice_frq_credit[3:2], st0_frq_credit}),
    .crd_out_beat      (st1_crd_beat),
    .crd_out_readahead (st1_crd_readahead),
    .frq_credit_out    (st1_frq_credit)
  );

  rob_spine_station #(
    .PAIR (2)
  ) u_station_2 (
    .clk               (core_clk),
    .rst_in            (station_rst[1]),
    .rst_out           (station_rst[2]),
    .cpl_in_valid      (st1_cpl_valid[5:2]),
    .cpl_in_tag        (pair_cpl_tag[1]),
    .cpl_in_beat       (pair_cpl_beat[1]),
    .cpl_in_err        (pair_cpl_err[1]),
    .cpl_in_data       (pair_cpl_data[1]),
    .cpl_out_valid     (st2_cpl_valid),
    .cpl_out_tag       (pair_cpl_tag[2]),
    .cpl_out_beat      (pair_cpl_beat[2]),
    .cpl_out_err       (pair_cpl_err[2]),
    .cpl_out_data      (pair_cpl_data[2]),
    .rdq_credit_in     (st1_rdq_credit[5:2]),
    .rdq_credit_out    (st2_rdq_credit),
    .rdq_in_valid      ({st3_rdq_valid, slice_rdq_valid[5:4]}),
    .rdq_in_tag        ({st3_rdq_tag, slice_rdq_tag[5:4]}),
    .rdq_in_addr       ({st3_rdq_addr, slice_rdq_addr[5:4]}),
    .rdq_out_valid     (st2_rdq_valid),
    .rdq_out_tag       (st2_rdq_tag),
    .rdq_out_addr      (st2_rdq_addr),
    .frq_in_valid      (st3_frq_valid[5:0]),
    .frq_in_ring       (pair_frq_ring[3]),
    .frq_in_addr       (pair_frq_addr[3]),
    .frq_in_len        (pair_frq_len[3]),
    .frq_out_valid     (st2_frq_valid),
    .frq_out_ring      (pair_frq_ring[2]),
    .frq_out_addr      (pair_frq_addr[2]),
    .frq_out_len       (pair_frq_len[2]),
    .ring_enable_in    (st3_ring_enable[5:0]),
    .ring_enable_out   (st2_ring_enable),
    .crd_in_beat       ({slice_crd_beat[5:4], st1_crd_beat}),
    .crd_in_readahead  ({slice_crd_readahead[5:4], st1_crd_readahead}),
    .frq_credit_in     ({slice_frq_credit[5:4], st1_frq_credit}),
    .crd_out_beat      (st2_crd_beat),
    .crd_out_readahead (st2_crd_readahead),
    .frq_credit_out    (st2_frq_credit)
  );

  rob_spine_station #(
    .PAIR (3)
  ) u_station_3 (
    .clk               (core_clk),
    .rst_in            (station_rst[2]),
    .rst_out           (station_rst[3]),
    .cpl_in_valid      (st2_cpl_valid[3:2]),
    .cpl_in_tag        (pair_cpl_tag[2]),
    .cpl_in_beat       (pair_cpl_beat[2]),
    .cpl_in_err        (pair_cpl_err[2]),
    .cpl_in_data       (pair_cpl_data[2]),
    .cpl_out_valid     (st3_cpl_valid),
    .cpl_out_tag       (pair_cpl_tag[3]),
    .cpl_out_beat      (pair_cpl_beat[3]),
    .cpl_out_err       (pair_cpl_err[3]),
    .cpl_out_data      (pair_cpl_data[3]),
    .rdq_credit_in     (st2_rdq_credit[3:2]),
    .rdq_credit_out    (st3_rdq_credit),
    .rdq_in_valid      (slice_rdq_valid[7:6]),
    .rdq_in_tag        (slice_rdq_tag[7:6]),
    .rdq_in_addr       (slice_rdq_addr[7:6]),
    .rdq_out_valid     (st3_rdq_valid),
    .rdq_out_tag       (st3_rdq_tag),
    .rdq_out_addr      (st3_rdq_addr),
    .frq_in_valid      (east_frq_valid),
    .frq_in_ring       (east_frq_ring),
    .frq_in_addr       (east_frq_addr),
    .frq_in_len        (east_frq_len),
    .frq_out_valid     (st3_frq_valid),
    .frq_out_ring      (pair_frq_ring[3]),
    .frq_out_addr      (pair_frq_addr[3]),
    .frq_out_len       (pair_frq_len[3]),
    .ring_enable_in    (enable_by_slice),
    .ring_enable_out   (st3_ring_enable),
    .crd_in_beat       ({slice_crd_beat[7:6], st2_crd_beat}),
    .crd_in_readahead  ({slice_crd_readahead[7:6], st2_crd_readahead}),
    .frq_credit_in     ({slice_frq_credit[7:6], st2_frq_credit}),
    .crd_out_beat      (st3_crd_beat),
    .crd_out_readahead (st3_crd_readahead),
    .frq_credit_out    (st3_frq_credit)
  );

  // Connect each slice to its station
  assign slice_cpl_valid[0] = st0_cpl_valid[0];
  assign slice_rdq_credit[0] = st0_rdq_credit[0];
  assign slice_frq_valid[0] = st0_frq_valid[0];
  assign slice_ring_enable[0] = st0_ring_enable[0];

  assign slice_cpl_valid[1] = st0_cpl_valid[1];
  assign slice_rdq_credit[1] = st0_rdq_credit[1];
  assign slice_frq_valid[1] = st0_frq_valid[1];
  assign slice_ring_enable[1] = st0_ring_enable[1];

  assign slice_cpl_valid[2] = st1_cpl_valid[0];
  assign slice_rdq_credit[2] = st1_rdq_credit[0];
  assign slice_frq_valid[2] = st1_frq_valid[2];
  assign slice_ring_enable[2] = st1_ring_enable[2];

  assign slice_cpl_valid[3] = st1_cpl_valid[1];
  assign slice_rdq_credit[3] = st1_rdq_credit[1];
  assign slice_frq_valid[3] = st1_frq_valid[3];
  assign slice_ring_enable[3] = st1_ring_enable[3];

  assign slice_cpl_valid[4] = st2_cpl_valid[0];
  assign slice_rdq_credit[4] = st2_rdq_credit[0];
  assign slice_frq_valid[4] = st2_frq_valid[4];
  assign slice_ring_enable[4] = st2_ring_enable[4];

  assign slice_cpl_valid[5] = st2_cpl_valid[1];
  assign slice_rdq_credit[5] = st2_rdq_credit[1];
  assign slice_frq_valid[5] = st2_frq_valid[5];
  assign slice_ring_enable[5] = st2_ring_enable[5];

  assign slice_cpl_valid[6] = st3_cpl_valid[0];
  assign slice_rdq_credit[6] = st3_rdq_credit[0];
  assign slice_frq_valid[6] = st3_frq_valid[6];
  assign slice_ring_enable[6] = st3_ring_enable[6];

  assign slice_cpl_valid[7] = st3_cpl_valid[1];
  assign slice_rdq_credit[7] = st3_rdq_credit[1];
  assign slice_frq_valid[7] = st3_frq_valid[7];
  assign slice_ring_enable[7] = st3_ring_enable[7];

  // Spread the ring enables by slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      enable_by_slice[s] = {ring_enable[s + 24], ring_enable[s + 16], ring_enable[s + 8], ring_enable[s]};
    end
  end

  // Slices, south and north of each pair
  rob_slice u_slice_0 (
    .clk           (core_clk),
    .rst           (station_rst[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .ring_enable   (slice_ring_enable[0]),
    .frq_valid     (slice_frq_valid[0]),
    .frq_ring      (pair_frq_ring[0]),
    .frq_addr      (pair_frq_addr[0]),
    .frq_len       (pair_frq_len[0]),
    .frq_credit    (slice_frq_credit[0]),
    .rdq_valid     (slice_rdq_valid[0]),
    .rdq_tag       (slice_rdq_tag[0]),
    .rdq_addr      (slice_rdq_addr[0]),
    .rdq_credit    (slice_rdq_credit[0]),
    .cpl_valid     (slice_cpl_valid[0]),
    .cpl_tag       (pair_cpl_tag[0]),
    .cpl_beat      (pair_cpl_beat[0]),
    .cpl_err       (pair_cpl_err[0]),
    .cpl_data      (pair_cpl_data[0]),
    .crd_beat      (slice_crd_beat[0]),
    .crd_readahead (slice_crd_readahead[0]),
    .gnt_valid     (slice_gnt_valid[0]),
    .gnt_ring      (slice_gnt_ring[0]),
    .rls_valid     (slice_rls_valid[0]),
    .rls_ring      (slice_rls_ring[0]),
    .rls_data      (slice_rls_data[0]),
    .rls_keep      (slice_rls_keep[0]),
    .rls_last      (slice_rls_last[0]),
    .rls_err       (slice_rls_err[0])
  );

  rob_slice u_slice_1 (
    .clk           (core_clk),
    .rst           (station_rst[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .ring_enable   (slice_ring_enable[1]),
    .frq_valid     (slice_frq_valid[1]),
    .frq_ring      (pair_frq_ring[0]),
    .frq_addr      (pair_frq_addr[0]),
    .frq_len       (pair_frq_len[0]),
    .frq_credit    (slice_frq_credit[1]),
    .rdq_valid     (slice_rdq_valid[1]),
    .rdq_tag       (slice_rdq_tag[1]),
    .rdq_addr      (slice_rdq_addr[1]),
    .rdq_credit    (slice_rdq_credit[1]),
    .cpl_valid     (slice_cpl_valid[1]),
    .cpl_tag       (pair_cpl_tag[0]),
    .cpl_beat      (pair_cpl_beat[0]),
    .cpl_err       (pair_cpl_err[0]),
    .cpl_data      (pair_cpl_data[0]),
    .crd_beat      (slice_crd_beat[1]),
    .crd_readahead (slice_crd_readahead[1]),
    .gnt_valid     (slice_gnt_valid[1]),
    .gnt_ring      (slice_gnt_ring[1]),
    .rls_valid     (slice_rls_valid[1]),
    .rls_ring      (slice_rls_ring[1]),
    .rls_data      (slice_rls_data[1]),
    .rls_keep      (slice_rls_keep[1]),
    .rls_last      (slice_rls_last[1]),
    .rls_err       (slice_rls_err[1])
  );

  rob_slice u_slice_2 (
    .clk           (core_clk),
    .rst           (station_rst[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .ring_enable   (slice_ring_enable[2]),
    .frq_valid     (slice_frq_valid[2]),
    .frq_ring      (pair_frq_ring[1]),
    .frq_addr      (pair_frq_addr[1]),
    .frq_len       (pair_frq_len[1]),
    .frq_credit    (slice_frq_credit[2]),
    .rdq_valid     (slice_rdq_valid[2]),
    .rdq_tag       (slice_rdq_tag[2]),
    .rdq_addr      (slice_rdq_addr[2]),
    .rdq_credit    (slice_rdq_credit[2]),
    .cpl_valid     (slice_cpl_valid[2]),
    .cpl_tag       (pair_cpl_tag[1]),
    .cpl_beat      (pair_cpl_beat[1]),
    .cpl_err       (pair_cpl_err[1]),
    .cpl_data      (pair_cpl_data[1]),
    .crd_beat      (slice_crd_beat[2]),
    .crd_readahead (slice_crd_readahead[2]),
    .gnt_valid     (slice_gnt_valid[2]),
    .gnt_ring      (slice_gnt_ring[2]),
    .rls_valid     (slice_rls_valid[2]),
    .rls_ring      (slice_rls_ring[2]),
    .rls_data      (slice_rls_data[2]),
    .rls_keep      (slice_rls_keep[2]),
    .rls_last      (slice_rls_last[2]),
    .rls_err       (slice_rls_err[2])
  );

  rob_slice u_slice_3 (
    .clk           (core_clk),
    .rst           (station_rst[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .ring_enable   (slice_ring_enable[3]),
    .frq_valid     (slice_frq_valid[3]),
    .frq_ring      (pair_frq_ring[1]),
    .frq_addr      (pair_frq_addr[1]),
    .frq_len       (pair_frq_len[1]),
    .frq_credit    (slice_frq_credit[3]),
    .rdq_valid     (slice_rdq_valid[3]),
    .rdq_tag       (slice_rdq_tag[3]),
    .rdq_addr      (slice_rdq_addr[3]),
    .rdq_credit    (slice_rdq_credit[3]),
    .cpl_valid     (slice_cpl_valid[3]),
    .cpl_tag       (pair_cpl_tag[1]),
    .cpl_beat      (pair_cpl_beat[1]),
    .cpl_err       (pair_cpl_err[1]),
    .cpl_data      (pair_cpl_data[1]),
    .crd_beat      (slice_crd_beat[3]),
    .crd_readahead (slice_crd_readahead[3]),
    .gnt_valid     (slice_gnt_valid[3]),
    .gnt_ring      (slice_gnt_ring[3]),
    .rls_valid     (slice_rls_valid[3]),
    .rls_ring      (slice_rls_ring[3]),
    .rls_data      (slice_rls_data[3]),
    .rls_keep      (slice_rls_keep[3]),
    .rls_last      (slice_rls_last[3]),
    .rls_err       (slice_rls_err[3])
  );

  rob_slice u_slice_4 (
    .clk           (core_clk),
    .rst           (station_rst[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .ring_enable   (slice_ring_enable[4]),
    .frq_valid     (slice_frq_valid[4]),
    .frq_ring      (pair_frq_ring[2]),
    .frq_addr      (pair_frq_addr[2]),
    .frq_len       (pair_frq_len[2]),
    .frq_credit    (slice_frq_credit[4]),
    .rdq_valid     (slice_rdq_valid[4]),
    .rdq_tag       (slice_rdq_tag[4]),
    .rdq_addr      (slice_rdq_addr[4]),
    .rdq_credit    (slice_rdq_credit[4]),
    .cpl_valid     (slice_cpl_valid[4]),
    .cpl_tag       (pair_cpl_tag[2]),
    .cpl_beat      (pair_cpl_beat[2]),
    .cpl_err       (pair_cpl_err[2]),
    .cpl_data      (pair_cpl_data[2]),
    .crd_beat      (slice_crd_beat[4]),
    .crd_readahead (slice_crd_readahead[4]),
    .gnt_valid     (slice_gnt_valid[4]),
    .gnt_ring      (slice_gnt_ring[4]),
    .rls_valid     (slice_rls_valid[4]),
    .rls_ring      (slice_rls_ring[4]),
    .rls_data      (slice_rls_data[4]),
    .rls_keep      (slice_rls_keep[4]),
    .rls_last      (slice_rls_last[4]),
    .rls_err       (slice_rls_err[4])
  );

  rob_slice u_slice_5 (
    .clk           (core_clk),
    .rst           (station_rst[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40]),
    .ring_enable   (slice_ring_enable[5]),
    .frq_valid     (slice_frq_valid[5]),
    .frq_ring      (pair_frq_ring[2]),
    .frq_addr      (pair_frq_addr[2]),
    .frq_len       (pair_frq_len[2]),
    .frq_credit    (slice_frq_credit[5]),
    .rdq_valid     (slice_rdq_valid[5]),
    .rdq_tag       (slice_rdq_tag[5]),
    .rdq_addr      (slice_rdq_addr[5]),
    .rdq_credit    (slice_rdq_credit[5]),
    .cpl_valid     (slice_cpl_valid[5]),
    .cpl_tag       (pair_cpl_tag[2]),
    .cpl_beat      (pair_cpl_beat[2]),
    .cpl_err       (pair_cpl_err[2]),
    .cpl_data      (pair_cpl_data[2]),
    .crd_beat      (slice_crd_beat[5]),
    .crd_readahead (slice_crd_readahead[5]),
    .gnt_valid     (slice_gnt_valid[5]),
    .gnt_ring      (slice_gnt_ring[5]),
    .rls_valid     (slice_rls_valid[5]),
    .rls_ring      (slice_rls_ring[5]),
    .rls_data      (slice_rls_data[5]),
    .rls_keep      (slice_rls_keep[5]),
    .rls_last      (slice_rls_last[5]),
    .rls_err       (slice_rls_err[5])
  );

  rob_slice u_slice_6 (
    .clk           (core_clk),
    .rst           (station_rst[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48]),
    .ring_enable   (slice_ring_enable[6]),
    .frq_valid     (slice_frq_valid[6]),
    .frq_ring      (pair_frq_ring[3]),
    .frq_addr      (pair_frq_addr[3]),
    .frq_len       (pair_frq_len[3]),
    .frq_credit    (slice_frq_credit[6]),
    .rdq_valid     (slice_rdq_valid[6]),
    .rdq_tag       (slice_rdq_tag[6]),
    .rdq_addr      (slice_rdq_addr[6]),
    .rdq_credit    (slice_rdq_credit[6]),
    .cpl_valid     (slice_cpl_valid[6]),
    .cpl_tag       (pair_cpl_tag[3]),
    .cpl_beat      (pair_cpl_beat[3]),
    .cpl_err       (pair_cpl_err[3]),
    .cpl_data      (pair_cpl_data[3]),
    .crd_beat      (slice_crd_beat[6]),
    .crd_readahead (slice_crd_readahead[6]),
    .gnt_valid     (slice_gnt_valid[6]),
    .gnt_ring      (slice_gnt_ring[6]),
    .rls_valid     (slice_rls_valid[6]),
    .rls_ring      (slice_rls_ring[6]),
    .rls_data      (slice_rls_data[6]),
    .rls_keep      (slice_rls_keep[6]),
    .rls_last      (slice_rls_last[6]),
    .rls_err       (slice_rls_err[6])
  );

  rob_slice u_slice_7 (
    .clk           (core_clk),
    .rst           (station_rst[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56]),
    .ring_enable   (slice_ring_enable[7]),
    .frq_valid     (slice_frq_valid[7]),
    .frq_ring      (pair_frq_ring[3]),
    .frq_addr      (pair_frq_addr[3]),
    .frq_len       (pair_frq_len[3]),
    .frq_credit    (slice_frq_credit[7]),
    .rdq_valid     (slice_rdq_valid[7]),
    .rdq_tag       (slice_rdq_tag[7]),
    .rdq_addr      (slice_rdq_addr[7]),
    .rdq_credit    (slice_rdq_credit[7]),
    .cpl_valid     (slice_cpl_valid[7]),
    .cpl_tag       (pair_cpl_tag[3]),
    .cpl_beat      (pair_cpl_beat[3]),
    .cpl_err       (pair_cpl_err[3]),
    .cpl_data      (pair_cpl_data[3]),
    .crd_beat      (slice_crd_beat[7]),
    .crd_readahead (slice_crd_readahead[7]),
    .gnt_valid     (slice_gnt_valid[7]),
    .gnt_ring      (slice_gnt_ring[7]),
    .rls_valid     (slice_rls_valid[7]),
    .rls_ring      (slice_rls_ring[7]),
    .rls_data      (slice_rls_data[7]),
    .rls_keep      (slice_rls_keep[7]),
    .rls_last      (slice_rls_last[7]),
    .rls_err       (slice_rls_err[7])
  );

  // Register grants and merge releases at mid-strip for pairs 0 and 1
  rob_rel_mux #(
    .SOURCES     (4),
    .FIRST_SLICE (0)
  ) u_rel_mid (
    .clk           (core_clk),
    .rst           (station_rst[1]),
    .gnt_in_valid  (drr_gnt_valid[3:0]),
    .gnt_in_ring   (drr_gnt_ring[3:0]),
    .gnt_out_valid (slice_gnt_valid[3:0]),
    .gnt_out_ring  (slice_gnt_ring[3:0]),
    .rls_valid     (slice_rls_valid[3:0]),
    .rls_ring      (slice_rls_ring[3:0]),
    .rls_data      (slice_rls_data[3:0]),
    .rls_keep      (slice_rls_keep[3:0]),
    .rls_last      (slice_rls_last[3:0]),
    .rls_err       (slice_rls_err[3:0]),
    .out_valid     (stage_valid[0]),
    .out_ring      (stage_ring[0]),
    .out_data      (stage_data[0]),
    .out_keep      (stage_keep[0]),
    .out_last      (stage_last[0]),
    .out_err       (stage_err[0])
  );

  // Pad registers at the stations of pairs 2 and 3
  rob_rel_mux #(
    .SOURCES     (2),
    .FIRST_SLICE (4)
  ) u_rel_pad_2 (
    .clk           (core_clk),
    .rst           (station_rst[2]),
    .gnt_in_valid  (drr_gnt_valid[5:4]),
    .gnt_in_ring   (drr_gnt_ring[5:4]),
    .gnt_out_valid (slice_gnt_valid[5:4]),
    .gnt_out_ring  (slice_gnt_ring[5:4]),
    .rls_valid     (slice_rls_valid[5:4]),
    .rls_ring      (slice_rls_ring[5:4]),
    .rls_data      (slice_rls_data[5:4]),
    .rls_keep      (slice_rls_keep[5:4]),
    .rls_last      (slice_rls_last[5:4]),
    .rls_err       (slice_rls_err[5:4]),
    .out_valid     (stage_valid[1]),
    .out_ring      (stage_ring[1]),
    .out_data      (stage_data[1]),
    .out_keep      (stage_keep[1]),
    .out_last      (stage_last[1]),
    .out_err       (stage_err[1])
  );

  rob_rel_mux #(
    .SOURCES     (2),
    .FIRST_SLICE (6)
  ) u_rel_pad_3 (
    .clk           (core_clk),
    .rst           (station_rst[3]),
    .gnt_in_valid  (drr_gnt_valid[7:6]),
    .gnt_in_ring   (drr_gnt_ring[7:6]),
    .gnt_out_valid (slice_gnt_valid[7:6]),
    .gnt_out_ring  (slice_gnt_ring[7:6]),
    .rls_valid     (slice_rls_valid[7:6]),
    .rls_ring      (slice_rls_ring[7:6]),
    .rls_data      (slice_rls_data[7:6]),
    .rls_keep      (slice_rls_keep[7:6]),
    .rls_last      (slice_rls_last[7:6]),
    .rls_err       (slice_rls_err[7:6]),
    .out_valid     (stage_valid[2]),
    .out_ring      (stage_ring[2]),
    .out_data      (stage_data[2]),
    .out_keep      (stage_keep[2]),
    .out_last      (stage_last[2]),
    .out_err       (stage_err[2])
  );

  // East end: frame requests, grants, release stream
  rob_req_in u_req_in (
    .clk              (core_clk),
    .rst              (rst_east),
    .port_open        (east_open),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_ring         (req_ring),
    .req_addr         (req_addr),
    .req_len          (req_len),
    .req_credit_valid (req_credit_valid),
    .req_credit_ring  (req_credit_ring),
    .frq_valid        (east_frq_valid),
    .frq_ring         (east_frq_ring),
    .frq_addr         (east_frq_addr),
    .frq_len          (east_frq_len),
    .frq_credit       (st3_frq_credit)
  );

  rob_drr u_drr (
    .clk           (core_clk),
    .rst           (rst_east),
    .crd_beat      (st3_crd_beat),
    .crd_readahead (st3_crd_readahead),
    .charge_valid  (charge_valid),
    .charge_ring   (charge_ring),
    .charge_bytes  (charge_bytes),
    .quantum       (quantum),
    .room          (room),
    .gnt_valid     (drr_gnt_valid),
    .gnt_ring      (drr_gnt_ring),
    .grant_any     (grant_any)
  );

  rob_rel_fifo u_rel_fifo (
    .clk          (core_clk),
    .rst          (rst_east),
    .port_open    (east_open),
    .scan_en      (scan_en),
    .in_valid     (stage_valid),
    .in_ring      (stage_ring),
    .in_data      (stage_data),
    .in_keep      (stage_keep),
    .in_last      (stage_last),
    .in_err       (stage_err),
    .grant_any    (grant_any),
    .room         (room),
    .charge_valid (charge_valid),
    .charge_ring  (charge_ring),
    .charge_bytes (charge_bytes),
    .rel_tvalid   (rel_tvalid),
    .rel_tready   (rel_tready),
    .rel_tdata    (rel_tdata),
    .rel_tkeep    (rel_tkeep),
    .rel_tlast    (rel_tlast),
    .rel_tdest    (rel_tdest),
    .rel_tuser    (rel_tuser),
    .reg_phase    (reg_phase),
    .err_delta    (err_delta)
  );

  // Registers on the register clock
  rob_regs u_regs (
    .clk            (reg_clk),
    .rst            (rst_reg),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .err_delta      (err_delta),
    .ring_enable    (ring_enable),
    .quantum        (quantum)
  );

  // Top-level chains are stitched in the netlist
  assign scan_out[68:64] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan;
  assign unused_scan = ^scan_in[68:64];
  // verilator lint_on UNUSEDSIGNAL

endmodule
