// Fetch issue allocation contract

module issue_contract
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic read_valid,
  input read_request_t read_request,
  input logic core_ready,
  input logic [7:0] oldest_sequence,
  input logic tag_free_valid,
  input logic [TAG_WIDTH-1:0] free_tag,
  input logic line_free_valid,
  input logic [LINE_WIDTH-1:0] free_line,
  input logic append_ready,
  input logic axi_enable,
  input logic axi_arready
);

  logic allocate;
  logic [SLOT_WIDTH-1:0] alloc_first_slot;
  logic [SLOT_WIDTH-1:0] alloc_last_slot;
  logic alloc_packet_end;
  logic alloc_can_continue;

  rre_fetch_issue u_issue (
    .clk,
    .reset,
    .read_valid,
    .read_ready(),
    .read_request,
    .core_ready,
    .oldest_sequence,
    .tag_free_valid,
    .free_tag,
    .tag_allocate(),
    .line_free_valid,
    .free_line,
    .allocate,
    .alloc_first_slot,
    .alloc_last_slot,
    .alloc_empty(),
    .alloc_packet_start(),
    .alloc_packet_end,
    .alloc_packet_head(),
    .alloc_fetch_count(),
    .alloc_sequence(),
    .alloc_can_continue,
    .alloc_extra_beat(),
    .alloc_double_end(),
    .table_write_enable(),
    .table_write_data(),
    .append_valid(),
    .append_ready,
    .append_qp(),
    .append_tag(),
    .append_packet_end(),
    .append_head(),
    .axi_enable,
    .axi_arvalid(),
    .axi_arready,
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .idle()
  );

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // reset first
  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
  end

  // guarantees to the line allocator and the tag state
  always_comb begin
    if (!first_cycle && allocate) begin
      assert (line_free_valid);
      assert (!(alloc_can_continue && alloc_first_slot == alloc_last_slot) || !alloc_packet_end);
    end
  end

`ifdef ISSUE_LEMMAS
  // A packet after the first of a READ is never empty, and a prepared
  // fetch keeps the relation until it is allocated. State 0 is IDLE and
  // state 2 is ALLOCATE, because the enum constants of an instance cannot
  // be named from here.
  always_comb begin
    if (!first_cycle && u_issue.state != 2'd0) begin
      assert (u_issue.read_mtu >= 13'd256 && u_issue.read_mtu <= 13'd4096);
    end
    if (!first_cycle && u_issue.state != 2'd0 && !u_issue.read_first) begin
      assert (u_issue.new_packet ? u_issue.read_remaining != '0 : u_issue.packet_left != '0);
    end
    if (!first_cycle && u_issue.state == 2'd2) begin
      assert (u_issue.prepared_packet_end == ({4'd0, u_issue.prepared_bytes} == u_issue.prepared_length));
      assert (!(u_issue.prepared_can_continue && u_issue.prepared_first_slot == u_issue.prepared_last_slot)
        || !u_issue.prepared_packet_end);
    end
  end
`endif

endmodule
