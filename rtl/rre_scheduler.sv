// Packet scheduler

module rre_scheduler
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,

  input logic [LINE_COUNT-1:0] in_use,
  input logic [LINE_COUNT-1:0] list_head,
  input logic [LINE_COUNT-1:0] next_round,
  input logic [LINE_COUNT-1:0] packet_start,
  input logic [LINE_COUNT-1:0] issued,
  input logic [LINE_COUNT-1:0] next_valid,
  input logic [LINE_COUNT-1:0] can_continue,
  input logic [LINE_COUNT-1:0] pending_zero,
  input logic [LINE_COUNT-1:0] draining,
  input logic [LINE_COUNT-1:0] empty,
  input logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] first_slot,
  input logic [LINE_COUNT-1:0][SLOT_COUNT-1:0] beat_valid,
  input logic [LINE_COUNT-1:0][7:0] packet_sequence,

  // packets that have started, for the oldest pointer
  input logic started_valid,
  input logic [7:0] started_sequence,
  output logic [7:0] oldest_sequence,
  output logic [LINE_COUNT-1:0] oldest_match,
  output logic round_clear,

  // offer to the drain
  output logic offer_valid,
  output logic [LINE_WIDTH-1:0] offer_tag,
  input logic offer_take
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUP_COUNT = (LINE_COUNT + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED_COUNT = GROUP_COUNT * GROUP_SIZE;

  logic [PADDED_COUNT-1:0] ready;
  logic [PADDED_COUNT-1:0] ready_now;
  logic [PADDED_COUNT-1:0] ready_after;
  logic [PADDED_COUNT-1:0] oldest;
  logic [PADDED_COUNT-1:0] taken_mask;
  logic [LINE_WIDTH-1:0] last_pick;
  logic [QP_COUNT-1:0] done_map;
  logic oldest_done;

  logic [GROUP_COUNT-1:0] after_any;
  logic [GROUP_COUNT-1:0][3:0] after_index;
  logic [GROUP_COUNT-1:0] ready_any;
  logic [GROUP_COUNT-1:0] waiting_any;
  logic [GROUP_COUNT-1:0][3:0] ready_index;
  logic [GROUP_COUNT-1:0] oldest_any;
  logic [GROUP_COUNT-1:0][3:0] oldest_index;
  logic [GROUP_COUNT-1:0] after_any_q;
  logic [GROUP_COUNT-1:0][3:0] after_index_q;
  logic [GROUP_COUNT-1:0] ready_any_q;
  logic [GROUP_COUNT-1:0] waiting_any_q;
  logic [GROUP_COUNT-1:0][3:0] ready_index_q;
  logic [GROUP_COUNT-1:0] oldest_any_q;
  logic [GROUP_COUNT-1:0][3:0] oldest_index_q;
  logic after_found;
  logic ready_found;
  logic waiting_found;
  logic oldest_found;
  logic [LINE_WIDTH-1:0] after_tag;
  logic [LINE_WIDTH-1:0] ready_tag;
  logic [LINE_WIDTH-1:0] oldest_tag;

  // The tag taken in this cycle is masked because its draining bit is
  // set only at the end of the cycle.
  always_comb begin
    taken_mask = '0;
    if (offer_take) begin
      taken_mask[offer_tag] = 1'b1;
    end
  end

  // candidate vectors
  // Packets of the current round are picked first. A head that a pop
  // left waits for the next round, which starts once the current one has
  // no candidate left.
  always_comb begin
    for (int tag = 0; tag < LINE_COUNT; tag++) begin
      oldest_match[tag] = packet_start[tag] && (packet_sequence[tag] == oldest_sequence)
        && (empty[tag] || beat_valid[tag][first_slot[tag]]);
    end
  end

  always_comb begin
    ready = '0;
    ready_now = '0;
    ready_after = '0;
    oldest = '0;
    for (int tag = 0; tag < LINE_COUNT; tag++) begin
      ready[tag] = in_use[tag] && list_head[tag] && packet_start[tag] && issued[tag]
        && pending_zero[tag] && !draining[tag] && !taken_mask[tag];
      ready_now[tag] = ready[tag] && !next_round[tag];
      ready_after[tag] = ready_now[tag] && (LINE_WIDTH'(tag) > last_pick);
      // The oldest packet needs its first beat, not all its fetches issued,
      // because the drain waits at a fetch boundary for the next link. A
      // packet that may continue the one before it waits for its second
      // link, since a start that skips a one-beat first fetch jumps over it
      // to the next fetch at once.
      oldest[tag] = in_use[tag] && list_head[tag] && packet_start[tag]
        && (issued[tag] || next_valid[tag] || !can_continue[tag])
        && !draining[tag] && !taken_mask[tag] && oldest_match[tag];
    end
  end

  // first stage, lowest candidate of each group
  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      after_any[group] = 1'b0;
      after_index[group] = '0;
      ready_any[group] = 1'b0;
      ready_index[group] = '0;
      waiting_any[group] = 1'b0;
      oldest_any[group] = 1'b0;
      oldest_index[group] = '0;
      for (int bit_index = GROUP_SIZE - 1; bit_index >= 0; bit_index--) begin
        if (ready_after[group * GROUP_SIZE + bit_index]) begin
          after_any[group] = 1'b1;
          after_index[group] = 4'(bit_index);
        end
        if (ready_now[group * GROUP_SIZE + bit_index]) begin
          ready_any[group] = 1'b1;
          ready_index[group] = 4'(bit_index);
        end
        if (ready[group * GROUP_SIZE + bit_index]) begin
          waiting_any[group] = 1'b1;
        end
        if (oldest[group * GROUP_SIZE + bit_index]) begin
          oldest_any[group] = 1'b1;
          oldest_index[group] = 4'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_any_q <= '0;
      ready_any_q <= '0;
      waiting_any_q <= '0;
      oldest_any_q <= '0;
    end else begin
      after_any_q <= after_any;
      ready_any_q <= ready_any;
      waiting_any_q <= waiting_any;
      oldest_any_q <= oldest_any;
    end
  end

  always_ff @(posedge clk) begin
    after_index_q <= after_index;
    ready_index_q <= ready_index;
    oldest_index_q <= oldest_index;
  end

  // second stage, round-robin over ready packets, then the oldest
  always_comb begin
    after_found = 1'b0;
    after_tag = '0;
    ready_found = 1'b0;
    ready_tag = '0;
    oldest_found = 1'b0;
    oldest_tag = '0;
    for (int group = GROUP_COUNT - 1; group >= 0; group--) begin
      if (after_any_q[group]) begin
        after_found = 1'b1;
        after_tag = LINE_WIDTH'(group * GROUP_SIZE) | LINE_WIDTH'(after_index_q[group]);
      end
      if (ready_any_q[group]) begin
        ready_found = 1'b1;
        ready_tag = LINE_WIDTH'(group * GROUP_SIZE) | LINE_WIDTH'(ready_index_q[group]);
      end
      if (oldest_any_q[group]) begin
        oldest_found = 1'b1;
        oldest_tag = LINE_WIDTH'(group * GROUP_SIZE) | LINE_WIDTH'(oldest_index_q[group]);
      end
    end
  end

  assign waiting_found = |waiting_any_q;
  assign round_clear = !ready_found && waiting_found;
  assign offer_valid = ready_found || oldest_found;
  assign offer_tag = after_found ? after_tag : ready_found ? ready_tag : oldest_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pick <= '0;
    end else if (offer_take && ready_found) begin
      last_pick <= offer_tag;
    end
  end

  // Move the oldest pointer past every packet that has started. The done
  // map is indexed by sequence number, so fetch issue keeps fewer than
  // 256 packets in flight. The lookup is registered, and the pointer
  // moves at most every other cycle, which is the rate at which fetch
  // issue starts packets.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_map <= '0;
      oldest_sequence <= '0;
      oldest_done <= 1'b0;
    end else begin
      if (started_valid) begin
        done_map[started_sequence] <= 1'b1;
      end
      if (oldest_done) begin
        done_map[oldest_sequence] <= 1'b0;
        oldest_sequence <= oldest_sequence + 1'b1;
        oldest_done <= 1'b0;
      end else begin
        oldest_done <= done_map[oldest_sequence];
      end
    end
  end

  a_done_once: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !started_valid || !done_map[started_sequence]);

endmodule
