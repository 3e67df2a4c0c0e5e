// Reset from an unknown state

module reset_x;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;
  localparam real CLK_NS = 0.943;
  localparam real TCK_NS = 40.0;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;

  wire req_ready;
  wire axi_arvalid;
  wire axi_rready;
  wire rsp_valid;
  wire rsp_sop;
  wire rsp_eop;
  wire tdo;
  wire tdo_en;

  // Every input but the clocks and resets stays at 0, and tms at 1 keeps the TAP in
  // Test-Logic-Reset.
  rre dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_kind(2'b00),
    .req_data(128'h0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid(7'h00),
    .axi_rdata(256'h0),
    .axi_rresp(2'b00),
    .axi_rlast(1'b0),
    .rsp_valid(rsp_valid),
    .rsp_sop(rsp_sop),
    .rsp_eop(rsp_eop),
    .rsp_credit(1'b0)
  );

  // clk at 1.06 GHz and tck at 25 MHz
  always #(CLK_NS / 2.0) clk = ~clk;
  always #(TCK_NS / 2.0) tck = ~tck;

  // trst_n low for two tck cycles
  bit tap_released = 1'b0;
  initial begin : tap_reset
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_released = 1'b1;
    $display("reset x: trst_n released at %.1f ns", $realtime);
  end

  // record the first unknown sample of each output
  int unknown[string];
  string first_seen[string];
  task automatic sample(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_seen[name] = $sformatf("%b in cycle %0d", value, cycle);
      end
      unknown[name]++;
    end
  endtask

  initial begin : run
    int ready_cycle;
    int faults;
    ready_cycle = -1;
    faults = 0;

    // rst_n low for 16 clk cycles from the start
    $display("reset x: every register unknown, rst_n low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset x: rst_n released at %.1f ns", $realtime);

    // sample every control output on each falling clk edge
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample("req_ready", req_ready, cycle);
      sample("axi_arvalid", axi_arvalid, cycle);
      sample("axi_rready", axi_rready, cycle);
      sample("rsp_valid", rsp_valid, cycle);
      sample("rsp_sop", rsp_sop, cycle);
      sample("rsp_eop", rsp_eop, cycle);
      if (tap_released) begin
        sample("tdo", tdo, cycle);
        sample("tdo_en", tdo_en, cycle);
      end
      if (req_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle;
      if (ready_cycle >= 0 && req_ready !== 1'b1 && !unknown.exists("req_ready_fell")) begin
        unknown["req_ready_fell"] = 1;
        first_seen["req_ready_fell"] = $sformatf("%b in cycle %0d", req_ready, cycle);
      end
      if (cycle % 200 == 0)
        $display("reset x: %0d cycles after rst_n checked", cycle);
    end

    // report each output
    foreach (unknown[name]) begin
      $display("reset x: FAIL %s is %s, %0d samples in all", name, first_seen[name], unknown[name]);
      faults++;
    end
    if (!tap_released) begin
      $display("reset x: FAIL trst_n was never released");
      faults++;
    end
    if (ready_cycle < 0) begin
      $display("reset x: FAIL req_ready never rose in %0d cycles", CHECK_CYCLES);
      faults++;
    end else begin
      $display("reset x: req_ready rose %0d cycles after rst_n", ready_cycle);
    end
    if (faults == 0) begin
      $display("reset x: 8 control outputs known for %0d cycles", CHECK_CYCLES);
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
