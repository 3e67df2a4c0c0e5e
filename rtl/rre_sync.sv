// Two-stage synchronizer

module rre_sync (
  input logic clk,
  input logic reset_n,
  input logic data,
  output logic synced
);

  logic first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      first_stage <= data;
      synced <= first_stage;
    end
  end

endmodule
