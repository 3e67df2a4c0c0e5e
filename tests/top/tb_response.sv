// Rotator and segmenter bench

module tb_response;
  import rre_pkg::*;

  typedef struct {
    logic [255:0] data;
    int bytes;
    logic sop;
    logic eop;
    logic [4:0] empty;
    logic [2:0] kind;
    logic [23:0] qp;
    logic [23:0] psn;
    logic [23:0] msn;
    logic [12:0] length;
    logic error;
  } expected_t;

  logic clk = 1'b0;
  logic reset = 1'b1;
  longint cycle = 0;

  logic beat_valid = 1'b0;
  logic [BEAT_WIDTH-1:0] beat_data = '0;
  logic beat_start = 1'b0;
  logic beat_end = 1'b0;
  logic beat_error = 1'b0;
  packet_header_t header = '0;
  logic context_answer_valid = 1'b0;
  header_context_t context_answer = '0;
  logic rsp_credit = 1'b0;

  logic packet_valid;
  logic [BEAT_WIDTH-1:0] packet_data;
  logic packet_start;
  logic packet_end;
  logic packet_error;
  response_header_t packet_header;

  logic rsp_valid;
  logic [255:0] rsp_data;
  logic rsp_sop;
  logic rsp_eop;
  logic [4:0] rsp_empty;
  logic [2:0] rsp_kind;
  logic [23:0] rsp_qp;
  logic [23:0] rsp_psn;
  logic [23:0] rsp_msn;
  logic [12:0] rsp_length;
  logic [7:0] rsp_syndrome;
  logic rsp_error;
  logic credit_return;

  expected_t expected [$];
  logic answer_pending = 1'b0;
  header_context_t pending_answer = '0;
  int errors = 0;
  int beats_checked = 0;
  int packets_checked = 0;
  int host_beats_sent = 0;
  int gap_percent = 0;
  int skip_percent = 100;
  int error_percent = 0;
  int late_answer_percent = 50;
  bit shared_beat_held = 1'b0;
  longint last_end_beat = -1;
  int seed_value = 1;

  always #5 clk = ~clk;

  rre_rotator u_rotator (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_error(beat_error),
    .beat_flush(1'b0),
    .header(header),
    .out_valid(packet_valid),
    .out_data(packet_data),
    .out_start(packet_start),
    .out_end(packet_end),
    .out_error(packet_error),
    .out_header(packet_header)
  );

  rre_segmenter u_segmenter (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .response_enable(!reset),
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

  // host memory contents
  function automatic logic [7:0] host_byte(longint unsigned address);
    longint unsigned mixed;
    mixed = address * 64'h9e37_79b9_7f4a_7c15 + longint'(seed_value);
    return mixed[47:40] ^ mixed[15:8];
  endfunction

  function automatic logic [255:0] host_beat(longint unsigned index);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) begin
      data[8*i +: 8] = host_byte(index * 32 + longint'(i));
    end
    return data;
  endfunction

  // advance one cycle and clear the inputs
  task automatic next_cycle();
    @(posedge clk);
    #1;
    beat_valid = 1'b0;
    beat_start = 1'b0;
    beat_end = 1'b0;
    beat_error = 1'b0;
    beat_data = {8{32'hdead_beef}};
    context_answer_valid = answer_pending;
    context_answer = pending_answer;
    answer_pending = 1'b0;
  endtask

  task automatic gaps();
    while ($urandom_range(99) < gap_percent) begin
      next_cycle();
    end
  endtask

  // drive one host beat
  // The intake answers two cycles after its grant and the drain sends the
  // first beat one cycle after the grant at the earliest, so the answer
  // may trail the first beat by one cycle.
  task automatic send_beat(logic [255:0] data, logic start, logic last, logic error, packet_header_t packet,
                           header_context_t answer);
    gaps();
    if (start && packet.kind != RSP_READBACK) begin
      if (context_answer_valid || $urandom_range(99) < late_answer_percent) begin
        answer_pending = 1'b1;
        pending_answer = answer;
      end else begin
        context_answer_valid = 1'b1;
        context_answer = answer;
      end
    end
    beat_valid = 1'b1;
    beat_data = data;
    beat_start = start;
    beat_end = last;
    beat_error = error;
    header = start ? packet : packet_header_t'($urandom());
    host_beats_sent++;
    if (last) begin
      last_end_beat = cycle;
    end
    next_cycle();
  endtask

  // queue the response beats of one packet
  task automatic expect_packet(longint unsigned start, int length, logic [2:0] kind, logic [23:0] qp,
                               logic [23:0] psn, logic [23:0] msn, logic error);
    int count;
    count = (length == 0) ? 1 : (length + 31) / 32;
    for (int k = 0; k < count; k++) begin
      expected_t beat;
      beat.bytes = (length - 32 * k > 32) ? 32 : length - 32 * k;
      for (int i = 0; i < 32; i++) begin
        beat.data[8*i +: 8] = host_byte(start + 32 * k + i);
      end
      beat.sop = k == 0;
      beat.eop = k == count - 1;
      beat.empty = beat.eop ? 5'((32 - length % 32) % 32) : 5'd0;
      beat.kind = kind;
      beat.qp = qp;
      beat.psn = psn;
      beat.msn = msn;
      beat.length = 13'(length);
      beat.error = beat.eop && error;
      expected.push_back(beat);
    end
  endtask

  // send one READ as the drain would, packet by packet
  task automatic send_read(logic [7:0] qp, logic [23:0] psn, longint unsigned address, int length, int mtu);
    int count;
    count = (length == 0) ? 1 : (length + mtu - 1) / mtu;
    for (int i = 0; i < count; i++) begin
      longint unsigned start;
      int bytes;
      longint unsigned first_beat;
      longint unsigned last_beat;
      logic [2:0] kind;
      packet_header_t packet;
      header_context_t answer;
      logic error;
      logic skip;
      start = address + longint'(i) * mtu;
      bytes = (length - i * mtu > mtu) ? mtu : length - i * mtu;
      first_beat = start / 32;
      last_beat = (bytes == 0) ? first_beat : (start + bytes - 1) / 32;
      if (count == 1) begin
        kind = RSP_ONLY;
      end else if (i == 0) begin
        kind = RSP_FIRST;
      end else if (i == count - 1) begin
        kind = RSP_LAST;
      end else begin
        kind = RSP_MIDDLE;
      end
      skip = (i > 0) && (start % 32 != 0) && shared_beat_held && (last_beat > first_beat)
        && ($urandom_range(99) < skip_percent);
      error = $urandom_range(99) < error_percent;
      packet.kind = kind;
      packet.psn = psn + 24'(i);
      packet.length = 13'(bytes);
      packet.qp = qp;
      packet.rotation = 5'(start % 32);
      packet.continued = skip;
      answer.destination_qp = 24'($urandom());
      answer.msn = 24'($urandom());
      expect_packet(start, bytes, kind, answer.destination_qp, packet.psn, answer.msn, error);
      for (longint unsigned b = first_beat + (skip ? 1 : 0); b <= last_beat; b++) begin
        send_beat(host_beat(b), b == first_beat + (skip ? 1 : 0), b == last_beat, error, packet, answer);
      end
      shared_beat_held = 1'b1;
    end
  endtask

  // send a configuration read-back beat
  task automatic send_readback(logic [7:0] qp, logic [7:0] register_number, logic [63:0] value);
    packet_header_t packet;
    expected_t beat;
    packet.kind = RSP_READBACK;
    packet.psn = {16'b0, register_number};
    packet.length = 13'd8;
    packet.qp = qp;
    packet.rotation = '0;
    packet.continued = 1'b0;
    beat.data = {192'b0, value};
    beat.bytes = 8;
    beat.sop = 1'b1;
    beat.eop = 1'b1;
    beat.empty = 5'd24;
    beat.kind = RSP_READBACK;
    beat.qp = {16'b0, qp};
    beat.psn = {16'b0, register_number};
    beat.msn = '0;
    beat.length = 13'd8;
    beat.error = 1'b0;
    expected.push_back(beat);
    send_beat({192'b0, value}, 1'b1, 1'b1, 1'b0, packet, '0);
    shared_beat_held = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check every response beat
  always @(posedge clk) begin
    if (!reset && rsp_valid) begin
      expected_t beat;
      logic mismatch;
      if (expected.size() == 0) begin
        fail("unexpected response beat");
      end else begin
        beat = expected.pop_front();
        mismatch = 1'b0;
        for (int i = 0; i < beat.bytes; i++) begin
          if (rsp_data[8*i +: 8] !== beat.data[8*i +: 8]) begin
            mismatch = 1'b1;
          end
        end
        if (rsp_sop !== beat.sop || rsp_eop !== beat.eop || rsp_empty !== beat.empty || rsp_kind !== beat.kind
            || rsp_qp !== beat.qp || rsp_psn !== beat.psn || rsp_msn !== beat.msn || rsp_length !== beat.length
            || rsp_syndrome !== 8'h00 || (rsp_eop && rsp_error !== beat.error)) begin
          mismatch = 1'b1;
        end
        if (mismatch) begin
          fail($sformatf("beat mismatch: got sop %b eop %b empty %0d kind %0d qp %h psn %h msn %h length %0d error %b, expected sop %b eop %b empty %0d kind %0d qp %h psn %h msn %h length %0d error %b bytes %0d\n got  %h\n want %h",
                         rsp_sop, rsp_eop, rsp_empty, rsp_kind, rsp_qp, rsp_psn, rsp_msn, rsp_length, rsp_error,
                         beat.sop, beat.eop, beat.empty, beat.kind, beat.qp, beat.psn, beat.msn, beat.length, beat.error, beat.bytes,
                         rsp_data, beat.data));
        end
        beats_checked++;
        if (rsp_eop) begin
          packets_checked++;
        end
      end
    end
  end

  // wait for the pipeline to empty
  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 8) begin
      next_cycle();
      idle = (expected.size() == 0) ? idle + 1 : 0;
      if (cycle - last_end_beat > 200) begin
        fail($sformatf("%0d response beats still missing", expected.size()));
        expected.delete();
      end
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("tb_response: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic report(string phase);
    $display("tb_response: %s done, %0d packets and %0d beats checked, %0d errors", phase, packets_checked, beats_checked, errors);
  endtask

  initial begin
    int latency;
    longint sent_at;
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));
    repeat (4) next_cycle();
    reset = 1'b0;
    next_cycle();

    // measure the idle latency of an aligned beat
    sent_at = cycle;
    latency = -1;
    fork
      send_read(8'd1, 24'd100, 64'h1000, 256, 256);
      while (latency < 0) begin
        @(posedge clk);
        if (rsp_valid) begin
          latency = int'(cycle - sent_at);
        end
      end
    join
    $display("tb_response: idle latency from beat_valid to rsp_valid is %0d cycles", latency);
    if (latency != 3) begin
      fail($sformatf("latency %0d, expected 3", latency));
    end
    drain();
    report("idle latency");

    // sweep every rotation over short lengths, back to back
    for (int rotation = 0; rotation < 32; rotation++) begin
      for (int length = 0; length <= 96; length++) begin
        send_read(8'(rotation), 24'(length), 64'h2_0000 + longint'(rotation) + 64 * longint'(length), length, 4096);
      end
    end
    drain();
    report("rotations, lengths 0..96");

    // sweep every length up to 4096 at each MTU
    for (int length = 0; length <= 4096; length++) begin
      int mtu;
      mtu = 256 << (length % 5);
      send_read(8'(length), 24'(length), 64'h10_0000 + 32 * longint'(length) + longint'($urandom_range(31)), length, mtu);
    end
    drain();
    report("lengths 0..4096, all MTUs");

    // gaps, errors, read-backs, late answers and missed skips
    gap_percent = 30;
    error_percent = 20;
    skip_percent = 70;
    for (int n = 0; n < 3000; n++) begin
      int choice;
      choice = $urandom_range(9);
      if (choice == 0) begin
        send_readback(8'($urandom()), 8'($urandom_range(3)), {$urandom(), $urandom()});
      end else if (choice == 1) begin
        send_read(8'($urandom()), 24'($urandom()), {$urandom(), $urandom()}, 0, 256);
      end else begin
        send_read(8'($urandom()), 24'($urandom()), {$urandom(), $urandom()}, $urandom_range(4096),
                  256 << $urandom_range(4));
      end
    end
    drain();
    report("random traffic with gaps");

    // credits pass through one register
    rsp_credit = 1'b1;
    @(posedge clk);
    #1;
    rsp_credit = 1'b0;
    if (credit_return !== 1'b1) begin
      fail("credit_return did not follow rsp_credit");
    end
    @(posedge clk);
    #1;
    if (credit_return !== 1'b0) begin
      fail("credit_return stuck high");
    end

    $display("tb_response: %0d host beats sent, %0d packets and %0d beats checked", host_beats_sent, packets_checked, beats_checked);
    if (errors != 0 || packets_checked == 0) begin
      $fatal(1, "tb_response: FAIL with %0d errors", errors);
    end
    $display("tb_response: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_response: timeout");
  end

endmodule
