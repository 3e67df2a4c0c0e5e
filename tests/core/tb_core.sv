// Ordering core unit bench

`timescale 1ns / 1ps

module tb_core;

  import rre_pkg::*;

  typedef struct {
    int uid;
    logic [7:0] qp;
    logic [23:0] psn;
    int length;
    logic [2:0] kind;
    logic [63:0] address;
  } packet_t;

  typedef struct {
    logic [63:0] address;
    int beats;
    int uid;
  } fetch_t;

  typedef struct {
    logic [6:0] tag;
    logic [63:0] address;
    int beats;
    int sent;
    longint ready_cycle;
    int uid;
  } host_fetch_t;

  typedef struct {
    logic [7:0] qp;
    logic last;
  } grant_t;

  // clock and cycle count
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // core ports
  logic reset;
  logic engine_clear;
  logic axi_arvalid;
  logic axi_arready;
  logic [6:0] axi_arid;
  logic [63:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [6:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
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
  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_start;
  logic beat_end;
  logic beat_error;
  logic beat_flush;
  packet_header_t header;
  logic [7:0] tags_in_use;
  logic core_idle;
  logic core_ready;
  logic [9:0] bist_fail;

  rre_core u_core (
    .clk(clk),
    .reset(reset),
    .engine_clear(engine_clear),
    .scan_en(1'b0),
    .axi_enable(!reset),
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
    .bist('0),
    .bist_fail(bist_fail)
  );

  // bench state
  packet_t expected_packets [QP_COUNT][$];
  fetch_t expected_fetches [$];
  readback_t expected_readbacks [$];
  host_fetch_t outstanding [$];
  grant_t grants [$];
  bit packet_error [int];
  int next_uid;
  int failures;
  int packets_checked;
  int readbacks_checked;
  int continued_seen;
  int flushes_seen;
  int credit_owed;
  longint last_end_cycle;
  int readbacks_to_send;

  // knobs
  int latency_min;
  int latency_max;
  int arready_percent;
  int error_percent;
  int context_percent;
  int credit_percent;
  int slow_next_latency;

  function automatic void fail(string message);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // host memory contents
  function automatic logic [7:0] host_byte(logic [63:0] address);
    logic [63:0] mixed;
    mixed = address * 64'h9E3779B97F4A7C15;
    return mixed[63:56] ^ mixed[31:24];
  endfunction

  function automatic logic [255:0] host_beat(logic [63:0] address);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) begin
      data[8 * i +: 8] = host_byte(address + 64'(i));
    end
    return data;
  endfunction

  // split a READ as the interface document describes
  function automatic void expect_read(logic [7:0] qp, logic [23:0] psn, logic [63:0] address,
                                      longint length, int mtu);
    longint remaining;
    logic [63:0] packet_address;
    logic [23:0] packet_psn;
    bit first;
    remaining = length;
    packet_address = address;
    packet_psn = psn;
    first = 1'b1;
    do begin
      packet_t packet;
      longint packet_length;
      logic [63:0] fetch_address;
      longint left;
      packet_length = (remaining < longint'(mtu)) ? remaining : longint'(mtu);
      packet.uid = next_uid++;
      packet.qp = qp;
      packet.psn = packet_psn;
      packet.length = int'(packet_length);
      packet.address = packet_address;
      if (first) begin
        packet.kind = (remaining <= longint'(mtu)) ? RSP_ONLY : RSP_FIRST;
      end else begin
        packet.kind = (remaining <= longint'(mtu)) ? RSP_LAST : RSP_MIDDLE;
      end
      expected_packets[qp].push_back(packet);
      packet_error[packet.uid] = 1'b0;
      fetch_address = packet_address;
      left = packet_length;
      while (left > 0) begin
        fetch_t fetch;
        longint room;
        longint bytes;
        room = 256 - longint'(fetch_address[7:0]);
        bytes = (left < room) ? left : room;
        fetch.address = {fetch_address[63:5], 5'd0};
        fetch.beats = int'((longint'(fetch_address[7:0]) + bytes - 1) / 32) - int'(fetch_address[7:5]) + 1;
        fetch.uid = packet.uid;
        expected_fetches.push_back(fetch);
        fetch_address += 64'(bytes);
        left -= bytes;
      end
      packet_address += 64'(packet_length);
      remaining -= packet_length;
      packet_psn += 1'b1;
      first = 1'b0;
    end while (remaining > 0);
  endfunction

  // send one READ through the request handshake
  task automatic send_read(logic [7:0] qp, logic [23:0] psn, logic [63:0] address, longint length,
                           logic [2:0] mtu_code);
    expect_read(qp, psn, address, length, int'(mtu_bytes(mtu_code)));
    read_request.qp <= qp;
    read_request.psn <= psn;
    read_request.address <= address;
    read_request.length <= 32'(length);
    read_request.mtu_code <= mtu_code;
    read_valid <= 1'b1;
    do @(posedge clk); while (!read_ready);
    read_valid <= 1'b0;
  endtask

  // AXI read address side of the host
  always @(posedge clk) begin
    if (!reset && axi_arvalid && axi_arready) begin
      if (expected_fetches.size() == 0) begin
        fail($sformatf("unexpected AR to %h", axi_araddr));
      end else begin
        fetch_t fetch;
        host_fetch_t host;
        fetch = expected_fetches.pop_front();
        if (axi_araddr != fetch.address || int'(axi_arlen) != fetch.beats - 1) begin
          fail($sformatf("AR %h len %0d, expected %h len %0d", axi_araddr, axi_arlen, fetch.address, fetch.beats - 1));
        end
        foreach (outstanding[i]) begin
          if (outstanding[i].tag == axi_arid) begin
            fail($sformatf("tag %0d reused while outstanding", axi_arid));
          end
        end
        host.tag = axi_arid;
        host.address = axi_araddr;
        host.beats = int'(axi_arlen) + 1;
        host.sent = 0;
        host.ready_cycle = cycle + longint'($urandom_range(latency_max, latency_min));
        if (slow_next_latency > 0) begin
          host.ready_cycle = cycle + longint'(slow_next_latency);
          slow_next_latency = 0;
        end
        host.uid = fetch.uid;
        outstanding.push_back(host);
      end
    end
    axi_arready <= $urandom_range(99) < arready_percent;
  end

  // AXI read data side, beats of ready fetches in random order
  bit presenting;
  always @(posedge clk) begin
    if (reset) begin
      presenting = 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        int index;
        index = -1;
        foreach (outstanding[i]) begin
          if (outstanding[i].tag == axi_rid) begin
            index = i;
          end
        end
        outstanding[index].sent++;
        if (outstanding[index].sent == outstanding[index].beats) begin
          outstanding.delete(index);
        end
        presenting = 1'b0;
      end
      if (!presenting) begin
        int ready_list [$];
        ready_list.delete();
        foreach (outstanding[i]) begin
          if (outstanding[i].ready_cycle <= cycle) begin
            ready_list.push_back(i);
          end
        end
        if (ready_list.size() != 0) begin
          int index;
          logic bad;
          index = ready_list[$urandom_range(ready_list.size() - 1)];
          bad = $urandom_range(999) < error_percent;
          if (bad) begin
            packet_error[outstanding[index].uid] = 1'b1;
          end
          axi_rvalid <= 1'b1;
          axi_rid <= outstanding[index].tag;
          axi_rdata <= host_beat(outstanding[index].address + 64'(32 * outstanding[index].sent));
          axi_rresp <= bad ? 2'd2 : 2'd0;
          axi_rlast <= outstanding[index].sent + 1 == outstanding[index].beats;
          presenting = 1'b1;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // QP context grants
  always @(posedge clk) begin
    if (!reset && context_valid && context_ready) begin
      grants.push_back('{qp: context_qp, last: context_last});
    end
    context_ready <= $urandom_range(99) < context_percent;
  end

  // configuration read-backs
  always @(posedge clk) begin
    if (reset) begin
      readback_valid <= 1'b0;
    end else if (!readback_valid || readback_ready) begin
      if (readbacks_to_send > 0 && $urandom_range(99) < 5) begin
        readback_t value;
        value.qp = 8'($urandom);
        value.register_number = 8'($urandom);
        value.value = {$urandom, $urandom};
        expected_readbacks.push_back(value);
        readback <= value;
        readback_valid <= 1'b1;
        readbacks_to_send--;
      end else begin
        readback_valid <= 1'b0;
      end
    end
  end

  // Port beats that a host beat completes at the rotator: bytes r..31 of
  // one host beat join bytes 0..r-1 of the next, and a tail that fits in
  // the last host beat from byte r on is a port beat of its own.
  function automatic int port_beats(packet_t packet, bit first, bit last);
    int rotation;
    int tail;
    bit fits;
    rotation = int'(packet.address[4:0]);
    if (packet.length == 0 || rotation == 0) begin
      return 1;
    end
    tail = packet.length % 32;
    fits = (tail != 0) && (tail + rotation <= 32);
    return (first ? 0 : 1) + ((last && fits) ? 1 : 0);
  endfunction

  // The drain charges credits when it reads a beat, three cycles before
  // the beat reaches the stream. Compare each charge with the port beats
  // counted here, and model the rotator's queue of two port beats.
  int charges [$];
  int rotator_queue;
  int port_out;
  always @(posedge clk) begin
    if (!reset && (u_core.u_drain.fire || u_core.u_drain.readback_fire || u_core.u_drain.flush_fire)) begin
      charges.push_back(int'(u_core.u_drain.sent_beats));
    end
  end

  task automatic count_port_beats(int port);
    int charged;
    if (charges.size() == 0) begin
      fail("beat at the stream without a charge");
    end else begin
      charged = charges.pop_front();
      if (charged != port) begin
        fail($sformatf("host beat charged %0d credits for %0d port beats", charged, port));
      end
    end
    if (rotator_queue == 2 && port == 2) begin
      fail("rotator queue would overflow");
    end
    rotator_queue = ((rotator_queue == 2) ? 1 : 0) + port;
    port_out += port;
    if (port_out > int'(credit_limit)) begin
      fail($sformatf("%0d port beats out over a credit limit of %0d", port_out, credit_limit));
    end
  endtask

  // drain the rotator model in cycles without a host beat
  always @(posedge clk) begin
    if (!reset && !beat_valid && rotator_queue != 0) begin
      rotator_queue = (rotator_queue == 2) ? 1 : 0;
    end
  end

  // check the beat stream and return credits
  bit packet_open;
  bit header_continued;
  packet_t current;
  logic [7:0] stream_bytes [$];
  int host_beats;
  logic [255:0] held_beat;
  always @(posedge clk) begin
    credit_return <= 1'b0;
    if (!reset && credit_owed > 0 && $urandom_range(99) < credit_percent) begin
      credit_return <= 1'b1;
      credit_owed--;
      port_out--;
    end
    if (!reset && beat_valid) begin
      if (beat_start && packet_open) begin
        fail("packet started inside another");
      end
      if (beat_start && header.kind == RSP_READBACK) begin
        readback_t value;
        if (expected_readbacks.size() == 0) begin
          fail("unexpected read-back");
        end else begin
          value = expected_readbacks.pop_front();
          if (!beat_end || header.qp != value.qp || header.psn != {16'd0, value.register_number}
              || header.length != 13'd8 || beat_data[63:0] != value.value) begin
            fail("read-back beat differs");
          end
        end
        readbacks_checked++;
        credit_owed++;
        count_port_beats(1);
      end else begin
        if (beat_start) begin
          if (expected_packets[header.qp].size() == 0) begin
            fail($sformatf("unexpected packet on QP %0d", header.qp));
          end else begin
            current = expected_packets[header.qp].pop_front();
            if (header.psn != current.psn || int'(header.length) != current.length
                || header.kind != current.kind || header.rotation != current.address[4:0]) begin
              fail($sformatf("QP %0d header psn %0d len %0d kind %0d rot %0d, expected psn %0d len %0d kind %0d rot %0d",
                header.qp, header.psn, header.length, header.kind, header.rotation,
                current.psn, current.length, current.kind, current.address[4:0]));
            end
            if (grants.size() == 0) begin
              fail("packet without a context grant");
            end else begin
              grant_t grant;
              grant = grants.pop_front();
              if (grant.qp != current.qp || grant.last != (current.kind == RSP_LAST || current.kind == RSP_ONLY)) begin
                fail("context grant out of order");
              end
            end
          end
          stream_bytes.delete();
          host_beats = 0;
          header_continued = header.continued;
          if (header.continued) begin
            continued_seen++;
            host_beats = 1;
            for (int i = 0; i < 32; i++) begin
              stream_bytes.push_back(held_beat[8 * i +: 8]);
            end
          end
          packet_open = 1'b1;
        end
        if (!packet_open) begin
          fail("beat outside a packet");
        end
        // return one credit for each port beat that this host beat completes
        // A flush repeats the last host beat and sends only its tail, so it
        // ends the packet, takes one credit and adds no bytes.
        if (beat_flush) begin
          if (!packet_open || !beat_end || beat_start || beat_data != held_beat) begin
            fail("flush that does not repeat the last host beat of an open packet");
          end
          if (port_beats(current, 1'b0, 1'b1) != 2) begin
            fail("flush after a host beat that completes fewer than two port beats");
          end
          flushes_seen++;
          credit_owed += 1;
          count_port_beats(1);
        end else begin
          if (packet_open) begin
            int port;
            port = port_beats(current, host_beats == 0 && !header_continued, beat_end);
            credit_owed += port;
            count_port_beats(port);
          end
          host_beats++;
          for (int i = 0; i < 32; i++) begin
            stream_bytes.push_back(beat_data[8 * i +: 8]);
          end
        end
        if (beat_end && packet_open) begin
          int rotation;
          int expected_beats;
          rotation = int'(current.address[4:0]);
          expected_beats = (current.length == 0) ? 1 : (rotation + current.length + 31) / 32;
          if (host_beats != expected_beats) begin
            fail($sformatf("QP %0d psn %0d took %0d host beats, expected %0d", current.qp, current.psn, host_beats, expected_beats));
          end
          for (int i = 0; i < current.length; i++) begin
            if (rotation + i < stream_bytes.size() && stream_bytes[rotation + i] != host_byte(current.address + 64'(i))) begin
              fail($sformatf("QP %0d psn %0d byte %0d differs", current.qp, current.psn, i));
              break;
            end
          end
          if (beat_error != packet_error[current.uid]) begin
            fail($sformatf("QP %0d psn %0d error flag %0d", current.qp, current.psn, beat_error));
          end
          packet_error.delete(current.uid);
          packets_checked++;
          last_end_cycle = cycle;
          packet_open = 1'b0;
        end
      end
      held_beat = beat_data;
    end
  end

  // bench control
  task automatic reset_core();
    reset <= 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    foreach (expected_packets[qp]) begin
      expected_packets[qp].delete();
    end
    expected_fetches.delete();
    expected_readbacks.delete();
    outstanding.delete();
    grants.delete();
    packet_error.delete();
    packet_open = 1'b0;
    credit_owed = 0;
    port_out = 0;
    rotator_queue = 0;
    charges.delete();
    do @(posedge clk); while (!core_ready);
  endtask

  function automatic int packets_left();
    int count;
    count = 0;
    foreach (expected_packets[qp]) begin
      count += expected_packets[qp].size();
    end
    return count;
  endfunction

  task automatic wait_drained(string phase, int limit);
    longint start;
    start = cycle;
    while (packets_left() != 0 || expected_readbacks.size() != 0 || readbacks_to_send != 0
           || outstanding.size() != 0 || credit_owed != 0 || !core_idle) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d packets and %0d fetches left, %0d tags in use",
          phase, limit, packets_left(), outstanding.size(), tags_in_use));
        return;
      end
    end
    repeat (4) @(posedge clk);
    if (tags_in_use != 0 || u_core.in_use != '0) begin
      fail($sformatf("%s: %0d tags and %0d lines still in use", phase, tags_in_use, $countones(u_core.in_use)));
    end
    if (u_core.u_drain.outstanding != '0) begin
      fail($sformatf("%s: drain counts %0d beats out, expected none", phase, u_core.u_drain.outstanding));
    end
  endtask

  task automatic default_knobs();
    latency_min = 5;
    latency_max = 60;
    arready_percent = 80;
    error_percent = 0;
    context_percent = 90;
    credit_percent = 70;
    readbacks_to_send = 0;
  endtask

  // bank, line and slot of each fill beat
  logic [3:0] fill_banks;
  logic [1:0] fill_bank;
  int fill_line;
  int fill_slot;
  always @(posedge clk) begin
    if (!reset && u_core.u_fill.beat_valid) begin
      fill_bank = u_core.u_fill.bank;
      fill_line = int'(u_core.u_fill.line);
      fill_slot = int'(u_core.u_fill.slot);
      fill_banks[u_core.u_fill.bank] = 1'b1;
    end
  end

  // idle head-of-line latency for a first beat in each bank
  int worst_latency;
  task automatic run_latency();
    default_knobs();
    latency_min = 20;
    latency_max = 20;
    arready_percent = 100;
    context_percent = 100;
    worst_latency = 0;
    fill_banks = '0;
    for (int slot = 0; slot < 4; slot++) begin
      longint handshake;
      int latency;
      send_read(8'(slot), 24'(100 * slot), 64'h1_0000 + 64'(32 * slot), 32, 3'd1);
      do @(posedge clk); while (!(axi_rvalid && axi_rready));
      handshake = cycle;
      do @(posedge clk); while (!(beat_valid && beat_start));
      latency = int'(cycle - handshake);
      $display("latency: slot %0d line %0d bank %0d, first beat at the beat stream %0d cycles after its R handshake",
        fill_slot, fill_line, fill_bank, latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      wait_drained("latency", 2000);

      // Take the next line with a zero-length READ. From reset the line
      // allocator alternates two lines, so without it the slots 0 to 3
      // reach banks 0 and 2 only.
      send_read(8'(slot), 24'(100 * slot + 1), 64'h1_0000, 0, 3'd1);
      wait_drained("latency", 2000);
    end
    if (fill_banks != 4'b1111) begin
      fail($sformatf("latency: head beats reached banks %b, not all four", fill_banks));
    end
  endtask

  // resident 4 KB response drained from the resident state
  int worst_resident;
  task automatic run_resident(logic [2:0] mtu_code, logic [63:0] address);
    longint granted;
    int target;
    int cycles;
    default_knobs();
    credit_percent = 100;
    context_percent = 100;
    reset_core();
    credit_limit <= 8'd0;
    @(posedge clk);
    send_read(8'd7, 24'd5000, address, 4096, mtu_code);
    target = packets_checked + expected_packets[7].size();
    while (expected_fetches.size() != 0 || outstanding.size() != 0) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    credit_limit <= 8'd200;
    granted = cycle;
    while (packets_checked != target) begin
      @(posedge clk);
      if (cycle - granted > 2000) begin
        fail("resident response did not finish");
        break;
      end
    end
    cycles = int'(last_end_cycle - granted);
    $display("resident: 4 KB at MTU %0d from address %h, %0d cycles from credits to the last beat at the beat stream, %0d continued packets",
      mtu_bytes(mtu_code), address, cycles, continued_seen);
    if (cycles > worst_resident) begin
      worst_resident = cycles;
    end
    while (credit_owed != 0 || !core_idle) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (u_core.u_drain.outstanding != '0) begin
      fail($sformatf("resident: drain counts %0d beats out, expected none", u_core.u_drain.outstanding));
    end
    credit_limit <= CREDIT_LIMIT_RESET;
    if (tags_in_use != 0) begin
      fail("resident: tags still in use");
    end
  endtask

  // random traffic over a few QPs
  task automatic run_random(int reads, int qp_count);
    logic [23:0] psn [QP_COUNT];
    default_knobs();
    latency_min = 2;
    latency_max = 300;
    error_percent = 4;
    readbacks_to_send = reads / 20;
    foreach (psn[qp]) begin
      psn[qp] = 24'($urandom);
    end
    for (int index = 0; index < reads; index++) begin
      logic [7:0] qp;
      longint length;
      logic [63:0] address;
      logic [2:0] mtu_code;
      int shape;
      qp = 8'($urandom_range(qp_count - 1) * 37);
      shape = $urandom_range(99);
      if (shape < 8) begin
        length = 0;
      end else if (shape < 40) begin
        length = $urandom_range(96, 1);
      end else if (shape < 85) begin
        length = $urandom_range(2100, 97);
      end else begin
        length = $urandom_range(9000, 2100);
      end
      address = {32'($urandom), 32'($urandom)};
      if ($urandom_range(3) == 0) begin
        address[7:0] = 8'd0;
      end
      mtu_code = 3'($urandom_range(6));
      send_read(qp, psn[qp], address, length, mtu_code);
      psn[qp] += 24'((length == 0) ? 1 : (length + mtu_bytes(mtu_code) - 1) / mtu_bytes(mtu_code));
      if ($urandom_range(9) == 0) begin
        repeat ($urandom_range(40)) @(posedge clk);
      end
    end
    wait_drained("random", 200000);
  endtask

  // beats at the beat stream
  int beats_seen;
  always @(posedge clk) begin
    if (!reset && beat_valid) begin
      beats_seen <= beats_seen + 1;
    end
  end

  // Time each line from allocation to its free, less its own host
  // latency from the AR handshake to its first R beat, and split that
  // time into the AR issue, the fill, the wait for its turn and the drain
  // and free. Time each tag from allocation to its last R beat.
  longint allocated_at [LINE_COUNT];
  longint address_at [LINE_COUNT];
  longint first_beat_at [LINE_COUNT];
  longint last_beat_at [LINE_COUNT];
  longint first_read_at [LINE_COUNT];
  bit first_beat_seen [LINE_COUNT];
  bit first_read_seen [LINE_COUNT];
  int line_of_tag [TAG_COUNT];
  longint tag_allocated_at [TAG_COUNT];
  bit hold_counting;
  longint hold_count;
  longint hold_address;
  longint hold_fill;
  longint hold_turn;
  longint hold_drain;
  longint tags_held_sum;
  longint lines_held_sum;
  longint tag_hold_count;
  longint tag_hold_sum;
  always @(posedge clk) begin
    if (!reset) begin
      if (hold_counting) begin
        tags_held_sum += longint'(tags_in_use);
        lines_held_sum += longint'($countones(u_core.in_use));
      end
      if (u_core.allocate) begin
        allocated_at[u_core.free_line] = cycle;
        first_beat_seen[u_core.free_line] = 1'b0;
        first_read_seen[u_core.free_line] = 1'b0;
      end
      if (u_core.tag_allocate) begin
        line_of_tag[u_core.free_tag] = int'(u_core.free_line);
        tag_allocated_at[u_core.free_tag] = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        address_at[line_of_tag[axi_arid]] = cycle;
      end
      if (axi_rvalid && axi_rready) begin
        if (!first_beat_seen[line_of_tag[axi_rid]]) begin
          first_beat_at[line_of_tag[axi_rid]] = cycle;
        end
        first_beat_seen[line_of_tag[axi_rid]] = 1'b1;
        last_beat_at[line_of_tag[axi_rid]] = cycle;
      end
      if (u_core.u_drain.read_valid && !first_read_seen[u_core.u_drain.current_tag]) begin
        first_read_at[u_core.u_drain.current_tag] = cycle;
        first_read_seen[u_core.u_drain.current_tag] = 1'b1;
      end
      for (int line = 0; line < LINE_COUNT; line++) begin
        if (hold_counting && u_core.release_mask[line] && first_beat_seen[line] && first_read_seen[line]) begin
          hold_count++;
          hold_address += address_at[line] - allocated_at[line];
          hold_fill += last_beat_at[line] - first_beat_at[line];
          hold_turn += first_read_at[line] - last_beat_at[line];
          hold_drain += cycle - first_read_at[line];
        end
      end
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (hold_counting && u_core.tag_release[tag]) begin
          tag_hold_count++;
          tag_hold_sum += cycle - tag_allocated_at[tag];
        end
      end
    end
  end

  // Sustained rate of one draw: 256-byte-aligned READs of 1 to 4 KB over
  // 16 QPs, each QP at an MTU of 1, 2 or 4 KB, measured over a long window
  // after the engine has filled.
  real worst_rate;
  real worst_hold;
  int sustained_latency;
  task automatic run_sustained(int draw, int low, int high);
    logic [23:0] psn [16];
    logic [2:0] mtu_code [16];
    longint start;
    longint window_start;
    int window_beats;
    real rate;
    real hold;
    int index;
    default_knobs();
    latency_min = low;
    latency_max = high;
    arready_percent = 100;
    context_percent = 100;
    credit_percent = 100;
    for (int qp = 0; qp < 16; qp++) begin
      psn[qp] = 24'($urandom);
      mtu_code[qp] = 3'($urandom_range(5, 3));
    end
    index = 0;
    window_start = 0;
    window_beats = 0;
    start = cycle;
    while (cycle - start < 23000) begin
      int qp;
      longint length;
      qp = index % 16;
      length = 256 * longint'($urandom_range(16, 4));
      send_read(8'(qp), psn[qp], {38'd0, 18'($urandom), 8'd0}, length, mtu_code[qp]);
      psn[qp] += 24'((length + mtu_bytes(mtu_code[qp]) - 1) / mtu_bytes(mtu_code[qp]));
      index++;
      if (window_start == 0 && cycle - start >= 3000) begin
        window_start = cycle;
        window_beats = beats_seen;
        hold_count = 0;
        hold_address = 0;
        hold_fill = 0;
        hold_turn = 0;
        hold_drain = 0;
        tags_held_sum = 0;
        lines_held_sum = 0;
        tag_hold_count = 0;
        tag_hold_sum = 0;
        hold_counting = 1'b1;
      end
    end
    hold_counting = 1'b0;
    rate = real'(beats_seen - window_beats) / real'(cycle - window_start);
    hold = real'(hold_address + hold_fill + hold_turn + hold_drain) / real'(hold_count);
    $display("sustained: draw %0d, host latency %0d to %0d cycles, %0.4f beats a cycle over %0d cycles, %0.1f tags and %0.1f lines in use",
      draw, low, high, rate, cycle - window_start, real'(tags_held_sum) / real'(cycle - window_start),
      real'(lines_held_sum) / real'(cycle - window_start));
    $display("sustained: draw %0d, tags held %0.1f cycles from allocation to the last R beat", draw,
      real'(tag_hold_sum) / real'(tag_hold_count));
    $display("sustained: draw %0d, lines held %0.1f cycles beyond their host latency", draw, hold);
    $display("sustained: draw %0d, of which %0.1f to the AR handshake, %0.1f first to last R beat, %0.1f to the first drain read, %0.1f to the free",
      draw, real'(hold_address) / real'(hold_count), real'(hold_fill) / real'(hold_count), real'(hold_turn) / real'(hold_count),
      real'(hold_drain) / real'(hold_count));
    if (rate < 0.95) begin
      fail($sformatf("sustained: draw %0d gives %0.4f beats a cycle, below 0.95", draw, rate));
    end
    if (rate < worst_rate) begin
      worst_rate = rate;
    end
    if (hold > worst_hold) begin
      worst_hold = hold;
    end
    wait_drained("sustained", 20000);
  endtask

  // short reads that all land in bank 0
  task automatic run_one_bank(int reads);
    default_knobs();
    latency_min = 1;
    latency_max = 40;
    arready_percent = 100;
    credit_percent = 100;
    for (int index = 0; index < reads; index++) begin
      send_read(8'(index % 5), 24'(index), 64'h40_0000 + 64'(256 * index), 32, 3'd5);
    end
    wait_drained("one bank", 20000);
  endtask

  // zero-length reads among short ones, then a clear of the engine
  task automatic run_zero_length(int reads);
    default_knobs();
    for (int index = 0; index < reads; index++) begin
      longint length;
      length = ($urandom_range(2) == 0) ? longint'($urandom_range(64, 1)) : 0;
      send_read(8'($urandom_range(3)), 24'(index), 64'h80_0000 + 64'($urandom_range(4095)), length, 3'($urandom_range(5, 1)));
    end
    wait_drained("zero length", 20000);

    // clear the engine while beats are out at the builder
    credit_percent = 0;
    send_read(8'd2, 24'd500, 64'h88_0000, 1024, 3'd3);
    while (credit_owed != 32) begin
      @(posedge clk);
    end
    if (u_core.u_drain.outstanding != 8'd32) begin
      fail($sformatf("drain counts %0d beats out before the clear, expected 32", u_core.u_drain.outstanding));
    end
    engine_clear <= 1'b1;
    @(posedge clk);
    engine_clear <= 1'b0;
    credit_percent = 70;
    repeat (4) @(posedge clk);
    if (core_ready) begin
      fail("core_ready stayed high after a clear");
    end
    do @(posedge clk); while (!core_ready);
    send_read(8'd3, 24'd77, 64'h90_0010, 300, 3'd1);
    wait_drained("after clear", 5000);
  endtask

  // one fetch far slower than the many packets that pass it
  task automatic run_slow_fetch(int reads);
    default_knobs();
    latency_min = 5;
    latency_max = 40;
    arready_percent = 100;
    credit_percent = 100;
    slow_next_latency = 6000;
    send_read(8'd200, 24'd9, 64'hA0_0000, 32, 3'd1);
    for (int index = 0; index < reads; index++) begin
      send_read(8'(index % 8), 24'(index), 64'hB0_0000 + 64'(256 * index), 32, 3'd1);
    end
    wait_drained("slow fetch", 20000);
  endtask

  // Count the packets that the scheduler takes from each other QP while a
  // ready head waits. Round-robin over QPs in rounds lets each other QP
  // pass it at most twice, once in the current round and once in the next.
  int passed_over [LINE_COUNT][QP_COUNT];
  int worst_passed;
  int line_qp [LINE_COUNT];

  // record each line's QP as fetch issue appends it
  always @(posedge clk) begin
    if (u_core.append_valid && u_core.append_ready) begin
      line_qp[u_core.append_tag] = int'(u_core.append_qp);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      foreach (passed_over[tag, qp]) begin
        passed_over[tag][qp] = 0;
      end
    end else begin
      for (int tag = 0; tag < LINE_COUNT; tag++) begin
        if (!u_core.u_scheduler.ready[tag] || (u_core.offer_take && u_core.offer_tag == 7'(tag))) begin
          foreach (passed_over[tag][qp]) begin
            passed_over[tag][qp] = 0;
          end
        end else if (u_core.offer_take) begin
          int qp;
          qp = line_qp[u_core.offer_tag];
          passed_over[tag][qp]++;
          if (passed_over[tag][qp] > worst_passed) begin
            worst_passed = passed_over[tag][qp];
          end
        end
      end
    end
  end

  // many ready packets on a few QPs, drained slowly
  task automatic run_fairness(int reads, int qp_count);
    default_knobs();
    latency_min = 2;
    latency_max = 30;
    arready_percent = 100;
    credit_percent = 12;
    worst_passed = 0;
    for (int index = 0; index < reads; index++) begin
      send_read(8'($urandom_range(qp_count - 1)), 24'(index), 64'hC0_0000 + 64'(256 * index), 64 * $urandom_range(1, 4), 3'd1);
    end
    wait_drained("fairness", 100000);
    $display("fairness: while a ready packet waited, another QP sent at most %0d packets", worst_passed);
    if (worst_passed > 2) begin
      fail($sformatf("a ready packet waited for %0d packets of one other QP", worst_passed));
    end
  endtask

  // Follow each packet that starts over a skipped one-beat head. The
  // drain pops that line at once, so fetch issue can take it again, and
  // write a new header into its tag table entry, while the packet's
  // first beat still waits for a credit.
  bit head_waiting;
  bit head_reused;
  bit head_rewritten;
  int head_line;
  int skipped_starts;
  int reused_waits;
  int rewritten_waits;
  always @(posedge clk) begin
    if (reset) begin
      head_waiting = 1'b0;
    end else begin
      if (head_waiting && u_core.allocate && int'(u_core.free_line) == head_line) begin
        head_reused = 1'b1;
        head_rewritten = head_rewritten || u_core.table_write_enable;
      end
      if (head_waiting && u_core.u_drain.fire && u_core.u_drain.packet_first) begin
        reused_waits += int'(head_reused);
        rewritten_waits += int'(head_rewritten);
        head_waiting = 1'b0;
      end
      if (u_core.u_drain.start && u_core.u_drain.skip_head) begin
        skipped_starts++;
        head_line = int'(u_core.u_drain.start_tag);
        head_waiting = 1'b1;
        head_reused = 1'b0;
        head_rewritten = 1'b0;
      end
    end
  end

  // Unaligned READs at MTU 256, more than half of them with packets that
  // start inside the last beat of a 256-byte window, drained on one credit
  // that comes back in about one cycle in ten. The engine then runs out of
  // lines, and a head line that the drain pops is taken again within a few
  // cycles. The QPs take turns in runs of READs, because a packet
  // continues the one before it only when the drain chains it, which it
  // does only while no other QP has a packet ready.
  task automatic run_stale_header(int reads, int qp_count);
    logic [23:0] psn [QP_COUNT];
    int starts_before;
    int reused_before;
    int rewritten_before;
    default_knobs();
    credit_percent = 10;
    credit_limit <= 8'd1;
    starts_before = skipped_starts;
    reused_before = reused_waits;
    rewritten_before = rewritten_waits;
    foreach (psn[qp]) begin
      psn[qp] = 24'($urandom);
    end
    for (int index = 0; index < reads; index++) begin
      logic [7:0] qp;
      longint length;
      logic [63:0] address;
      qp = 8'(16 + index * qp_count / reads);
      length = $urandom_range(3000, 300);
      address = {24'd0, 32'($urandom), 8'($urandom_range(255, 200))};
      send_read(qp, psn[qp], address, length, 3'd1);
      psn[qp] += 24'((length + 255) / 256);
    end
    wait_drained("stale header", 200000);
    credit_limit <= CREDIT_LIMIT_RESET;
    $display("stale header: %0d starts over a skipped head, %0d first beats waited past a reuse of the head line, %0d with its tag table entry rewritten",
      skipped_starts - starts_before, reused_waits - reused_before, rewritten_waits - rewritten_before);
    if (rewritten_waits == rewritten_before) begin
      fail("stale header: no first beat waited while its head line was taken again with a new header");
    end
  endtask

  // run the phases
  int phase_failures;
  int passed;
  int failed;
  task automatic finish_phase(string name);
    if (failures == phase_failures) begin
      passed++;
      $display("%s: pass, %0d packets and %0d read-backs checked so far", name, packets_checked, readbacks_checked);
    end else begin
      failed++;
      $display("%s: FAIL", name);
    end
    phase_failures = failures;
  endtask

  initial begin
    reset = 1'b1;
    engine_clear = 1'b0;
    read_valid = 1'b0;
    credit_limit = CREDIT_LIMIT_RESET;
    slow_next_latency = 0;
    axi_rvalid = 1'b0;
    default_knobs();
    worst_resident = 0;

    $display("core: reset and list walk");
    reset_core();
    run_latency();
    finish_phase("latency");

    run_resident(3'd1, 64'h20_0000);
    run_resident(3'd5, 64'h20_0000);
    run_resident(3'd1, 64'h20_0010);
    run_resident(3'd5, 64'h20_0010);
    run_resident(3'd1, 64'h20_00f4);
    finish_phase("resident");

    reset_core();
    run_one_bank(300);
    finish_phase("one bank");

    run_zero_length(200);
    finish_phase("zero length");

    run_random(1500, 8);
    finish_phase("random");

    run_slow_fetch(300);
    finish_phase("slow fetch");

    // A credit limit of one or two makes the drain split host beats that
    // complete two port beats; the beat stream check sees every flush.
    for (int limit = 1; limit <= 2; limit++) begin
      int flushes_before;
      flushes_before = flushes_seen;
      credit_limit <= 8'(limit);
      run_random(200, 4);
      credit_limit <= CREDIT_LIMIT_RESET;
      $display("low credit: limit %0d, %0d flushes", limit, flushes_seen - flushes_before);
      if (limit == 1 && flushes_seen == flushes_before) begin
        fail("low credit: no host beat was split at a credit limit of 1");
      end
    end
    finish_phase("low credit");

    run_stale_header(120, 3);
    finish_phase("stale header");

    run_fairness(600, 8);
    finish_phase("fairness");

    // host latency of 700 ns at 96 tags and 900 ns at 128
    worst_rate = 1.0;
    worst_hold = 0.0;
    sustained_latency = int'($ceil((700.0 + 6.25 * real'(TAG_COUNT - 96)) / 0.943));
    for (int draw = 0; draw < 8; draw++) begin
      run_sustained(draw, sustained_latency, sustained_latency);
    end
    for (int draw = 0; draw < 8; draw++) begin
      run_sustained(draw, sustained_latency / 3, sustained_latency);
    end
    finish_phase("sustained");

    // The response port is three cycles after the beat stream.
    if (worst_resident + 3 > 144) begin
      failed++;
      $display("resident: FAIL, %0d cycles at the port", worst_resident + 3);
    end
    if (worst_latency + 3 > 12) begin
      failed++;
      $display("latency: FAIL, %0d cycles at the port", worst_latency + 3);
    end

    $display("FIGURE idle_head_latency_cycles_at_beat_stream %0d", worst_latency);
    $display("FIGURE resident_4k_cycles_at_beat_stream %0d", worst_resident);
    $display("FIGURE sustained_beats_per_cycle_at_beat_stream %0.4f", worst_rate);
    $display("FIGURE sustained_line_hold_beyond_latency_cycles %0.1f", worst_hold);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "core bench failed");
    end
    $finish;
  end

  // stop a hung run
  longint last_progress;
  always @(posedge clk) begin
    if (reset || beat_valid || (axi_rvalid && axi_rready) || (read_valid && read_ready) || core_idle) begin
      last_progress <= cycle;
    end else if (cycle - last_progress > 20000) begin
      $display("hung: read_valid %b read_ready %b tags %0d fetches left %0d outstanding %0d issue state %0d drain current %b tag %0d slot %0d pick %b offer %b",
        read_valid, read_ready, tags_in_use, expected_fetches.size(), outstanding.size(), u_core.u_fetch_issue.state,
        u_core.u_drain.current_valid, u_core.u_drain.current_tag, u_core.u_drain.current_slot, u_core.u_drain.pick_valid,
        u_core.offer_valid);
      $display("hung: drain slots %0d..%0d written %b packet end %b beats out %0d context done %b deferred pop %b pop ready %b follow %0d fresh %b valid %b",
        u_core.u_drain.current_last_slot, u_core.first_slot[u_core.u_drain.current_tag], u_core.scoreboard[u_core.u_drain.current_tag],
        u_core.u_drain.current_packet_end, u_core.u_drain.outstanding, u_core.u_drain.context_done, u_core.u_drain.pop_deferred,
        u_core.pop_ready, u_core.u_drain.follow_tag, u_core.u_drain.follow_fresh, u_core.u_drain.follow_valid);
      $fatal(1, "core bench made no progress for 20000 cycles");
    end
  end

endmodule
