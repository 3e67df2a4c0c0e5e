// Reset distribution

module rre_reset (
  input logic clk,
  input logic rst_n,
  output logic intake_reset,
  output logic core_reset,
  output logic rotator_reset,
  output logic segmenter_reset,
  output logic mbist_reset
);

  logic reset_n;

  // synchronize rst_n
  rre_reset_sync u_sync (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset_n(reset_n)
  );

  // local reset register per unit
  // Each of these is placed beside its unit, so the synchronized reset
  // crosses the strip in its own cycle before it fans out.
  always_ff @(posedge clk) begin
    intake_reset <= ~reset_n;
    core_reset <= ~reset_n;
    rotator_reset <= ~reset_n;
    segmenter_reset <= ~reset_n;
    mbist_reset <= ~reset_n;
  end

endmodule
