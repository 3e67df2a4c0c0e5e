// Per-tag state

module rre_tag_state
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // allocation by fetch issue
  input logic alloc_valid,
  input logic [LINE_WIDTH-1:0] alloc_tag,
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

  // fill and bank writes
  input logic error_valid,
  input logic error_last,
  input logic [LINE_WIDTH-1:0] error_tag,
  input logic [BANK_COUNT-1:0] written_valid,
  input logic [BANK_COUNT-1:0][LINE_WIDTH-1:0] written_tag,
  input logic [BANK_COUNT-1:0] written_row,

  // fetch list updates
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

  // packet taken by the drain
  input logic take_valid,
  input logic [LINE_WIDTH-1:0] take_tag,

  // allocator
  input logic [LINE_COUNT-1:0] in_use,
  output logic [LINE_COUNT-1:0] release_mask,

  // state seen by the scheduler, the drain and the fill
  output logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] first_slot,
  output logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] last_slot,
  output logic [LINE_COUNT-1:0] empty,
  output logic [LINE_COUNT-1:0] packet_start,
  output logic [LINE_COUNT-1:0] packet_end,
  output logic [LINE_COUNT-1:0][7:0] packet_sequence,
  output logic [LINE_COUNT-1:0] can_continue,
  output logic [LINE_COUNT-1:0] extra_beat,
  output logic [LINE_COUNT-1:0] double_end,
  output logic [LINE_COUNT-1:0] error,
  output logic [LINE_COUNT-1:0] last_error,
  output logic [LINE_COUNT-1:0][SLOT_COUNT-1:0] beat_valid,
  output logic [LINE_COUNT-1:0] list_head,
  output logic [LINE_COUNT-1:0] next_round,
  output logic [LINE_COUNT-1:0] issued,
  output logic [LINE_COUNT-1:0] pending_zero,
  output logic [LINE_COUNT-1:0] draining,
  output logic [LINE_COUNT-1:0][LINE_WIDTH-1:0] next_tag,
  output logic [LINE_COUNT-1:0] next_valid
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUP_COUNT = (LINE_COUNT + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED_COUNT = GROUP_COUNT * GROUP_SIZE;

  logic [LINE_COUNT-1:0][7:0] order;
  logic [LINE_COUNT-1:0][4:0] pending;
  logic [LINE_COUNT-1:0] complete_seen;
  logic [LINE_COUNT-1:0] released;
  logic [SLOT_COUNT-1:0] alloc_slot_mask;

  logic [PADDED_COUNT-1:0] complete;
  logic [PADDED_COUNT-1:0][7:0] order_padded;
  logic [PADDED_COUNT-1:0] start_padded;
  logic [PADDED_COUNT-1:0] winner_mask;
  logic [GROUP_COUNT-1:0] group_any;
  logic [GROUP_COUNT-1:0][3:0] group_index;
  logic [GROUP_COUNT-1:0][LINE_WIDTH-1:0] group_head;
  logic [GROUP_COUNT-1:0] group_start;
  logic [GROUP_COUNT-1:0] group_any_q;
  logic [GROUP_COUNT-1:0][3:0] group_index_q;
  logic [GROUP_COUNT-1:0][LINE_WIDTH-1:0] group_head_q;
  logic [GROUP_COUNT-1:0] group_start_q;
  logic winner_valid;
  logic [LINE_WIDTH-1:0] winner_tag;
  logic [LINE_WIDTH-1:0] winner_head;
  logic decrement_valid;
  logic [LINE_WIDTH-1:0] decrement_head;

  // slots that the new fetch will fill
  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      alloc_slot_mask[slot] = !alloc_empty && (slot >= int'(alloc_first_slot)) && (slot <= int'(alloc_last_slot));
    end
  end

  // Fields written once at allocation, the link written once by the fetch
  // list unit, and the packet's count of incomplete fetches sit behind a
  // clock gate for each tag, so that they need no hold multiplexer.
  for (genvar tag = 0; tag < LINE_COUNT; tag++) begin : g_tag
    logic allocated;
    logic linked;
    logic counted;
    logic alloc_clk;
    logic link_clk;
    logic count_clk;
    logic [SLOT_WIDTH-1:0] tag_first_slot;
    logic [SLOT_WIDTH-1:0] tag_last_slot;
    logic tag_empty;
    logic tag_packet_start;
    logic tag_packet_end;
    logic [7:0] tag_order;
    logic tag_can_continue;
    logic tag_extra_beat;
    logic tag_double_end;
    logic [LINE_WIDTH-1:0] tag_next;
    logic [4:0] tag_pending;

    assign allocated = alloc_valid && alloc_tag == LINE_WIDTH'(tag);
    assign linked = link_valid && link_from == LINE_WIDTH'(tag);
    assign counted = allocated || (decrement_valid && decrement_head == LINE_WIDTH'(tag));

    rre_clock_gate u_alloc_gate (
      .clk(clk),
      .enable(allocated),
      .test_enable(scan_en),
      .gated_clk(alloc_clk)
    );

    rre_clock_gate u_link_gate (
      .clk(clk),
      .enable(linked),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    rre_clock_gate u_count_gate (
      .clk(clk),
      .enable(counted),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge alloc_clk) begin
      tag_first_slot <= alloc_first_slot;
      tag_last_slot <= alloc_last_slot;
      tag_empty <= alloc_empty;
      tag_packet_start <= alloc_packet_start;
      tag_packet_end <= alloc_packet_end;
      // A packet's first line keeps the packet's sequence number, and every
      // other line the packet's first line. Readers of either test
      // packet_start.
      tag_order <= alloc_packet_start ? alloc_sequence : 8'(alloc_packet_head);
      tag_can_continue <= alloc_can_continue;
      tag_extra_beat <= alloc_extra_beat;
      tag_double_end <= alloc_double_end;
    end

    always_ff @(posedge link_clk) begin
      tag_next <= link_to;
    end

    always_ff @(posedge count_clk) begin
      tag_pending <= allocated ? alloc_fetch_count : tag_pending - 1'b1;
    end

    assign first_slot[tag] = tag_first_slot;
    assign last_slot[tag] = tag_last_slot;
    assign empty[tag] = tag_empty;
    assign packet_start[tag] = tag_packet_start;
    assign packet_end[tag] = tag_packet_end;
    assign order[tag] = tag_order;
    assign packet_sequence[tag] = tag_order;
    assign can_continue[tag] = tag_can_continue;
    assign extra_beat[tag] = tag_extra_beat;
    assign double_end[tag] = tag_double_end;
    assign next_tag[tag] = tag_next;
    assign pending[tag] = tag_pending;
  end

  // fields that later events change
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < LINE_COUNT; tag++) begin
      if (round_clear) begin
        next_round[tag] <= 1'b0;
      end
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        if (written_valid[bank] && written_tag[bank] == LINE_WIDTH'(tag)) begin
          beat_valid[tag][{written_row[bank], 2'(bank - tag)}] <= 1'b1;
        end
      end
      if (error_valid && error_tag == LINE_WIDTH'(tag)) begin
        error[tag] <= 1'b1;
        if (error_last) begin
          last_error[tag] <= 1'b1;
        end
      end
      if (link_valid && link_from == LINE_WIDTH'(tag)) begin
        next_valid[tag] <= 1'b1;
      end
      // A head left by a pop belongs to a QP that was just served, so it
      // waits for the next round.
      if (head_valid && head_tag == LINE_WIDTH'(tag)) begin
        list_head[tag] <= 1'b1;
        next_round[tag] <= head_served;
      end
      if (issued_valid && issued_tag == LINE_WIDTH'(tag)) begin
        issued[tag] <= 1'b1;
      end
      if (pop_valid && pop_tag == LINE_WIDTH'(tag)) begin
        list_head[tag] <= 1'b0;
        next_valid[tag] <= 1'b0;
        released[tag] <= 1'b1;
      end
      if (take_valid && take_tag == LINE_WIDTH'(tag)) begin
        draining[tag] <= 1'b1;
      end
      if (winner_valid && winner_tag == LINE_WIDTH'(tag)) begin
        complete_seen[tag] <= 1'b1;
      end
      // Slots outside the fetch start as valid, so that a fetch is
      // complete when all eight bits are set.
      if (alloc_valid && alloc_tag == LINE_WIDTH'(tag)) begin
        beat_valid[tag] <= ~alloc_slot_mask;
        error[tag] <= 1'b0;
        last_error[tag] <= 1'b0;
        next_valid[tag] <= 1'b0;
        list_head[tag] <= 1'b0;
        next_round[tag] <= 1'b0;
        issued[tag] <= 1'b0;
        released[tag] <= 1'b0;
        draining[tag] <= 1'b0;
        complete_seen[tag] <= 1'b0;
      end
      // Clear the links of every line at reset, because a free line keeps
      // its start value until it is allocated, and the drain looks up the
      // link of a line that its stale current_link names.
      if (reset) begin
        next_valid[tag] <= 1'b0;
      end
    end
  end

  // count a fetch once every slot it holds is written
  always_comb begin
    complete = '0;
    order_padded = '0;
    start_padded = '0;
    for (int tag = 0; tag < LINE_COUNT; tag++) begin
      complete[tag] = in_use[tag] && !complete_seen[tag] && !winner_mask[tag]
        && (beat_valid[tag] == '1);
      order_padded[tag] = order[tag];
      start_padded[tag] = packet_start[tag];
      pending_zero[tag] = pending[tag] == '0;
    end
  end

  // count completions, first stage per group of 16
  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      group_any[group] = 1'b0;
      group_index[group] = '0;
      group_head[group] = '0;
      group_start[group] = 1'b0;
      for (int bit_index = GROUP_SIZE - 1; bit_index >= 0; bit_index--) begin
        if (complete[group * GROUP_SIZE + bit_index]) begin
          group_any[group] = 1'b1;
          group_index[group] = 4'(bit_index);
          group_head[group] = order_padded[group * GROUP_SIZE + bit_index][LINE_WIDTH-1:0];
          group_start[group] = start_padded[group * GROUP_SIZE + bit_index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_any_q <= '0;
    end else begin
      group_any_q <= group_any;
    end
  end

  always_ff @(posedge clk) begin
    group_index_q <= group_index;
    group_head_q <= group_head;
    group_start_q <= group_start;
  end

  // second stage over the groups
  always_comb begin
    winner_valid = 1'b0;
    winner_tag = '0;
    winner_head = '0;
    for (int group = GROUP_COUNT - 1; group >= 0; group--) begin
      if (group_any_q[group]) begin
        winner_valid = 1'b1;
        winner_tag = LINE_WIDTH'(group * GROUP_SIZE) | LINE_WIDTH'(group_index_q[group]);
        winner_head = group_start_q[group] ? LINE_WIDTH'(group * GROUP_SIZE) | LINE_WIDTH'(group_index_q[group])
          : group_head_q[group];
      end
    end
    winner_mask = '0;
    if (winner_valid) begin
      winner_mask[winner_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decrement_valid <= 1'b0;
    end else begin
      decrement_valid <= winner_valid;
    end
  end

  always_ff @(posedge clk) begin
    decrement_head <= winner_head;
  end

  // A packet's first tag is held until every completion of the packet
  // has been counted, so no late count can reach a reused tag.
  always_comb begin
    for (int tag = 0; tag < LINE_COUNT; tag++) begin
      release_mask[tag] = in_use[tag] && released[tag] && complete_seen[tag]
        && (!packet_start[tag] || pending_zero[tag]);
    end
  end

  a_pending_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !decrement_valid || (in_use[decrement_head] && packet_start[decrement_head] && pending[decrement_head] != '0));

  a_freed_once: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !pop_valid || (in_use[pop_tag] && !released[pop_tag]));

  for (genvar tag = 0; tag < LINE_COUNT; tag++) begin : g_link_check
    a_link_in_use: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !next_valid[tag] || in_use[tag]);
  end

  for (genvar tag = 0; tag < LINE_COUNT; tag++) begin : g_free_check
    a_free_clean: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !release_mask[tag] || (!list_head[tag] && !next_valid[tag]));
  end

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_written_check
    a_written_once: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !written_valid[bank] || (in_use[written_tag[bank]] && !beat_valid[written_tag[bank]][{written_row[bank], 2'(2'(bank) - written_tag[bank][1:0])}]));
  end

endmodule
