// Byte aligner

module rob_aligner #(
  parameter int TAGS     = 64,
  parameter int TAG_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst,

  // Step from the release pointer
  input  logic                 step_beat,
  input  logic                 step_load,
  input  logic [1:0]           step_ring,
  input  logic [TAG_BITS-1:0]  step_tag,
  input  logic                 step_tag_done,
  input  logic                 step_last,
  input  logic                 step_unaligned,
  input  logic [4:0]           step_rotate,
  input  logic [31:0]          step_residual_lanes,
  input  logic [4:0]           step_keep,

  input  logic [255:0]         read_data,
  input  logic [TAGS-1:0]      error,
  input  logic [TAGS-1:0][4:0] keep,

  output logic                 out_valid,
  output logic [1:0]           out_ring,
  output logic [255:0]         out_data,
  output logic [31:0]          out_keep,
  output logic                 out_last,
  output logic                 out_error
);

  logic [3:0][255:0] residual;
  logic [3:0] error_seen;
  logic [255:0] rotated;
  logic [255:0] merged;
  logic [4:0] last_keep;
  logic tag_error;
  logic frame_error;

  // Rotate the slot right by the frame offset in bytes
  logic [5:0][255:0] stage;

  assign stage[0] = read_data;

  generate
    for (genvar s = 0; s < 5; s++) begin : g_rotate
      localparam int SHIFT = 8 << s;
      assign stage[s + 1] = step_rotate[s] ? {stage[s][SHIFT-1:0], stage[s][255:SHIFT]} : stage[s];
    end
  endgenerate

  assign rotated = stage[5];

  // Take the leading lanes from the ring's residual
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      merged[8*k +: 8] = step_residual_lanes[k] ? residual[step_ring][8*k +: 8] : rotated[8*k +: 8];
    end
  end

  // Keep the rotated slot for the next beat of an unaligned frame
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (step_load && step_ring == 2'(r)) begin
        residual[r] <= rotated;
      end
    end
  end

  // Gather read errors over the frame
  assign tag_error = step_tag_done && error[step_tag];
  assign frame_error = error_seen[step_ring] || tag_error;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst) begin
        error_seen[r] <= 1'b0;
      end else if (step_ring == 2'(r) && step_last) begin
        error_seen[r] <= 1'b0;
      end else if (step_ring == 2'(r) && tag_error) begin
        error_seen[r] <= 1'b1;
      end
    end
  end

  // Aligned frames end in a slot that is still held, unaligned ones may not
  assign last_keep = step_unaligned ? step_keep : keep[step_tag];

  // Register the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_beat;
    end
    out_ring <= step_ring;
    out_data <= merged;
    out_last <= step_last;
    out_error <= step_last && frame_error;
    for (int k = 0; k < 32; k++) begin
      out_keep[k] <= !step_last || 5'(k) <= last_keep;
    end
  end

endmodule
