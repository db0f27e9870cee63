// Tag pool

module rob_tag_pool #(
  parameter int TAGS     = 64,
  parameter int TAG_BITS = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                allocate,
  output logic [TAG_BITS-1:0] allocate_tag,
  input  logic                free_valid,
  input  logic [TAG_BITS-1:0] free_tag,
  output logic [TAG_BITS:0]   free_count
);

  localparam int GROUPS = TAGS / 8;
  localparam int GROUP_BITS = TAG_BITS - 3;

  logic [TAGS-1:0] free_map;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][2:0] group_lowest;
  logic [GROUP_BITS-1:0] lowest_group;

  // Find the lowest free tag in each group of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[8*g +: 8];
      group_lowest[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (free_map[8*g + b]) begin
          group_lowest[g] = 3'(b);
        end
      end
    end
  end

  // Pick the lowest group with a free tag
  always_comb begin
    lowest_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        lowest_group = GROUP_BITS'(g);
      end
    end
  end

  // Register the lowest free tag, the splitter allocates only every other cycle
  always_ff @(posedge clk) begin
    allocate_tag <= {lowest_group, group_lowest[lowest_group]};
  end

  // Update the free map and count
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      free_count <= (TAG_BITS + 1)'(TAGS);
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (allocate && allocate_tag == TAG_BITS'(t)) begin
          free_map[t] <= 1'b0;
        end else if (free_valid && free_tag == TAG_BITS'(t)) begin
          free_map[t] <= 1'b1;
        end
      end
      if (allocate && !free_valid) begin
        free_count <= free_count - (TAG_BITS + 1)'(1);
      end else if (free_valid && !allocate) begin
        free_count <= free_count + (TAG_BITS + 1)'(1);
      end
    end
  end

endmodule
