// Request intake

module rre_intake
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic engine_clear,
  input logic test_hold,
  input logic request_enable,

  input logic req_valid,
  output logic req_ready,
  input logic [1:0] req_kind,
  input logic [127:0] req_data,

  output logic read_valid,
  input logic read_ready,
  output read_request_t read_request,
  output logic readback_valid,
  input logic readback_ready,
  output readback_t readback,
  output logic [7:0] credit_limit,

  input logic context_valid,
  output logic context_ready,
  input logic [7:0] context_qp,
  input logic context_last,
  output logic context_answer_valid,
  output header_context_t context_answer,

  input logic [7:0] tags_in_use,
  input logic core_idle,
  input logic host_error,
  input logic core_ready,
  output logic intake_idle,

  input bist_t bist,
  output logic bist_fail
);

  localparam int FIFO_DEPTH = 2;

  // request pin register
  logic pin_valid;
  logic [1:0] pin_kind;
  logic [127:0] pin_data;
  logic offered;
  logic ready_register;
  logic push;

  // request queue
  logic [1:0] fifo_kind [FIFO_DEPTH];
  logic [127:0] fifo_data [FIFO_DEPTH];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic pop;

  // request at the head
  logic [1:0] head_kind;
  logic [127:0] head_data;
  logic [7:0] head_qp;
  logic [7:0] head_register;
  logic [63:0] head_value;
  logic head_is_read;
  logic head_is_write;
  logic head_is_config_read;
  logic head_uses_memory;

  // request steps
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_WAIT,
    STEP_DECIDE
  } step_t;
  step_t step;
  logic issue;
  logic decide_done;
  logic request_read_pending;
  qp_context_t request_word;
  logic [63:0] readback_value;

  // global registers
  logic [7:0] discard_count;
  logic [7:0] host_error_count;

  // context port for the drain
  logic grant;
  logic grant_pending;
  logic last_hold;
  logic [7:0] grant_qp;
  logic writeback_pending;
  logic [7:0] writeback_qp;
  qp_context_t answer_word;
  logic [23:0] next_msn;
  qp_context_t writeback_word;

  // post-reset walk
  logic walk_active;
  logic [7:0] walk_index;

  // memory port
  logic memory_free;
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  // idle detection
  logic busy;
  logic busy_before;

  // capture the request at the pin
  always_ff @(posedge clk) begin
    pin_valid <= req_valid;
    pin_kind <= req_kind;
    pin_data <= req_data;
    offered <= req_ready;
  end

  assign push = pin_valid && offered;

  // queue requests in stream order
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_kind[write_pointer] <= pin_kind;
      fifo_data[write_pointer] <= pin_data;
    end
  end

  assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // Ready is registered, so a request can still arrive in the cycle after
  // it falls. Room is kept for that request and for the one in the pin
  // register.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= !walk_active && core_ready && !test_hold
        && ({1'b0, fifo_count_next} + {2'b0, ready_register} + 3'd1 <= 3'(FIFO_DEPTH));
    end
  end

  // drop ready at once when rst_n falls
  assign req_ready = ready_register && request_enable;

  // decode the head request
  assign head_kind = fifo_kind[read_pointer];
  assign head_data = fifo_data[read_pointer];
  assign head_qp = head_data[127:120];
  assign head_register = head_data[119:112];
  assign head_value = head_data[63:0];
  assign head_is_read = head_kind == REQ_READ;
  assign head_is_write = head_kind == REQ_CONFIG_WRITE;
  assign head_is_config_read = head_kind == REQ_CONFIG_READ;
  assign head_uses_memory = head_is_read || ((head_is_write || head_is_config_read) && head_register == REG_QP_CONTEXT);

  // step through one request at a time
  assign issue = (step == STEP_IDLE) && (fifo_count != '0) && (memory_free || !head_uses_memory);

  always_comb begin
    decide_done = 1'b0;
    if (step == STEP_DECIDE) begin
      if (head_is_read && request_word.enable) begin
        decide_done = !read_valid;
      end else if (head_is_config_read) begin
        decide_done = !readback_valid;
      end else begin
        decide_done = 1'b1;
      end
    end
  end

  assign pop = decide_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (issue) begin
            step <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          step <= STEP_DECIDE;
        end
        default: begin
          if (decide_done) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // register the context word first
  always_ff @(posedge clk) begin
    request_read_pending <= issue && head_uses_memory && !head_is_write;
    if (request_read_pending) begin
      request_word <= qp_context_t'(memory_read_data);
    end
  end

  // hand READs to fetch issue
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (decide_done && head_is_read && request_word.enable) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_done && head_is_read && request_word.enable) begin
      read_request <= {head_data, request_word.mtu_code};
    end
  end

  // count READs dropped on disabled QPs
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_count <= '0;
    end else if (decide_done && head_is_read && !request_word.enable && discard_count != 8'hff) begin
      discard_count <= discard_count + 8'd1;
    end
  end

  // count R beats that the host answered with SLVERR or DECERR
  always_ff @(posedge clk) begin
    if (reset) begin
      host_error_count <= '0;
    end else if (host_error && host_error_count != 8'hff) begin
      host_error_count <= host_error_count + 8'd1;
    end
  end

  // Write the credit limit, ignoring a limit of 0. At 0 nothing would be
  // sent, and a request ahead of the write that raises it can wait for a
  // sent packet, so the engine would stop for good.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_limit <= CREDIT_LIMIT_RESET;
    end else if (decide_done && head_is_write && head_register == REG_CREDIT_LIMIT && head_value[7:0] != 8'd0) begin
      credit_limit <= head_value[7:0];
    end
  end

  // answer configuration reads
  always_comb begin
    case (head_register)
      REG_QP_CONTEXT: readback_value = request_word;
      REG_CREDIT_LIMIT: readback_value = {56'b0, credit_limit};
      REG_STATUS: readback_value = {24'b0, host_error_count, discard_count, 7'b0, core_idle, tags_in_use, 8'(TAG_COUNT)};
      default: readback_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_valid <= 1'b0;
    end else if (decide_done && head_is_config_read) begin
      readback_valid <= 1'b1;
    end else if (readback_ready) begin
      readback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_done && head_is_config_read) begin
      readback <= '{qp: head_qp, register_number: head_register, value: readback_value};
    end
  end

  // grant the drain ahead of the queue
  // A LAST or ONLY packet reads the context and writes MSN plus one back
  // two cycles later, and the memory stays idle in between, so no other
  // access can come between the read and the write.
  assign context_ready = !walk_active && !last_hold && !writeback_pending;
  assign grant = context_valid && context_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_pending <= 1'b0;
      last_hold <= 1'b0;
      writeback_pending <= 1'b0;
      context_answer_valid <= 1'b0;
    end else begin
      grant_pending <= grant;
      last_hold <= grant && context_last;
      writeback_pending <= last_hold;
      context_answer_valid <= grant_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_qp <= context_qp;
    end
    writeback_qp <= grant_qp;
    if (grant_pending) begin
      answer_word <= qp_context_t'(memory_read_data);
    end
  end

  assign next_msn = answer_word.msn + 24'd1;
  assign context_answer = '{destination_qp: answer_word.destination_qp, msn: next_msn};

  always_comb begin
    writeback_word = answer_word;
    writeback_word.msn = next_msn;
  end

  // clear every context after reset and after a memory test
  always_ff @(posedge clk) begin
    if (reset || engine_clear) begin
      walk_active <= 1'b1;
      walk_index <= '0;
    end else if (walk_active) begin
      walk_index <= walk_index + 8'd1;
      if (walk_index == 8'hff) begin
        walk_active <= 1'b0;
      end
    end
  end

  // share the context memory
  assign memory_free = !walk_active && !grant && !last_hold && !writeback_pending;

  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = head_qp;
    memory_write_data = head_value;
    if (walk_active) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = walk_index;
      memory_write_data = '0;
    end else if (writeback_pending) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = writeback_qp;
      memory_write_data = writeback_word;
    end else if (grant) begin
      memory_enable = 1'b1;
      memory_address = context_qp;
    end else if (issue && head_uses_memory) begin
      memory_enable = 1'b1;
      memory_write = head_is_write;
    end
  end

  rre_sram_256x64 u_qp_context (
    .clk(clk),
    .bist(bist),
    .bist_fail(bist_fail),
    .chip_enable(memory_enable),
    .write_enable(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // report idle to the memory test
  assign busy = walk_active || ready_register || push || fifo_count != '0 || read_valid || readback_valid;

  always_ff @(posedge clk) begin
    busy_before <= busy;
    intake_idle <= !busy && !busy_before;
  end

  a_fifo_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !push || fifo_count != 2'(FIFO_DEPTH));

  a_one_access: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(issue && head_uses_memory && (grant || writeback_pending)));

endmodule
