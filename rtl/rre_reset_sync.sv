// Reset synchronizer

module rre_reset_sync (
  input logic clk,
  input logic reset_n_async,
  output logic reset_n
);

  logic first_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      first_stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_n <= first_stage;
    end
  end

endmodule
