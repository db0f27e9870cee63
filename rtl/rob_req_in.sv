// Frame request input

module rob_req_in (
  input  logic            clk,
  input  logic            rst,
  input  logic            port_open,

  // Frame requests from the descriptor engine
  input  logic            req_valid,
  output logic            req_ready,
  input  logic [4:0]      req_ring,
  input  logic [47:0]     req_addr,
  input  logic [12:0]     req_len,
  output logic            req_credit_valid,
  output logic [4:0]      req_credit_ring,

  // Frame-request spine, one valid per slice
  output logic [7:0]      frq_valid,
  output logic [1:0]      frq_ring,
  output logic [47:0]     frq_addr,
  output logic [12:0]     frq_len,
  input  logic [7:0][3:0] frq_credit
);

  localparam int REQUEST_BITS = 5 + 48 + 13;

  logic [REQUEST_BITS-1:0] request;
  logic accept;
  logic main_valid;
  logic [REQUEST_BITS-1:0] main_q;
  logic skid_valid;
  logic [REQUEST_BITS-1:0] skid_q;
  logic [4:0] main_ring;
  logic dispatch;
  logic main_free;
  logic [31:0] freed;
  logic [31:0][1:0] occupancy;
  logic [31:0][1:0] pending;
  logic [31:0] returning;
  logic [31:0] credit_mask_q;
  logic [31:0] masked;
  logic [31:0] candidates;
  logic [31:0] pick;
  logic [4:0] pick_ring;
  logic credit_valid_q;
  logic [4:0] credit_ring_q;

  assign request = {req_ring, req_addr, req_len};
  assign req_ready = !skid_valid && port_open;
  assign accept = req_valid && req_ready;

  // Dispatch the main entry while its ring has a free queue entry
  assign main_ring = main_q[REQUEST_BITS-1 -: 5];
  assign dispatch = main_valid && !occupancy[main_ring][1];
  assign main_free = !main_valid || dispatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q <= skid_valid ? skid_q : request;
    end
    if (accept && !main_free) begin
      skid_q <= request;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      frq_valid[s] = dispatch && main_ring[2:0] == 3'(s);
    end
  end

  assign frq_ring = main_ring[4:3];
  assign frq_addr = main_q[60:13];
  assign frq_len = main_q[12:0];

  // Track queue entries in use and credits owed per ring
  always_comb begin
    for (int r = 0; r < 32; r++) begin
      freed[r] = frq_credit[r % 8][r / 8];
      returning[r] = pending[r] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if (rst) begin
        occupancy[r] <= '0;
        pending[r] <= '0;
      end else begin
        occupancy[r] <= occupancy[r] + 2'(dispatch && main_ring == 5'(r)) - 2'(freed[r]);
        pending[r] <= pending[r] + 2'(freed[r]) - 2'(pick[r]);
      end
    end
  end

  // Return one credit per cycle, round robin over rings
  assign masked = returning & credit_mask_q;
  assign candidates = masked != '0 ? masked : returning;
  assign pick = candidates & (~candidates + 32'd1);

  always_comb begin
    pick_ring = '0;
    for (int r = 0; r < 32; r++) begin
      pick_ring = pick_ring | (pick[r] ? 5'(r) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_mask_q <= '0;
      credit_valid_q <= 1'b0;
      credit_ring_q <= '0;
    end else begin
      credit_valid_q <= returning != '0;
      credit_ring_q <= pick_ring;
      if (returning != '0) begin
        credit_mask_q <= ~(pick | (pick - 32'd1));
      end
    end
  end

  assign req_credit_valid = credit_valid_q && port_open;
  assign req_credit_ring = credit_ring_q;

endmodule
