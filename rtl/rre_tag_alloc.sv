// Tag and line allocator

module rre_tag_alloc #(
  parameter int COUNT = 96,
  parameter int WIDTH = 7
) (
  input logic clk,
  input logic reset,

  input logic allocate,
  output logic free_valid,
  output logic [WIDTH-1:0] free_tag,

  input logic [COUNT-1:0] release_mask,
  output logic [COUNT-1:0] in_use,
  output logic [7:0] tags_in_use
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUP_COUNT = (COUNT + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED_COUNT = GROUP_COUNT * GROUP_SIZE;

  logic [COUNT-1:0] allocate_mask;
  logic [COUNT-1:0] held_mask;
  logic [PADDED_COUNT-1:0] candidates;
  logic [PADDED_COUNT-1:0] in_use_padded;
  logic [GROUP_COUNT-1:0] group_any;
  logic [GROUP_COUNT-1:0][3:0] group_index;
  logic [GROUP_COUNT-1:0] group_any_q;
  logic [GROUP_COUNT-1:0][3:0] group_index_q;
  logic pick_valid;
  logic [WIDTH-1:0] pick_tag;
  logic [GROUP_COUNT-1:0][4:0] group_count;
  logic [GROUP_COUNT-1:0][4:0] group_count_q;
  logic [7:0] count_sum;

  // mark and release
  always_comb begin
    allocate_mask = '0;
    if (allocate) begin
      allocate_mask[free_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
    end else begin
      in_use <= (in_use & ~release_mask) | allocate_mask;
    end
  end

  // Stage one picks the lowest free tag of each group of 16. The tag in
  // the look-ahead register is masked here, whether or not it is taken in
  // this cycle, because the free vector shows an allocation only from
  // the next cycle.
  always_comb begin
    held_mask = '0;
    if (free_valid) begin
      held_mask[free_tag] = 1'b1;
    end
    candidates = '0;
    candidates[COUNT-1:0] = ~in_use & ~held_mask;
    for (int group = 0; group < GROUP_COUNT; group++) begin
      group_any[group] = 1'b0;
      group_index[group] = '0;
      for (int bit_index = GROUP_SIZE - 1; bit_index >= 0; bit_index--) begin
        if (candidates[group * GROUP_SIZE + bit_index]) begin
          group_any[group] = 1'b1;
          group_index[group] = 4'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    group_index_q <= group_index;
  end

  // stage two picks the lowest group
  always_comb begin
    pick_valid = 1'b0;
    pick_tag = '0;
    for (int group = GROUP_COUNT - 1; group >= 0; group--) begin
      if (group_any_q[group]) begin
        pick_valid = 1'b1;
        pick_tag = WIDTH'(group * GROUP_SIZE) | WIDTH'(group_index_q[group]);
      end
    end
  end

  // The look-ahead reloads only while empty, so a stage-one result from
  // before an allocation can never hand out the same tag twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else if (allocate) begin
      free_valid <= 1'b0;
    end else if (!free_valid) begin
      free_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!free_valid) begin
      free_tag <= pick_tag;
    end
  end

  // count tags in use over two stages
  always_comb begin
    in_use_padded = '0;
    in_use_padded[COUNT-1:0] = in_use;
    for (int group = 0; group < GROUP_COUNT; group++) begin
      group_count[group] = '0;
      for (int bit_index = 0; bit_index < GROUP_SIZE; bit_index++) begin
        group_count[group] = group_count[group] + 5'(in_use_padded[group * GROUP_SIZE + bit_index]);
      end
    end
    count_sum = '0;
    for (int group = 0; group < GROUP_COUNT; group++) begin
      count_sum = count_sum + 8'(group_count_q[group]);
    end
  end

  always_ff @(posedge clk) begin
    group_count_q <= group_count;
    tags_in_use <= count_sum;
  end

  a_allocate_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !allocate || (free_valid && !in_use[free_tag]));

endmodule
