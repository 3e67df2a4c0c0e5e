// Request rate of the intake

module tb_intake_rate;
  import rre_pkg::*;

  localparam int PHASE_CYCLES = 600;

  // The intake serves one request every three cycles, so its queue must
  // take requests at that rate.
  localparam real LEAST_RATE = 0.33;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic req_valid;
  logic req_ready;
  logic [1:0] req_kind;
  logic [127:0] req_data;
  logic read_valid;
  logic read_ready;
  read_request_t read_request;
  logic readback_valid;
  logic readback_ready;
  readback_t readback;
  logic [7:0] credit_limit;
  logic context_valid;
  logic context_ready;
  logic context_answer_valid;
  header_context_t context_answer;
  logic intake_idle;
  logic bist_fail;
  bist_t bist;
  int cycle = 0;
  int taken = 0;
  int reads_out = 0;
  int grant_period = 0;
  int since_read = 3;
  int failures = 0;

  always #0.5 clk = ~clk;

  rre_intake dut (
    .clk(clk),
    .reset(reset),
    .engine_clear(1'b0),
    .test_hold(1'b0),
    .request_enable(1'b1),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_kind(req_kind),
    .req_data(req_data),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_request(read_request),
    .readback_valid(readback_valid),
    .readback_ready(readback_ready),
    .readback(readback),
    .credit_limit(credit_limit),
    .context_valid(context_valid),
    .context_ready(context_ready),
    .context_qp(8'd5),
    .context_last(1'b1),
    .context_answer_valid(context_answer_valid),
    .context_answer(context_answer),
    .tags_in_use(8'd0),
    .core_idle(1'b1),
    .core_ready(1'b1),
    .intake_idle(intake_idle),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // count handshakes; fetch issue takes a READ at most every third cycle
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (req_valid && req_ready) begin
      taken <= taken + 1;
    end
    if (read_valid && read_ready) begin
      reads_out <= reads_out + 1;
      since_read <= 1;
    end else if (since_read < 3) begin
      since_read <= since_read + 1;
    end
  end

  assign read_ready = since_read >= 3;
  assign readback_ready = 1'b1;

  // the drain's context lookups, one every grant_period cycles
  assign context_valid = grant_period != 0 && cycle % grant_period == 0;

  // offer one kind of request in every cycle and check the rate taken
  task automatic measure(input string name, input logic [1:0] kind, input logic [127:0] data,
                         input int period, input real least);
    int start_taken;
    real rate;
    grant_period = period;
    req_kind = kind;
    req_data = data;
    req_valid = 1'b1;
    repeat (50) @(posedge clk);
    start_taken = taken;
    repeat (PHASE_CYCLES) @(posedge clk);
    rate = real'(taken - start_taken) / PHASE_CYCLES;
    if (rate < least) begin
      $display("intake rate: FAIL %s, %0.4f requests a cycle, at least %0.2f", name, rate, least);
      failures++;
    end else begin
      $display("intake rate: %s, %0.4f requests a cycle", name, rate);
    end
    req_valid = 1'b0;
    grant_period = 0;
    repeat (40) @(posedge clk);
  endtask

  initial begin
    bist = '0;
    req_valid = 1'b0;
    req_kind = '0;
    req_data = '0;
    repeat (4) @(posedge clk);
    reset = 1'b0;

    // wait for the walk after reset
    $display("intake rate: waiting for req_ready after reset");
    while (!req_ready) begin
      @(posedge clk);
    end

    measure("configuration writes", REQ_CONFIG_WRITE, {8'd5, REG_CREDIT_LIMIT, 48'd0, 64'd64}, 0, LEAST_RATE);

    // enable QP 5
    req_valid = 1'b1;
    req_kind = REQ_CONFIG_WRITE;
    req_data = {8'd5, REG_QP_CONTEXT, 48'd0, 64'h3};
    @(posedge clk);
    while (!req_ready) begin
      @(posedge clk);
    end
    @(posedge clk);
    req_valid = 1'b0;
    repeat (20) @(posedge clk);

    measure("READs", REQ_READ, {8'd5, 24'd0, 64'h1000, 32'd32}, 0, LEAST_RATE);
    if (reads_out == 0) begin
      $display("intake rate: FAIL no READ reached fetch issue");
      failures++;
    end

    // A context lookup by the drain takes the memory from a READ, so the
    // rate falls to a lookup's share; the depth must not lower it further.
    measure("READs beside a context lookup every 8 cycles", REQ_READ, {8'd5, 24'd0, 64'h1000, 32'd32}, 8, 0.25);

    if (failures == 0) begin
      $display("intake rate: PASS");
    end else begin
      $display("intake rate: FAIL, %0d checks missed", failures);
    end
    $finish;
  end
endmodule
