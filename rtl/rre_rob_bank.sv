// Reorder buffer bank

module rre_rob_bank
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // write buffer
  input logic push_valid,
  input logic [LINE_WIDTH-1:0] push_tag,
  input logic push_row,
  input logic [BEAT_WIDTH-1:0] push_data,
  output logic [2:0] count_next,

  // drain read, which wins over the buffer
  input logic read_valid,
  input logic [ROW_WIDTH-1:0] read_row,
  output logic [BEAT_WIDTH-1:0] read_data,

  // beat written to the memory
  output logic written_valid,
  output logic [LINE_WIDTH-1:0] written_tag,
  output logic written_row,

  input bist_t bist,
  output logic [1:0] bist_fail
);

  // The drain's back-off keeps at most two beats in the buffer, as the
  // buffer model proves, so two entries serve. A full buffer takes a
  // beat in the cycle in which it writes one.
  localparam int DEPTH = 2;

  logic [LINE_WIDTH-1:0] entry_tag [DEPTH];
  logic entry_row [DEPTH];
  logic [BEAT_WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic write_index;
  logic read_index;
  logic [2:0] count;
  logic write_now;
  logic chip_enable;
  logic [ROW_WIDTH-1:0] address;
  logic [BEAT_WIDTH-1:0] write_data;

  // buffer pointers
  assign write_now = (count != '0) && !read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (write_now) begin
        read_index <= read_index + 1'b1;
      end
      count <= count_next;
    end
  end

  assign count_next = count + {2'd0, push_valid} - {2'd0, write_now};

  // buffer entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    rre_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push_valid && write_index == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [BEAT_WIDTH-1:0] data;
    logic [LINE_WIDTH-1:0] tag;
    logic row;

    // The entry holds the beat inverted. The kit's scan flip-flop has QN
    // only, so the fill's R register then drives the entry without an
    // inverter, and the entry's QN gives the true beat to the memory.
    always_ff @(posedge entry_clk[entry]) begin
      data <= ~push_data;
      tag <= push_tag;
      row <= push_row;
    end

    assign entry_data[entry] = data;
    assign entry_tag[entry] = tag;
    assign entry_row[entry] = row;
  end

  // memory port
  assign chip_enable = read_valid || write_now;
  assign address = read_valid ? read_row : {entry_tag[read_index], entry_row[read_index]};
  assign write_data = ~entry_data[read_index];

  rre_sram_256x128 u_lo (
    .clk(clk),
    .bist(bist),
    .bist_fail(bist_fail[0]),
    .chip_enable(chip_enable),
    .write_enable(write_now),
    .address(address),
    .write_data(write_data[127:0]),
    .read_data(read_data[127:0])
  );

  rre_sram_256x128 u_hi (
    .clk(clk),
    .bist(bist),
    .bist_fail(bist_fail[1]),
    .chip_enable(chip_enable),
    .write_enable(write_now),
    .address(address),
    .write_data(write_data[255:128]),
    .read_data(read_data[255:128])
  );

  assign written_valid = write_now;
  assign written_tag = entry_tag[read_index];
  assign written_row = entry_row[read_index];

  a_buffer_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    count_next <= 3'(DEPTH));

  a_read_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !read_valid || count <= 3'd1);

endmodule
