// Follow lookup miter

module follow_miter
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic credit_reset,
  input logic scan_en,

  // tag state
  input logic [LINE_COUNT-1:0] in_use,
  input logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] first_slot,
  input logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] last_slot,
  input logic [LINE_COUNT-1:0] empty,
  input logic [LINE_COUNT-1:0] packet_start,
  input logic [LINE_COUNT-1:0] packet_end,
  input logic [LINE_COUNT-1:0] can_continue,
  input logic [LINE_COUNT-1:0] extra_beat,
  input logic [LINE_COUNT-1:0] double_end,
  input logic [LINE_COUNT-1:0] error,
  input logic [LINE_COUNT-1:0] last_error,
  input logic [LINE_COUNT-1:0][SLOT_COUNT-1:0] scoreboard,
  input logic [LINE_COUNT-1:0] issued,
  input logic [LINE_COUNT-1:0] pending_zero,
  input logic [LINE_COUNT-1:0] draining,
  input logic [LINE_COUNT-1:0][LINE_WIDTH-1:0] next_tag,
  input logic [LINE_COUNT-1:0] next_valid,
  input logic [LINE_COUNT-1:0] oldest_match,

  // scheduler, lists, banks and intake
  input logic offer_valid,
  input logic [LINE_WIDTH-1:0] offer_tag,
  input logic pop_ready,
  input logic [BANK_COUNT-1:0] bank_busy,
  input logic [BANK_COUNT-1:0] bank_waiting,
  input logic [BANK_COUNT-1:0] written_valid,
  input logic [BANK_COUNT-1:0][LINE_WIDTH-1:0] written_tag,
  input logic [BANK_COUNT-1:0] written_row,
  input logic [BEAT_WIDTH-1:0] west_data,
  input logic [BEAT_WIDTH-1:0] east_data,
  input table_entry_t table_read_data,
  input logic readback_valid,
  input readback_t readback,
  input logic [7:0] credit_limit,
  input logic credit_return,
  input logic context_ready
);

  // outputs of one drain copy
  typedef struct packed {
    logic offer_take;
    logic take_valid;
    logic [LINE_WIDTH-1:0] take_tag;
    logic started_valid;
    logic [7:0] started_sequence;
    logic pop_valid;
    logic [QP_WIDTH-1:0] pop_qp;
    logic [LINE_WIDTH-1:0] pop_tag;
    logic read_valid;
    logic [1:0] read_bank;
    logic [ROW_WIDTH-1:0] read_row;
    logic table_read_enable;
    logic [LINE_WIDTH-1:0] table_read_address;
    logic readback_ready;
    logic context_valid;
    logic [7:0] context_qp;
    logic context_last;
    logic beat_valid;
    logic [BEAT_WIDTH-1:0] beat_data;
    logic beat_start;
    logic beat_end;
    logic beat_error;
    logic beat_flush;
    packet_header_t header;
    logic idle;
  } drain_outputs_t;

  drain_outputs_t reference;
  drain_outputs_t candidate;

  rre_drain_reference u_reference (
    .clk, .reset, .credit_reset, .scan_en,
    .in_use, .first_slot, .last_slot, .empty, .packet_start, .packet_end, .can_continue,
    .extra_beat, .double_end, .error, .last_error, .scoreboard, .issued,
    .pending_zero, .draining, .next_tag, .next_valid, .oldest_match,
    .offer_valid, .offer_tag, .pop_ready, .bank_busy, .bank_waiting, .written_valid,
    .written_tag, .written_row, .west_data, .east_data, .table_read_data,
    .readback_valid, .readback, .credit_limit, .credit_return, .context_ready,
    .offer_take(reference.offer_take),
    .take_valid(reference.take_valid),
    .take_tag(reference.take_tag),
    .started_valid(reference.started_valid),
    .started_sequence(reference.started_sequence),
    .pop_valid(reference.pop_valid),
    .pop_qp(reference.pop_qp),
    .pop_tag(reference.pop_tag),
    .read_valid(reference.read_valid),
    .read_bank(reference.read_bank),
    .read_row(reference.read_row),
    .table_read_enable(reference.table_read_enable),
    .table_read_address(reference.table_read_address),
    .readback_ready(reference.readback_ready),
    .context_valid(reference.context_valid),
    .context_qp(reference.context_qp),
    .context_last(reference.context_last),
    .beat_valid(reference.beat_valid),
    .beat_data(reference.beat_data),
    .beat_start(reference.beat_start),
    .beat_end(reference.beat_end),
    .beat_error(reference.beat_error),
    .beat_flush(reference.beat_flush),
    .header(reference.header),
    .idle(reference.idle)
  );

  rre_drain_candidate u_candidate (
    .clk, .reset, .credit_reset, .scan_en,
    .in_use, .first_slot, .last_slot, .empty, .packet_start, .packet_end, .can_continue,
    .extra_beat, .double_end, .error, .last_error, .scoreboard, .issued,
    .pending_zero, .draining, .next_tag, .next_valid, .oldest_match,
    .offer_valid, .offer_tag, .pop_ready, .bank_busy, .bank_waiting, .written_valid,
    .written_tag, .written_row, .west_data, .east_data, .table_read_data,
    .readback_valid, .readback, .credit_limit, .credit_return, .context_ready,
    .offer_take(candidate.offer_take),
    .take_valid(candidate.take_valid),
    .take_tag(candidate.take_tag),
    .started_valid(candidate.started_valid),
    .started_sequence(candidate.started_sequence),
    .pop_valid(candidate.pop_valid),
    .pop_qp(candidate.pop_qp),
    .pop_tag(candidate.pop_tag),
    .read_valid(candidate.read_valid),
    .read_bank(candidate.read_bank),
    .read_row(candidate.read_row),
    .table_read_enable(candidate.table_read_enable),
    .table_read_address(candidate.table_read_address),
    .readback_ready(candidate.readback_ready),
    .context_valid(candidate.context_valid),
    .context_qp(candidate.context_qp),
    .context_last(candidate.context_last),
    .beat_valid(candidate.beat_valid),
    .beat_data(candidate.beat_data),
    .beat_start(candidate.beat_start),
    .beat_end(candidate.beat_end),
    .beat_error(candidate.beat_error),
    .beat_flush(candidate.beat_flush),
    .header(candidate.header),
    .idle(candidate.idle)
  );

  // The two copies power up in one common state, which is otherwise free,
  // and are reset in the first cycle. Every register of the drain but
  // chain_ready and follow_fresh is listed here. A register missing from
  // the list would power up free in each copy on its own.
  `define BOTH(name) (u_reference.name == u_candidate.name)
  logic registers_equal;
  assign registers_equal = `BOTH(current_valid) && `BOTH(second_tag)
    && `BOTH(second_valid) && `BOTH(second_from) && `BOTH(second_seen) && `BOTH(second_last_slot)
    && `BOTH(second_packet_end) && `BOTH(present) && `BOTH(current_stale) && `BOTH(follow_tag)
    && `BOTH(follow_link) && `BOTH(follow_valid) && `BOTH(current_last_slot) && `BOTH(current_packet_end)
    && `BOTH(current_empty) && `BOTH(current_tag) && `BOTH(current_link) && `BOTH(current_slot)
    && `BOTH(packet_header) && `BOTH(packet_continued) && `BOTH(free_first) && `BOTH(packet_double_end)
    && `BOTH(packet_first) && `BOTH(packet_error) && `BOTH(held_error) && `BOTH(context_done) && `BOTH(pick_valid)
    && `BOTH(pick_tag) && `BOTH(pop_deferred) && `BOTH(deferred_tag) && `BOTH(started_valid)
    && `BOTH(flush_pending) && `BOTH(flush_error) && `BOTH(outstanding) && `BOTH(room_one) && `BOTH(room_two)
    && `BOTH(continue_valid) && `BOTH(readback_busy) && `BOTH(held_readback) && `BOTH(stage1_valid)
    && `BOTH(stage1_start) && `BOTH(stage1_end) && `BOTH(stage1_error) && `BOTH(stage1_continued)
    && `BOTH(stage1_readback) && `BOTH(stage1_flush) && `BOTH(stage1_east) && `BOTH(last_bank)
    && `BOTH(stage2_valid) && `BOTH(stage2_start) && `BOTH(stage2_end) && `BOTH(stage2_error)
    && `BOTH(stage2_east) && `BOTH(stage2_continued) && `BOTH(stage2_readback) && `BOTH(stage2_flush)
    && `BOTH(stage2_header) && `BOTH(stage3_valid) && `BOTH(stage3_start) && `BOTH(stage3_end)
    && `BOTH(stage3_error) && `BOTH(stage3_east) && `BOTH(stage3_readback) && `BOTH(stage3_flush)
    && `BOTH(stage3_header) && `BOTH(beat_valid) && `BOTH(beat_start) && `BOTH(beat_end) && `BOTH(beat_error)
    && `BOTH(beat_flush) && `BOTH(header) && `BOTH(beat_data);

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (reset);
      assume (registers_equal && `BOTH(chain_ready) && `BOTH(follow_fresh));
    end
  end

  // compare every output in every cycle
  always_comb begin
    assert (reference == candidate);
  end

`ifdef FOLLOW_ENVIRONMENT
  // Constrain the tag state to what fetch issue, the fetch lists and the
  // allocator leave in it, from the cycle after the first reset. The
  // first two rules are not proved. The line state and fetch issue
  // contracts prove the last two.
  for (genvar line = 0; line < LINE_COUNT; line++) begin : g_environment
    logic [LINE_WIDTH-1:0] successor;
    logic was_in_use;
    logic was_packet_start;

    assign successor = next_tag[line];

    // link from a line in use to a line in use
    always_comb begin
      if (!first_cycle && next_valid[line]) begin
        assume (in_use[line] && in_use[successor]);
      end
    end

    // link inside a packet to a line that continues it
    always_comb begin
      if (!first_cycle && next_valid[line] && !packet_end[line]) begin
        assume (!packet_start[successor]);
      end
    end

    // one-beat head that may be skipped never ends its packet
    always_comb begin
      if (!first_cycle && in_use[line] && can_continue[line] && first_slot[line] == last_slot[line]) begin
        assume (!packet_end[line]);
      end
    end

    // hold the start flag while the line stays in use
    always_ff @(posedge clk) begin
      was_in_use <= in_use[line];
      was_packet_start <= packet_start[line];
    end

    always_comb begin
      if (!first_cycle && was_in_use && in_use[line]) begin
        assume (packet_start[line] == was_packet_start);
      end
    end
  end
