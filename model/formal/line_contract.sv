// Line state contract

module line_contract
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // allocation by fetch issue
  input logic allocate,
  input logic [SLOT_WIDTH-1:0] alloc_first_slot,
  input logic [SLOT_WIDTH-1:0] alloc_last_slot,
  input logic alloc_empty,
  input logic alloc_packet_start,
  input logic alloc_packet_end,
  input logic [LINE_WIDTH-1:0] alloc_packet_head,
  input logic [4:0] alloc_fetch_count,
  input logic [7:0] alloc_sequence,
  input logic alloc_can_continue,
  input logic alloc_extra_beat,
  input logic alloc_double_end,

  // fill, lists and drain
  input logic error_valid,
  input logic [LINE_WIDTH-1:0] error_tag,
  input logic [BANK_COUNT-1:0] written_valid,
  input logic [BANK_COUNT-1:0][LINE_WIDTH-1:0] written_tag,
  input logic [BANK_COUNT-1:0] written_row,
  input logic link_valid,
  input logic [LINE_WIDTH-1:0] link_from,
  input logic [LINE_WIDTH-1:0] link_to,
  input logic head_valid,
  input logic [LINE_WIDTH-1:0] head_tag,
  input logic head_served,
  input logic round_clear,
  input logic issued_valid,
  input logic [LINE_WIDTH-1:0] issued_tag,
  input logic pop_valid,
  input logic [LINE_WIDTH-1:0] pop_tag,
  input logic take_valid,
  input logic [LINE_WIDTH-1:0] take_tag
);

  logic free_valid;
  logic [LINE_WIDTH-1:0] free_line;
  logic [LINE_COUNT-1:0] release_mask;
  logic [LINE_COUNT-1:0] in_use;
  logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] first_slot;
  logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] last_slot;
  logic [LINE_COUNT-1:0] packet_start;
  logic [LINE_COUNT-1:0] packet_end;
  logic [LINE_COUNT-1:0] can_continue;

  rre_tag_alloc #(
    .COUNT(LINE_COUNT),
    .WIDTH(LINE_WIDTH)
  ) u_line_alloc (
    .clk,
    .reset,
    .allocate,
    .free_valid,
    .free_tag(free_line),
    .release_mask,
    .in_use,
    .tags_in_use()
  );

  rre_tag_state u_tag_state (
    .clk,
    .reset,
    .scan_en,
    .alloc_valid(allocate),
    .alloc_tag(free_line),
    .alloc_first_slot,
    .alloc_last_slot,
    .alloc_empty,
    .alloc_packet_start,
    .alloc_packet_end,
    .alloc_packet_head,
    .alloc_fetch_count,
    .alloc_sequence,
    .alloc_can_continue,
    .alloc_extra_beat,
    .alloc_double_end,
    .error_valid,
    .error_tag,
    .written_valid,
    .written_tag,
    .written_row,
    .link_valid,
    .link_from,
    .link_to,
    .head_valid,
    .head_tag,
    .head_served,
    .round_clear,
    .issued_valid,
    .issued_tag,
    .pop_valid,
    .pop_tag,
    .take_valid,
    .take_tag,
    .in_use,
    .release_mask,
    .first_slot,
    .last_slot,
    .empty(),
    .packet_start,
    .packet_end,
    .packet_sequence(),
    .can_continue,
    .extra_beat(),
    .double_end(),
    .error(),
    .beat_valid(),
    .list_head(),
    .next_round(),
    .issued(),
    .pending_zero(),
    .draining(),
    .next_tag(),
    .next_valid()
  );

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // reset first, functional mode, allocations as fetch issue guarantees
  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
    assume (!scan_en);
    if (!first_cycle && allocate) begin
      assume (free_valid);
      assume (!(alloc_can_continue && alloc_first_slot == alloc_last_slot) || !alloc_packet_end);
    end
  end

  // guarantees to the drain
  for (genvar line = 0; line < LINE_COUNT; line++) begin : g_line
    logic was_in_use;
    logic was_packet_start;

    always_ff @(posedge clk) begin
      was_in_use <= in_use[line];
      was_packet_start <= packet_start[line];
    end

    always_comb begin
      if (!first_cycle && was_in_use && in_use[line]) begin
        assert (packet_start[line] == was_packet_start);
      end
      if (!first_cycle && in_use[line] && can_continue[line] && first_slot[line] == last_slot[line]) begin
        assert (!packet_end[line]);
      end
    end
  end

`ifdef LINE_LEMMAS
  // The look-ahead line and each group's pick are free lines.
  always_comb begin
    if (!first_cycle && free_valid) begin
      assert (!in_use[free_line]);
    end
  end

  for (genvar group = 0; group < LINE_COUNT / 16; group++) begin : g_group
    always_comb begin
      if (!first_cycle && u_line_alloc.group_any_q[group]) begin
        assert (!in_use[group * 16 + u_line_alloc.group_index_q[group]]);
      end
    end
  end
`endif

endmodule
