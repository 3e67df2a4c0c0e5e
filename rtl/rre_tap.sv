// Test access port

module rre_tap (
  input logic tck,
  input logic trst_n,
  input logic tms,
  input logic tdi,
  output logic tdo,
  output logic tdo_en,
  output logic mbist_start,
  input logic mbist_done,
  input logic [10:0] mbist_fail
);

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic select_control;
  logic select_status;
  logic bypass_shift;
  logic control_shift;
  logic [11:0] status_shift;
  logic done_synced;
  logic done_held;
  logic [10:0] fail_held;
  logic data_out;

  // synchronize done from clk
  rre_sync u_done_sync (
    .clk(tck),
    .reset_n(trst_n),
    .data(mbist_done),
    .synced(done_synced)
  );

  // Copy the fail bits on the edge after the synchronized done rises. The
  // clk domain may clear done before that edge, so the status reads this
  // copy with the delayed done that goes with it, never the live bits.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_held <= 1'b0;
      fail_held <= '0;
    end else begin
      done_held <= done_synced;
      if (done_synced && !done_held)
        fail_held <= mbist_fail;
    end
  end

  // follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // capture and shift instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      instruction_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // update instruction
  // IEEE 1149.1 updates on the falling edge of TCK in Update-IR, and resets
  // the instruction on the falling edge in Test-Logic-Reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_BYPASS;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_BYPASS;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // decode instruction
  assign select_control = instruction == IR_MBIST_CONTROL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // capture and shift data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
      control_shift <= 1'b0;
      status_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_control)
        control_shift <= mbist_start;
      else if (select_status)
        status_shift <= {fail_held & {11{done_held}}, done_held};
      else
        bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_control)
        control_shift <= tdi;
      else if (select_status)
        status_shift <= {tdi, status_shift[11:1]};
      else
        bypass_shift <= tdi;
    end
  end

  // update start bit on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_start <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      mbist_start <= 1'b0;
    else if (state == UPDATE_DR && select_control)
      mbist_start <= control_shift;
  end

  // select serial output
  always_comb begin
    if (state == SHIFT_IR)
      data_out = instruction_shift[0];
    else if (state == SHIFT_DR && select_control)
      data_out = control_shift;
    else if (state == SHIFT_DR && select_status)
      data_out = status_shift[0];
    else if (state == SHIFT_DR)
      data_out = bypass_shift;
    else
      data_out = 1'b0;
  end

  // TDO and its enable change on the falling edge; TDO is held low while the enable is off.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= data_out;
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