`endif

`ifdef FOLLOW_LEMMAS
  // Every register but follow_fresh and chain_ready is equal in both
  // copies. The flag differs only in the cycle after a start over a
  // skipped head. The deferred pop then blocks the end of the current
  // fetch, and the follow line is never a packet start, or a reset in
  // that start leaves no packet to chain.
  logic fresh_differs;
  logic [LINE_WIDTH-1:0] follow_line;
  logic follow_start;

  assign fresh_differs = !`BOTH(follow_fresh);
  assign follow_line = u_reference.follow_tag;
  assign follow_start = u_reference.follow_valid && in_use[follow_line] && packet_start[follow_line];

  always_comb begin
    assert (registers_equal);
    if (!first_cycle) begin
      assert (u_reference.follow_link == u_reference.follow_tag);
    end
    if (fresh_differs) begin
      assert (!u_reference.follow_fresh && u_candidate.follow_fresh);
      assert ((u_reference.current_valid && u_reference.pop_deferred && !follow_start)
        || (!u_reference.current_valid && !u_reference.continue_valid));
    end
    if (!`BOTH(chain_ready)) begin
      assert (!u_reference.current_valid);
    end
  end
`endif

`ifdef FOLLOW_COVERS
  // Reach a differing flag after a start over a skipped head out of
  // reset, from the pick and from a chain, with a follow line in use, and
  // with a current fetch that ends in that cycle.
  logic was_start_pick;
  logic was_start_chain;
  logic differs;

  always_ff @(posedge clk) begin
    was_start_pick <= !reset && u_reference.start && u_reference.use_pick;
    was_start_chain <= !reset && u_reference.start && u_reference.use_chain;
  end

  assign differs = (was_start_pick || was_start_chain) && !`BOTH(follow_fresh);

  always_comb begin
    cover (differs && was_start_pick);
    cover (differs && was_start_chain);
    cover (differs && u_reference.follow_valid && in_use[u_reference.follow_tag]);
    cover (differs && u_reference.fetch_done && u_reference.follow_valid);
  end
`endif

endmodule
