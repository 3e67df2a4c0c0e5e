// 128x64 register file macro model

module fakeregfile_128x64 (
  input logic rclk,
  input logic wclk,
  input logic [6:0] raddr_in,
  input logic ren_in,
  input logic [6:0] waddr_in,
  input logic wen_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import rre_fault_pkg::*;

  localparam int KIND = FAULT_REGFILE_128X64;

  logic [63:0] memory [128];
  logic [63:0] fault_mask;
  logic fault_hit;
  int fault_reads;
  string instance_name;

  initial instance_name = $sformatf("%m");

  // write masked bits
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // count reads of the faulty word
  always_ff @(posedge rclk) begin
    if (!fault_kind_selected(KIND))
      fault_reads <= 0;
    else if (ren_in && int'(raddr_in) == fault_address)
      fault_reads <= fault_reads + 1;
  end

  // select stuck bit
  always_comb begin
    fault_mask = '0;
    fault_mask[fault_bit[5:0]] = 1'b1;
    fault_hit = 1'b0;
    if (fault_kind_selected(KIND) && int'(raddr_in) == fault_address && fault_reads >= fault_skip_reads)
      fault_hit = fault_instance_selected(instance_name);
  end

  // A read of the word written in the same cycle returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in && fault_hit)
      rdata_out <= (memory[raddr_in] & ~fault_mask) | ({64{fault_value}} & fault_mask);
    else if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
