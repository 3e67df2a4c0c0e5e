// Drain and drain mux

module rre_drain
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic credit_reset,
  input logic scan_en,

  // tag state
  input logic [TAG_COUNT-1:0] in_use,
  input logic [TAG_COUNT-1:0][QP_WIDTH-1:0] qp,
  input logic [TAG_COUNT-1:0][SLOT_WIDTH-1:0] first_slot,
  input logic [TAG_COUNT-1:0][SLOT_WIDTH-1:0] last_slot,
  input logic [TAG_COUNT-1:0] empty,
  input logic [TAG_COUNT-1:0] packet_start,
  input logic [TAG_COUNT-1:0] packet_end,
  input logic [TAG_COUNT-1:0][7:0] packet_sequence,
  input logic [TAG_COUNT-1:0] read_last,
  input logic [TAG_COUNT-1:0] can_continue,
  input logic [TAG_COUNT-1:0] extra_beat,
  input logic [TAG_COUNT-1:0] double_end,
  input logic [TAG_COUNT-1:0] error,
  input logic [TAG_COUNT-1:0][SLOT_COUNT-1:0] scoreboard,
  input logic [TAG_COUNT-1:0] issued,
  input logic [TAG_COUNT-1:0] pending_zero,
  input logic [TAG_COUNT-1:0] draining,
  input logic [TAG_COUNT-1:0][TAG_WIDTH-1:0] next_tag,
  input logic [TAG_COUNT-1:0] next_valid,
  input logic [TAG_COUNT-1:0] oldest_match,

  // scheduler
  input logic offer_valid,
  input logic [TAG_WIDTH-1:0] offer_tag,
  output logic offer_take,
  output logic take_valid,
  output logic [TAG_WIDTH-1:0] take_tag,
  output logic started_valid,
  output logic [7:0] started_sequence,

  // fetch list pops
  output logic pop_valid,
  input logic pop_ready,
  output logic [QP_WIDTH-1:0] pop_qp,
  output logic [TAG_WIDTH-1:0] pop_tag,

  // reorder buffer
  output logic read_valid,
  input logic [BANK_COUNT-1:0] bank_busy,
  output logic [1:0] read_bank,
  output logic [ROW_WIDTH-1:0] read_row,
  input logic [BEAT_WIDTH-1:0] west_data,
  input logic [BEAT_WIDTH-1:0] east_data,

  // tag table
  output logic table_read_enable,
  output logic [TAG_WIDTH-1:0] table_read_address,
  input logic [$bits(packet_header_t)-1:0] table_read_data,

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
  output packet_header_t header,

  output logic idle
);

  // fetch being read
  logic current_valid;
  logic [TAG_WIDTH-1:0] current_tag;
  logic [SLOT_WIDTH-1:0] current_slot;
  logic [SLOT_WIDTH-1:0] current_last_slot;
  logic current_packet_end;
  logic current_empty;
  logic pop_deferred;
  logic [TAG_WIDTH-1:0] deferred_tag;
  logic [QP_WIDTH-1:0] deferred_qp;
  logic single_head;
  logic skip_head;

  // packet being read
  logic [TAG_WIDTH-1:0] head_tag;
  logic [QP_WIDTH-1:0] packet_qp;
  logic [7:0] packet_number;
  logic packet_first;
  logic packet_continued;
  logic packet_error;
  logic packet_read_last;
  logic context_done;
  logic free_first;
  logic packet_double_end;

  // next fetch on the list, looked up ahead of need
  logic [TAG_WIDTH-1:0] follow_tag;
  logic follow_valid;
  logic follow_fresh;
  logic follow_ready;

  // next packet picked while the current one drains
  logic pick_valid;
  logic [TAG_WIDTH-1:0] pick_tag;

  logic [7:0] outstanding;
  logic [8:0] outstanding_next;
  logic room_one;
  logic room_two;
  logic [1:0] port_beats;
  logic credit_ok;
  logic [1:0] sent_beats;
  logic continue_valid;
  logic [QP_WIDTH-1:0] continue_qp;

  logic beat_present;
  logic fetch_done;
  logic packet_done;
  logic advance_ok;
  logic context_ok;
  logic fire;
  logic finishing;
  logic readback_fire;
  logic start_allowed;
  logic use_pick;
  logic use_offer;
  logic use_chain;
  logic start;
  logic take_into_pick;
  logic [TAG_WIDTH-1:0] start_tag;
  logic continuing;
  logic [QP_WIDTH-1:0] continuing_qp;
  logic skip;
  logic fetch_error;

  // read pipeline
  logic stage1_valid;
  logic stage1_start;
  logic stage1_end;
  logic stage1_error;
  logic stage1_east;
  logic stage1_continued;
  logic stage1_readback;
  logic [QP_WIDTH-1:0] stage1_readback_qp;
  logic [7:0] stage1_register;
  logic [63:0] stage1_value;
  logic stage2_valid;
  logic stage2_start;
  logic stage2_end;
  logic stage2_error;
  logic stage2_east;
  logic stage2_readback;
  logic [63:0] stage2_value;
  packet_header_t stage2_header;
  logic output_clk;

  // attributes of the current fetch
  assign current_last_slot = last_slot[current_tag];
  assign current_packet_end = packet_end[current_tag];
  assign current_empty = empty[current_tag];

  // conditions for reading the current beat
  assign beat_present = current_empty || scoreboard[current_tag][current_slot];
  assign fetch_done = current_empty || (current_slot == current_last_slot);
  assign packet_done = fetch_done && current_packet_end;
  assign advance_ok = !fetch_done || current_packet_end || (follow_fresh && follow_valid);
  assign context_ok = !packet_first || context_done || context_ready;
  assign fire = current_valid && beat_present && credit_ok && advance_ok
    && (current_empty || !bank_busy[read_bank]) && (!fetch_done || (pop_ready && !pop_deferred)) && context_ok;
  assign finishing = fire && packet_done;
  assign fetch_error = fetch_done && error[current_tag];

  // Read-backs go out between packets, so a waiting one holds back the
  // next packet for a cycle.
  assign readback_fire = !current_valid && readback_valid && room_one;
  assign readback_ready = readback_fire;
  assign start_allowed = (!current_valid || finishing) && !readback_valid;

  // the next packet of the same QP may follow without a gap
  assign follow_ready = follow_fresh && follow_valid && in_use[follow_tag] && packet_start[follow_tag]
    && issued[follow_tag] && !draining[follow_tag] && (pending_zero[follow_tag] || oldest_match[follow_tag]);

  // choose the next packet
  assign use_pick = pick_valid;
  assign use_offer = !pick_valid && offer_valid;
  assign use_chain = !pick_valid && !offer_valid && finishing && follow_ready;
  assign start = start_allowed && (use_pick || use_offer || use_chain);
  assign start_tag = use_pick ? pick_tag : use_offer ? offer_tag : follow_tag;
  assign take_into_pick = offer_valid && !(start && use_offer) && (!pick_valid || (start && use_pick));
  assign offer_take = (start && use_offer) || take_into_pick;
  assign take_valid = offer_take || (start && use_chain);
  assign take_tag = offer_take ? offer_tag : follow_tag;

  // Skip the first host beat of a packet that continues the one just
  // sent, because the rotator still holds that beat.
  assign continuing = finishing || continue_valid;
  assign continuing_qp = finishing ? packet_qp : continue_qp;
  assign single_head = first_slot[start_tag] == last_slot[start_tag];
  assign skip = can_continue[start_tag] && continuing && (continuing_qp == qp[start_tag])
    && !(single_head && pop_deferred);

  // A skipped first fetch of one beat is passed over at once. It is
  // popped in the next cycle that has no pop of its own, because the
  // packet before it may pop in this cycle.
  assign skip_head = skip && single_head;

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

  always_ff @(posedge clk) begin
    follow_tag <= next_tag[current_tag];
    follow_valid <= next_valid[current_tag];
    follow_fresh <= 1'b1;
    if (start) begin
      if (skip_head) begin
        current_tag <= next_tag[start_tag];
        current_slot <= '0;
      end else begin
        current_tag <= start_tag;
        current_slot <= first_slot[start_tag] + SLOT_WIDTH'(skip);
      end
      head_tag <= start_tag;
      packet_qp <= qp[start_tag];
      packet_number <= packet_sequence[start_tag];
      packet_continued <= skip;
      packet_read_last <= read_last[start_tag];
      free_first <= (extra_beat[start_tag] || double_end[start_tag]) && !skip;
      packet_double_end <= double_end[start_tag];
      if (skip_head) begin
        follow_fresh <= 1'b0;
      end else if (use_pick) begin
        follow_tag <= next_tag[pick_tag];
        follow_valid <= next_valid[pick_tag];
      end else if (use_chain) begin
        follow_tag <= next_tag[follow_tag];
        follow_valid <= next_valid[follow_tag];
      end else begin
        follow_fresh <= 1'b0;
      end
    end else if (fire && fetch_done) begin
      current_tag <= follow_tag;
      current_slot <= first_slot[follow_tag];
      follow_tag <= next_tag[follow_tag];
      follow_valid <= next_valid[follow_tag];
    end else if (fire) begin
      current_slot <= current_slot + 1'b1;
    end
  end

  // packet flags
  always_ff @(posedge clk) begin
    if (start) begin
      packet_first <= 1'b1;
      packet_error <= skip_head && error[start_tag];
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

  // QP context request, once per packet before its first beat
  assign context_valid = current_valid && !context_done;
  assign context_qp = packet_qp;
  assign context_last = packet_read_last;

  // pops, bank reads and the header read
  assign pop_valid = (fire && fetch_done) || pop_deferred;
  assign pop_qp = pop_deferred ? deferred_qp : packet_qp;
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
      deferred_qp <= qp[start_tag];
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

  assign started_sequence = packet_number;
  assign read_valid = fire && !current_empty;
  assign read_bank = current_slot[1:0] + current_tag[1:0];
  assign read_row = {current_tag, current_slot[2]};
  assign table_read_enable = fire && packet_first;
  assign table_read_address = head_tag;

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

  assign credit_ok = (port_beats == 2'd0) || (room_one && (port_beats == 2'd1 || room_two));
  assign sent_beats = fire ? port_beats : readback_fire ? 2'd1 : 2'd0;
  assign outstanding_next = {1'b0, outstanding} + {7'd0, sent_beats} - {8'd0, credit_return};

  // The count of beats out at the transmit builder survives the end of a
  // memory test, which does not reset the builder.
  always_ff @(posedge clk) begin
    if (credit_reset) begin
      outstanding <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      outstanding <= outstanding_next[7:0];
      room_one <= outstanding_next < {1'b0, credit_limit};
      room_two <= outstanding_next + 9'd1 < {1'b0, credit_limit};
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

  always_ff @(posedge clk) begin
    if (finishing) begin
      continue_qp <= packet_qp;
    end
  end

  // stage 1, the bank is read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= fire || readback_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire || readback_fire) begin
      stage1_start <= readback_fire || packet_first;
      stage1_end <= readback_fire || packet_done;
      stage1_error <= !readback_fire && (packet_error || fetch_error);
      stage1_east <= read_bank[1];
      stage1_continued <= packet_continued;
      stage1_readback <= readback_fire;
      stage1_readback_qp <= readback.qp;
      stage1_register <= readback.register_number;
      stage1_value <= readback.value;
    end
  end

  // stage 2, the data is in the channel register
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
      stage2_readback <= stage1_readback;
      stage2_value <= stage1_value;
      if (stage1_readback) begin
        stage2_header.kind <= RSP_READBACK;
        stage2_header.psn <= {16'd0, stage1_register};
        stage2_header.length <= 13'd8;
        stage2_header.qp <= stage1_readback_qp;
        stage2_header.rotation <= '0;
        stage2_header.continued <= 1'b0;
      end else if (stage1_start) begin
        stage2_header <= packet_header_t'(table_read_data);
        stage2_header.continued <= stage1_continued;
      end
    end
  end

  // drain mux register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      beat_start <= stage2_start;
      beat_end <= stage2_end;
      beat_error <= stage2_error;
      if (stage2_start) begin
        header <= stage2_header;
      end
    end
  end

  rre_clock_gate u_output_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (stage2_readback) begin
      beat_data <= {192'd0, stage2_value};
    end else begin
      beat_data <= stage2_east ? east_data : west_data;
    end
  end

  assign idle = !current_valid && !pick_valid && !pop_deferred && !stage1_valid && !stage2_valid && !beat_valid
    && (outstanding == '0);

  a_read_valid_beat: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !read_valid || (scoreboard[current_tag][current_slot] && in_use[current_tag]));

  a_pick_live: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !pick_valid || (in_use[pick_tag] && draining[pick_tag]));

  a_readback_between: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !readback_fire || (!current_valid && !fire));

  a_take_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !take_valid || (in_use[take_tag] && !draining[take_tag]));

endmodule
