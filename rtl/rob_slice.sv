// Reorder slice

module rob_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [3:0]   ring_enable,

  // Frame requests
  input  logic         frq_valid,
  input  logic [1:0]   frq_ring,
  input  logic [47:0]  frq_addr,
  input  logic [12:0]  frq_len,
  output logic [3:0]   frq_credit,

  // Read requests
  output logic         rdq_valid,
  output logic [5:0]   rdq_tag,
  output logic [41:0]  rdq_addr,
  input  logic         rdq_credit,

  // Completions
  input  logic         cpl_valid,
  input  logic [5:0]   cpl_tag,
  input  logic         cpl_beat,
  input  logic         cpl_err,
  input  logic [255:0] cpl_data,

  // Release credits and grants
  output logic [3:0]   crd_beat,
  output logic         crd_readahead,
  input  logic         gnt_valid,
  input  logic [1:0]   gnt_ring,

  // Release beats
  output logic         rls_valid,
  output logic [1:0]   rls_ring,
  output logic [255:0] rls_data,
  output logic [31:0]  rls_keep,
  output logic         rls_last,
  output logic         rls_err
);

  localparam int TAGS = 64;
  localparam int TAG_BITS = 6;
  localparam int RDQ_CREDITS = 8;

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = test_mode ^ scan_en ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

  // Input port registers
  logic reset;
  logic [3:0] enable_q;
  logic frq_valid_q;
  logic [1:0] frq_ring_q;
  logic [47:0] frq_addr_q;
  logic [12:0] frq_len_q;
  logic rdq_credit_q;
  logic cpl_valid_q;
  logic [TAG_BITS-1:0] cpl_tag_q;
  logic cpl_beat_q;
  logic cpl_err_q;
  logic [255:0] cpl_data_q;
  logic gnt_valid_q;
  logic [1:0] gnt_ring_q;

  always_ff @(posedge clk) begin
    reset <= rst;
    if (reset) begin
      enable_q <= '0;
      frq_valid_q <= 1'b0;
      rdq_credit_q <= 1'b0;
      cpl_valid_q <= 1'b0;
      gnt_valid_q <= 1'b0;
    end else begin
      enable_q <= ring_enable;
      frq_valid_q <= frq_valid;
      rdq_credit_q <= rdq_credit;
      cpl_valid_q <= cpl_valid;
      gnt_valid_q <= gnt_valid;
    end
    frq_ring_q <= frq_ring;
    frq_addr_q <= frq_addr;
    frq_len_q <= frq_len;
    cpl_tag_q <= cpl_tag;
    cpl_beat_q <= cpl_beat;
    cpl_err_q <= cpl_err;
    cpl_data_q <= cpl_data;
    gnt_ring_q <= gnt_ring;
  end

  // Frame queue
  logic [3:0] load;
  logic [3:0] pending;
  logic [3:0] busy;
  logic [3:0][41:0] head_block;
  logic [3:0] head_first_half;
  logic [3:0][4:0] head_offset;
  logic [3:0][4:0] head_keep;
  logic [3:0][6:0] head_reads;
  logic [3:0] head_last_half;
  logic [3:0] head_extra;

  rob_frame_queue u_frame_queue (
    .clk             (clk),
    .rst             (reset),
    .request_valid   (frq_valid_q),
    .request_ring    (frq_ring_q),
    .request_addr    (frq_addr_q),
    .request_len     (frq_len_q),
    .ring_enable     (enable_q),
    .split_busy      (busy),
    .load            (load),
    .pending         (pending),
    .head_block      (head_block),
    .head_first_half (head_first_half),
    .head_offset     (head_offset),
    .head_keep       (head_keep),
    .head_reads      (head_reads),
    .head_last_half  (head_last_half),
    .head_extra      (head_extra),
    .credit          (frq_credit)
  );

  // Splitter and tag pool
  logic allocate;
  logic [TAG_BITS-1:0] allocate_tag;
  logic [TAG_BITS:0] free_count;
  logic [1:0] request_ring;
  logic [4:0] request_offset;
  logic [4:0] request_keep;
  logic [5:0] request_flags;
  logic link_prev_valid;
  logic [TAG_BITS-1:0] link_prev;
  logic free_valid;
  logic [TAG_BITS-1:0] free_tag;

  rob_splitter #(
    .TAG_BITS    (TAG_BITS),
    .RDQ_CREDITS (RDQ_CREDITS)
  ) u_splitter (
    .clk             (clk),
    .rst             (reset),
    .load            (load),
    .pending         (pending),
    .head_block      (head_block),
    .head_first_half (head_first_half),
    .head_offset     (head_offset),
    .head_keep       (head_keep),
    .head_reads      (head_reads),
    .head_last_half  (head_last_half),
    .head_extra      (head_extra),
    .busy            (busy),
    .free_count      (free_count),
    .allocate_tag    (allocate_tag),
    .allocate        (allocate),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .read_credit     (rdq_credit_q),
    .request_valid   (rdq_valid),
    .request_tag     (rdq_tag),
    .request_addr    (rdq_addr),
    .request_ring    (request_ring),
    .request_offset  (request_offset),
    .request_keep    (request_keep),
    .request_flags   (request_flags),
    .link_prev_valid (link_prev_valid),
    .link_prev       (link_prev)
  );

  rob_tag_pool #(
    .TAGS     (TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_tag_pool (
    .clk          (clk),
    .rst          (reset),
    .allocate     (allocate),
    .allocate_tag (allocate_tag),
    .free_valid   (free_valid),
    .free_tag     (free_tag),
    .free_count   (free_count)
  );

  // Slot table
  logic [TAGS-1:0][TAG_BITS-1:0] next_tag;
  logic [TAGS-1:0] linked;
  logic [TAGS-1:0][5:0] next_flags;
  logic [TAGS-1:0] written0;
  logic [TAGS-1:0] written1;
  logic [TAGS-1:0] error;
  logic [TAGS-1:0][4:0] offset;
  logic [TAGS-1:0][4:0] keep;

  rob_slot_table #(
    .TAGS     (TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_slot_table (
    .clk         (clk),
    .rst         (reset),
    .init_valid  (rdq_valid),
    .init_tag    (rdq_tag),
    .init_offset (request_offset),
    .init_keep   (request_keep),
    .link_valid  (rdq_valid && link_prev_valid),
    .link_prev   (link_prev),
    .link_tag    (rdq_tag),
    .link_flags  (request_flags),
    .write_valid (cpl_valid_q),
    .write_tag   (cpl_tag_q),
    .write_beat  (cpl_beat_q),
    .write_error (cpl_err_q),
    .next_tag    (next_tag),
    .linked      (linked),
    .next_flags  (next_flags),
    .written0    (written0),
    .written1    (written1),
    .error       (error),
    .offset      (offset),
    .keep        (keep)
  );

  // Release and credit pointers
  logic read_enable;
  logic [6:0] read_address;
  logic step_beat;
  logic step_load;
  logic [1:0] step_ring;
  logic [TAG_BITS-1:0] step_tag;
  logic step_tag_done;
  logic step_last;
  logic step_unaligned;
  logic [4:0] step_rotate;
  logic [31:0] step_residual_lanes;
  logic [4:0] step_keep;

  rob_release_ptr #(
    .TAGS     (TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_release_ptr (
    .clk                 (clk),
    .rst                 (reset),
    .link_valid          (rdq_valid),
    .link_ring           (request_ring),
    .link_tag            (rdq_tag),
    .link_flags          (request_flags),
    .next_tag            (next_tag),
    .linked              (linked),
    .next_flags          (next_flags),
    .written0            (written0),
    .written1            (written1),
    .offset              (offset),
    .keep                (keep),
    .grant_valid         (gnt_valid_q),
    .grant_ring          (gnt_ring_q),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .step_beat           (step_beat),
    .step_load           (step_load),
    .step_ring           (step_ring),
    .step_tag            (step_tag),
    .step_tag_done       (step_tag_done),
    .step_last           (step_last),
    .step_unaligned      (step_unaligned),
    .step_rotate         (step_rotate),
    .step_residual_lanes (step_residual_lanes),
    .step_keep           (step_keep),
    .credit_beat         (crd_beat),
    .credit_readahead    (crd_readahead)
  );

  // Free a tag after its last needed slot is read
  assign free_valid = step_tag_done;
  assign free_tag = step_tag;

  // Slot SRAMs, bytes 8i to 8i+7 of a slot in SRAM i
  logic [255:0] read_data;

  generate
    for (genvar i = 0; i < 4; i++) begin : g_sram
      rob_sram_128x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[64*i +: 64]),
        .write_enable  (cpl_valid_q),
        .write_address ({cpl_tag_q, cpl_beat_q}),
        .write_data    (cpl_data_q[64*i +: 64])
      );
    end
  endgenerate

  // Aligner
  logic beat_valid;
  logic [1:0] beat_ring;
  logic [255:0] beat_data;
  logic [31:0] beat_keep;
  logic beat_last;
  logic beat_error;

  rob_aligner #(
    .TAGS     (TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_aligner (
    .clk                 (clk),
    .rst                 (reset),
    .step_beat           (step_beat),
    .step_load           (step_load),
    .step_ring           (step_ring),
    .step_tag            (step_tag),
    .step_tag_done       (step_tag_done),
    .step_last           (step_last),
    .step_unaligned      (step_unaligned),
    .step_rotate         (step_rotate),
    .step_residual_lanes (step_residual_lanes),
    .step_keep           (step_keep),
    .read_data           (read_data),
    .error               (error),
    .keep                (keep),
    .out_valid           (beat_valid),
    .out_ring            (beat_ring),
    .out_data            (beat_data),
    .out_keep            (beat_keep),
    .out_last            (beat_last),
    .out_error           (beat_error)
  );

  // Release port register
  always_ff @(posedge clk) begin
    if (reset) begin
      rls_valid <= 1'b0;
    end else begin
      rls_valid <= beat_valid;
    end
    rls_ring <= beat_ring;
    rls_data <= beat_data;
    rls_keep <= beat_keep;
    rls_last <= beat_last;
    rls_err <= beat_error;
  end

endmodule
