// Reorder buffer

module rre_rob
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // fill
  input logic [BANK_COUNT-1:0] push_valid,
  input logic [LINE_WIDTH-1:0] push_tag,
  input logic push_row,
  input logic [BEAT_WIDTH-1:0] push_data,
  output logic [BANK_COUNT-1:0][2:0] bank_next,
  output logic [BANK_COUNT-1:0] bank_busy,
  output logic [BANK_COUNT-1:0] bank_waiting,
  output logic [BANK_COUNT-1:0] written_valid,
  output logic [BANK_COUNT-1:0][LINE_WIDTH-1:0] written_tag,
  output logic [BANK_COUNT-1:0] written_row,

  // drain
  input logic read_valid,
  input logic [1:0] read_bank,
  input logic [ROW_WIDTH-1:0] read_row,
  output logic [BEAT_WIDTH-1:0] west_data,
  output logic [BEAT_WIDTH-1:0] east_data,

  input bist_t bist,
  output logic [7:0] bist_fail
);

  logic [BANK_COUNT-1:0][BEAT_WIDTH-1:0] read_data;
  logic request_valid;
  logic [1:0] request_bank;
  logic [ROW_WIDTH-1:0] request_row;
  logic west_read;
  logic east_read;
  logic west_from_bank0;
  logic east_from_bank3;
  logic west_clk;
  logic east_clk;

  rre_rob_bank u_rob_bank0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(push_valid[0]),
    .push_tag(push_tag),
    .push_row(push_row),
    .push_data(push_data),
    .count_next(bank_next[0]),
    .read_valid(request_valid && request_bank == 2'd0),
    .read_row(request_row),
    .read_data(read_data[0]),
    .written_valid(written_valid[0]),
    .written_tag(written_tag[0]),
    .written_row(written_row[0]),
    .bist(bist),
    .bist_fail(bist_fail[1:0])
  );

  rre_rob_bank u_rob_bank1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(push_valid[1]),
    .push_tag(push_tag),
    .push_row(push_row),
    .push_data(push_data),
    .count_next(bank_next[1]),
    .read_valid(request_valid && request_bank == 2'd1),
    .read_row(request_row),
    .read_data(read_data[1]),
    .written_valid(written_valid[1]),
    .written_tag(written_tag[1]),
    .written_row(written_row[1]),
    .bist(bist),
    .bist_fail(bist_fail[3:2])
  );

  rre_rob_bank u_rob_bank2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(push_valid[2]),
    .push_tag(push_tag),
    .push_row(push_row),
    .push_data(push_data),
    .count_next(bank_next[2]),
    .read_valid(request_valid && request_bank == 2'd2),
    .read_row(request_row),
    .read_data(read_data[2]),
    .written_valid(written_valid[2]),
    .written_tag(written_tag[2]),
    .written_row(written_row[2]),
    .bist(bist),
    .bist_fail(bist_fail[5:4])
  );

  rre_rob_bank u_rob_bank3 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(push_valid[3]),
    .push_tag(push_tag),
    .push_row(push_row),
    .push_data(push_data),
    .count_next(bank_next[3]),
    .read_valid(request_valid && request_bank == 2'd3),
    .read_row(request_row),
    .read_data(read_data[3]),
    .written_valid(written_valid[3]),
    .written_tag(written_tag[3]),
    .written_row(written_row[3]),
    .bist(bist),
    .bist_fail(bist_fail[7:6])
  );

  // The drain leaves a bank alone while its write buffer holds two
  // beats or more, or one beat when the drain read the bank in the cycle
  // before, so that a run of fills into one bank drains before
  // axi_rready has to fall.
  always_ff @(posedge clk) begin
    for (int index = 0; index < BANK_COUNT; index++) begin
      bank_busy[index] <= bank_next[index] >= 3'd2;
      bank_waiting[index] <= bank_next[index] != '0;
    end
  end

  // The drain's read is registered here before it reaches the banks, so
  // that the bank arbitration and the valid bits do not wait for the
  // drain's decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= read_bank;
    request_row <= read_row;
  end

  // remember which bank each side read
  always_ff @(posedge clk) begin
    if (reset) begin
      west_read <= 1'b0;
      east_read <= 1'b0;
    end else begin
      west_read <= request_valid && !request_bank[1];
      east_read <= request_valid && request_bank[1];
    end
  end

  always_ff @(posedge clk) begin
    west_from_bank0 <= request_bank == 2'd0;
    east_from_bank3 <= request_bank == 2'd3;
  end

  // Bank 0 merges into bank 1's channel and bank 3 into bank 2's, so one
  // drain bus crosses each half of the strip.
  rre_clock_gate u_west_gate (
    .clk(clk),
    .enable(west_read),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  rre_clock_gate u_east_gate (
    .clk(clk),
    .enable(east_read),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= west_from_bank0 ? read_data[0] : read_data[1];
  end

  always_ff @(posedge east_clk) begin
    east_data <= east_from_bank3 ? read_data[3] : read_data[2];
  end

endmodule
