// Pinios-RRE top

module rre
  import rre_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input logic tck,
  input logic trst_n,
  input logic tms,
  input logic tdi,
  output logic tdo,
  output logic tdo_en,

  input logic req_valid,
  output logic req_ready,
  input logic [1:0] req_kind,
  input logic [127:0] req_data,

  output logic axi_arvalid,
  input logic axi_arready,
  output logic [6:0] axi_arid,
  output logic [63:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input logic axi_rvalid,
  output logic axi_rready,
  input logic [6:0] axi_rid,
  input logic [255:0] axi_rdata,
  input logic [1:0] axi_rresp,
  input logic axi_rlast,

  output logic rsp_valid,
  output logic [255:0] rsp_data,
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
  input logic rsp_credit
);

  // local resets
  logic intake_reset;
  logic core_reset;
  logic rotator_reset;
  logic segmenter_reset;
  logic mbist_reset;

  // port group enables
  logic request_enable;
  logic axi_enable;
  logic response_enable;

  // intake to core
  logic read_valid;
  logic read_ready;
  read_request_t read_request;
  logic readback_valid;
  logic readback_ready;
  readback_t readback;
  logic [7:0] credit_limit;
  logic credit_return;
  logic context_valid;
  logic context_ready;
  logic [7:0] context_qp;
  logic context_last;
  logic context_answer_valid;
  header_context_t context_answer;
  logic [7:0] tags_in_use;
  logic core_idle;
  logic host_error;
  logic core_ready;
  logic intake_idle;

  // core to rotator
  logic beat_valid;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic beat_start;
  logic beat_end;
  logic beat_error;
  logic beat_flush;
  packet_header_t header;

  // rotator to segmenter
  logic packet_valid;
  logic [BEAT_WIDTH-1:0] packet_data;
  logic packet_start;
  logic packet_end;
  logic packet_error;
  response_header_t packet_header;

  // memory test
  logic test_hold;
  logic engine_clear;
  bist_t bist;
  logic intake_fail;
  logic [9:0] core_fail;
  logic [MEMORY_COUNT-1:0] memory_fail;
  logic mbist_done;
  logic [MEMORY_COUNT-1:0] mbist_fail;
  logic mbist_start;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset distribution
  rre_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .intake_reset(intake_reset),
    .core_reset(core_reset),
    .rotator_reset(rotator_reset),
    .segmenter_reset(segmenter_reset),
    .mbist_reset(mbist_reset)
  );

  rre_reset_sync u_request_reset_sync (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset_n(request_enable)
  );

  rre_reset_sync u_axi_reset_sync (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset_n(axi_enable)
  );

  rre_reset_sync u_response_reset_sync (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset_n(response_enable)
  );

  // request intake
  rre_intake u_intake (
    .clk(clk),
    .reset(intake_reset),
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
    .credit_limit(credit_limit),
    .context_valid(context_valid),
    .context_ready(context_ready),
    .context_qp(context_qp),
    .context_last(context_last),
    .context_answer_valid(context_answer_valid),
    .context_answer(context_answer),
    .tags_in_use(tags_in_use),
    .core_idle(core_idle),
    .host_error(host_error),
    .core_ready(core_ready),
    .intake_idle(intake_idle),
    .bist(bist),
    .bist_fail(intake_fail)
  );

  // ordering core
  rre_core u_core (
    .clk(clk),
    .reset(core_reset),
    .engine_clear(engine_clear),
    .scan_en(scan_en),
    .axi_enable(axi_enable),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_request(read_request),
    .readback_valid(readback_valid),
    .readback_ready(readback_ready),
    .readback(readback),
    .credit_limit(credit_limit),
    .credit_return(credit_return),
    .context_valid(context_valid),
    .context_ready(context_ready),
    .context_qp(context_qp),
    .context_last(context_last),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_error(beat_error),
    .beat_flush(beat_flush),
    .header(header),
    .tags_in_use(tags_in_use),
    .core_idle(core_idle),
    .core_ready(core_ready),
    .host_error(host_error),
    .bist(bist),
    .bist_fail(core_fail)
  );

  // realign host beats
  rre_rotator u_rotator (
    .clk(clk),
    .reset(rotator_reset),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_error(beat_error),
    .beat_flush(beat_flush),
    .header(header),
    .out_valid(packet_valid),
    .out_data(packet_data),
    .out_start(packet_start),
    .out_end(packet_end),
    .out_error(packet_error),
    .out_header(packet_header)
  );

  // frame the response packets
  rre_segmenter u_segmenter (
    .clk(clk),
    .reset(segmenter_reset),
    .scan_en(scan_en),
    .response_enable(response_enable),
    .beat_valid(packet_valid),
    .beat_data(packet_data),
    .beat_start(packet_start),
    .beat_end(packet_end),
    .beat_error(packet_error),
    .header(packet_header),
    .context_answer_valid(context_answer_valid),
    .context_answer(context_answer),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_sop(rsp_sop),
    .rsp_eop(rsp_eop),
    .rsp_empty(rsp_empty),
    .rsp_kind(rsp_kind),
    .rsp_qp(rsp_qp),
    .rsp_psn(rsp_psn),
    .rsp_msn(rsp_msn),
    .rsp_length(rsp_length),
    .rsp_syndrome(rsp_syndrome),
    .rsp_error(rsp_error),
    .rsp_credit(rsp_credit),
    .credit_return(credit_return)
  );

  // memory test
  assign memory_fail = {core_fail[9], intake_fail, core_fail[8:0]};

  rre_mbist u_mbist (
    .clk(clk),
    .reset(mbist_reset),
    .start_async(mbist_start),
    .engine_idle(core_idle && intake_idle),
    .test_hold(test_hold),
    .engine_clear(engine_clear),
    .bist(bist),
    .fail(memory_fail),
    .done(mbist_done),
    .fail_frozen(mbist_fail)
  );

  rre_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

endmodule
