// Scan shift testbench

module scan_shift;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam logic [7:0] MARKER = 8'b1110_1000;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rre dut (
    .clk(clk),
    .rst_n(1'b1),
    .tck(1'b0),
    .trst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5.0 clk = ~clk;

  int length[CHAINS];
  bit inverted[CHAINS];
  int cycles;
  logic observed[CHAINS][];

  // 0011 repeated, with a marker at a place of its own on each chain
  function automatic logic pattern(int chain, int cycle);
    int start = 32 + 16 * chain;
    if (cycle >= start && cycle < start + 8)
      return MARKER[7 - (cycle - start)];
    return cycle[1];
  endfunction

  // cycles after which every later bit matches, or -1
  function automatic int delay_seen(int chain, bit polarity);
    for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++)
        match = observed[chain][cycle] === (pattern(chain, cycle - delay) ^ polarity);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin : run
    int longest;
    int faults;
    longest = 0;
    faults = 0;

    // chain lengths and inversions from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("scan shift: FAIL no length or inversion given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      inverted[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;
    foreach (observed[chain])
      observed[chain] = new[cycles];
    $display("scan shift: %0d cycles at 100 MHz through %0d chains", cycles, CHAINS);

    // shift the pattern in and record scan_out before each edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 1000 == 999)
        $display("scan shift: %0d cycles shifted", cycle + 1);
    end

    // compare each chain with its length and inversion
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        if (observed[chain][cycle] !== (pattern(chain, cycle - length[chain]) ^ inverted[chain]))
          errors++;
      if (errors == 0) begin
        $display("scan shift: chain %0d length %0d, %s, pattern seen after %0d cycles", chain,
                 length[chain], inverted[chain] ? "inverting" : "not inverting", length[chain]);
      end else begin
        int plain;
        int flipped;
        plain = delay_seen(chain, 1'b0);
        flipped = delay_seen(chain, 1'b1);
        $display("scan shift: FAIL chain %0d expected after %0d cycles %s, %0d of %0d bits differ", chain,
                 length[chain], inverted[chain] ? "inverted" : "not inverted", errors,
                 cycles - length[chain]);
        if (plain >= 0)
          $display("scan shift:   pattern seen after %0d cycles, not inverted", plain);
        else if (flipped >= 0)
          $display("scan shift:   pattern seen after %0d cycles, inverted", flipped);
        else
          $display("scan shift:   pattern never seen whole at scan_out[%0d]", chain);
        faults++;
      end
    end
    if (faults == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
