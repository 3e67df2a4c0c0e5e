// Ordering core

module rre_core
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic engine_clear,
  input logic scan_en,
  input logic axi_enable,
  output logic axi_arvalid,
  input logic axi_arready,
  output logic [6:0] axi_arid,
  output logic [63:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input logic axi_rvalid,
  output logic axi_rready,
  input logic [6:0] axi_rid,
  input logic [255:0] axi_rdata,
  input logic [1:0] axi_rresp,
  input logic axi_rlast,
  input logic read_valid,
  output logic read_ready,
  input read_request_t read_request,
  input logic readback_valid,
  output logic readback_ready,
  input readback_t readback,
  input logic [7:0] credit_limit,
  input logic credit_return,
  output logic context_valid,
  input logic context_ready,
  output logic [7:0] context_qp,
  output logic context_last,
  output logic beat_valid,
  output logic [255:0] beat_data,
  output logic beat_start,
  output logic beat_end,
  output logic beat_error,
  output logic beat_flush,
  output packet_header_t header,
  output logic [7:0] tags_in_use,
  output logic core_idle,
  output logic core_ready,
  output logic host_error,
  input bist_t bist,
  output logic [9:0] bist_fail
);

  // The end of a memory test resets the core like rst_n, except for the
  // credits, which the transmit builder still counts.
  logic unit_reset;
  logic credit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset || engine_clear;
    credit_reset <= reset;
  end

  // tag allocator
  logic tag_allocate;
  logic tag_free_valid;
  logic [TAG_WIDTH-1:0] free_tag;
  logic [TAG_COUNT-1:0] tag_release;
  logic [TAG_COUNT-1:0] tag_in_use;

  // line allocator
  logic allocate;
  logic free_valid;
  logic [LINE_WIDTH-1:0] free_line;
  logic [LINE_COUNT-1:0] release_mask;
  logic [LINE_COUNT-1:0] in_use;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] lines_in_use;
  /* verilator lint_on UNUSEDSIGNAL */

  // allocation fields
  logic [SLOT_WIDTH-1:0] alloc_first_slot;
  logic [SLOT_WIDTH-1:0] alloc_last_slot;
  logic alloc_empty;
  logic alloc_packet_start;
  logic alloc_packet_end;
  logic [LINE_WIDTH-1:0] alloc_packet_head;
  logic [4:0] alloc_fetch_count;
  logic [7:0] alloc_sequence;
  logic alloc_can_continue;
  logic alloc_extra_beat;
  logic alloc_double_end;

  // tag state
  logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] first_slot;
  logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] last_slot;
  logic [LINE_COUNT-1:0] empty;
  logic [LINE_COUNT-1:0] packet_start;
  logic [LINE_COUNT-1:0] packet_end;
  logic [LINE_COUNT-1:0][7:0] packet_sequence;
  logic [LINE_COUNT-1:0] can_continue;
  logic [LINE_COUNT-1:0] extra_beat;
  logic [LINE_COUNT-1:0] double_end;
  logic [LINE_COUNT-1:0] error;
  logic [LINE_COUNT-1:0] last_error;
  logic [LINE_COUNT-1:0][SLOT_COUNT-1:0] scoreboard;
  logic [LINE_COUNT-1:0] list_head;
  logic [LINE_COUNT-1:0] next_round;
  logic [LINE_COUNT-1:0] oldest_match;
  logic [LINE_COUNT-1:0] issued;
  logic [LINE_COUNT-1:0] pending_zero;
  logic [LINE_COUNT-1:0] draining;
  logic [LINE_COUNT-1:0][LINE_WIDTH-1:0] next_tag;
  logic [LINE_COUNT-1:0] next_valid;

  // fetch list traffic
  logic append_valid;
  logic append_ready;
  logic [QP_WIDTH-1:0] append_qp;
  logic [LINE_WIDTH-1:0] append_tag;
  logic append_packet_end;
  logic [LINE_WIDTH-1:0] append_head;
  logic pop_valid;
  logic pop_ready;
  logic [QP_WIDTH-1:0] pop_qp;
  logic [LINE_WIDTH-1:0] pop_tag;
  logic link_valid;
  logic [LINE_WIDTH-1:0] link_from;
  logic [LINE_WIDTH-1:0] link_to;
  logic head_valid;
  logic [LINE_WIDTH-1:0] head_tag;
  logic head_served;
  logic round_clear;
  logic issued_valid;
  logic [LINE_WIDTH-1:0] issued_tag;
  logic release_valid;
  logic [LINE_WIDTH-1:0] release_tag;
  logic lists_busy;

  // scheduler and drain
  logic [7:0] oldest_sequence;
  logic offer_valid;
  logic [LINE_WIDTH-1:0] offer_tag;
  logic offer_take;
  logic take_valid;
  logic [LINE_WIDTH-1:0] take_tag;
  logic started_valid;
  logic [7:0] started_sequence;

  // fill and reorder buffer
  logic error_valid;
  logic error_last;
  logic [LINE_WIDTH-1:0] error_tag;
  logic [BANK_COUNT-1:0] push_valid;
  logic [LINE_WIDTH-1:0] push_tag;
  logic push_row;
  logic [BEAT_WIDTH-1:0] push_data;
  logic [BANK_COUNT-1:0][2:0] bank_next;
  logic [BANK_COUNT-1:0] bank_busy;
  logic [BANK_COUNT-1:0] bank_waiting;
  logic [BANK_COUNT-1:0] written_valid;
  logic [BANK_COUNT-1:0][LINE_WIDTH-1:0] written_tag;
  logic [BANK_COUNT-1:0] written_row;
  logic rob_read_valid;
  logic [1:0] rob_read_bank;
  logic [ROW_WIDTH-1:0] rob_read_row;
  logic [BEAT_WIDTH-1:0] west_data;
  logic [BEAT_WIDTH-1:0] east_data;

  // tag table
  logic table_write_enable;
  logic [63:0] table_write_data;
  logic table_read_enable;
  logic [LINE_WIDTH-1:0] table_read_address;
  logic [63:0] table_read_data;

  logic issue_idle;
  logic drain_idle;

  rre_fetch_issue u_fetch_issue (
    .clk(clk),
    .reset(unit_reset),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_request(read_request),
    .core_ready(core_ready),
    .oldest_sequence(oldest_sequence),
    .tag_free_valid(tag_free_valid),
    .free_tag(free_tag),
    .tag_allocate(tag_allocate),
    .line_free_valid(free_valid),
    .free_line(free_line),
    .allocate(allocate),
    .alloc_first_slot(alloc_first_slot),
    .alloc_last_slot(alloc_last_slot),
    .alloc_empty(alloc_empty),
    .alloc_packet_start(alloc_packet_start),
    .alloc_packet_end(alloc_packet_end),
    .alloc_packet_head(alloc_packet_head),
    .alloc_fetch_count(alloc_fetch_count),
    .alloc_sequence(alloc_sequence),
    .alloc_can_continue(alloc_can_continue),
    .alloc_extra_beat(alloc_extra_beat),
    .alloc_double_end(alloc_double_end),
    .table_write_enable(table_write_enable),
    .table_write_data(table_write_data),
    .append_valid(append_valid),
    .append_ready(append_ready),
    .append_qp(append_qp),
    .append_tag(append_tag),
    .append_packet_end(append_packet_end),
    .append_head(append_head),
    .axi_enable(axi_enable),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .idle(issue_idle)
  );

  rre_tag_alloc #(
    .COUNT(TAG_COUNT),
    .WIDTH(TAG_WIDTH)
  ) u_tag_alloc (
    .clk(clk),
    .reset(unit_reset),
    .allocate(tag_allocate),
    .free_valid(tag_free_valid),
    .free_tag(free_tag),
    .release_mask(tag_release),
    .in_use(tag_in_use),
    .tags_in_use(tags_in_use)
  );

  rre_tag_alloc #(
    .COUNT(LINE_COUNT),
    .WIDTH(LINE_WIDTH)
  ) u_line_alloc (
    .clk(clk),
    .reset(unit_reset),
    .allocate(allocate),
    .free_valid(free_valid),
    .free_tag(free_line),
    .release_mask(release_mask),
    .in_use(in_use),
    .tags_in_use(lines_in_use)
  );

  rre_tag_state u_tag_state (
    .clk(clk),
    .reset(unit_reset),
    .scan_en(scan_en),
    .alloc_valid(allocate),
    .alloc_tag(free_line),
    .alloc_first_slot(alloc_first_slot),
    .alloc_last_slot(alloc_last_slot),
    .alloc_empty(alloc_empty),
    .alloc_packet_start(alloc_packet_start),
    .alloc_packet_end(alloc_packet_end),
    .alloc_packet_head(alloc_packet_head),
    .alloc_fetch_count(alloc_fetch_count),
    .alloc_sequence(alloc_sequence),
    .alloc_can_continue(alloc_can_continue),
    .alloc_extra_beat(alloc_extra_beat),
    .alloc_double_end(alloc_double_end),
    .error_valid(error_valid),
    .error_last(error_last),
    .error_tag(error_tag),
    .written_valid(written_valid),
    .written_tag(written_tag),
    .written_row(written_row),
    .link_valid(link_valid),
    .link_from(link_from),
    .link_to(link_to),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_served(head_served),
    .round_clear(round_clear),
    .issued_valid(issued_valid),
    .issued_tag(issued_tag),
    .pop_valid(release_valid),
    .pop_tag(release_tag),
    .take_valid(take_valid),
    .take_tag(take_tag),
    .in_use(in_use),
    .release_mask(release_mask),
    .first_slot(first_slot),
    .last_slot(last_slot),
    .empty(empty),
    .packet_start(packet_start),
    .packet_end(packet_end),
    .packet_sequence(packet_sequence),
    .can_continue(can_continue),
    .extra_beat(extra_beat),
    .double_end(double_end),
    .error(error),
    .last_error(last_error),
    .beat_valid(scoreboard),
    .list_head(list_head),
    .next_round(next_round),
    .issued(issued),
    .pending_zero(pending_zero),
    .draining(draining),
    .next_tag(next_tag),
    .next_valid(next_valid)
  );

  rre_fetch_lists u_lists (
    .clk(clk),
    .reset(unit_reset),
    .append_valid(append_valid),
    .append_ready(append_ready),
    .append_qp(append_qp),
    .append_tag(append_tag),
    .append_packet_end(append_packet_end),
    .append_head(append_head),
    .pop_valid(pop_valid),
    .pop_ready(pop_ready),
    .pop_qp(pop_qp),
    .pop_tag(pop_tag),
    .next_tag(next_tag),
    .next_valid(next_valid),
    .link_valid(link_valid),
    .link_from(link_from),
    .link_to(link_to),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_served(head_served),
    .issued_valid(issued_valid),
    .issued_tag(issued_tag),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .core_ready(core_ready),
    .busy(lists_busy),
    .bist(bist),
    .bist_fail(bist_fail[9])
  );

  rre_scheduler u_scheduler (
    .clk(clk),
    .reset(unit_reset),
    .in_use(in_use),
    .list_head(list_head),
    .next_round(next_round),
    .packet_start(packet_start),
    .issued(issued),
    .next_valid(next_valid),
    .can_continue(can_continue),
    .pending_zero(pending_zero),
    .draining(draining),
    .empty(empty),
    .first_slot(first_slot),
    .beat_valid(scoreboard),
    .packet_sequence(packet_sequence),
    .started_valid(started_valid),
    .started_sequence(started_sequence),
    .oldest_sequence(oldest_sequence),
    .oldest_match(oldest_match),
    .round_clear(round_clear),
    .offer_valid(offer_valid),
    .offer_tag(offer_tag),
    .offer_take(offer_take)
  );

  rre_fill u_fill (
    .clk(clk),
    .reset(unit_reset),
    .scan_en(scan_en),
    .axi_enable(axi_enable),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .alloc_valid(tag_allocate),
    .alloc_tag(free_tag),
    .alloc_line(free_line),
    .alloc_first_slot(alloc_first_slot),
    .alloc_last_slot(alloc_last_slot),
    .line_last_slot(last_slot),
    .tag_release(tag_release),
    .error_valid(error_valid),
    .error_last(error_last),
    .error_tag(error_tag),
    .push_valid(push_valid),
    .push_tag(push_tag),
    .push_row(push_row),
    .push_data(push_data),
    .bank_next(bank_next)
  );

  rre_rob u_rob (
    .clk(clk),
    .reset(unit_reset),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_tag(push_tag),
    .push_row(push_row),
    .push_data(push_data),
    .bank_next(bank_next),
    .bank_busy(bank_busy),
    .bank_waiting(bank_waiting),
    .written_valid(written_valid),
    .written_tag(written_tag),
    .written_row(written_row),
    .read_valid(rob_read_valid),
    .read_bank(rob_read_bank),
    .read_row(rob_read_row),
    .west_data(west_data),
    .east_data(east_data),
    .bist(bist),
    .bist_fail(bist_fail[7:0])
  );

  rre_regfile_128x64 u_tag_table (
    .clk(clk),
    .bist(bist),
    .bist_fail(bist_fail[8]),
    .read_enable(table_read_enable),
    .read_address(table_read_address),
    .read_data(table_read_data),
    .write_enable(table_write_enable),
    .write_address(free_line),
    .write_data(table_write_data),
    .write_mask('1)
  );

  rre_drain u_drain (
    .clk(clk),
    .reset(unit_reset),
    .credit_reset(credit_reset),
    .scan_en(scan_en),
    .in_use(in_use),
    .first_slot(first_slot),
    .last_slot(last_slot),
    .empty(empty),
    .packet_start(packet_start),
    .packet_end(packet_end),
    .can_continue(can_continue),
    .extra_beat(extra_beat),
    .double_end(double_end),
    .error(error),
    .last_error(last_error),
    .scoreboard(scoreboard),
    .issued(issued),
    .pending_zero(pending_zero),
    .draining(draining),
    .next_tag(next_tag),
    .next_valid(next_valid),
    .oldest_match(oldest_match),
    .offer_valid(offer_valid),
    .offer_tag(offer_tag),
    .offer_take(offer_take),
    .take_valid(take_valid),
    .take_tag(take_tag),
    .started_valid(started_valid),
    .started_sequence(started_sequence),
    .pop_valid(pop_valid),
    .pop_ready(pop_ready),
    .pop_qp(pop_qp),
    .pop_tag(pop_tag),
    .read_valid(rob_read_valid),
    .bank_busy(bank_busy),
    .bank_waiting(bank_waiting),
    .written_valid(written_valid),
    .written_tag(written_tag),
    .written_row(written_row),
    .read_bank(rob_read_bank),
    .read_row(rob_read_row),
    .west_data(west_data),
    .east_data(east_data),
    .table_read_enable(table_read_enable),
    .table_read_address(table_read_address),
    .table_read_data(table_read_data),
    .readback_valid(readback_valid),
    .readback_ready(readback_ready),
    .readback(readback),
    .credit_limit(credit_limit),
    .credit_return(credit_return),
    .context_valid(context_valid),
    .context_ready(context_ready),
    .context_qp(context_qp),
    .context_last(context_last),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_error(beat_error),
    .beat_flush(beat_flush),
    .header(header),
    .idle(drain_idle)
  );

  // an R beat accepted with SLVERR or DECERR, a cycle after its handshake
  assign host_error = error_valid;

  assign core_idle = (tag_in_use == '0) && (in_use == '0) && issue_idle && drain_idle && !lists_busy;

endmodule
