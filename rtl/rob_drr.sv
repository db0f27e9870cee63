// Deficit round robin over the rings

module rob_drr (
  input  logic             clk,
  input  logic             rst,

  // Releasable beats and read-ahead requests from the slices
  input  logic [7:0][3:0]  crd_beat,
  input  logic [7:0]       crd_readahead,

  // Bytes of each beat at the release merge
  input  logic             charge_valid,
  input  logic [4:0]       charge_ring,
  input  logic [5:0]       charge_bytes,

  input  logic [31:0][12:0] quantum,
  input  logic             room,

  // Grant register, one beat per cycle
  output logic [7:0]       gnt_valid,
  output logic [7:0][1:0]  gnt_ring,
  output logic             grant_any
);

  localparam int RINGS = 32;

  // Keep a ring in the round for this many cycles after its last credit. The
  // longest gap between two frames of a backlogged ring is 22 cycles (slice of
  // pair 0, four unaligned frames waiting for their read-ahead slots), and
  // every charge of the ring has landed 9 cycles after its last grant.
  localparam int BACKLOG_CYCLES = 32;
  localparam int BACKLOG_BITS = $clog2(BACKLOG_CYCLES + 1);

  logic [RINGS-1:0][7:0]  count;
  logic [RINGS-1:0][7:0]  count_next;
  logic [RINGS-1:0][13:0] deficit;
  logic [RINGS-1:0]       credit;
  logic [RINGS-1:0]       block;
  logic [RINGS-1:0]       positive;
  logic [RINGS-1:0]       solvent;
  logic [RINGS-1:0]       backlog;
  logic [RINGS-1:0]       forfeit;
  logic [RINGS-1:0][BACKLOG_BITS-1:0] recent;
  logic [RINGS-1:0]       charged;
  logic [RINGS-1:0]       refill_ring;
  logic [RINGS-1:0]       credit_one;
  logic [RINGS-1:0]       credit_two;
  logic [RINGS-1:0][13:0] operand;
  logic [RINGS-1:0]       deferred_hit;
  logic                   apply_charge;
  logic                   deferred_q;
  logic [4:0]             deferred_ring_q;
  logic [5:0]             deferred_bytes_q;
  logic [13:0]            minus_charge;
  logic [13:0]            minus_deferred;
  logic [13:0]            minus_both;

  logic [RINGS-1:0]       ahead_one_q;
  logic [RINGS-1:0]       ahead_two_q;
  logic [RINGS-1:0]       behind_one_q;
  logic [RINGS-1:0]       behind_two_q;
  logic [RINGS-1:0]       grant_q;
  logic                   grant_any_q;
  logic [RINGS-1:0]       mask_q;
  logic                   refill_q;
  logic                   refill_hold_q;

  logic [RINGS-1:0]       ahead;
  logic [RINGS-1:0]       behind;
  logic [3:0][RINGS-1:0]  candidates;
  logic [3:0][RINGS-1:0]  below;
  logic [3:0][RINGS-1:0]  pick;
  logic [3:0]             found;
  logic [RINGS-1:0]       grant_next;
  logic [RINGS-1:0]       mask_next;
  logic                   grant_found;

  // Return, for every bit, the OR of all bits below it
  function automatic logic [RINGS-1:0] lower_or(input logic [RINGS-1:0] value);
    logic [RINGS-1:0] result;
    result = value;
    for (int span = 1; span < RINGS; span = span * 2) begin
      result = result | (result << span);
    end
    return result << 1;
  endfunction

  // Map slice ports onto rings
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      credit[r] = crd_beat[r % 8][r / 8];
      block[r] = crd_readahead[r % 8];
      charged[r] = apply_charge && charge_ring == 5'(r);
      deferred_hit[r] = deferred_q && deferred_ring_q == 5'(r);
    end
  end

  // Defer a charge that meets a refill; refills are at least three cycles
  // apart, so a single deferred charge never meets the next one
  assign apply_charge = charge_valid && !refill_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred_q <= 1'b0;
    end else begin
      deferred_q <= charge_valid && refill_q;
    end
  end

  always_ff @(posedge clk) begin
    deferred_ring_q <= charge_ring;
    deferred_bytes_q <= charge_bytes;
  end

  assign minus_charge = 14'd0 - {8'd0, charge_bytes};
  assign minus_deferred = 14'd0 - {8'd0, deferred_bytes_q};
  assign minus_both = 14'd0 - {7'd0, {1'b0, charge_bytes} + {1'b0, deferred_bytes_q}};

  // Update releasable beats and deficits from registered events only
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      count_next[r] = count[r] + (credit[r] == grant_q[r] ? 8'd0 : {{7{grant_q[r]}}, 1'b1});
      credit_one[r] = count_next[r] != 8'd0;
      credit_two[r] = count_next[r][7:1] != 7'd0;
      positive[r] = !deficit[r][13] && deficit[r] != 14'd0;
      solvent[r] = !deficit[r][13] || deficit[r][12:10] == 3'b111;
      backlog[r] = count[r] != 8'd0 || recent[r] != '0;
      forfeit[r] = !backlog[r] && positive[r];
      refill_ring[r] = refill_q && backlog[r] && !positive[r];
      if (refill_ring[r]) begin
        operand[r] = {1'b0, quantum[r]};
      end else if (charged[r] && deferred_hit[r]) begin
        operand[r] = minus_both;
      end else if (charged[r]) begin
        operand[r] = minus_charge;
      end else if (deferred_hit[r]) begin
        operand[r] = minus_deferred;
      end else begin
        operand[r] = 14'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      if (rst) begin
        count[r] <= '0;
        deficit[r] <= '0;
      end else begin
        count[r] <= count_next[r];
        if (forfeit[r]) begin
          deficit[r] <= '0;
        end else begin
          deficit[r] <= deficit[r] + operand[r];
        end
      end
    end
  end

  // Count down the cycles since each ring last held a credit
  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      if (rst) begin
        recent[r] <= '0;
      end else if (count[r] != 8'd0) begin
        recent[r] <= BACKLOG_BITS'(BACKLOG_CYCLES);
      end else if (recent[r] != '0) begin
        recent[r] <= recent[r] - 1'b1;
      end
    end
  end

  // Register eligibility for one and for two more grants, split by deficit sign.
  // A ring in deficit takes a grant only while it owes at most 1024 bytes, so
  // that filling the frame gaps of other rings cannot outrun its quantum.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_one_q <= '0;
      ahead_two_q <= '0;
      behind_one_q <= '0;
      behind_two_q <= '0;
    end else begin
      ahead_one_q <= credit_one & positive & ~block;
      ahead_two_q <= credit_two & positive & ~block;
      behind_one_q <= credit_one & ~positive & solvent & ~block;
      behind_two_q <= credit_two & ~positive & solvent & ~block;
    end
  end

  // Correct for the grant made last cycle, which the registered vectors miss
  assign ahead = (grant_q & ahead_two_q) | (~grant_q & ahead_one_q);
  assign behind = (grant_q & behind_two_q) | (~grant_q & behind_one_q);

  // Pick round robin: rings with deficit first, then rings in deficit
  assign candidates[0] = ahead & mask_q;
  assign candidates[1] = ahead;
  assign candidates[2] = behind & mask_q;
  assign candidates[3] = behind;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      below[c] = lower_or(candidates[c]);
      pick[c] = candidates[c] & ~below[c];
      found[c] = below[c][RINGS-1] || candidates[c][RINGS-1];
    end
  end

  always_comb begin
    if (found[0]) begin
      grant_next = pick[0];
      mask_next = below[0];
    end else if (found[1]) begin
      grant_next = pick[1];
      mask_next = below[1];
    end else if (found[2]) begin
      grant_next = pick[2];
      mask_next = below[2];
    end else begin
      grant_next = pick[3];
      mask_next = below[3];
    end
  end

  assign grant_found = found[1] || found[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
      grant_any_q <= 1'b0;
      mask_q <= '0;
    end else begin
      grant_q <= room ? grant_next : '0;
      grant_any_q <= grant_found && room;
      if (grant_found && room) begin
        mask_q <= mask_next;
      end
    end
  end

  // Start a round once no backlogged ring has deficit left; hold off until it shows
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_q <= 1'b0;
      refill_hold_q <= 1'b0;
    end else begin
      refill_q <= backlog != '0 && (backlog & positive) == '0 && !refill_q && !refill_hold_q;
      refill_hold_q <= refill_q;
    end
  end

  // Encode the grant for each slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      gnt_valid[s] = grant_q[s] || grant_q[s + 8] || grant_q[s + 16] || grant_q[s + 24];
      gnt_ring[s] = {grant_q[s + 16] || grant_q[s + 24], grant_q[s + 8] || grant_q[s + 24]};
    end
  end

  assign grant_any = grant_any_q;

endmodule
