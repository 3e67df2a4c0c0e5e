// Drain and drain mux

module rre_drain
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

  // scheduler
  input logic offer_valid,
  input logic [LINE_WIDTH-1:0] offer_tag,
  output logic offer_take,
  output logic take_valid,
  output logic [LINE_WIDTH-1:0] take_tag,
  output logic started_valid,
  output logic [7:0] started_sequence,

  // fetch list pops
  output logic pop_valid,
  input logic pop_ready,
  output logic [QP_WIDTH-1:0] pop_qp,
  output logic [LINE_WIDTH-1:0] pop_tag,

  // reorder buffer
  output logic read_valid,
  input logic [BANK_COUNT-1:0] bank_busy,
  input logic [BANK_COUNT-1:0] bank_waiting,
  input logic [BANK_COUNT-1:0] written_valid,
  input logic [BANK_COUNT-1:0][LINE_WIDTH-1:0] written_tag,
  input logic [BANK_COUNT-1:0] written_row,
  output logic [1:0] read_bank,
  output logic [ROW_WIDTH-1:0] read_row,
  input logic [BEAT_WIDTH-1:0] west_data,
  input logic [BEAT_WIDTH-1:0] east_data,

  // tag table
  output logic table_read_enable,
  output logic [LINE_WIDTH-1:0] table_read_address,
  input table_entry_t table_read_data,

  // intake
  input logic readback_valid,
  output logic readback_ready,
  input readback_t readback,
  input logic [7:0] credit_limit,
  input logic credit_return,
  output logic context_valid,
  input logic context_ready,
  output logic [7:0] context_qp,
  output logic context_last,

  // host beats to the rotator
  output logic beat_valid,
  output logic [BEAT_WIDTH-1:0] beat_data,
  output logic beat_start,
  output logic beat_end,
  output logic beat_error,
  output logic beat_flush,
  output packet_header_t header,

  output logic idle
);

  // reads by tag, padded to every tag number
  logic [LINE_SPACE-1:0] extra_beat_all;
  assign extra_beat_all = LINE_SPACE'(extra_beat);
  logic [LINE_SPACE-1:0] double_end_all;
  assign double_end_all = LINE_SPACE'(double_end);
  logic [LINE_SPACE-1:0] error_all;
  assign error_all = LINE_SPACE'(error);
  logic [LINE_SPACE-1:0] last_error_all;
  assign last_error_all = LINE_SPACE'(last_error);
  logic [LINE_SPACE-1:0] in_use_all;
  assign in_use_all = LINE_SPACE'(in_use);
  logic [LINE_SPACE-1:0] packet_start_all;
  assign packet_start_all = LINE_SPACE'(packet_start);
  logic [LINE_SPACE-1:0] draining_all;
  assign draining_all = LINE_SPACE'(draining);
  logic [LINE_SPACE-1:0] issued_all;
  assign issued_all = LINE_SPACE'(issued);
  logic [LINE_SPACE-1:0] oldest_match_all;
  assign oldest_match_all = LINE_SPACE'(oldest_match);
  logic [LINE_SPACE-1:0] pending_zero_all;
  assign pending_zero_all = LINE_SPACE'(pending_zero);
  logic [LINE_SPACE-1:0][SLOT_WIDTH-1:0] first_slot_all;
  assign first_slot_all = (LINE_SPACE*SLOT_WIDTH)'(first_slot);
  logic [LINE_SPACE-1:0][SLOT_WIDTH-1:0] last_slot_all;
  assign last_slot_all = (LINE_SPACE*SLOT_WIDTH)'(last_slot);
  logic [LINE_SPACE-1:0] can_continue_all;
  assign can_continue_all = LINE_SPACE'(can_continue);
  logic [LINE_SPACE-1:0][SLOT_COUNT-1:0] scoreboard_all;
  assign scoreboard_all = (LINE_SPACE*SLOT_COUNT)'(scoreboard);
  logic [LINE_SPACE-1:0][LINE_WIDTH-1:0] next_tag_all;
  assign next_tag_all = (LINE_SPACE*LINE_WIDTH)'(next_tag);
  logic [LINE_SPACE-1:0] next_valid_all;
  assign next_valid_all = LINE_SPACE'(next_valid);
  logic [LINE_SPACE-1:0] packet_end_all;
  assign packet_end_all = LINE_SPACE'(packet_end);
  logic [LINE_SPACE-1:0] empty_all;
  assign empty_all = LINE_SPACE'(empty);

  // fetch being read
  logic current_valid;
  logic [LINE_WIDTH-1:0] current_tag;
  logic [LINE_WIDTH-1:0] current_link;
  logic [SLOT_WIDTH-1:0] current_slot;
  logic [SLOT_WIDTH-1:0] current_last_slot;
  logic current_packet_end;
  logic current_empty;
  logic current_stale;
  logic present;
  logic present_next;
  logic pop_deferred;
  logic [LINE_WIDTH-1:0] deferred_tag;
  logic skip_head;

  // packet being read
  packet_header_t packet_header;
  packet_header_t header_now;
  logic packet_first;
  logic packet_continued;
  logic packet_error;
  logic held_error;
  logic held_error_now;
  logic context_done;
  logic free_first;
  logic packet_double_end;

  // next fetch on the list, looked up ahead of need
  logic [LINE_WIDTH-1:0] follow_tag;
  logic [LINE_WIDTH-1:0] follow_link;
  logic follow_valid;
  logic follow_fresh;
  logic follow_ready;
  logic follow_single;
  logic [SLOT_WIDTH-1:0] follow_skip_slot;
  logic chain_ready;
  logic [LINE_WIDTH-1:0] second_tag;
  logic second_valid;
  logic [LINE_WIDTH-1:0] second_from;
  logic second_ready;
  logic [LINE_WIDTH-1:0] second_seen;
  logic [SLOT_WIDTH-1:0] second_last_slot;
  logic second_packet_end;

  // next packet picked while the current one drains
  logic pick_valid;
  logic [LINE_WIDTH-1:0] pick_tag;

  logic [7:0] outstanding;
  logic [8:0] outstanding_base;
  logic [3:0] room_after;
  logic room_one;
  logic room_two;
  logic [1:0] port_beats;
  logic credit_ok;
  logic split;
  logic flush_pending;
  logic flush_error;
  logic flush_fire;
  logic [1:0] sent_beats;
  logic continue_valid;

  logic fetch_done;
  logic packet_done;
  logic advance_ok;
  logic context_ok;
  logic fire;
  logic finishing;
  logic readback_fire;
  logic readback_busy;
  logic start_allowed;
  logic use_pick;
  logic use_offer;
  logic use_chain;
  logic start;
  logic take_into_pick;
  logic [LINE_WIDTH-1:0] start_tag;
  logic continuing;
  logic skip;
  logic fetch_error;
  logic [1:0] current_bank;
  logic [1:0] last_bank;
  logic bank_free;
  logic [SLOT_COUNT-1:0] current_row;
  logic [SLOT_WIDTH-1:0] next_slot;
  logic written_same;
  logic written_next;
  logic written_follow;

  // read pipeline
  logic stage1_valid;
  logic stage1_start;
  logic stage1_end;
  logic stage1_error;
  logic stage1_east;
  logic stage1_continued;
  logic stage1_readback;
  logic stage1_flush;
  logic stage2_valid;
  logic stage2_start;
  logic stage2_end;
  logic stage2_error;
  logic stage2_east;
  logic stage2_continued;
  logic stage2_readback;
  logic stage2_flush;
  logic stage3_valid;
  logic stage3_start;
  logic stage3_end;
  logic stage3_error;
  logic stage3_east;
  logic stage3_readback;
  logic stage3_flush;
  packet_header_t stage2_header;
  packet_header_t stage3_header;
  readback_t held_readback;
  logic output_clk;

  // conditions for reading the current beat
  assign current_bank = current_slot[1:0] + current_tag[1:0];
  assign fetch_done = current_empty || (current_slot == current_last_slot);
  assign packet_done = fetch_done && current_packet_end;
  assign advance_ok = !fetch_done || current_packet_end || (follow_fresh && follow_valid);
  assign context_ok = !packet_first || context_done || context_ready;
  assign bank_free = !bank_busy[current_bank] && !(bank_waiting[current_bank] && stage1_valid && last_bank == current_bank);
  assign fire = current_valid && !current_stale && present && credit_ok && advance_ok && !flush_pending
    && (current_empty || bank_free) && (!fetch_done || (pop_ready && !pop_deferred)) && context_ok;
  assign finishing = fire && packet_done;
  assign fetch_error = fetch_done && error_all[current_link];

  // Read-backs go out between packets, so a waiting one holds back the
  // next packet for a cycle. One read-back at a time is in the pipeline.
  assign readback_fire = !current_valid && readback_valid && !readback_busy && room_one && !flush_pending;
  assign readback_ready = readback_fire;
  assign start_allowed = (!current_valid || finishing) && !readback_valid;

  // The next packet of the same QP may follow without a gap. Whether the
  // follow can be chained is registered, and across a fetch boundary it
  // comes from the fetch after the follow, looked up ahead.
  assign follow_ready = follow_fresh && follow_valid && in_use_all[follow_tag] && packet_start_all[follow_tag]
    && issued_all[follow_tag] && !draining_all[follow_tag] && (pending_zero_all[follow_tag] || oldest_match_all[follow_tag]);
  assign second_ready = second_valid && (second_from == follow_tag) && in_use_all[second_tag] && packet_start_all[second_tag]
    && issued_all[second_tag] && !draining_all[second_tag] && (pending_zero_all[second_tag] || oldest_match_all[second_tag]);

  always_ff @(posedge clk) begin
    if (start) begin
      chain_ready <= 1'b0;
    end else if (fire && fetch_done) begin
      chain_ready <= second_ready;
    end else begin
      chain_ready <= follow_ready;
    end
  end

  // choose the next packet
  assign use_pick = pick_valid;
  assign use_offer = !pick_valid && offer_valid;
  assign use_chain = !pick_valid && !offer_valid && finishing && chain_ready;
  assign start = start_allowed && (use_pick || use_offer || use_chain);
  assign start_tag = use_pick ? pick_tag : use_offer ? offer_tag : follow_tag;
  assign take_into_pick = offer_valid && !(start && use_offer) && (!pick_valid || (start && use_pick));
  assign offer_take = (start && use_offer) || take_into_pick;
  assign take_valid = offer_take || (start && use_chain);
  assign take_tag = offer_take ? offer_tag : follow_tag;

  // Skip the first host beat of a packet that continues the one just
  // sent, because the rotator still holds that beat. The packet just sent
  // ended on the fetch in current_tag, whose link follow_tag tracks, so a
  // continuation is the packet that this link points to, and its fields
  // come from the lookups at follow_tag.
  assign follow_single = first_slot_all[follow_link] == last_slot_all[follow_link];
  assign follow_skip_slot = first_slot_all[follow_link] + 1'b1;
  assign continuing = (finishing || continue_valid) && follow_fresh && follow_valid && (follow_tag == start_tag);
  assign skip = continuing && can_continue_all[follow_link] && !(follow_single && pop_deferred);

  // A skipped first fetch of one beat is passed over at once. It is
  // popped in the next cycle that has no pop of its own, because the
  // packet before it may pop in this cycle.
  assign skip_head = skip && follow_single;

  // Find whether the beat of the next cycle is written, from the valid
  // bits of this cycle and the bank writes in it. A packet that starts
  // has its first beat written, and all of them when it is complete.
  assign next_slot = current_slot + 1'b1;
  assign current_row = scoreboard_all[current_link];
  assign written_same = written_valid[current_bank] && (written_tag[current_bank] == current_tag)
    && (written_row[current_bank] == current_slot[2]);
  assign written_next = written_valid[current_bank + 2'd1] && (written_tag[current_bank + 2'd1] == current_tag)
    && (written_row[current_bank + 2'd1] == next_slot[2]);
  assign written_follow = written_valid[follow_tag[1:0]] && (written_tag[follow_tag[1:0]] == follow_tag)
    && !written_row[follow_tag[1:0]];

  always_comb begin
    if (start) begin
      present_next = !skip || pending_zero_all[start_tag];
    end else if (fire && !fetch_done) begin
      present_next = current_row[next_slot] || written_next;
    end else if (fire) begin
      present_next = scoreboard_all[follow_link][0] || written_follow;
    end else begin
      present_next = current_row[current_slot] || written_same;
    end
  end

  // walk the fetches of the packet
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b1;
    end else if (finishing) begin
      current_valid <= 1'b0;
    end
  end

  // Look up the fetch after the follow ahead of need, for a start that
  // passes over a skipped head. A start that finds it out of date waits a
  // cycle for the lookup from current_tag.
  always_ff @(posedge clk) begin
    second_tag <= next_tag_all[follow_link];
    second_valid <= next_valid_all[follow_link];
    second_from <= follow_tag;
    second_seen <= second_tag;
    second_last_slot <= last_slot_all[second_tag];
    second_packet_end <= packet_end_all[second_tag];
  end

  always_ff @(posedge clk) begin
    present <= present_next;
    current_stale <= start && skip_head && (second_seen != next_tag_all[follow_link]);
  end

  // The link and field lookups take their index from copies of
  // current_tag and follow_tag, which halves the load on each index bit.
  // Every fetch after the first of a packet starts at slot 0. A skipped
  // head leaves the attributes of its successor to be looked up in the
  // next cycle.
  always_ff @(posedge clk) begin
    follow_tag <= next_tag_all[current_link];
    follow_link <= next_tag_all[current_link];
    follow_valid <= next_valid_all[current_link];
    follow_fresh <= 1'b1;
    if (current_stale) begin
      current_last_slot <= last_slot_all[current_link];
      current_packet_end <= packet_end_all[current_link];
      current_empty <= 1'b0;
    end
    if (start) begin
      if (skip_head) begin
        current_tag <= next_tag_all[follow_link];
        current_link <= next_tag_all[follow_link];
        current_slot <= '0;
        current_last_slot <= second_last_slot;
        current_packet_end <= second_packet_end;
        current_empty <= 1'b0;
      end else begin
        current_tag <= start_tag;
        current_link <= start_tag;
        current_slot <= skip ? follow_skip_slot : first_slot_all[start_tag];
        current_last_slot <= last_slot_all[start_tag];
        current_packet_end <= packet_end_all[start_tag];
        current_empty <= empty_all[start_tag];
      end
      packet_continued <= skip;
      free_first <= (extra_beat_all[start_tag] || double_end_all[start_tag]) && !skip;
      packet_double_end <= double_end_all[start_tag];
      // After a skipped head the follow is looked up from current_tag in
      // the next cycle.
      follow_fresh <= !skip_head;
      if (use_pick) begin
        follow_tag <= next_tag_all[pick_tag];
        follow_link <= next_tag_all[pick_tag];
        follow_valid <= next_valid_all[pick_tag];
      end else if (use_offer) begin
        follow_tag <= next_tag_all[offer_tag];
        follow_link <= next_tag_all[offer_tag];
        follow_valid <= next_valid_all[offer_tag];
      end else if (use_chain) begin
        follow_tag <= next_tag_all[follow_link];
        follow_link <= next_tag_all[follow_link];
        follow_valid <= next_valid_all[follow_link];
      end
    end else if (fire && fetch_done) begin
      current_tag <= follow_tag;
      current_link <= follow_tag;
      current_slot <= '0;
      current_last_slot <= last_slot_all[follow_link];
      current_packet_end <= packet_end_all[follow_link];
      current_empty <= 1'b0;
      follow_tag <= next_tag_all[follow_link];
      follow_link <= next_tag_all[follow_link];
      follow_valid <= next_valid_all[follow_link];
    end else if (fire) begin
      current_slot <= next_slot;
    end
  end

  // Keep the error of the beat that the rotator holds, the last beat of
  // the packet just sent. A continued packet takes its first bytes from
  // that copy, so its error counts for the new packet, while the error
  // flag of a line covers every beat of the fetch.
  assign held_error_now = finishing ? last_error_all[current_link] : held_error;

  always_ff @(posedge clk) begin
    if (finishing) begin
      held_error <= last_error_all[current_link];
    end
  end

  // packet flags
  always_ff @(posedge clk) begin
    if (start) begin
      packet_first <= 1'b1;
      packet_error <= (skip_head && error_all[start_tag]) || (skip && held_error_now);
      context_done <= 1'b0;
    end else begin
      if (fire) begin
        packet_first <= 1'b0;
        packet_error <= packet_error || fetch_error;
      end
      if (context_valid && context_ready) begin
        context_done <= 1'b1;
      end
    end
  end

  // pick register
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else if (take_into_pick) begin
      pick_valid <= 1'b1;
    end else if (start && use_pick) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_into_pick) begin
      pick_tag <= offer_tag;
    end
  end

  // Read the tag table entry of the packet that may start
  // The register file is read at start_tag whenever a start can happen, so
  // that its pins do not wait for the start decision. The entry of a start
  // arrives in the next cycle, the first in which the context request, a
  // pop or the oldest pointer uses it, and its header is held for the rest
  // of the packet.
  assign table_read_enable = pick_valid || offer_valid || current_valid;
  assign table_read_address = start_tag;
  assign header_now = started_valid ? table_read_data.header : packet_header;

  always_ff @(posedge clk) begin
    if (started_valid) begin
      packet_header <= table_read_data.header;
    end
  end

  // QP context request, once per packet before its first beat
  assign context_valid = current_valid && !context_done;
  assign context_qp = header_now.qp;
  assign context_last = header_now.kind == RSP_LAST || header_now.kind == RSP_ONLY;

  // pops and bank reads
  assign pop_valid = (fire && fetch_done) || pop_deferred;
  // A deferred pop belongs to the packet in progress, because that packet
  // cannot finish while the pop waits.
  assign pop_qp = header_now.qp;
  assign pop_tag = pop_deferred ? deferred_tag : current_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_deferred <= 1'b0;
    end else if (start && skip_head) begin
      pop_deferred <= 1'b1;
    end else if (pop_ready) begin
      pop_deferred <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && skip_head) begin
      deferred_tag <= start_tag;
    end
  end

  // The oldest pointer moves on when a packet starts, so that the next
  // packet in issue order can be picked while this one drains.
  always_ff @(posedge clk) begin
    if (reset) begin
      started_valid <= 1'b0;
    end else begin
      started_valid <= start;
    end
  end

  assign started_sequence = table_read_data.sequence_number;
  assign read_valid = fire && !current_empty;
  assign read_bank = current_bank;
  assign read_row = {current_tag, current_slot[2]};

  // Credits count port beats. A host beat completes none, one or two of
  // them at the rotator, and the drain holds that many before it sends.
  always_comb begin
    port_beats = 2'd1;
    if (packet_first && free_first) begin
      port_beats = 2'd0;
    end else if (packet_done && packet_double_end) begin
      port_beats = 2'd2;
    end
  end

  // A host beat that completes two port beats goes out as two when only
  // one credit is free: the beat itself completes the merged port beat,
  // and a flush in a later cycle, with a credit of its own, sends the
  // tail from the beat that the rotator holds. So any credit limit of one
  // or more serves.
  assign credit_ok = (port_beats == 2'd0) || room_one;
  assign split = (port_beats == 2'd2) && !room_two;
  assign flush_fire = flush_pending && room_one;
  always_comb begin
    sent_beats = 2'd0;
    if (fire) begin
      sent_beats = split ? 2'd1 : port_beats;
    end else if (readback_fire || flush_fire) begin
      sent_beats = 2'd1;
    end
  end

  // The flush goes before every other beat, the next packet's too.
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else if (fire && split) begin
      flush_pending <= 1'b1;
    end else if (flush_fire) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && split) begin
      flush_error <= packet_error || fetch_error;
    end
  end

  // Compare the count after a return with the limit for every number of
  // beats that may be sent, ahead of the decision to send.
  assign outstanding_base = {1'b0, outstanding} - {8'd0, credit_return};

  always_comb begin
    for (int beats = 0; beats < 4; beats++) begin
      room_after[beats] = outstanding_base + 9'(beats) < {1'b0, credit_limit};
    end
  end

  // The count of beats out at the transmit builder survives the end of a
  // memory test, which does not reset the builder.
  always_ff @(posedge clk) begin
    if (credit_reset) begin
      outstanding <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      outstanding <= outstanding_base[7:0] + {6'd0, sent_beats};
      room_one <= room_after[sent_beats];
      room_two <= room_after[sent_beats + 2'd1];
    end
  end

  // remember what the rotator holds
  always_ff @(posedge clk) begin
    if (reset) begin
      continue_valid <= 1'b0;
    end else if (readback_fire) begin
      continue_valid <= 1'b0;
    end else if (finishing) begin
      continue_valid <= 1'b1;
    end
  end

  // hold a read-back until it leaves the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      readback_busy <= 1'b0;
    end else if (readback_fire) begin
      readback_busy <= 1'b1;
    end else if (stage3_valid && stage3_readback) begin
      readback_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_fire) begin
      held_readback <= readback;
    end
  end

  // stage 1, the bank is read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= fire || readback_fire || flush_fire;
    end
  end

  // A flush reads no bank, and the beat that it follows stays in the
  // drain mux register for the rotator to take again.
  always_ff @(posedge clk) begin
    if (fire || readback_fire || flush_fire) begin
      stage1_start <= readback_fire || (fire && packet_first);
      stage1_end <= readback_fire || flush_fire || (packet_done && !split);
      stage1_error <= flush_fire ? flush_error : !readback_fire && (packet_error || fetch_error);
      stage1_continued <= packet_continued;
      stage1_readback <= readback_fire;
      stage1_flush <= flush_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire || readback_fire) begin
      stage1_east <= current_bank[1];
      last_bank <= current_bank;
    end
  end


  // stage 2, the data is in the bank's read port
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_start <= stage1_start;
      stage2_end <= stage1_end;
      stage2_error <= stage1_error;
      stage2_east <= stage1_east;
      stage2_continued <= stage1_continued;
      stage2_readback <= stage1_readback;
      stage2_flush <= stage1_flush;
    end
  end

  // Take the header with the first beat
  // The packet register still holds it in this cycle, but the next packet's
  // entry can replace it before the beat reaches stage 3.
  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_start) begin
      stage2_header <= packet_header;
    end
  end

  // stage 3, the data is in the channel register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_start <= stage2_start;
      stage3_end <= stage2_end;
      stage3_error <= stage2_error;
      stage3_east <= stage2_east;
      stage3_readback <= stage2_readback;
      stage3_flush <= stage2_flush;
      if (stage2_readback) begin
        stage3_header.kind <= RSP_READBACK;
        stage3_header.psn <= {16'd0, held_readback.register_number};
        stage3_header.length <= 13'd8;
        stage3_header.qp <= held_readback.qp;
        stage3_header.rotation <= '0;
        stage3_header.continued <= 1'b0;
      end else if (stage2_start) begin
        stage3_header <= stage2_header;
        stage3_header.continued <= stage2_continued;
      end
    end
  end

  // drain mux register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      beat_start <= stage3_start;
      beat_end <= stage3_end;
      beat_error <= stage3_error;
      beat_flush <= stage3_flush;
      if (stage3_start) begin
        header <= stage3_header;
      end
    end
  end

  rre_clock_gate u_output_gate (
    .clk(clk),
    .enable(stage3_valid && !stage3_flush),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (stage3_readback) begin
      beat_data <= {192'd0, held_readback.value};
    end else begin
      beat_data <= stage3_east ? east_data : west_data;
    end
  end

  assign idle = !current_valid && !pick_valid && !pop_deferred && !readback_busy && !flush_pending
    && !stage1_valid && !stage2_valid && !stage3_valid && !beat_valid && (outstanding == '0);

  a_read_valid_beat: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !read_valid || (scoreboard_all[current_tag][current_slot] && in_use_all[current_tag]));

  a_present_written: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !current_valid || current_stale || current_empty || !present || scoreboard_all[current_tag][current_slot]);

  a_fetch_aligned: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(fire && fetch_done && !packet_done) || first_slot_all[follow_tag] == '0);

  a_pick_live: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !pick_valid || (in_use_all[pick_tag] && draining_all[pick_tag]));

  a_readback_between: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !readback_fire || (!current_valid && !fire));

  a_flush_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !flush_pending || !(fire || readback_fire));

  a_take_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !take_valid || (in_use_all[take_tag] && !draining_all[take_tag]));

  a_start_reads_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !start || (in_use_all[start_tag] && packet_start_all[start_tag]));

  a_deferred_pop_own_packet: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !pop_deferred || (current_valid && !start));

endmodule
