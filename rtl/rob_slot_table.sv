// Slot table

module rob_slot_table #(
  parameter int TAGS     = 64,
  parameter int TAG_BITS = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  // Tag allocation
  input  logic                          init_valid,
  input  logic [TAG_BITS-1:0]           init_tag,
  input  logic [4:0]                    init_offset,
  input  logic [4:0]                    init_keep,

  // Link behind the ring's tail
  input  logic                          link_valid,
  input  logic [TAG_BITS-1:0]           link_prev,
  input  logic [TAG_BITS-1:0]           link_tag,
  input  logic [5:0]                    link_flags,

  // Completion write
  input  logic                          write_valid,
  input  logic [TAG_BITS-1:0]           write_tag,
  input  logic                          write_beat,
  input  logic                          write_error,

  output logic [TAGS-1:0][TAG_BITS-1:0] next_tag,
  output logic [TAGS-1:0]               linked,
  output logic [TAGS-1:0][5:0]          next_flags,
  output logic [TAGS-1:0]               written0,
  output logic [TAGS-1:0]               written1,
  output logic [TAGS-1:0]               error,
  output logic [TAGS-1:0][4:0]          offset,
  output logic [TAGS-1:0][4:0]          keep
);

  // Link fields
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst) begin
        linked[t] <= 1'b0;
      end else if (init_valid && init_tag == TAG_BITS'(t)) begin
        linked[t] <= 1'b0;
      end else if (link_valid && link_prev == TAG_BITS'(t)) begin
        linked[t] <= 1'b1;
      end
      if (link_valid && link_prev == TAG_BITS'(t)) begin
        next_tag[t] <= link_tag;
        next_flags[t] <= link_flags;
      end
    end
  end

  // Slot written flags and read error
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst) begin
        written0[t] <= 1'b0;
        written1[t] <= 1'b0;
        error[t] <= 1'b0;
      end else if (init_valid && init_tag == TAG_BITS'(t)) begin
        written0[t] <= 1'b0;
        written1[t] <= 1'b0;
        error[t] <= 1'b0;
      end else if (write_valid && write_tag == TAG_BITS'(t)) begin
        if (write_beat) begin
          written1[t] <= 1'b1;
        end else begin
          written0[t] <= 1'b1;
        end
        error[t] <= error[t] | write_error;
      end
    end
  end

  // Frame geometry
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (init_valid && init_tag == TAG_BITS'(t)) begin
        offset[t] <= init_offset;
        keep[t] <= init_keep;
      end
    end
  end

endmodule
