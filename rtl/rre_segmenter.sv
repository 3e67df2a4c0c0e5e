// Response segmenter

module rre_segmenter
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic response_enable,

  input logic beat_valid,
  input logic [BEAT_WIDTH-1:0] beat_data,
  input logic beat_start,
  input logic beat_end,
  input logic beat_error,
  input response_header_t header,

  input logic context_answer_valid,
  input header_context_t context_answer,

  output logic rsp_valid,
  output logic [BEAT_WIDTH-1:0] rsp_data,
  output logic rsp_sop,
  output logic rsp_eop,
  output logic [4:0] rsp_empty,
  output logic [2:0] rsp_kind,
  output logic [23:0] rsp_qp,
  output logic [23:0] rsp_psn,
  output logic [23:0] rsp_msn,
  output logic [12:0] rsp_length,
  output logic [7:0] rsp_syndrome,
  output logic rsp_error,
  input logic rsp_credit,
  output logic credit_return
);

  localparam int ANSWER_DEPTH = 4;

  // context answers in grant order, each with MSN plus one
  header_context_t answer_entry [ANSWER_DEPTH];
  logic [1:0] answer_write;
  logic [1:0] answer_read;
  logic [2:0] answer_count;
  header_context_t answer_head;
  logic readback;
  logic answer_pop;

  // response pin registers
  logic valid_register;
  logic credit_register;
  logic data_clk;

  assign readback = header.kind == RSP_READBACK;
  assign answer_pop = beat_valid && beat_start && !readback;
  assign answer_head = answer_entry[answer_read];

  // queue the context answers
  always_ff @(posedge clk) begin
    if (context_answer_valid) begin
      answer_entry[answer_write] <= context_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_write <= '0;
      answer_read <= '0;
      answer_count <= '0;
    end else begin
      if (context_answer_valid) begin
        answer_write <= answer_write + 2'd1;
      end
      if (answer_pop) begin
        answer_read <= answer_read + 2'd1;
      end
      answer_count <= answer_count + {2'b0, context_answer_valid} - {2'b0, answer_pop};
    end
  end

  // load the header fields at the first beat
  always_ff @(posedge clk) begin
    if (beat_valid && beat_start) begin
      rsp_kind <= header.kind;
      rsp_psn <= header.psn;
      rsp_length <= header.length;
      if (readback) begin
        rsp_qp <= {16'b0, header.qp};
        rsp_msn <= '0;
      end else begin
        rsp_qp <= answer_head.destination_qp;
        rsp_msn <= answer_head.msn;
      end
    end
  end

  // load the beat flags
  // The flags are reset so that no control output at the port is unknown
  // after rst_n, even while rsp_valid is low.
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_sop <= 1'b0;
      rsp_eop <= 1'b0;
      rsp_error <= 1'b0;
    end else if (beat_valid) begin
      rsp_sop <= beat_start;
      rsp_eop <= beat_end;
      rsp_error <= beat_end && beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (beat_end) begin
        rsp_empty <= 5'd0 - header.length[4:0];
      end else begin
        rsp_empty <= '0;
      end
    end
  end

  // load the payload
  rre_clock_gate u_data_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= beat_data;
  end

  // gate valid and credit with the port reset
  // The port group's synchronizer asserts at once, so rsp_valid falls and
  // rsp_credit is ignored from the cycle in which rst_n falls, a few
  // cycles before the local reset arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_register <= 1'b0;
    end else begin
      valid_register <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_register <= rsp_credit;
  end

  assign rsp_valid = valid_register && response_enable;
  assign credit_return = credit_register && response_enable;
  assign rsp_syndrome = 8'h00;

  a_answer_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !answer_pop || answer_count != '0);

  a_answer_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !context_answer_valid || answer_count != 3'(ANSWER_DEPTH) || answer_pop);

endmodule
