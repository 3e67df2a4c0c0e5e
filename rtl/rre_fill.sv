// Read data fill

module rre_fill
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // AXI read data
  input logic axi_enable,
  input logic axi_rvalid,
  output logic axi_rready,
  input logic [6:0] axi_rid,
  input logic [BEAT_WIDTH-1:0] axi_rdata,
  // OKAY and EXOKAY differ only in bit 0, which is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [1:0] axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  // The beats of a fetch are counted, so the last-beat flag is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // fetch issue and tag state
  input logic alloc_valid,
  input logic [TAG_WIDTH-1:0] alloc_tag,
  input logic [LINE_WIDTH-1:0] alloc_line,
  input logic [SLOT_WIDTH-1:0] alloc_first_slot,
  input logic [SLOT_WIDTH-1:0] alloc_last_slot,
  input logic [LINE_COUNT-1:0][SLOT_WIDTH-1:0] line_last_slot,
  output logic [TAG_COUNT-1:0] tag_release,
  output logic error_valid,
  output logic error_last,
  output logic [LINE_WIDTH-1:0] error_tag,

  // bank write buffers
  output logic [BANK_COUNT-1:0] push_valid,
  output logic [LINE_WIDTH-1:0] push_tag,
  output logic push_row,
  output logic [BEAT_WIDTH-1:0] push_data,
  input logic [BANK_COUNT-1:0][2:0] bank_next
);

  logic accept;
  logic rready_q;
  logic beat_valid;
  logic [TAG_WIDTH-1:0] beat_tag;
  logic beat_bad;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic data_clk;
  logic [TAG_SPACE-1:0][SLOT_WIDTH-1:0] next_slot;
  logic [TAG_SPACE-1:0][LINE_WIDTH-1:0] tag_line;
  logic [SLOT_WIDTH-1:0] slot;
  logic [LINE_WIDTH-1:0] line;
  logic last_beat;
  logic [SLOT_WIDTH-1:0] slot_after;
  logic [1:0] bank;
  logic room;
  logic rready_next;

  assign axi_rready = rready_q && axi_enable;
  assign accept = axi_rvalid && axi_rready;

  // R pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  rre_clock_gate u_data_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_tag <= axi_rid;
    beat_bad <= axi_rresp[1];
    beat_data <= axi_rdata;
  end

  // Each tag keeps the slot of its next beat rather than a beat count,
  // and the line that fetch issue gave its fetch. The fetch's last slot
  // is read from the line state, since the line stays in use until the
  // drain has read every beat of the fetch.
  assign slot = next_slot[beat_tag];
  assign line = tag_line[beat_tag];
  assign last_beat = slot == line_last_slot[line];

  // Tag numbers past the last tag read slot 0 of line 0, so that the read stays inside the array.
  for (genvar tag = TAG_COUNT; tag < TAG_SPACE; tag++) begin : g_unused_tag
    assign next_slot[tag] = '0;
    assign tag_line[tag] = '0;
  end

  assign slot_after = slot + 1'b1;

  for (genvar tag = 0; tag < TAG_COUNT; tag++) begin : g_tag
    logic allocated;
    logic slot_clk;
    logic alloc_clk;
    logic [SLOT_WIDTH-1:0] tag_slot;
    logic [LINE_WIDTH-1:0] tag_line_number;

    assign allocated = alloc_valid && alloc_tag == TAG_WIDTH'(tag);

    rre_clock_gate u_slot_gate (
      .clk(clk),
      .enable(allocated || (beat_valid && beat_tag == TAG_WIDTH'(tag))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    rre_clock_gate u_alloc_gate (
      .clk(clk),
      .enable(allocated),
      .test_enable(scan_en),
      .gated_clk(alloc_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_slot <= allocated ? alloc_first_slot : slot_after;
    end

    always_ff @(posedge alloc_clk) begin
      tag_line_number <= alloc_line;
    end

    assign next_slot[tag] = tag_slot;
    assign tag_line[tag] = tag_line_number;
  end

  // Free the tag with the last beat of its fetch. The beat already holds
  // its line, so a new fetch on the same tag can change the map at once.
  always_comb begin
    tag_release = '0;
    for (int tag = 0; tag < TAG_COUNT; tag++) begin
      tag_release[tag] = beat_valid && last_beat && beat_tag == TAG_WIDTH'(tag);
    end
  end

  // Offset the bank by the line, so that the same slot of fetches in
  // consecutive lines, which the host often returns back to back, falls
  // in different banks.
  assign bank = slot[1:0] + line[1:0];

  // hand the beat to its bank
  always_comb begin
    push_valid = '0;
    push_valid[bank] = beat_valid;
  end

  assign push_tag = line;
  assign push_row = slot[2];
  assign push_data = beat_data;
  assign error_valid = beat_valid && beat_bad;
  assign error_last = last_beat;
  assign error_tag = line;

  // The ready register lags by a cycle, so it falls after a handshake in
  // which a bank would hold more than two beats. The drain's back-off
  // keeps every bank at two beats or fewer, so it stays high.
  always_comb begin
    room = 1'b1;
    for (int index = 0; index < BANK_COUNT; index++) begin
      if (bank_next[index] > 3'd2) begin
        room = 1'b0;
      end
    end
  end

  assign rready_next = room || !accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= rready_next;
    end
  end

endmodule
