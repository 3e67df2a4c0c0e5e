// 256x32 SRAM macro model

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [31:0] wd_in,
  input logic clk,
  input logic ce_in
);

  import rre_fault_pkg::*;

  localparam int KIND = FAULT_SRAM_256X32;

  logic [31:0] memory [256];
  logic [31:0] fault_mask;
  logic fault_hit;
  int fault_reads;
  string instance_name;

  initial instance_name = $sformatf("%m");

  // write whole word
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // count reads of the faulty word
  always_ff @(posedge clk) begin
    if (!fault_kind_selected(KIND))
      fault_reads <= 0;
    else if (ce_in && !we_in && int'(addr_in) == fault_address)
      fault_reads <= fault_reads + 1;
  end

  // select stuck bit
  always_comb begin
    fault_mask = '0;
    fault_mask[fault_bit[4:0]] = 1'b1;
    fault_hit = 1'b0;
    if (fault_kind_selected(KIND) && int'(addr_in) == fault_address && fault_reads >= fault_skip_reads)
      fault_hit = fault_instance_selected(instance_name);
  end

  // Drive unknown data after a write or an idle cycle, as the macro gives no read data then.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in && fault_hit)
      rd_out <= (memory[addr_in] & ~fault_mask) | ({32{fault_value}} & fault_mask);
    else if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
