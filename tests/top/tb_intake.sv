// Request intake bench

module tb_intake;
  import rre_pkg::*;

  typedef struct {
    logic [1:0] kind;
    logic [127:0] data;
  } request_t;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic engine_clear = 1'b0;
  logic test_hold = 1'b0;
  logic request_enable = 1'b1;
  longint cycle = 0;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [1:0] req_kind = '0;
  logic [127:0] req_data = '0;

  logic read_valid;
  logic read_ready = 1'b1;
  read_request_t read_request;
  logic readback_valid;
  logic readback_ready = 1'b1;
  readback_t readback;
  logic credit_limit_write;
  logic signed [8:0] credit_limit_delta;

  logic context_valid = 1'b0;
  logic context_ready;
  logic [7:0] context_qp = '0;
  logic context_last = 1'b0;
  logic context_answer_valid;
  header_context_t context_answer;

  logic [7:0] tags_in_use = 8'd42;
  logic core_idle = 1'b1;
  logic core_ready = 1'b1;
  logic intake_idle;
  logic bist_fail;

  // bench model
  logic [63:0] context_model [256];
  logic [7:0] credit_limit_model = CREDIT_LIMIT_RESET;
  int discard_model = 0;
  read_request_t expected_reads [$];
  readback_t expected_readbacks [$];
  logic signed [8:0] expected_deltas [$];
  header_context_t expected_answers [$];
  longint answer_due [$];
  int errors = 0;
  int checks = 0;
  int read_percent = 100;
  int readback_percent = 100;
  int gap_percent = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rre_intake u_intake (
    .clk(clk),
    .reset(reset),
    .engine_clear(engine_clear),
    .test_hold(test_hold),
    .request_enable(request_enable),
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
    .credit_limit_write(credit_limit_write),
    .credit_limit_delta(credit_limit_delta),
    .context_valid(context_valid),
    .context_ready(context_ready),
    .context_qp(context_qp),
    .context_last(context_last),
    .context_answer_valid(context_answer_valid),
    .context_answer(context_answer),
    .tags_in_use(tags_in_use),
    .core_idle(core_idle),
    .core_ready(core_ready),
    .intake_idle(intake_idle),
    .bist('0),
    .bist_fail(bist_fail)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("tb_intake: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // step to just after the next rising edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // apply every request to the model in stream order
  task automatic model_request(request_t request);
    logic [7:0] qp;
    logic [7:0] register_number;
    logic [63:0] value;
    qp = request.data[127:120];
    register_number = request.data[119:112];
    value = request.data[63:0];
    case (request.kind)
      REQ_READ: begin
        if (context_model[qp][0]) begin
          expected_reads.push_back({request.data, context_model[qp][3:1]});
        end else if (discard_model < 255) begin
          discard_model++;
        end
      end
      REQ_CONFIG_WRITE: begin
        if (register_number == REG_QP_CONTEXT) begin
          context_model[qp] = value;
        end else if (register_number == REG_CREDIT_LIMIT) begin
          expected_deltas.push_back(9'(value[7:0]) - 9'(credit_limit_model));
          credit_limit_model = value[7:0];
        end
      end
      REQ_CONFIG_READ: begin
        logic [63:0] result;
        case (register_number)
          REG_QP_CONTEXT: result = context_model[qp];
          REG_CREDIT_LIMIT: result = {56'b0, credit_limit_model};
          REG_STATUS: result = {32'b0, 8'(discard_model), 7'b0, core_idle, tags_in_use, 8'(TAG_COUNT)};
          default: result = '0;
        endcase
        expected_readbacks.push_back('{qp: qp, register_number: register_number, value: result});
      end
      default: begin
      end
    endcase
  endtask

  // send one request on the stream
  task automatic send(logic [1:0] kind, logic [127:0] data);
    while ($urandom_range(99) < gap_percent) begin
      next_cycle();
    end
    req_valid = 1'b1;
    req_kind = kind;
    req_data = data;
    @(negedge clk);
    while (!req_ready) begin
      @(negedge clk);
    end
    model_request('{kind: kind, data: data});
    next_cycle();
    req_valid = 1'b0;
    req_kind = 2'($urandom());
    req_data = {4{$urandom()}};
  endtask

  function automatic logic [127:0] config_data(logic [7:0] qp, logic [7:0] register_number, logic [63:0] value);
    return {qp, register_number, 48'($urandom()), value};
  endfunction

  task automatic write_context(logic [7:0] qp, logic [63:0] value);
    send(REQ_CONFIG_WRITE, config_data(qp, REG_QP_CONTEXT, value));
  endtask

  task automatic read_register(logic [7:0] qp, logic [7:0] register_number);
    send(REQ_CONFIG_READ, config_data(qp, register_number, {$urandom(), $urandom()}));
  endtask

  task automatic send_read(logic [7:0] qp);
    send(REQ_READ, {qp, 24'($urandom()), $urandom(), $urandom(), $urandom()});
  endtask

  // wait until every expected output has been seen
  task automatic settle();
    int wait_cycles;
    wait_cycles = 0;
    while ((expected_reads.size() != 0 || expected_readbacks.size() != 0 || expected_deltas.size() != 0
            || expected_answers.size() != 0) && wait_cycles < 2000) begin
      next_cycle();
      wait_cycles++;
    end
    repeat (32) next_cycle();
    check(expected_reads.size() == 0, $sformatf("%0d READs missing", expected_reads.size()));
    check(expected_readbacks.size() == 0, $sformatf("%0d read-backs missing", expected_readbacks.size()));
    check(expected_deltas.size() == 0, $sformatf("%0d credit limit writes missing", expected_deltas.size()));
    check(expected_answers.size() == 0, $sformatf("%0d context answers missing", expected_answers.size()));
  endtask

  // fetch issue and drain stand-ins
  always @(negedge clk) begin
    if (!reset) begin
      if (read_valid && read_ready) begin
        if (expected_reads.size() == 0) begin
          fail("unexpected READ");
        end else begin
          check(read_request == expected_reads.pop_front(), $sformatf("READ %h differs", read_request));
        end
      end
      if (readback_valid && readback_ready) begin
        if (expected_readbacks.size() == 0) begin
          fail("unexpected read-back");
        end else begin
          readback_t want;
          want = expected_readbacks.pop_front();
          check(readback == want, $sformatf("read-back %h, expected %h", readback, want));
        end
      end
      if (credit_limit_write) begin
        if (expected_deltas.size() == 0) begin
          fail("unexpected credit limit write");
        end else begin
          logic signed [8:0] want;
          want = expected_deltas.pop_front();
          check(credit_limit_delta == want, $sformatf("credit delta %0d, expected %0d", credit_limit_delta, want));
        end
      end
      if (context_answer_valid) begin
        if (expected_answers.size() == 0) begin
          fail("unexpected context answer");
        end else begin
          header_context_t want;
          longint due;
          want = expected_answers.pop_front();
          due = answer_due.pop_front();
          check(context_answer == want, $sformatf("context answer %h, expected %h", context_answer, want));
          check(cycle == due, $sformatf("context answer in cycle %0d, expected %0d", cycle, due));
        end
      end
    end
  end

  always @(posedge clk) begin
    read_ready <= $urandom_range(99) < read_percent;
    readback_ready <= $urandom_range(99) < readback_percent;
  end

  // ask for a context as the drain does, and model the MSN write-back
  task automatic drain_context(logic [7:0] qp, logic last, output int wait_cycles);
    context_valid = 1'b1;
    context_qp = qp;
    context_last = last;
    wait_cycles = 0;
    @(negedge clk);
    while (!context_ready) begin
      wait_cycles++;
      @(negedge clk);
    end
    expected_answers.push_back('{destination_qp: context_model[qp][51:28], msn: context_model[qp][27:4] + 24'd1});
    answer_due.push_back(cycle + 2);
    if (last) begin
      context_model[qp][27:4] = context_model[qp][27:4] + 24'd1;
    end
    next_cycle();
    context_valid = 1'b0;
  endtask

  // hold the request stream busy from a second process
  task automatic background_reads(int count);
    for (int n = 0; n < count; n++) begin
      send_read(8'($urandom_range(99)));
    end
  endtask

  initial begin
    int ready_cycle;
    int wait_cycles;
    int worst_wait;
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));
    for (int qp = 0; qp < 256; qp++) begin
      context_model[qp] = '0;
    end
    repeat (4) next_cycle();
    reset = 1'b0;

    // walk after reset
    ready_cycle = 0;
    while (!req_ready && ready_cycle < 1000) begin
      next_cycle();
      ready_cycle++;
    end
    $display("tb_intake: req_ready rose %0d cycles after reset", ready_cycle);
    check(ready_cycle >= 256 && ready_cycle <= 270, "walk length");

    // configuration write and read of contexts
    for (int n = 0; n < 64; n++) begin
      logic [7:0] qp;
      qp = 8'($urandom_range(199));
      write_context(qp, {$urandom(), $urandom()});
      read_register(qp, REG_QP_CONTEXT);
    end
    for (int qp = 0; qp < 200; qp += 7) begin
      read_register(8'(qp), REG_QP_CONTEXT);
    end
    settle();
    $display("tb_intake: context write and read done, %0d checks, %0d errors", checks, errors);

    // global registers
    read_register(8'd0, REG_CREDIT_LIMIT);
    send(REQ_CONFIG_WRITE, config_data(8'd9, REG_CREDIT_LIMIT, 64'd100));
    send(REQ_CONFIG_WRITE, config_data(8'd9, REG_CREDIT_LIMIT, 64'd10));
    send(REQ_CONFIG_WRITE, config_data(8'd9, REG_CREDIT_LIMIT, 64'hffff_ffff_ffff_ff00));
    send(REQ_CONFIG_WRITE, config_data(8'd9, REG_CREDIT_LIMIT, 64'd255));
    read_register(8'd0, REG_CREDIT_LIMIT);
    send(REQ_CONFIG_WRITE, config_data(8'd0, REG_STATUS, 64'hffff_ffff));
    send(REQ_CONFIG_WRITE, config_data(8'd0, 8'h77, 64'h1234));
    read_register(8'd3, REG_STATUS);
    read_register(8'd3, 8'h77);
    send(2'd3, {4{$urandom()}});
    settle();
    $display("tb_intake: global registers done, %0d checks, %0d errors", checks, errors);

    // READs on enabled and disabled QPs, and MTU from the context in stream order
    for (int n = 0; n < 300; n++) begin
      logic [7:0] qp;
      qp = 8'($urandom_range(15));
      if ($urandom_range(3) == 0) begin
        write_context(qp, {$urandom(), $urandom()});
      end
      send_read(qp);
      if (n % 50 == 0) begin
        read_register(8'd0, REG_STATUS);
      end
    end
    read_register(8'd0, REG_STATUS);
    settle();
    $display("tb_intake: READs done, %0d discarded, %0d checks, %0d errors", discard_model, checks, errors);

    // saturate the discard count
    write_context(8'd5, 64'd0);
    for (int n = 0; n < 260; n++) begin
      send_read(8'd5);
    end
    read_register(8'd0, REG_STATUS);
    settle();
    check(discard_model == 255, "discard count saturates");
    $display("tb_intake: discard count saturated, %0d checks, %0d errors", checks, errors);

    // context port: answers, MSN write-back and priority over the stream
    for (int qp = 200; qp < 256; qp++) begin
      write_context(8'(qp), {12'h0, 24'($urandom()), 24'($urandom()), 3'd1, 1'b1});
    end
    settle();
    gap_percent = 0;
    worst_wait = 0;
    fork
      background_reads(200);
      for (int n = 0; n < 300; n++) begin
        logic last;
        last = $urandom_range(1) == 1;
        drain_context(8'(200 + $urandom_range(55)), last, wait_cycles);
        if (wait_cycles > worst_wait) begin
          worst_wait = wait_cycles;
        end
        if ($urandom_range(3) == 0) begin
          next_cycle();
        end
      end
    join
    settle();
    for (int qp = 200; qp < 256; qp++) begin
      read_register(8'(qp), REG_QP_CONTEXT);
    end
    settle();
    $display("tb_intake: context port done, longest wait for a grant %0d cycles, %0d checks, %0d errors", worst_wait, checks, errors);
    check(worst_wait <= 2, "grant waits only for a write-back");

    // back-to-back grants
    begin
      longint start_cycle;
      start_cycle = cycle;
      for (int n = 0; n < 20; n++) begin
        drain_context(8'(200 + n), 1'b0, wait_cycles);
        context_valid = 1'b1;
      end
      context_valid = 1'b0;
      $display("tb_intake: 20 context reads took %0d cycles", cycle - start_cycle);
      check(cycle - start_cycle == 20, "one context read a cycle");
      settle();
    end

    // slow fetch issue and read-back: the queue fills and req_ready falls
    read_percent = 5;
    readback_percent = 5;
    for (int n = 0; n < 200; n++) begin
      if ($urandom_range(4) == 0) begin
        read_register(8'($urandom_range(199)), 8'($urandom_range(3)));
      end else if ($urandom_range(4) == 0) begin
        write_context(8'($urandom_range(199)), {$urandom(), $urandom()});
      end else begin
        send_read(8'($urandom_range(199)));
      end
    end
    read_percent = 100;
    readback_percent = 100;
    settle();
    $display("tb_intake: back-pressure done, %0d checks, %0d errors", checks, errors);

    // core_ready, test_hold and the port enable hold req_ready low
    core_ready = 1'b0;
    repeat (3) next_cycle();
    check(!req_ready, "req_ready low without core_ready");
    core_ready = 1'b1;
    test_hold = 1'b1;
    repeat (3) next_cycle();
    check(!req_ready, "req_ready low under test_hold");
    check(intake_idle, "intake idle under test_hold");
    test_hold = 1'b0;
    request_enable = 1'b0;
    repeat (3) next_cycle();
    check(!req_ready, "req_ready low while the port is in reset");
    request_enable = 1'b1;

    // the walk runs again after a memory test and after reset
    for (int pass = 0; pass < 2; pass++) begin
      for (int qp = 0; qp < 256; qp += 5) begin
        write_context(8'(qp), {$urandom(), $urandom()} | 64'h1);
      end
      settle();
      if (pass == 0) begin
        test_hold = 1'b1;
        next_cycle();
        engine_clear = 1'b1;
        next_cycle();
        engine_clear = 1'b0;
        repeat (10) next_cycle();
        test_hold = 1'b0;
      end else begin
        reset = 1'b1;
        repeat (16) next_cycle();
        reset = 1'b0;
        credit_limit_model = CREDIT_LIMIT_RESET;
        discard_model = 0;
      end
      ready_cycle = (pass == 0) ? 11 : 0;
      while (!req_ready && ready_cycle < 1000) begin
        next_cycle();
        ready_cycle++;
      end
      check(ready_cycle >= 256 && ready_cycle <= 270, $sformatf("walk took %0d cycles", ready_cycle));
      for (int qp = 0; qp < 256; qp++) begin
        context_model[qp] = '0;
      end
      for (int qp = 0; qp < 256; qp += 5) begin
        read_register(8'(qp), REG_QP_CONTEXT);
      end
      read_register(8'd0, REG_STATUS);
      read_register(8'd0, REG_CREDIT_LIMIT);
      settle();
      if (pass == 0) begin
        $display("tb_intake: walk after a memory test done, %0d checks, %0d errors", checks, errors);
      end else begin
        $display("tb_intake: walk after reset done, %0d checks, %0d errors", checks, errors);
      end
    end

    $display("tb_intake: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "tb_intake: FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "tb_intake: timeout");
  end

endmodule
