// 256x32 SRAM wrapper

module rre_sram_256x32 (
  input logic clk,
  input rre_pkg::bist_t bist,
  output logic bist_fail,
  input logic chip_enable,
  input logic write_enable,
  input logic [7:0] address,
  input logic [31:0] write_data,
  output logic [31:0] read_data
);

  rre_pkg::bist_t bist_local;
  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;
  logic [31:0] macro_data;
  logic compare_pending;
  logic compare_value;

  // Register the test bus at the collar, so that the route from the
  // controller ends in a flip-flop and every macro sees it one cycle later.
  always_ff @(posedge clk) begin
    bist_local <= bist;
  end

  // select macro inputs
  always_comb begin
    if (bist_local.active) begin
      macro_enable = bist_local.read || bist_local.write;
      macro_write = bist_local.write;
      macro_address = bist_local.address;
      macro_data = {32{bist_local.value}};
    end else begin
      macro_enable = chip_enable;
      macro_write = write_enable;
      macro_address = address;
      macro_data = write_data;
    end
  end

  fakeram7_256x32 u_macro (
    .rd_out(read_data),
    .addr_in(macro_address),
    .we_in(macro_write),
    .wd_in(macro_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

  // expect read data next cycle
  always_ff @(posedge clk) begin
    compare_pending <= bist_local.active && bist_local.read;
    compare_value <= bist_local.value;
  end

  // hold sticky fail
  always_ff @(posedge clk) begin
    if (bist_local.clear)
      bist_fail <= 1'b0;
    else if (compare_pending && read_data != {32{compare_value}})
      bist_fail <= 1'b1;
  end

endmodule
