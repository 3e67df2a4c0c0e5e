// Memory test controller

module rre_mbist (
  input logic clk,
  input logic reset,
  input logic start_async,
  input logic engine_idle,
  output logic test_hold,
  output logic engine_clear,
  output rre_pkg::bist_t bist,
  input logic [10:0] fail,
  output logic done,
  output logic [10:0] fail_frozen
);

  // Wait this long after arming, because requests taken just before the hold
  // reach engine_idle a few cycles late.
  localparam logic [8:0] SETTLE_CYCLES = 9'd8;
  // A read on the bus reaches the fail inputs here three cycles later.
  localparam logic [8:0] DRAIN_CYCLES = 9'd6;
  // The intake walk after engine_clear needs 256 cycles plus margin.
  localparam logic [8:0] HOLD_CYCLES = 9'd300;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_FINISH,
    STATE_HOLD
  } state_t;

  state_t state;
  logic start_synced;
  logic start_previous;
  logic start_rise;
  logic [8:0] count;
  logic [2:0] element;
  logic second_access;
  logic [7:0] address;
  logic descending;
  logic two_accesses;
  logic last_address;
  logic access_read;
  logic access_write;
  logic access_value;

  // The start synchronizer has no reset, so it follows the start bit through
  // rst_n and the edge detector below sees no false edge when reset ends.
  rre_sync u_start_sync (
    .clk(clk),
    .reset_n(1'b1),
    .data(start_async),
    .synced(start_synced)
  );

  // detect start edge, also during reset
  always_ff @(posedge clk) begin
    start_previous <= start_synced;
  end

  assign start_rise = start_synced && !start_previous;

  // decode March C- element
  assign descending = element >= 3'd3;
  assign two_accesses = element != 3'd0 && element != LAST_ELEMENT;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign access_read = two_accesses ? !second_access : element == LAST_ELEMENT;
  assign access_write = two_accesses ? second_access : element == 3'd0;
  assign access_value = access_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);

  // sequence the test
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      count <= '0;
      element <= '0;
      second_access <= 1'b0;
      address <= '0;
      test_hold <= 1'b0;
      engine_clear <= 1'b0;
      done <= 1'b0;
    end else begin
      engine_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start_rise) begin
            state <= STATE_SETTLE;
            count <= '0;
            test_hold <= 1'b1;
            done <= 1'b0;
          end
        end
        STATE_SETTLE: begin
          if (count != SETTLE_CYCLES)
            count <= count + 9'd1;
          else if (engine_idle) begin
            state <= STATE_RUN;
            element <= '0;
            second_access <= 1'b0;
            address <= '0;
          end
        end
        STATE_RUN: begin
          if (two_accesses && !second_access)
            second_access <= 1'b1;
          else begin
            second_access <= 1'b0;
            if (!last_address)
              address <= descending ? address - 8'd1 : address + 8'd1;
            else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= element >= 3'd2 ? 8'd255 : 8'd0;
            end else begin
              state <= STATE_DRAIN;
              count <= '0;
            end
          end
        end
        STATE_DRAIN: begin
          count <= count + 9'd1;
          if (count == DRAIN_CYCLES - 9'd1) begin
            state <= STATE_FINISH;
            // The fail bits are loaded here alone and never cleared. The
            // TAP copies them a few tck edges after done rises, and a
            // reset or a new test may clear done before that.
            fail_frozen <= fail;
          end
        end
        STATE_FINISH: begin
          state <= STATE_HOLD;
          count <= '0;
          engine_clear <= 1'b1;
        end
        STATE_HOLD: begin
          count <= count + 9'd1;
          if (count == HOLD_CYCLES) begin
            state <= STATE_IDLE;
            test_hold <= 1'b0;
            done <= 1'b1;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Drive the test bus from flip-flops, one cycle behind the sequence. Clear
  // is held during reset so that every collar starts without a fail.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist <= '0;
      bist.clear <= 1'b1;
    end else begin
      bist.active <= state == STATE_RUN || state == STATE_DRAIN;
      bist.clear <= state == STATE_IDLE && start_rise;
      bist.read <= state == STATE_RUN && access_read;
      bist.write <= state == STATE_RUN && access_write;
      bist.address <= address;
      bist.value <= access_value;
    end
  end

endmodule
