// Memory test and TAP testbench

module test_units;

  import rre_pkg::*;
  import rre_fault_pkg::*;

  localparam int MARCH_ACCESSES = 2560;
  localparam int HOLD_CYCLES = 300;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0101;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reset_n;
  logic reset;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  logic engine_idle = 1'b1;
  logic test_hold;
  logic engine_clear;
  bist_t bist;
  logic [10:0] fail;
  logic done;
  logic [10:0] fail_frozen;
  logic mbist_start;

  int errors = 0;
  int passed = 0;
  int failed = 0;
  int test_errors = 0;
  string test_name = "";
  longint unsigned cycle = 0;

  // clocks
  always begin
    clk = 1'b1;
    #0.471;
    clk = 1'b0;
    #0.472;
  end

  always begin
    tck = 1'b0;
    #20;
    tck = 1'b1;
    #20;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // report a failed check
  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // units under test
  rre_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset_n(reset_n)
  );

  assign reset = !reset_n;

  rre_mbist u_mbist (
    .clk(clk),
    .reset(reset),
    .start_async(mbist_start),
    .engine_idle(engine_idle),
    .test_hold(test_hold),
    .engine_clear(engine_clear),
    .bist(bist),
    .fail(fail),
    .done(done),
    .fail_frozen(fail_frozen)
  );

  rre_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .mbist_start(mbist_start),
    .mbist_done(done),
    .mbist_fail(fail_frozen)
  );

  // functional inputs of the memories
  bit noise = 1'b0;
  logic rob_enable [8];
  logic rob_write [8];
  logic [7:0] rob_address [8];
  logic [127:0] rob_write_data [8];
  logic [127:0] rob_read_data [8];
  logic tag_read;
  logic [6:0] tag_read_address;
  logic [63:0] tag_read_data;
  logic tag_write;
  logic [6:0] tag_write_address;
  logic [63:0] tag_write_data;
  logic [63:0] tag_write_mask;
  logic context_enable;
  logic context_write;
  logic [7:0] context_address;
  logic [63:0] context_write_data;
  logic [63:0] context_read_data;
  logic lists_enable;
  logic lists_write;
  logic [7:0] lists_address;
  logic [31:0] lists_write_data;
  logic [31:0] lists_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : u_rob_bank
    rre_sram_256x128 u_lo (
      .clk(clk),
      .bist(bist),
      .bist_fail(fail[2 * bank]),
      .chip_enable(rob_enable[2 * bank]),
      .write_enable(rob_write[2 * bank]),
      .address(rob_address[2 * bank]),
      .write_data(rob_write_data[2 * bank]),
      .read_data(rob_read_data[2 * bank])
    );

    rre_sram_256x128 u_hi (
      .clk(clk),
      .bist(bist),
      .bist_fail(fail[2 * bank + 1]),
      .chip_enable(rob_enable[2 * bank + 1]),
      .write_enable(rob_write[2 * bank + 1]),
      .address(rob_address[2 * bank + 1]),
      .write_data(rob_write_data[2 * bank + 1]),
      .read_data(rob_read_data[2 * bank + 1])
    );
  end

  rre_regfile_128x64 u_tag_table (
    .clk(clk),
    .bist(bist),
    .bist_fail(fail[8]),
    .read_enable(tag_read),
    .read_address(tag_read_address),
    .read_data(tag_read_data),
    .write_enable(tag_write),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask)
  );

  rre_sram_256x64 u_qp_context (
    .clk(clk),
    .bist(bist),
    .bist_fail(fail[9]),
    .chip_enable(context_enable),
    .write_enable(context_write),
    .address(context_address),
    .write_data(context_write_data),
    .read_data(context_read_data)
  );

  rre_sram_256x32 u_qp_lists (
    .clk(clk),
    .bist(bist),
    .bist_fail(fail[10]),
    .chip_enable(lists_enable),
    .write_enable(lists_write),
    .address(lists_address),
    .write_data(lists_write_data),
    .read_data(lists_read_data)
  );

  // Drive random functional accesses while noise is on, to show that the
  // collars ignore them during the test.
  always @(negedge clk) begin
    if (noise) begin
      for (int index = 0; index < 8; index++) begin
        rob_enable[index] = 1'($urandom);
        rob_write[index] = 1'($urandom);
        rob_address[index] = 8'($urandom);
        rob_write_data[index] = {$urandom, $urandom, $urandom, $urandom};
      end
      tag_read = 1'($urandom);
      tag_read_address = 7'($urandom);
      tag_write = 1'($urandom);
      tag_write_address = 7'($urandom);
      tag_write_data = {$urandom, $urandom};
      tag_write_mask = {$urandom, $urandom};
      context_enable = 1'($urandom);
      context_write = 1'($urandom);
      context_address = 8'($urandom);
      context_write_data = {$urandom, $urandom};
      lists_enable = 1'($urandom);
      lists_write = 1'($urandom);
      lists_address = 8'($urandom);
      lists_write_data = $urandom;
    end
  end

  // clock gate
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  int gated_edges = 0;

  rre_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  // March C- reference
  function automatic void march_access(input int index, output bit read, output bit value, output logic [7:0] address);
    int element;
    int offset;
    int position;
    bit second;
    if (index < 256) begin
      element = 0;
      offset = index;
    end else if (index < 2304) begin
      element = 1 + (index - 256) / 512;
      offset = (index - 256) % 512;
    end else begin
      element = 5;
      offset = index - 2304;
    end
    if (element == 0 || element == 5) begin
      position = offset;
      second = 1'b0;
    end else begin
      position = offset / 2;
      second = offset[0];
    end
    address = element >= 3 ? 8'(255 - position) : 8'(position);
    read = (element == 5) || (element != 0 && !second);
    if (read)
      value = element == 2 || element == 4;
    else
      value = element == 1 || element == 3;
  endfunction

  // check the test bus
  int access_index = 0;
  int last_element_start = -1;
  logic [10:0] fail_at_last_element;
  bit expected_read;
  bit expected_value;
  logic [7:0] expected_address;

  always @(posedge clk) begin
    if (reset || bist.clear) begin
      access_index <= 0;
      last_element_start <= -1;
    end else if (bist.active && (bist.read || bist.write)) begin
      march_access(access_index, expected_read, expected_value, expected_address);
      check(access_index < MARCH_ACCESSES, "more test accesses than March C- has");
      check(!(bist.read && bist.write), "read and write in one cycle");
      check(bist.read == expected_read, $sformatf("access %0d read %b, expected %b", access_index, bist.read, expected_read));
      check(bist.value == expected_value, $sformatf("access %0d value %b, expected %b", access_index, bist.value, expected_value));
      check(bist.address == expected_address, $sformatf("access %0d address %0d, expected %0d", access_index, bist.address, expected_address));
      if (access_index == 2312) begin
        last_element_start <= int'(cycle);
        fail_at_last_element <= fail;
      end
      access_index <= access_index + 1;
    end else if (access_index > 0 && access_index < MARCH_ACCESSES) begin
      check(1'b0, $sformatf("gap in the test after access %0d", access_index));
      access_index <= MARCH_ACCESSES;
    end
    if (!test_hold && !reset)
      check(!bist.active, "test bus active without test_hold");
  end

  // check the end of a test
  logic done_previous = 1'b0;
  logic [10:0] fail_frozen_previous = '0;
  logic test_hold_previous = 1'b0;
  logic engine_clear_previous = 1'b0;
  longint unsigned clear_cycle = 0;
  int clear_pulses = 0;
  int tests_finished = 0;

  always @(posedge clk) begin
    done_previous <= done;
    fail_frozen_previous <= fail_frozen;
    test_hold_previous <= test_hold;
    engine_clear_previous <= engine_clear;
    if (!reset) begin
      if (done && done_previous)
        check(fail_frozen == fail_frozen_previous, "fail bits moved while done is high");
      if (done && !done_previous) begin
        check(fail_frozen == fail_frozen_previous, "fail bits changed in the cycle done rose");
        check(access_index == MARCH_ACCESSES, $sformatf("done after %0d of %0d accesses", access_index, MARCH_ACCESSES));
        tests_finished <= tests_finished + 1;
      end
      if (engine_clear) begin
        check(!engine_clear_previous, "engine_clear longer than one cycle");
        check(test_hold, "engine_clear without test_hold");
        clear_cycle <= cycle;
        clear_pulses <= clear_pulses + 1;
      end
      if (test_hold_previous && !test_hold) begin
        check(cycle - clear_cycle == HOLD_CYCLES + 1, $sformatf("test_hold fell %0d cycles after engine_clear", cycle - clear_cycle));
        check(done, "done did not rise as test_hold fell");
      end
      if (done && !done_previous)
        check(test_hold_previous && !test_hold, "done rose before the hold ended");
    end
  end

  // check TDO changes on falling edges
  always @(tdo) begin
    if (trst_n && $realtime > 0)
      check(!tck, "tdo changed while tck is high");
  end

  // follow the TAP controller from TMS, as IEEE 1149.1 draws it
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  function automatic int tap_next(input int state, input logic tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  int tap_state = TAP_RESET;
  int enabled_edges = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TAP_RESET;
    else
      tap_state <= tap_next(tap_state, tms);
  end

  // check tdo_en after every falling edge against the state it follows
  always @(negedge tck) begin
    #1;
    if (trst_n && $realtime > 1) begin
      check(tdo_en === (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR),
            $sformatf("tdo_en %b in TAP state %0d", tdo_en, tap_state));
      check(tdo_en === 1'b1 || tdo === 1'b0, "tdo not low while tdo_en is low");
      if (tdo_en === 1'b1)
        enabled_edges++;
    end
  end

  always @(tdo_en) begin
    if (trst_n && $realtime > 0)
      check(!tck, "tdo_en changed while tck is high");
  end

  // check the instruction and the start bit update on falling edges
  always @(u_tap.instruction or u_tap.mbist_start) begin
    if (trst_n && $realtime > 0)
      check(!tck, "instruction or start bit updated while tck is high");
  end

  // TAP access, driven after the falling edge and sampled on the rising one
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic tap_reset();
    logic unused;
    @(negedge tck);
    for (int step = 0; step < 5; step++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    @(negedge tck);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Shift a data register, optionally through Pause-DR halfway.
  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out, input bit pause = 1'b0);
    logic unused;
    @(negedge tck);
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1 || (pause && bit_index == length / 2 - 1), data_in[bit_index], data_out[bit_index]);
      if (pause && bit_index == length / 2 - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_write_control(input logic value);
    logic [3:0] captured;
    logic [31:0] unused;
    tap_shift_ir(IR_MBIST_CONTROL, captured);
    tap_shift_dr(1, {31'd0, value}, unused);
  endtask

  task automatic tap_read_control(output logic value);
    logic [3:0] captured;
    logic [31:0] data_out;
    tap_shift_ir(IR_MBIST_CONTROL, captured);
    tap_shift_dr(1, 32'd0, data_out);
    value = data_out[0];
  endtask

  task automatic tap_read_status(output logic [11:0] status);
    logic [3:0] captured;
    logic [31:0] data_out;
    tap_shift_ir(IR_MBIST_STATUS, captured);
    tap_shift_dr(12, 32'd0, data_out, 1'b1);
    status = data_out[11:0];
  endtask

  // start a test with a rising start bit
  task automatic tap_start_test();
    tap_write_control(1'b0);
    tap_write_control(1'b1);
  endtask

  // poll MBIST_STATUS until done
  task automatic wait_status_done(output logic [11:0] status);
    status = '0;
    for (int poll = 0; poll < 40; poll++) begin
      tap_read_status(status);
      if (status[0])
        break;
      #1000;
    end
    check(status[0] == 1'b1, "status never showed done");
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic clk_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
    $display("test %s: running", name);
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      passed++;
      $display("test %s: passed", test_name);
    end else begin
      failed++;
      $display("test %s: failed with %0d errors", test_name, errors - test_errors);
    end
  endtask

  // run a test through the TAP and compare the status it reads
  task automatic run_mbist(input logic [10:0] expected_fail);
    logic [11:0] status;
    int finished;
    finished = tests_finished;
    tap_start_test();
    wait_status_done(status);
    check(status == {expected_fail, 1'b1}, $sformatf("status %03h, expected %03h", status, {expected_fail, 1'b1}));
    check(fail_frozen == expected_fail, $sformatf("fail_frozen %03h, expected %03h", fail_frozen, expected_fail));
    check(tests_finished == finished + 1, "test did not finish exactly once");
    wait (!test_hold);
    wait_clk(4);
  endtask

  task automatic clear_fault();
    fault_memory = FAULT_NONE;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1'b0;
    fault_skip_reads = 0;
    fault_instance = "";
  endtask

  // tests
  task automatic test_resets();
    logic [3:0] captured;
    logic [11:0] status;
    logic unused;
    realtime fall_time;
    begin_test("resets");
    check(tdo === 1'b0, "tdo not low in TAP reset");
    check(mbist_start === 1'b0, "start bit not low in TAP reset");
    check(reset_n === 1'b0, "reset synchronizer released during rst_n");
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(reset_n === 1'b0, "reset released after one edge");
    @(posedge clk);
    #0.1;
    check(reset_n === 1'b1, "reset not released after two edges");
    #0.2;
    rst_n = 1'b0;
    fall_time = $realtime;
    #0.01;
    check(reset_n === 1'b0 && $realtime - fall_time < 0.1, "reset not asserted at once");
    wait_clk(16);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(4);
    check(!test_hold && !done, "controller outputs not clear after reset");
    check(!bist.active && !bist.read && !bist.write, "test bus active after reset");
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_shift_ir(IR_BYPASS, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b, expected 0001", captured));
    tap_read_status(status);
    check(status == '0, $sformatf("status %03h after reset, expected 0", status));
    end_test();
  endtask

  task automatic test_tap_bypass();
    logic [3:0] captured;
    logic [31:0] pattern;
    logic [31:0] data_out;
    begin_test("tap_bypass");
    pattern = 32'h0000_b5a6;
    tap_reset();
    tap_shift_dr(17, pattern, data_out);
    check(data_out[16:0] == {pattern[15:0], 1'b0}, $sformatf("after Test-Logic-Reset DR gave %05h, expected %05h", data_out[16:0], {pattern[15:0], 1'b0}));
    tap_shift_ir(IR_BYPASS, captured);
    check(captured == 4'b0001, "IR capture not 0001");
    tap_shift_dr(17, pattern, data_out);
    check(data_out[16:0] == {pattern[15:0], 1'b0}, "BYPASS is not one cycle of delay");
    tap_shift_ir(IR_UNUSED, captured);
    tap_shift_dr(17, pattern, data_out);
    check(data_out[16:0] == {pattern[15:0], 1'b0}, "unused code does not select BYPASS");
    check(tdo === 1'b0, "tdo not low outside the shift states");
    end_test();
  endtask

  // tdo_en covers exactly the bits of each scan, drops in Pause-DR, and
  // falls at once with trst_n
  task automatic test_tap_output_enable();
    logic [3:0] captured;
    logic [31:0] data_out;
    logic unused;
    int edges;
    begin_test("tap_output_enable");
    tap_reset();
    check(tdo_en === 1'b0, "tdo_en high in Run-Test/Idle");
    edges = enabled_edges;
    tap_shift_ir(IR_BYPASS, captured);
    check(enabled_edges - edges == 4, $sformatf("tdo_en high on %0d falling edges of a 4-bit IR scan", enabled_edges - edges));
    edges = enabled_edges;
    tap_shift_dr(17, 32'h0001_6b5a, data_out);
    check(enabled_edges - edges == 17, $sformatf("tdo_en high on %0d falling edges of a 17-bit DR scan", enabled_edges - edges));
    check(data_out[16:0] == {16'h6b5a, 1'b0}, "BYPASS scan with tdo_en gave wrong data");
    edges = enabled_edges;
    tap_shift_dr(12, 32'h0000_0a5c, data_out, 1'b1);
    check(enabled_edges - edges == 12, $sformatf("tdo_en high on %0d falling edges of a paused 12-bit DR scan", enabled_edges - edges));

    // trst_n in the middle of a scan
    @(negedge tck);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    check(tdo_en === 1'b1, "tdo_en low in Shift-DR");
    #5;
    trst_n = 1'b0;
    #1;
    check(tdo_en === 1'b0 && tdo === 1'b0, "trst_n did not clear tdo_en and tdo at once");
    #80;
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    check(tdo_en === 1'b0, "tdo_en high after trst_n");
    end_test();
  endtask

  task automatic test_tap_control();
    logic value;
    int finished;
    begin_test("tap_control");
    finished = tests_finished;
    tap_write_control(1'b1);
    check(mbist_start === 1'b1, "start bit not set by Update-DR");
    wait_clk(6);
    check(test_hold, "rising start bit did not arm a test");
    tap_read_control(value);
    check(value === 1'b1, "start bit does not read back as 1");
    tap_reset();
    check(mbist_start === 1'b0, "Test-Logic-Reset did not clear the start bit");
    tap_read_control(value);
    check(value === 1'b0, "start bit does not read back as 0");
    wait (!test_hold);
    wait_clk(20);
    check(!test_hold && tests_finished == finished + 1, "falling start bit armed another test");
    end_test();
  endtask

  task automatic test_memories();
    logic [127:0] rob_words [16];
    logic [7:0] addresses [16];
    logic [63:0] word;
    begin_test("memories");
    for (int index = 0; index < 8; index++) begin
      rob_enable[index] = 1'b0;
      rob_write[index] = 1'b0;
    end
    tag_read = 1'b0;
    tag_write = 1'b0;
    context_enable = 1'b0;
    lists_enable = 1'b0;
    for (int index = 0; index < 16; index++) begin
      addresses[index] = 8'(index * 17 + 3);
      rob_words[index] = {$urandom, $urandom, $urandom, $urandom};
    end

    // write every macro
    for (int index = 0; index < 16; index++) begin
      @(negedge clk);
      for (int memory = 0; memory < 8; memory++) begin
        rob_enable[memory] = 1'b1;
        rob_write[memory] = 1'b1;
        rob_address[memory] = addresses[index];
        rob_write_data[memory] = rob_words[index] ^ {16{8'(memory)}};
      end
      context_enable = 1'b1;
      context_write = 1'b1;
      context_address = addresses[index];
      context_write_data = rob_words[index][63:0];
      lists_enable = 1'b1;
      lists_write = 1'b1;
      lists_address = addresses[index];
      lists_write_data = rob_words[index][31:0];
      tag_write = 1'b1;
      tag_write_address = addresses[index][6:0];
      tag_write_data = rob_words[index][127:64];
      tag_write_mask = '1;
    end

    // read back one cycle after each read
    for (int index = 0; index < 17; index++) begin
      @(negedge clk);
      if (index > 0) begin
        for (int memory = 0; memory < 8; memory++)
          check(rob_read_data[memory] == (rob_words[index - 1] ^ {16{8'(memory)}}), $sformatf("ROB macro %0d word %0d", memory, index - 1));
        check(context_read_data == rob_words[index - 1][63:0], $sformatf("QP context word %0d", index - 1));
        check(lists_read_data == rob_words[index - 1][31:0], $sformatf("fetch list word %0d", index - 1));
        check(tag_read_data == rob_words[index - 1][127:64], $sformatf("tag table word %0d", index - 1));
      end
      tag_write = 1'b0;
      for (int memory = 0; memory < 8; memory++) begin
        rob_enable[memory] = index < 16;
        rob_write[memory] = 1'b0;
        rob_address[memory] = addresses[index % 16];
      end
      context_enable = index < 16;
      context_write = 1'b0;
      context_address = addresses[index % 16];
      lists_enable = index < 16;
      lists_write = 1'b0;
      lists_address = addresses[index % 16];
      tag_read = index < 16;
      tag_read_address = addresses[index % 16][6:0];
    end

    // write only masked bits
    @(negedge clk);
    tag_read = 1'b0;
    tag_write = 1'b1;
    tag_write_address = 7'd9;
    tag_write_data = '1;
    tag_write_mask = '1;
    @(negedge clk);
    tag_write_data = '0;
    tag_write_mask = 64'h0000_ffff_0000_ff00;
    @(negedge clk);
    tag_write = 1'b0;
    tag_read = 1'b1;
    tag_read_address = 7'd9;
    @(negedge clk);
    tag_read = 1'b0;
    word = tag_read_data;
    check(word == 64'hffff_0000_ffff_00ff, $sformatf("masked write gave %016h", word));
    end_test();
  endtask

  task automatic test_mbist_clean();
    int start_cycle;
    int pulses;
    begin_test("mbist_clean");
    pulses = clear_pulses;
    engine_idle = 1'b0;
    noise = 1'b1;
    tap_start_test();
    start_cycle = int'(cycle);
    wait_clk(6);
    check(test_hold, "test_hold not high soon after the start bit rose");
    wait_clk(200);
    check(test_hold && access_index == 0, "test began while the engine was busy");
    engine_idle = 1'b1;
    run_mbist_wait(11'd0);
    check(clear_pulses == pulses + 1, $sformatf("%0d engine_clear pulses, expected 1", clear_pulses - pulses));
    check(int'(cycle) - start_cycle > MARCH_ACCESSES + 200, "test too short");
    noise = 1'b0;
    end_test();
  endtask

  // finish a test that is already started
  task automatic run_mbist_wait(input logic [10:0] expected_fail);
    logic [11:0] status;
    wait_status_done(status);
    check(status == {expected_fail, 1'b1}, $sformatf("status %03h, expected %03h", status, {expected_fail, 1'b1}));
    wait (!test_hold);
    wait_clk(4);
  endtask

  task automatic test_mbist_faults();
    begin_test("mbist_faults");
    noise = 1'b1;
    clear_fault();
    fault_memory = FAULT_SRAM_256X128;
    fault_address = 200;
    fault_bit = 100;
    run_mbist(11'h0ff);
    fault_instance = "u_rob_bank[2].u_hi";
    fault_value = 1'b1;
    run_mbist(11'h020);
    clear_fault();
    fault_memory = FAULT_REGFILE_128X64;
    fault_address = 77;
    fault_bit = 63;
    run_mbist(11'h100);
    clear_fault();
    fault_memory = FAULT_SRAM_256X64;
    fault_address = 255;
    fault_bit = 0;
    fault_value = 1'b1;
    run_mbist(11'h200);
    clear_fault();
    fault_memory = FAULT_SRAM_256X32;
    fault_address = 128;
    fault_bit = 31;
    run_mbist(11'h400);
    clear_fault();
    run_mbist(11'h000);
    noise = 1'b0;
    end_test();
  endtask

  // A fault that only the last element sees must still be frozen.
  task automatic test_mbist_last_element();
    begin_test("mbist_last_element");
    clear_fault();
    fault_memory = FAULT_REGFILE_128X64;
    fault_address = 3;
    fault_bit = 17;
    fault_value = 1'b1;
    fault_skip_reads = 4;
    run_mbist(11'h100);
    check(last_element_start >= 0 && fail_at_last_element == '0, "tag table failed before the last element");
    clear_fault();
    fault_memory = FAULT_SRAM_256X32;
    fault_address = 0;
    fault_bit = 5;
    fault_value = 1'b1;
    fault_skip_reads = 4;
    run_mbist(11'h400);
    check(fail_at_last_element == '0, "fetch lists failed before the last element");
    clear_fault();
    end_test();
  endtask

  task automatic test_trst_alone();
    logic value;
    logic [3:0] captured;
    logic [31:0] data_out;
    logic unused;
    int finished;
    begin_test("trst_alone");
    finished = tests_finished;
    tap_start_test();
    wait (access_index > 500);
    @(negedge tck);
    trst_n = 1'b0;
    #80;
    check(mbist_start === 1'b0 && tdo === 1'b0, "trst_n did not clear the TAP");
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_shift_dr(17, 32'h1_2345, data_out);
    check(data_out[16:0] == {16'h2345, 1'b0}, "TAP not in BYPASS after trst_n");
    check(test_hold && bist.active, "test stopped by trst_n");
    wait (!test_hold);
    wait_clk(2);
    check(tests_finished == finished + 1 && fail_frozen == '0, "test did not finish after trst_n");
    tap_read_control(value);
    check(value === 1'b0, "start bit survived trst_n");
    tap_shift_ir(IR_BYPASS, captured);
    run_mbist_wait(11'h000);
    end_test();
  endtask

  task automatic test_rst_alone();
    logic value;
    logic [11:0] status;
    int finished;
    begin_test("rst_alone");
    fault_memory = FAULT_SRAM_256X64;
    fault_address = 9;
    fault_bit = 9;
    run_mbist(11'h200);
    clear_fault();
    clk_reset(16);
    tap_read_status(status);
    check(status == '0, $sformatf("status %03h after rst_n, expected 0", status));
    tap_read_control(value);
    check(value === 1'b1, "rst_n changed the TAP start bit");
    finished = tests_finished;
    wait_clk(400);
    check(!test_hold && tests_finished == finished, "a start bit held through rst_n started a test");

    // reset in the middle of a test
    tap_start_test();
    wait (access_index > 1000);
    clk_reset(16);
    check(!test_hold && !bist.active && !done, "rst_n did not abort the test");
    wait_clk(400);
    check(!test_hold && tests_finished == finished, "test restarted after rst_n");

    // start bit set while rst_n is low
    tap_write_control(1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    tap_write_control(1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(400);
    check(!test_hold, "start bit set during rst_n started a test");
    run_mbist(11'h000);
    end_test();
  endtask

  task automatic test_clock_gate();
    int count;
    begin_test("clock_gate");
    @(negedge clk);
    count = gated_edges;
    wait_clk(20);
    check(gated_edges == count, "gated clock ran while disabled");
    @(negedge clk);
    gate_enable = 1'b1;
    count = gated_edges;
    wait_clk(20);
    #0.1;
    check(gated_edges == count + 20, $sformatf("%0d gated edges in 20 cycles", gated_edges - count));
    @(negedge clk);
    gate_enable = 1'b0;
    gate_test_enable = 1'b1;
    count = gated_edges;
    wait_clk(20);
    #0.1;
    check(gated_edges == count + 20, "test_enable did not open the gate");
    @(negedge clk);
    gate_test_enable = 1'b0;
    count = gated_edges;
    repeat (10) begin
      @(posedge clk);
      #0.1;
      gate_enable = 1'b1;
      #0.2;
      gate_enable = 1'b0;
    end
    check(gated_edges == count && gated_clk == 1'b0, "enable pulse in the high phase leaked through");
    end_test();
  endtask

  initial begin
    $display("test_units: starting");

    // Assert both resets with an edge, so the asynchronous resets act in
    // four-state simulation too.
    rst_n = 1'b0;
    trst_n = 1'b0;
    clear_fault();
    for (int index = 0; index < 8; index++) begin
      rob_enable[index] = 1'b0;
      rob_write[index] = 1'b0;
    end
    tag_read = 1'b0;
    tag_write = 1'b0;
    context_enable = 1'b0;
    lists_enable = 1'b0;
    wait_clk(16);
    test_resets();
    test_tap_bypass();
    test_tap_output_enable();
    test_tap_control();
    test_memories();
    test_mbist_clean();
    test_mbist_faults();
    test_mbist_last_element();
    test_trst_alone();
    test_rst_alone();
    test_clock_gate();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "test_units: %0d checks failed", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "test_units: watchdog expired in test %s", test_name);
  end

endmodule
