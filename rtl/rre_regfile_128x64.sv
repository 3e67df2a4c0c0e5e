// 128x64 register file wrapper

module rre_regfile_128x64 (
  input logic clk,
  input rre_pkg::bist_t bist,
  output logic bist_fail,
  input logic read_enable,
  input logic [6:0] read_address,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [6:0] write_address,
  input logic [63:0] write_data,
  input logic [63:0] write_mask
);

  rre_pkg::bist_t bist_local;
  logic test_in_range;
  logic macro_read;
  logic [6:0] macro_read_address;
  logic macro_write;
  logic [6:0] macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic compare_pending;
  logic compare_value;

  // Register the test bus at the collar, so that the route from the
  // controller ends in a flip-flop and every macro sees it one cycle later.
  always_ff @(posedge clk) begin
    bist_local <= bist;
  end

  // The test walks 256 addresses, so the upper half is skipped here.
  assign test_in_range = !bist_local.address[7];

  // select macro inputs
  always_comb begin
    if (bist_local.active) begin
      macro_read = bist_local.read && test_in_range;
      macro_read_address = bist_local.address[6:0];
      macro_write = bist_local.write && test_in_range;
      macro_write_address = bist_local.address[6:0];
      macro_write_data = {64{bist_local.value}};
      macro_write_mask = '1;
    end else begin
      macro_read = read_enable;
      macro_read_address = read_address;
      macro_write = write_enable;
      macro_write_address = write_address;
      macro_write_data = write_data;
      macro_write_mask = write_mask;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(macro_read_address),
    .ren_in(macro_read),
    .waddr_in(macro_write_address),
    .wen_in(macro_write),
    .wdata_in(macro_write_data),
    .wmask_in(macro_write_mask),
    .rdata_out(read_data)
  );

  // expect read data next cycle
  always_ff @(posedge clk) begin
    compare_pending <= bist_local.active && bist_local.read && test_in_range;
    compare_value <= bist_local.value;
  end

  // hold sticky fail
  always_ff @(posedge clk) begin
    if (bist_local.clear)
      bist_fail <= 1'b0;
    else if (compare_pending && read_data != {64{compare_value}})
      bist_fail <= 1'b1;
  end

endmodule
