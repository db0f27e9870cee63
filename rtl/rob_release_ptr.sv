// Release and credit pointers

module rob_release_ptr #(
  parameter int TAGS     = 64,
  parameter int TAG_BITS = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  // New tag linked at a ring's tail
  input  logic                          link_valid,
  input  logic [1:0]                    link_ring,
  input  logic [TAG_BITS-1:0]           link_tag,
  input  logic [5:0]                    link_flags,

  // Slot table
  input  logic [TAGS-1:0][TAG_BITS-1:0] next_tag,
  input  logic [TAGS-1:0]               linked,
  input  logic [TAGS-1:0][5:0]          next_flags,
  input  logic [TAGS-1:0]               written0,
  input  logic [TAGS-1:0]               written1,
  input  logic [TAGS-1:0][4:0]          offset,
  input  logic [TAGS-1:0][4:0]          keep,

  // Grant from the port register
  input  logic                          grant_valid,
  input  logic [1:0]                    grant_ring,

  // Slot read
  output logic                          read_enable,
  output logic [6:0]                    read_address,

  // Aligner step
  output logic                          step_beat,
  output logic                          step_load,
  output logic [1:0]                    step_ring,
  output logic [TAG_BITS-1:0]           step_tag,
  output logic                          step_tag_done,
  output logic                          step_last,
  output logic                          step_unaligned,
  output logic [4:0]                    step_rotate,
  output logic [31:0]                   step_residual_lanes,
  output logic [4:0]                    step_keep,

  // Credits
  output logic [3:0]                    credit_beat,
  output logic                          credit_readahead
);

  // Tag flag positions
  localparam int START     = 0;
  localparam int END       = 1;
  localparam int NEED0     = 2;
  localparam int NEED1     = 3;
  localparam int EXTRA     = 4;
  localparam int UNALIGNED = 5;

  // Walkers 0 to 3 give credits, walkers 4 to 7 follow grants
  localparam int WALKERS = 8;

  logic [WALKERS-1:0] cur_valid;
  logic [WALKERS-1:0] cur_extra;
  logic [WALKERS-1:0] cur_half;
  logic [WALKERS-1:0] cur_first;
  logic [WALKERS-1:0][TAG_BITS-1:0] cur_tag;
  logic [WALKERS-1:0][5:0] cur_flags;
  logic [WALKERS-1:0] nxt_valid;
  logic [WALKERS-1:0][TAG_BITS-1:0] nxt_tag;
  logic [WALKERS-1:0][5:0] nxt_flags;

  logic [WALKERS-1:0] tag_done;
  logic [WALKERS-1:0] readahead_step;
  logic [WALKERS-1:0] last_step;
  logic [WALKERS-1:0] consume;

  logic [3:0] readahead_ready;
  logic [3:0] readahead_ready_q;
  logic [3:0] readahead_issue;
  logic [1:0] issue_last;
  logic [3:0] readahead_wait;
  logic [3:0] readahead_request;
  logic [1:0] request_last;
  logic [3:0] readahead_pick;
  logic [1:0] pick_ring;
  logic readahead_execute;
  logic geometry_valid;
  logic [1:0] geometry_ring;
  logic [TAG_BITS-1:0] geometry_tag;
  logic [3:0][4:0] frame_offset;
  logic [3:0][4:0] frame_keep;

  logic select_valid;
  logic [1:0] select_ring;
  logic [2:0] select_walker;

  // Describe the step at each walker
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      tag_done[w] = cur_half[w] || !cur_flags[w][NEED1];
      readahead_step[w] = cur_first[w] && cur_flags[w][UNALIGNED] && !cur_extra[w];
      last_step[w] = cur_extra[w] || (cur_flags[w][END] && tag_done[w] && !cur_flags[w][EXTRA]);
    end
  end

  // Credit a step once its slot and the other beat of a finished tag are written
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic written_ok;
      logic step_ready;
      logic release_here;
      written_ok = tag_done[r] ? written0[cur_tag[r]] && written1[cur_tag[r]] : written0[cur_tag[r]];
      step_ready = cur_valid[r] && !readahead_wait[r] && (cur_extra[r] || written_ok);
      release_here = cur_valid[r + 4] && !cur_extra[r + 4] && cur_tag[r + 4] == cur_tag[r] && cur_half[r + 4] == cur_half[r];
      consume[r] = (step_ready && !readahead_step[r]) || readahead_issue[r];
      consume[r + 4] = (grant_valid && grant_ring == 2'(r)) || (readahead_execute && pick_ring == 2'(r));
      readahead_ready[r] = step_ready && readahead_step[r] && release_here && !readahead_issue[r];
    end
  end

  // Advance the walkers and take newly linked tags
  generate
    for (genvar w = 0; w < WALKERS; w++) begin : g_walker
      logic valid_next;
      logic extra_next;
      logic half_next;
      logic first_next;
      logic [TAG_BITS-1:0] tag_next;
      logic [5:0] flags_next;
      logic nxt_valid_next;
      logic [TAG_BITS-1:0] nxt_tag_next;
      logic [5:0] nxt_flags_next;

      always_comb begin
        valid_next = cur_valid[w];
        extra_next = cur_extra[w];
        half_next = cur_half[w];
        first_next = cur_first[w];
        tag_next = cur_tag[w];
        flags_next = cur_flags[w];
        nxt_valid_next = nxt_valid[w];
        nxt_tag_next = nxt_tag[w];
        nxt_flags_next = nxt_flags[w];

        // Move to the next slot, the extra beat or the next tag
        if (consume[w]) begin
          first_next = 1'b0;
          if (!cur_extra[w] && !tag_done[w]) begin
            half_next = 1'b1;
          end else if (!cur_extra[w] && cur_flags[w][END] && cur_flags[w][EXTRA]) begin
            extra_next = 1'b1;
          end else begin
            extra_next = 1'b0;
            if (nxt_valid[w]) begin
              tag_next = nxt_tag[w];
              flags_next = nxt_flags[w];
              half_next = !nxt_flags[w][NEED0];
              first_next = nxt_flags[w][START];
              nxt_valid_next = linked[nxt_tag[w]];
              nxt_tag_next = next_tag[nxt_tag[w]];
              nxt_flags_next = next_flags[nxt_tag[w]];
            end else begin
              valid_next = 1'b0;
            end
          end
        end

        // A tag linked in this cycle is not yet visible in the table
        if (link_valid && link_ring == 2'(w % 4)) begin
          if (!valid_next) begin
            valid_next = 1'b1;
            extra_next = 1'b0;
            tag_next = link_tag;
            flags_next = link_flags;
            half_next = !link_flags[NEED0];
            first_next = link_flags[START];
          end else if (!nxt_valid_next) begin
            nxt_valid_next = 1'b1;
            nxt_tag_next = link_tag;
            nxt_flags_next = link_flags;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          cur_valid[w] <= 1'b0;
          cur_extra[w] <= 1'b0;
          cur_half[w] <= 1'b0;
          cur_first[w] <= 1'b0;
          cur_tag[w] <= '0;
          cur_flags[w] <= '0;
          nxt_valid[w] <= 1'b0;
          nxt_tag[w] <= '0;
          nxt_flags[w] <= '0;
        end else begin
          cur_valid[w] <= valid_next;
          cur_extra[w] <= extra_next;
          cur_half[w] <= half_next;
          cur_first[w] <= first_next;
          cur_tag[w] <= tag_next;
          cur_flags[w] <= flags_next;
          nxt_valid[w] <= nxt_valid_next;
          nxt_tag[w] <= nxt_tag_next;
          nxt_flags[w] <= nxt_flags_next;
        end
      end
    end
  endgenerate

  // Issue one waiting read-ahead per cycle, round robin
  always_comb begin
    readahead_issue = '0;
    for (int i = 4; i >= 1; i--) begin
      logic [1:0] candidate;
      candidate = issue_last + 2'(i);
      if (readahead_ready_q[candidate]) begin
        readahead_issue = 4'b0001 << candidate;
      end
    end
  end

  // Pick a requested read-ahead for a cycle without a grant
  always_comb begin
    readahead_pick = '0;
    pick_ring = '0;
    for (int i = 4; i >= 1; i--) begin
      logic [1:0] candidate;
      candidate = request_last + 2'(i);
      if (readahead_request[candidate]) begin
        readahead_pick = 4'b0001 << candidate;
        pick_ring = candidate;
      end
    end
    readahead_execute = !grant_valid && |readahead_pick;
  end

  // Read-ahead handshake state
  always_ff @(posedge clk) begin
    if (rst) begin
      readahead_ready_q <= '0;
      readahead_wait <= '0;
      readahead_request <= '0;
      issue_last <= 2'd3;
      request_last <= 2'd3;
      geometry_valid <= 1'b0;
      credit_readahead <= 1'b0;
      credit_beat <= '0;
    end else begin
      readahead_ready_q <= readahead_ready;
      for (int r = 0; r < 4; r++) begin
        if (readahead_issue[r]) begin
          readahead_wait[r] <= 1'b1;
          issue_last <= 2'(r);
        end else if (readahead_execute && pick_ring == 2'(r)) begin
          readahead_wait[r] <= 1'b0;
        end
        if (geometry_valid && geometry_ring == 2'(r)) begin
          readahead_request[r] <= 1'b1;
        end else if (readahead_execute && pick_ring == 2'(r)) begin
          readahead_request[r] <= 1'b0;
        end
        credit_beat[r] <= consume[r] && !readahead_issue[r];
      end
      if (readahead_execute) begin
        request_last <= pick_ring;
      end
      geometry_valid <= |readahead_issue;
      credit_readahead <= |readahead_issue;
    end
  end

  // Load the frame geometry one cycle after the read-ahead is issued
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (readahead_issue[r]) begin
        geometry_ring <= 2'(r);
        geometry_tag <= cur_tag[r];
      end
      if (geometry_valid && geometry_ring == 2'(r)) begin
        frame_offset[r] <= offset[geometry_tag];
        frame_keep[r] <= keep[geometry_tag];
      end
    end
  end

  // Select the stepping ring at the read stage
  assign select_valid = grant_valid || readahead_execute;
  assign select_ring = grant_valid ? grant_ring : pick_ring;
  assign select_walker = {1'b1, select_ring};
  assign read_enable = select_valid && !cur_extra[select_walker];
  assign read_address = {cur_tag[select_walker], cur_half[select_walker]};

  // Register the step for the aligner
  always_ff @(posedge clk) begin
    if (rst) begin
      step_beat <= 1'b0;
      step_load <= 1'b0;
      step_tag_done <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_beat <= grant_valid;
      step_load <= read_enable;
      step_tag_done <= read_enable && tag_done[select_walker];
      step_last <= grant_valid && last_step[select_walker];
    end
    step_ring <= select_ring;
    step_tag <= cur_tag[select_walker];
    step_unaligned <= cur_flags[select_walker][UNALIGNED];
    step_keep <= frame_keep[select_ring];
    if (cur_flags[select_walker][UNALIGNED]) begin
      step_rotate <= frame_offset[select_ring];
    end else begin
      step_rotate <= 5'd0;
    end
    for (int k = 0; k < 32; k++) begin
      step_residual_lanes[k] <= cur_flags[select_walker][UNALIGNED] && 6'(k) + {1'b0, frame_offset[select_ring]} < 6'd32;
    end
  end

endmodule
