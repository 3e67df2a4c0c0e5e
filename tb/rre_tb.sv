// Pinios-RRE top-level testbench

module rre_tb;

  import rre_tb_pkg::*;

  localparam logic [1:0] REQUEST_READ = 2'd0;
  localparam logic [1:0] REQUEST_WRITE = 2'd1;
  localparam logic [1:0] REQUEST_QUERY = 2'd2;
  localparam logic [1:0] REQUEST_RESERVED = 2'd3;

  localparam logic [2:0] KIND_FIRST = 3'd0;
  localparam logic [2:0] KIND_MIDDLE = 3'd1;
  localparam logic [2:0] KIND_LAST = 3'd2;
  localparam logic [2:0] KIND_ONLY = 3'd3;
  localparam logic [2:0] KIND_READBACK = 3'd4;

  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam logic [63:0] MSN_FIELD = 64'h0000_0000_0FFF_FFF0;
  localparam int LINE_COUNT = 128;

  // run settings
  string test_name;
  real period_ns;
  logic [63:0] run_seed;
  longint unsigned watchdog_cycles;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic tdo;
  logic tdo_en;

  // request stream
  logic req_valid = 1'b0;
  logic req_ready;
  logic [1:0] req_kind = '0;
  logic [127:0] req_data = '0;

  // AXI4 read channel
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

  // response stream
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
  logic rsp_credit = 1'b0;

  rre dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_kind(req_kind),
    .req_data(req_data),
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
    .rsp_credit(rsp_credit)
  );

  rre_tb_host u_host (
    .clk(clk),
    .rst_n(rst_n),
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
    .axi_rlast(axi_rlast)
  );

  // response order rules
  rre_tb_rules u_rules (.*);

  // bench types

  typedef struct {
    logic [1:0] kind;
    logic [127:0] data;
  } request_t;

  typedef struct {
    longint unsigned request_number;
    logic [23:0] msn;
    logic [23:0] destination;
  } context_t;

  // context the engine may hold (write -1 is the base)
  typedef struct {
    int write;
    logic [23:0] msn;
  } possible_t;

  typedef struct {
    longint unsigned request_number;
    longint unsigned serial;
    logic [2:0] kind;
    logic [23:0] psn;
    int length;
    logic [63:0] address;
    bit last;
    bit continued;
  } packet_t;

  typedef enum int {
    READBACK_EXACT,
    READBACK_CONTEXT,
    READBACK_STATUS
  } readback_check_t;

  typedef struct {
    readback_check_t check;
    longint unsigned request_number;
    logic [7:0] qp;
    logic [7:0] register_number;
    logic [63:0] value;
    int msn_span;
    logic [23:0] msn_choices[4];
    int msn_choice_count;
    bit idle_known;
    bit discard_known;
    int discard_count;
    longint unsigned taken_cycle;
    bit cut_exact;
  } readback_t;

  typedef struct {
    logic [2:0] kind;
    logic [23:0] qp;
    logic [23:0] psn;
    logic [23:0] msn;
    int length;
    bit error;
    logic [63:0] value;
  } case_packet_t;

  // request driver
  request_t request_queue[$];
  int request_gap_percent = 0;
  longint unsigned request_sequence = 0;
  logic rst_n_seen = 1'b1;

  // stream-order view of the registers
  logic [63:0] stream_context[256];
  int discard_count = 0;
  bit discard_known = 1'b1;
  int credit_limit = 64;
  bit clear_contexts_pending = 1'b0;

  // contexts as the packets see them
  logic [23:0] base_destination[256];
  context_t context_writes[256][$];
  possible_t possible_contexts[256][$];
  int reads_in_flight[256];
  longint unsigned read_done_cycle[256];

  // expected responses
  packet_t expected_packets[256][$];
  longint unsigned packet_serial = 0;
  int outstanding_qp[longint unsigned];
  longint unsigned early_starts = 0;
  longint unsigned read_packets_started = 0;
  longint unsigned started_ordinal[longint unsigned];
  int expected_packet_total = 0;
  longint unsigned bytes_owed = 0;
  readback_t expected_readbacks[$];
  logic [63:0] last_readback_value;
  longint unsigned readback_count = 0;
  longint unsigned reads_answered = 0;

  // packet on the response port
  bit in_packet = 1'b0;
  bit packet_is_readback;
  bit packet_unknown;
  bit packet_overrun;
  packet_t packet;
  readback_t packet_readback;
  int packet_qp;
  int packet_beat;
  int packet_beats;
  bit packet_error;
  logic [2:0] header_kind;
  logic [23:0] header_qp;
  logic [23:0] header_psn;
  logic [23:0] header_msn;
  logic [12:0] header_length;
  logic [7:0] header_syndrome;
  longint unsigned response_beats = 0;
  longint unsigned last_response_cycle = 0;

  // credits and the transmit model
  longint unsigned beats_sent = 0;
  longint unsigned credits_returned = 0;
  int credit_bound = 64;
  bit credit_grace = 1'b0;
  int credit_grace_bound = 64;
  longint unsigned credit_grace_sequence = 0;
  longint unsigned credit_due[$];
  int credit_delay_min = 1;
  int credit_delay_max = 4;
  bit credit_hold = 1'b0;
  bit credit_noise = 1'b0;
  bit credit_mark = 1'b0;
  longint unsigned credit_mark_cycle = 0;

  // marks for the figures
  bit mark_r = 1'b0;
  longint unsigned mark_r_cycle = 0;
  bit mark_response = 1'b0;
  longint unsigned mark_response_cycle = 0;
  bit watch_rready = 1'b0;
  longint unsigned rready_low_count = 0;
  longint unsigned r_beats = 0;
  logic [6:0] last_arid = '0;
  logic [127:0] arids_seen = '0;
  logic [6:0] arid_of[longint unsigned];
  longint unsigned address_cycle[128];
  bit first_beat_owed[128];
  int seen_latency_min;
  int seen_latency_max;
  longint unsigned seen_latency_sum;
  longint unsigned seen_latency_count;

  // turns of QPs that stay ready
  bit watch_turns = 1'b0;
  bit turn_member[256];
  int last_turn[256];
  int turn_count = 0;
  bit turn_fault = 1'b0;

  // complete packets held behind one that waits for its data
  bit watch_holds = 1'b0;
  int hold_cycles = 0;
  int longest_hold = 0;

  // host error beats as the status register counts them
  longint unsigned error_beat_cycles[$];
  longint unsigned error_beats_held = 0;
  bit exact_cut_wanted = 1'b0;
  longint unsigned last_request_cycle = 0;
  longint unsigned last_status_taken = 0;

  // case file expectations
  bit case_active = 1'b0;
  case_packet_t case_packets[$];
  case_packet_t case_readbacks[$];
  case_packet_t case_current;
  bit case_current_valid = 1'b0;

  // sequencer state
  logic [63:0] random_state;
  logic [23:0] next_psn[256];
  logic [2:0] mtu_code_of[256];
  int qp_list[$];
  bit tap_in_reset = 1'b1;

  // helpers

  function automatic logic [63:0] random_word();
    random_state = random_step(random_state);
    return random_value(random_state);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle_now, test_name, text);
  endfunction

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return a < b ? a : b;
  endfunction

  // stop with a failure
  task automatic stop_failed(string text);
    report_error(text);
    dump_state();
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // print what is still owed
  function automatic void dump_state();
    int shown;
    shown = 0;
    $display("  requests queued %0d, packets owed %0d, read-backs owed %0d", request_queue.size(),
             expected_packet_total, expected_readbacks.size());
    $display("  host fetches outstanding %0d, fetches never issued %0d, beats sent %0d, credits returned %0d",
             host_outstanding, owed_fetch_total, beats_sent, credits_returned);
    for (int q = 0; q < 256 && shown < 8; q++) begin
      if (expected_packets[q].size() > 0) begin
        shown++;
        $display("  QP %0d owes %0d packets, head: kind %0d psn %h length %0d address %h",
                 q, expected_packets[q].size(), expected_packets[q][0].kind, expected_packets[q][0].psn,
                 expected_packets[q][0].length, expected_packets[q][0].address);
      end
    end
  endfunction

  // stream-order model of the intake

  function automatic void clear_contexts();
    for (int q = 0; q < 256; q++) begin
      stream_context[q] = '0;
      base_destination[q] = '0;
      context_writes[q].delete();
      possible_contexts[q].delete();
      possible_contexts[q].push_back('{write: -1, msn: '0});
    end
  endfunction

  function automatic void accept_read(logic [127:0] data);
    logic [7:0] qp;
    logic [23:0] psn;
    logic [63:0] address;
    logic [31:0] length;
    logic [63:0] context_word;
    int mtu;
    int count;
    longint unsigned offset;
    longint unsigned bytes;
    packet_t entry;
    qp = data[127:120];
    psn = data[119:96];
    address = data[95:32];
    length = data[31:0];
    context_word = stream_context[qp];

    // drop READs of disabled QPs
    if (!context_word[0]) begin
      if (discard_count < 255)
        discard_count++;
      return;
    end

    // cut the READ into packets
    mtu = mtu_bytes(context_word[3:1]);
    count = packet_count(longint'(length), mtu);
    for (int i = 0; i < count; i++) begin
      offset = longint'(i) * longint'(mtu);
      bytes = longint'(length) - offset;
      if (bytes > longint'(mtu))
        bytes = longint'(mtu);
      entry.request_number = request_sequence;
      entry.serial = packet_serial++;
      entry.psn = psn + 24'(i);
      entry.length = int'(bytes);
      entry.address = address + offset;
      entry.last = i == count - 1;
      entry.continued = i > 0 && entry.address[4:0] != 0;
      if (count == 1)
        entry.kind = KIND_ONLY;
      else if (i == 0)
        entry.kind = KIND_FIRST;
      else if (i == count - 1)
        entry.kind = KIND_LAST;
      else
        entry.kind = KIND_MIDDLE;
      expected_packets[qp].push_back(entry);
      expected_packet_total++;
      bytes_owed += bytes;
      outstanding_qp[entry.serial] = int'(qp);
      owe_fetches(entry.address, bytes, entry.serial);
    end
    reads_in_flight[qp]++;
  endfunction

  function automatic void accept_write(logic [127:0] data);
    logic [7:0] qp;
    logic [7:0] number;
    logic [63:0] value;
    int limit;
    qp = data[127:120];
    number = data[119:112];
    value = data[63:0];
    case (number)
      8'h00: begin
        stream_context[qp] = value;
        context_writes[qp].push_back('{request_number: request_sequence, msn: value[27:4], destination: value[51:28]});
      end
      8'h01: if (value[7:0] != 8'd0) begin
        limit = int'(value[7:0]);
        credit_grace_bound = max_of(credit_grace ? credit_grace_bound : 0, max_of(credit_bound, limit));
        credit_grace = 1'b1;
        credit_grace_sequence = request_sequence;
        credit_bound = limit;
        credit_limit = limit;
      end
      default: ;
    endcase
  endfunction

  function automatic void accept_query(logic [127:0] data);
    readback_t entry;
    int last_write;
    entry.qp = data[127:120];
    entry.register_number = data[119:112];
    entry.request_number = request_sequence;
    entry.msn_span = 0;
    entry.idle_known = 1'b0;
    entry.discard_known = discard_known;
    entry.discard_count = discard_count;
    entry.taken_cycle = cycle_now;
    entry.cut_exact = 1'b0;
    case (entry.register_number)
      8'h00: begin
        entry.check = READBACK_CONTEXT;
        entry.value = stream_context[entry.qp];
        entry.msn_span = reads_in_flight[entry.qp];
        entry.msn_choice_count = 0;
        last_write = context_writes[entry.qp].size() - 1;
        if (last_write >= 0) begin
          entry.msn_choices[0] = context_writes[entry.qp][last_write].msn;
          entry.msn_choice_count = 1;
        end
        foreach (possible_contexts[entry.qp][i])
          if (possible_contexts[entry.qp][i].write == last_write && entry.msn_choice_count < 4) begin
            entry.msn_choices[entry.msn_choice_count] = possible_contexts[entry.qp][i].msn;
            entry.msn_choice_count++;
          end
      end
      8'h01: begin
        entry.check = READBACK_EXACT;
        entry.value = 64'(credit_limit);
      end
      8'h02: begin
        entry.check = READBACK_STATUS;
        entry.value = '0;
        entry.idle_known = expected_packet_total == 0 && host_outstanding == 0 && owed_fetch_total == 0
                           && expected_readbacks.size() == 0 && request_queue.size() == 0
                           && cycle_now > last_response_cycle + 40 && cycle_now > host_last_activity + 40;
        entry.cut_exact = exact_cut_wanted && expected_readbacks.size() == 0 && owed_fetch_total == 0
                          && cycle_now > last_request_cycle + 40;
        last_status_taken = cycle_now;
      end
      default: begin
        entry.check = READBACK_EXACT;
        entry.value = '0;
      end
    endcase
    expected_readbacks.push_back(entry);
  endfunction

  function automatic void accept_request(request_t request);
    request_sequence++;
    if (clear_contexts_pending) begin
      clear_contexts();
      clear_contexts_pending = 1'b0;
    end
    case (request.kind)
      REQUEST_READ: accept_read(request.data);
      REQUEST_WRITE: accept_write(request.data);
      REQUEST_QUERY: accept_query(request.data);
      default: ;
    endcase
    last_request_cycle = cycle_now;
  endfunction

  // response checker

  function automatic logic [23:0] destination_of(int qp, int write);
    return write < 0 ? base_destination[qp] : context_writes[qp][write].destination;
  endfunction

  // Narrow the contexts that a QP may hold by one packet's MSN and destination QP.
  // A later write can land between any two packets, and a packet of a READ taken
  // behind a write must show that write or a later one.
  function automatic bit observe_context(int qp, longint unsigned request_number, logic [23:0] destination,
                                         logic [23:0] msn, bit write_back);
    possible_t grown[$];
    possible_t kept[$];
    int behind;
    int lowest;
    bit seen;
    behind = -1;
    foreach (context_writes[qp][i])
      if (context_writes[qp][i].request_number < request_number)
        behind = i;

    // add later writes landing
    foreach (possible_contexts[qp][i]) begin
      grown.push_back(possible_contexts[qp][i]);
      for (int w = possible_contexts[qp][i].write + 1; w < context_writes[qp].size(); w++)
        grown.push_back('{write: w, msn: context_writes[qp][w].msn});
    end

    // keep states matching the packet
    foreach (grown[i]) begin
      if (grown[i].write < behind || destination_of(qp, grown[i].write) != destination
          || grown[i].msn + 24'd1 != msn)
        continue;
      seen = 1'b0;
      foreach (kept[k])
        if (kept[k].write == grown[i].write)
          seen = 1'b1;
      if (!seen)
        kept.push_back('{write: grown[i].write, msn: write_back ? msn : grown[i].msn});
    end
    if (kept.size() == 0)
      return 1'b0;

    // commit writes that landed
    lowest = kept[0].write;
    foreach (kept[k])
      if (kept[k].write < lowest)
        lowest = kept[k].write;
    if (lowest >= 0) begin
      base_destination[qp] = context_writes[qp][lowest].destination;
      for (int w = 0; w <= lowest; w++)
        void'(context_writes[qp].pop_front());
      foreach (kept[k])
        kept[k].write = kept[k].write - lowest - 1;
    end
    possible_contexts[qp] = kept;
    return 1'b1;
  endfunction

  // destination QP check
  function automatic bit destination_possible(int qp, logic [23:0] destination);
    if (base_destination[qp] == destination)
      return 1'b1;
    foreach (context_writes[qp][i])
      if (context_writes[qp][i].destination == destination)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void start_case_packet();
    int found;
    case_current_valid = 1'b0;
    if (!case_active)
      return;
    if (rsp_kind == KIND_READBACK) begin
      if (case_readbacks.size() == 0) begin
        report_error("case file: read-back that the case does not list");
        return;
      end
      case_current = case_readbacks.pop_front();
      case_current_valid = 1'b1;
      if (case_current.qp != rsp_qp || case_current.psn != rsp_psn)
        report_error($sformatf("case file: read-back of QP %h register %h, the case lists QP %h register %h",
                               rsp_qp, rsp_psn, case_current.qp, case_current.psn));
      if (case_current.value != rsp_data[63:0])
        report_error($sformatf("case file: read-back value %h, the case lists %h", rsp_data[63:0],
                               case_current.value));
      return;
    end
    found = -1;
    foreach (case_packets[i])
      if (found < 0 && case_packets[i].qp == rsp_qp)
        found = i;
    if (found < 0) begin
      report_error($sformatf("case file: packet for rsp_qp %h that the case does not list", rsp_qp));
      return;
    end
    case_current = case_packets[found];
    case_packets.delete(found);
    case_current_valid = 1'b1;
    if (case_current.kind != rsp_kind || case_current.psn != rsp_psn || case_current.msn != rsp_msn
        || case_current.length != int'(rsp_length))
      report_error($sformatf("case file: rsp_qp %h packet kind %0d psn %h msn %h length %0d, the case lists kind %0d psn %h msn %h length %0d",
                             rsp_qp, rsp_kind, rsp_psn, rsp_msn, rsp_length, case_current.kind,
                             case_current.psn, case_current.msn, case_current.length));
  endfunction

  // Only the oldest packet in the engine may start before all of its host
  // beats are in, and only once its first beat is in.
  function automatic void check_early_start();
    longint unsigned oldest;
    int older_qp;
    if (!beats_owed.exists(packet.serial) || beats_owed[packet.serial] == 0)
      return;
    early_starts++;
    void'(outstanding_qp.first(oldest));
    if (oldest != packet.serial) begin
      older_qp = outstanding_qp[oldest];
      report_error($sformatf("QP %0d psn %h started with %0d host beats still out, while the older packet of QP %0d psn %h was in the engine",
                             packet_qp, packet.psn, beats_owed[packet.serial], older_qp,
                             expected_packets[older_qp][0].psn));
    end
    if (!head_in[packet.serial])
      report_error($sformatf("QP %0d psn %h started before its first host beat came in", packet_qp, packet.psn));
  endfunction

  // Round-robin gives every other QP that stays ready a turn between two
  // turns of one QP.
  function automatic void count_turn(int qp);
    if (!watch_turns || !turn_member[qp])
      return;
    turn_count++;
    for (int q = 0; q < 256; q++)
      if (q != qp && turn_member[q] && expected_packets[q].size() > 0 && last_turn[qp] > 0
          && last_turn[q] < last_turn[qp] && !turn_fault) begin
        turn_fault = 1'b1;
        report_error($sformatf("QP %0d went twice while QP %0d, ready all along, waited", qp, q));
      end
    last_turn[qp] = turn_count;
  endfunction

  // another QP's next packet has all its data
  function automatic bit complete_packet_waiting(int busy_qp);
    foreach (qp_list[i])
      if (qp_list[i] != busy_qp && expected_packets[qp_list[i]].size() > 0
          && beats_owed.exists(expected_packets[qp_list[i]][0].serial)
          && beats_owed[expected_packets[qp_list[i]][0].serial] == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void start_packet();
    int found;
    header_kind = rsp_kind;
    header_qp = rsp_qp;
    header_psn = rsp_psn;
    header_msn = rsp_msn;
    header_length = rsp_length;
    header_syndrome = rsp_syndrome;
    in_packet = 1'b1;
    packet_beat = 0;
    packet_unknown = 1'b0;
    packet_overrun = 1'b0;
    packet_is_readback = rsp_kind == KIND_READBACK;
    start_case_packet();

    // read-back
    if (packet_is_readback) begin
      if (expected_readbacks.size() == 0) begin
        report_error($sformatf("read-back of QP %h register %h that nobody asked for", rsp_qp, rsp_psn));
        packet_unknown = 1'b1;
        return;
      end
      packet_readback = expected_readbacks.pop_front();
      packet_beats = 1;
      return;
    end

    // find the packet's QP
    found = -1;
    for (int q = 0; q < 256 && found < 0; q++)
      if (expected_packets[q].size() > 0 && expected_packets[q][0].psn == rsp_psn
          && expected_packets[q][0].kind == rsp_kind && destination_possible(q, rsp_qp))
        found = q;
    if (found < 0) begin
      report_error($sformatf("unexpected packet: kind %0d rsp_qp %h psn %h msn %h length %0d", rsp_kind,
                             rsp_qp, rsp_psn, rsp_msn, rsp_length));
      dump_state();
      packet_unknown = 1'b1;
      return;
    end
    packet_qp = found;
    packet = expected_packets[found][0];
    packet_beats = packet.length == 0 ? 1 : (packet.length + 31) / 32;
    packet_error = range_has_error(packet.address, longint'(packet.length));
    started_ordinal[packet.serial] = read_packets_started++;
    check_early_start();
    count_turn(found);

    // header fields
    if (int'(rsp_length) != packet.length)
      report_error($sformatf("QP %0d psn %h: rsp_length %0d, expected %0d", found, rsp_psn, rsp_length,
                             packet.length));
    if (rsp_syndrome != 8'h00)
      report_error($sformatf("QP %0d psn %h: rsp_syndrome %h on a READ response", found, rsp_psn, rsp_syndrome));

    // context fields
    if (!observe_context(found, packet.request_number, rsp_qp, rsp_msn, rsp_kind == KIND_LAST || rsp_kind == KIND_ONLY)) begin
      report_error($sformatf("QP %0d psn %h: rsp_qp %h rsp_msn %h fit no context the QP can hold (MSN %h, %0d writes pending)",
                             found, rsp_psn, rsp_qp, rsp_msn, possible_contexts[found][0].msn,
                             context_writes[found].size()));
      possible_contexts[found].delete();
      possible_contexts[found].push_back('{write: -1, msn: rsp_msn});
      base_destination[found] = rsp_qp;
      context_writes[found].delete();
    end
    if (packet.request_number > credit_grace_sequence)
      credit_grace = 1'b0;
  endfunction

  function automatic void check_read_beat();
    bit last;
    int empty;
    int bytes;
    logic [255:0] expected;
    logic [255:0] mask;
    logic [255:0] difference;
    last = packet_beat == packet_beats - 1;
    if (packet_beat >= packet_beats) begin
      if (!packet_overrun)
        report_error($sformatf("QP %0d psn %h: more than %0d beats", packet_qp, packet.psn, packet_beats));
      packet_overrun = 1'b1;
      return;
    end
    if (rsp_eop != last)
      report_error($sformatf("QP %0d psn %h: rsp_eop %0d on beat %0d of %0d", packet_qp, packet.psn, rsp_eop,
                             packet_beat, packet_beats));
    empty = (last && packet.length > 0) ? (32 - packet.length % 32) % 32 : 0;
    if (int'(rsp_empty) != empty)
      report_error($sformatf("QP %0d psn %h beat %0d: rsp_empty %0d, expected %0d", packet_qp, packet.psn,
                             packet_beat, rsp_empty, empty));
    if (packet.length > 0) begin
      bytes = last ? 32 - empty : 32;
      expected = host_bytes(packet.address + 64'(32 * packet_beat));
      mask = bytes == 32 ? '1 : ((256'd1 << (8 * bytes)) - 256'd1);
      difference = (rsp_data ^ expected) & mask;
      if (difference != '0) begin
        for (int i = 0; i < 32; i++)
          if (difference[8*i +: 8] != 8'h00) begin
            report_error($sformatf("QP %0d psn %h beat %0d byte %0d (host %h): data %h, expected %h",
                                   packet_qp, packet.psn, packet_beat, i,
                                   packet.address + 64'(32 * packet_beat + i), rsp_data[8*i +: 8],
                                   expected[8*i +: 8]));
            break;
          end
      end
    end
    if (rsp_eop && rsp_error != error_expected())
      report_error($sformatf("QP %0d psn %h: rsp_error %0d, expected %0d", packet_qp, packet.psn, rsp_error,
                             error_expected()));
  endfunction

  // A packet is flagged for an errored beat fetched for it, and for an
  // errored copy of the beat that it shares with the packet before, fetched
  // for that packet.
  function automatic bit error_expected();
    return packet_error || fetched_error.exists(packet.serial)
           || (packet.continued && last_beat_error.exists(packet.serial - 1));
  endfunction

  // errored beats accepted up to the end of a cycle, as the register saturates
  function automatic int errors_counted_by(longint unsigned cycle);
    int count;
    count = 0;
    foreach (error_beat_cycles[i])
      if (error_beat_cycles[i] <= cycle)
        count++;
    return min_of(count, 255);
  endfunction

  function automatic void check_readback_beat();
    logic [63:0] value;
    logic [23:0] msn_step;
    bit msn_fits;
    int fewest;
    int most;
    value = rsp_data[63:0];
    last_readback_value = value;
    readback_count++;
    if (!rsp_eop || rsp_length != 13'd8 || rsp_empty != 5'd24 || rsp_msn != '0 || rsp_syndrome != '0
        || rsp_error)
      report_error($sformatf("read-back header: eop %0d length %0d empty %0d msn %h syndrome %h error %0d",
                             rsp_eop, rsp_length, rsp_empty, rsp_msn, rsp_syndrome, rsp_error));
    if (rsp_qp != {16'h0, packet_readback.qp} || rsp_psn != {16'h0, packet_readback.register_number})
      report_error($sformatf("read-back for QP %h register %h, expected QP %h register %h", rsp_qp, rsp_psn,
                             packet_readback.qp, packet_readback.register_number));
    case (packet_readback.check)
      READBACK_CONTEXT: begin
        msn_fits = 1'b0;
        for (int i = 0; i < packet_readback.msn_choice_count; i++) begin
          msn_step = value[27:4] - packet_readback.msn_choices[i];
          if (int'(msn_step) <= packet_readback.msn_span)
            msn_fits = 1'b1;
        end
        if ((value & ~MSN_FIELD) != (packet_readback.value & ~MSN_FIELD) || !msn_fits)
          report_error($sformatf("QP %0d context read-back %h, expected %h with MSN %h and up to %0d steps",
                                 packet_readback.qp, value, packet_readback.value, packet_readback.msn_choices[0],
                                 packet_readback.msn_span));
      end
      READBACK_STATUS: begin
        if (tag_count != 0 && int'(value[7:0]) != tag_count)
          report_error($sformatf("status tag count %0d, expected %0d", value[7:0], tag_count));
        if (int'(value[15:8]) > int'(value[7:0]))
          report_error($sformatf("status tags in use %0d", value[15:8]));
        if (packet_readback.idle_known && (value[15:8] != 0 || !value[16]))
          report_error($sformatf("status of an idle engine: tags in use %0d, idle %0d", value[15:8], value[16]));
        if (packet_readback.discard_known && int'(value[31:24]) != packet_readback.discard_count)
          report_error($sformatf("status discard count %0d, expected %0d", value[31:24],
                                 packet_readback.discard_count));
        if (value[23:17] != '0 || value[63:40] != '0)
          report_error($sformatf("status reserved bits set: %h", value));

        // Every errored beat taken by cycle r + 2 is counted and none from the
        // cycle of this beat on, or exactly those by r + 2 behind an idle intake.
        fewest = errors_counted_by(packet_readback.taken_cycle + 2);
        most = packet_readback.cut_exact ? fewest : errors_counted_by(cycle_now - 1);
        if (int'(value[39:32]) < fewest || int'(value[39:32]) > most)
          report_error($sformatf("status host error count %0d, expected %0d to %0d (read taken in cycle %0d%s)",
                                 value[39:32], fewest, most, packet_readback.taken_cycle,
                                 packet_readback.cut_exact ? ", idle intake" : ""));
      end
      default: begin
        if (value != packet_readback.value)
          report_error($sformatf("read-back of QP %h register %h: %h, expected %h", packet_readback.qp,
                                 packet_readback.register_number, value, packet_readback.value));
      end
    endcase
    if (packet_readback.request_number > credit_grace_sequence)
      credit_grace = 1'b0;
  endfunction

  function automatic void finish_packet();
    in_packet = 1'b0;
    if (case_current_valid && !packet_is_readback && rsp_error != case_current.error)
      report_error($sformatf("case file: rsp_qp %h psn %h rsp_error %0d, the case lists %0d", header_qp,
                             header_psn, rsp_error, case_current.error));
    case_current_valid = 1'b0;
    if (packet_is_readback || packet_unknown)
      return;
    if (packet_beat + 1 < packet_beats)
      report_error($sformatf("QP %0d psn %h: rsp_eop after %0d of %0d beats", packet_qp, packet.psn,
                             packet_beat + 1, packet_beats));
    void'(expected_packets[packet_qp].pop_front());
    expected_packet_total--;
    outstanding_qp.delete(packet.serial);
    beats_owed.delete(packet.serial);
    head_in.delete(packet.serial);
    last_beat_of.delete(packet.serial);
    fetched_error.delete(packet.serial);
    last_beat_error.delete(packet.serial - 1);
    if (packet.last)
      last_beat_error.delete(packet.serial);
    bytes_owed -= longint'(packet.length);
    if (packet.last) begin
      reads_in_flight[packet_qp]--;
      read_done_cycle[packet_qp] = cycle_now;
      reads_answered++;
    end
  endfunction

  function automatic int credits_allowed();
    if (credit_grace)
      return max_of(credit_grace_bound, credit_bound);
    return credit_bound;
  endfunction

  function automatic void check_response_beat();
    // credits
    if (int'(beats_sent - credits_returned) >= credits_allowed())
      report_error($sformatf("beat sent with no credit: %0d beats unreturned, limit %0d",
                             beats_sent - credits_returned, credits_allowed()));
    beats_sent++;
    response_beats++;
    last_response_cycle = cycle_now;
    credit_due.push_back(cycle_now + longint'(random_range(credit_delay_min, credit_delay_max)));
    if (mark_response && rsp_sop) begin
      mark_response = 1'b0;
      mark_response_cycle = cycle_now;
    end

    // packet framing
    if (!in_packet) begin
      if (!rsp_sop) begin
        report_error("beat outside a packet: rsp_sop is low");
        return;
      end
      start_packet();
    end else begin
      if (rsp_sop)
        report_error("rsp_sop inside a packet: packets interleaved");
      if (rsp_kind != header_kind || rsp_qp != header_qp || rsp_psn != header_psn || rsp_msn != header_msn
          || rsp_length != header_length || rsp_syndrome != header_syndrome)
        report_error($sformatf("header changed inside the packet of rsp_qp %h psn %h", header_qp, header_psn));
    end

    // beat contents
    if (!packet_unknown) begin
      if (packet_is_readback)
        check_readback_beat();
      else
        check_read_beat();
    end
    if (rsp_eop)
      finish_packet();
    else
      packet_beat++;
  endfunction

  // synchronous bench models

  always @(negedge clk)
    cycle_now <= cycle_now + 1;

  always @(posedge clk) begin : bench_models
    if (!rst_n) begin

      // ports quiet in reset
      if (req_ready)
        report_error("req_ready high while rst_n is low");
      if (axi_arvalid)
        report_error("axi_arvalid high while rst_n is low");
      if (axi_rready)
        report_error("axi_rready high while rst_n is low");
      if (rsp_valid)
        report_error("rsp_valid high while rst_n is low");

      // neighbors drop their traffic
      if (rst_n_seen)
        request_queue.delete();
      req_valid <= 1'b0;
      rsp_credit <= credit_noise ? chance(50) : 1'b0;
      credit_due.delete();
      beats_sent = 0;
      credits_returned = 0;
      credit_bound = 64;
      credit_grace = 1'b0;
      credit_limit = 64;
      discard_count = 0;
      discard_known = 1'b1;
      clear_contexts_pending = 1'b0;
      clear_contexts();
      for (int q = 0; q < 256; q++) begin
        expected_packets[q].delete();
        reads_in_flight[q] = 0;
      end
      expected_packet_total = 0;
      bytes_owed = 0;
      outstanding_qp.delete();
      started_ordinal.delete();
      expected_readbacks.delete();
      error_beat_cycles.delete();
      in_packet = 1'b0;
      case_current_valid = 1'b0;
      clear_fetches();
    end else begin

      // response port
      if (rsp_valid)
        check_response_beat();

      // count sampled credits
      if (rsp_credit)
        credits_returned++;

      // return credits
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle_now + 1) begin
        void'(credit_due.pop_front());
        rsp_credit <= 1'b1;
        if (credit_mark) begin
          credit_mark = 1'b0;
          credit_mark_cycle = cycle_now + 1;
        end
      end else begin
        rsp_credit <= 1'b0;
      end

      // request stream
      if (req_valid && req_ready)
        accept_request(request_queue.pop_front());
      if (!req_valid || req_ready) begin
        if (request_queue.size() > 0 && !chance(request_gap_percent)) begin
          req_valid <= 1'b1;
          req_kind <= request_queue[0].kind;
          req_data <= request_queue[0].data;
        end else begin
          req_valid <= 1'b0;
        end
      end

      // errored R beats, taken and held back
      if (axi_rvalid && axi_rresp[1]) begin
        if (axi_rready)
          error_beat_cycles.push_back(cycle_now);
        else
          error_beats_held++;
      end

      // R channel marks
      if (axi_rvalid && axi_rready) begin
        r_beats++;
        if (mark_r) begin
          mark_r = 1'b0;
          mark_r_cycle = cycle_now;
        end
      end
      if (watch_rready && axi_rvalid && !axi_rready)
        rready_low_count++;

      // host latency at the pins, AR handshake to first R beat
      if (axi_rvalid && axi_rready && first_beat_owed[axi_rid]) begin
        first_beat_owed[axi_rid] = 1'b0;
        if (watch_rready) begin
          seen_latency_min = min_of(seen_latency_min, int'(cycle_now - address_cycle[axi_rid]));
          seen_latency_max = max_of(seen_latency_max, int'(cycle_now - address_cycle[axi_rid]));
          seen_latency_sum += cycle_now - address_cycle[axi_rid];
          seen_latency_count++;
        end
      end
      if (axi_arvalid && axi_arready) begin
        address_cycle[axi_arid] = cycle_now;
        first_beat_owed[axi_arid] = 1'b1;
        last_arid = axi_arid;
        arids_seen[axi_arid] = 1'b1;
        arid_of[fetch_key(axi_araddr, int'(axi_arlen) + 1)] = axi_arid;
      end

      // count cycles that a complete packet waits
      if (watch_holds) begin
        if (in_packet && !packet_is_readback && !packet_unknown && beats_owed.exists(packet.serial)
            && beats_owed[packet.serial] > 0 && complete_packet_waiting(packet_qp))
          hold_cycles++;
        else
          hold_cycles = 0;
        longest_hold = max_of(longest_hold, hold_cycles);
      end
    end
    rst_n_seen <= rst_n;

    // error limit and watchdog
    if (error_count > 40) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
    if (cycle_now > watchdog_cycles)
      stop_failed($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
  end

  // sequencer helpers

  task automatic send(logic [1:0] kind, logic [127:0] data);
    request_queue.push_back('{kind: kind, data: data});
  endtask

  task automatic send_read(int qp, logic [23:0] psn, logic [63:0] address, logic [31:0] length);
    send(REQUEST_READ, {8'(qp), psn, address, length});
  endtask

  task automatic send_write(int qp, logic [7:0] number, logic [63:0] value);
    send(REQUEST_WRITE, {8'(qp), number, 48'h0, value});
  endtask

  task automatic send_query(int qp, logic [7:0] number);
    send(REQUEST_QUERY, {8'(qp), number, 48'h0, 64'h0});
  endtask

  // write a QP context
  task automatic configure_qp(int qp, bit enable, int code, logic [23:0] msn);
    logic [23:0] destination;
    destination[23:16] = 8'(random_below(256));
    destination[15:8] = 8'(random_below(256));
    destination[7:0] = 8'(qp);
    mtu_code_of[qp] = 3'(code);
    send_write(qp, 8'h00, {12'h0, destination, msn, 3'(code), enable});
  endtask

  // READ with the next PSN
  task automatic issue_read(int qp, logic [63:0] address, logic [31:0] length);
    send_read(qp, next_psn[qp], address, length);
    next_psn[qp] = next_psn[qp] + 24'(packet_count(longint'(length), mtu_bytes(mtu_code_of[qp])));
  endtask

  // wait for all credits
  task automatic wait_credits_home();
    while (credit_due.size() > 0 || credit_hold)
      @(posedge clk);
    wait_cycles(4);
  endtask

  function automatic bit quiet();
    return request_queue.size() == 0 && !req_valid && expected_packet_total == 0
           && expected_readbacks.size() == 0 && host_outstanding == 0 && !in_packet;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit, string what);
    longint unsigned start;
    start = cycle_now;
    while (!quiet()) begin
      @(posedge clk);
      if (cycle_now > start + longint'(limit))
        stop_failed($sformatf("%s: engine did not finish within %0d cycles", what, limit));
    end
  endtask

  // wait for quiet, or give up after a limit
  task automatic settled(int limit, output bit done);
    longint unsigned start;
    start = cycle_now;
    while (!quiet() && cycle_now <= start + longint'(limit))
      @(posedge clk);
    done = quiet();
  endtask

  task automatic wait_taken(int limit, string what);
    longint unsigned start;
    start = cycle_now;
    while (request_queue.size() > 0 || req_valid) begin
      @(posedge clk);
      if (cycle_now > start + longint'(limit))
        stop_failed($sformatf("%s: requests not taken within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_ready(int limit, string what);
    longint unsigned start;
    start = cycle_now;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle_now > start + longint'(limit))
        stop_failed($sformatf("%s: req_ready did not rise within %0d cycles", what, limit));
    end
  endtask

  // set the timing of one fetch
  function automatic void time_fetch(logic [63:0] address, int beats, int latency, int gap);
    fetch_latency[fetch_key(address, beats)] = latency;
    if (gap > 0)
      fetch_gap[fetch_key(address, beats)] = gap;
  endfunction

  // hold or release one fetch at the host
  function automatic void hold_fetch(logic [63:0] address, int beats, bit held);
    if (held)
      fetch_held[fetch_key(address, beats)] = 1'b1;
    else
      fetch_held.delete(fetch_key(address, beats));
  endfunction

  function automatic void clear_fetch_timing();
    fetch_latency.delete();
    fetch_gap.delete();
    fetch_held.delete();
  endfunction

  // wait until a QP owes at most some packets
  task automatic wait_owed(int qp, int count, int limit, string what);
    longint unsigned start;
    wait_taken(limit, what);
    start = cycle_now;
    while (expected_packets[qp].size() > count) begin
      @(posedge clk);
      if (cycle_now > start + longint'(limit))
        stop_failed($sformatf("%s: QP %0d still owes %0d packets after %0d cycles", what, qp,
                              expected_packets[qp].size(), limit));
    end
  endtask

  // wait until the host has every fetch but the held ones
  task automatic wait_fetched(int held, int limit, string what);
    longint unsigned start;
    start = cycle_now;
    while (request_queue.size() > 0 || req_valid || owed_fetch_total != 0 || host_outstanding != held) begin
      @(posedge clk);
      if (cycle_now > start + longint'(limit))
        stop_failed($sformatf("%s: %0d fetches outstanding and %0d never issued after %0d cycles", what,
                              host_outstanding, owed_fetch_total, limit));
    end
  endtask

  // read a register
  task automatic read_register(int qp, logic [7:0] number, output logic [63:0] value);
    longint unsigned count_before;
    longint unsigned start;
    count_before = readback_count;
    start = cycle_now;
    send_query(qp, number);
    while (readback_count == count_before) begin
      @(posedge clk);
      if (cycle_now > start + 20000)
        stop_failed($sformatf("no read-back of register %h", number));
    end
    value = last_readback_value;
  endtask

  // Stop the response stream. A limit of 0 is ignored, so the transmit
  // model holds its credits while a read-back takes the one credit of a
  // limit of 1. No line or tag is used for it.
  task automatic pause_stream();
    logic [63:0] value;
    wait_credits_home();
    send_write(0, 8'h01, 64'd1);
    credit_hold = 1'b1;
    read_register(0, 8'h01, value);
  endtask

  task automatic resume_stream();
    send_write(0, 8'h01, 64'd64);
    credit_hold = 1'b0;
  endtask

  // minimum-length rst_n pulse
  task automatic pulse_rst_n(int cycles);
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(random_below(100)) / 100.0));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(random_below(100)) / 100.0));
    rst_n = 1'b1;
  endtask

  // end of every run
  task automatic finish_run();
    logic [63:0] status;
    wait_quiet(200000, "final drain");
    wait_cycles(60);
    read_register(0, 8'h02, status);
    note($sformatf("status %h, %0d READs answered, %0d response beats", status, reads_answered, response_beats));
    wait_quiet(20000, "status read");
    if (owed_fetch_total != 0)
      report_error($sformatf("%0d owed fetches were never issued", owed_fetch_total));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // TAP driver

  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_in_reset = 1'b0;
  endtask

  // reset the TAP by TMS
  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_idle();
  endtask

  // load an instruction
  task automatic ir_scan(logic [3:0] code);
    logic unused;
    logic [3:0] captured;
    if (tap_in_reset)
      tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured != 4'b0001)
      report_error($sformatf("IR captured %b, expected 0001", captured));
  endtask

  // load an instruction across Pause-IR
  task automatic ir_scan_paused(logic [3:0] code, bit update_from_pause);
    logic unused;
    logic [3:0] captured;
    if (tap_in_reset)
      tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (update_from_pause) begin
      // update from Exit2-IR
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, code[2], captured[2]);
      tap_step(1'b1, code[3], captured[3]);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
    end else begin
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, code[2], captured[2]);
      tap_step(1'b1, code[3], captured[3]);
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    if (captured != 4'b0001)
      report_error($sformatf("IR captured %b across Pause-IR, expected 0001", captured));
  endtask

  // shift a data register
  task automatic dr_scan(int length, logic [63:0] data, output logic [63:0] result);
    logic unused;
    result = '0;
    if (tap_in_reset)
      tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data[i], result[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // check a one-bit BYPASS
  task automatic check_bypass(string where);
    logic [63:0] pattern;
    logic [63:0] result;
    pattern = random_word();
    dr_scan(16, pattern, result);
    if (result[15:0] != {pattern[14:0], 1'b0})
      report_error($sformatf("%s: BYPASS gave %h for %h", where, result[15:0], pattern[15:0]));
  endtask

  // minimum-length trst_n pulse
  task automatic pulse_trst_n();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    tap_in_reset = 1'b0;
  endtask

  // TAP controller as the pins see it

  typedef enum int {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  bit tap_watch = 1'b0;
  realtime tck_fall_time = -1.0;
  realtime trst_fall_time = -1.0;
  int tdo_en_rises = 0;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms_value);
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

  // follow TMS on rising tck
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TAP_RESET;
    else
      tap_state <= tap_next(tap_state, tms);
  end

  // judge the pins once trst_n has acted
  always @(posedge trst_n)
    tap_watch = 1'b1;

  // check tdo_en and tdo after each falling edge
  always @(negedge tck) begin : tdo_enable_check
    bit shifting;
    tck_fall_time = $realtime;
    #1.0;
    if (tap_watch && trst_n) begin
      shifting = tap_state == TAP_SHIFT_IR || tap_state == TAP_SHIFT_DR;
      if (tdo_en !== shifting)
        report_error($sformatf("tdo_en %b in TAP state %s after the falling edge of tck, expected %b", tdo_en,
                               tap_state.name(), shifting));
      if (tdo_en !== 1'b1 && tdo !== 1'b0)
        report_error($sformatf("tdo %b while tdo_en is %b", tdo, tdo_en));
    end
  end

  // Check each change a picosecond later, so that the falling edge that caused it is known.
  always @(tdo_en or tdo) begin : tdo_edge_check
    realtime changed;
    changed = $realtime;
    #0.001;
    if (tap_watch && changed != tck_fall_time && changed != trst_fall_time)
      report_error($sformatf("tdo_en or tdo changed at %.3f ns, not on a falling edge of tck", changed));
  end

  always @(posedge tdo_en)
    tdo_en_rises++;

  // trst_n clears tdo_en and tdo at once
  always @(negedge trst_n) begin : tdo_reset_check
    trst_fall_time = $realtime;
    #1.0;
    if (tap_watch && !trst_n && (tdo_en !== 1'b0 || tdo !== 1'b0))
      report_error($sformatf("tdo_en %b and tdo %b 1 ns into trst_n", tdo_en, tdo));
  end

  // trst_n while BYPASS shifts ones
  task automatic trst_in_shift();
    logic unused;
    if (tap_in_reset)
      tap_idle();
    ir_scan(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (3) tap_step(1'b0, 1'b1, unused);
    @(negedge tck);
    #5.0;
    if (tdo_en !== 1'b1 || tdo !== 1'b1)
      report_error($sformatf("Shift-DR of BYPASS with TDI at 1: tdo_en %b and tdo %b, expected 1 and 1", tdo_en, tdo));
    trst_n = 1'b0;
    tms = 1'b1;
    #1.0;
    if (tdo_en !== 1'b0 || tdo !== 1'b0)
      report_error($sformatf("trst_n in Shift-DR left tdo_en %b and tdo %b", tdo_en, tdo));
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    tap_in_reset = 1'b0;
  endtask

  // select a macro fault
  task automatic set_fault(int kind, string instance_name, int address, int bit_index, logic value, int skip);
    rre_fault_pkg::fault_memory = rre_fault_pkg::FAULT_NONE;
    rre_fault_pkg::fault_address = address;
    rre_fault_pkg::fault_bit = bit_index;
    rre_fault_pkg::fault_value = value;
    rre_fault_pkg::fault_skip_reads = skip;
    rre_fault_pkg::fault_instance = instance_name;
    rre_fault_pkg::fault_memory = kind;
  endtask

  // run one memory test
  task automatic faulted_test(string what, logic [11:0] expected);
    logic [11:0] status;
    longint unsigned armed;
    note($sformatf("memory test, %s", what));
    mbist_start(1'b0);
    mbist_start(1'b1);
    wait_armed(300, 20000, armed);
    clear_contexts_pending = 1'b1;
    discard_known = 1'b0;
    mbist_wait_done(status);
    set_fault(rre_fault_pkg::FAULT_NONE, "", 0, 0, 1'b0, 0);
    if (status != expected)
      report_error($sformatf("MBIST_STATUS %b with %s, expected %b", status, what, expected));
    wait_ready(5000, "end of the test");
  endtask

  // A test armed while the transmit builder still holds credits waits for
  // them, and the engine counts them when they come back.
  task automatic test_behind_credits();
    logic [11:0] status;
    longint unsigned armed;
    longint unsigned sent;
    note("memory test armed while the transmit builder holds 48 credits");
    setup_qps(6, 1, 5);
    wait_quiet(20000, "setup before the held credits");
    wait_credits_home();
    credit_hold = 1'b1;
    sent = beats_sent;
    issue_read(0, 64'h6_0000, 32'd1536);
    wait_quiet(20000, "READ before the held credits");
    if (beats_sent - sent != 48)
      report_error($sformatf("%0d beats left for a READ of 48, expected all of them", beats_sent - sent));

    // arm the test and hold the credits for longer than a whole test
    mbist_start(1'b0);
    mbist_start(1'b1);
    wait_armed(300, 20000, armed);
    clear_contexts_pending = 1'b1;
    discard_known = 1'b0;
    wait_cycles(4000);
    ir_scan(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[0])
      report_error($sformatf("memory test done while the transmit builder held %0d credits",
                             beats_sent - credits_returned));

    // return the credits and let the test run
    credit_hold = 1'b0;
    mbist_wait_done(status);
    if (status != 12'b1)
      report_error($sformatf("MBIST_STATUS %b after the test behind held credits", status));
    wait_ready(5000, "end of the test behind held credits");
    setup_qps(6, 1, 5);
    check_credit_count(64, 0, 64'h6_8000, "credit limit 64 after a test behind held credits");
  endtask

  task automatic mbist_start(logic value);
    logic [63:0] unused;
    ir_scan(IR_MBIST_CONTROL);
    dr_scan(1, 64'(value), unused);
  endtask

  // read MBIST_STATUS
  task automatic mbist_status(output logic [11:0] status);
    logic [63:0] result;
    dr_scan(12, 64'hFFF, result);
    status = result[11:0];
  endtask

  task automatic mbist_wait_done(output logic [11:0] status);
    longint unsigned start;
    start = cycle_now;
    ir_scan(IR_MBIST_STATUS);
    do begin
      mbist_status(status);
      if (cycle_now > start + 60000)
        stop_failed("memory test: done never read 1");
    end while (!status[0]);
  endtask

  // wait for an armed test
  task automatic wait_armed(int hold, int limit, output longint unsigned armed_cycle);
    longint unsigned start;
    int low;
    start = cycle_now;
    low = 0;
    while (low < hold) begin
      @(posedge clk);
      if (req_ready) begin
        low = 0;
      end else begin
        if (low == 0)
          armed_cycle = cycle_now;
        low++;
      end
      if (cycle_now > start + longint'(limit))
        stop_failed("memory test: req_ready did not fall after the start");
    end
  endtask

  // traffic

  task automatic setup_qps(int count, int code_low, int code_high);
    int code;
    logic [23:0] msn;
    qp_list.delete();
    for (int q = 0; q < count; q++) begin
      qp_list.push_back(q);
      next_psn[q] = 24'(random_word());
      code = random_range(code_low, code_high);
      msn = 24'(random_word());
      configure_qp(q, 1'b1, code, msn);
    end
  endtask

  function automatic logic [31:0] random_length();
    int pick;
    pick = random_below(100);
    if (pick < 5)
      return 0;
    if (pick < 35)
      return 32'(random_range(1, 96));
    if (pick < 80)
      return 32'(random_range(97, 2048));
    return 32'(random_range(2049, 9000));
  endfunction

  // random requests
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  task automatic random_traffic(int count, int extras);
    int qp;
    int pick;
    int code;
    logic [63:0] address;
    traffic_running = 1'b1;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      while (request_queue.size() > 6)
        @(posedge clk);
      if (traffic_stop)
        break;
      qp = qp_list[random_below(qp_list.size())];
      pick = random_below(100);
      if (pick < extras / 3)
        send_query(qp, 8'h00);
      else if (pick < (2 * extras) / 3) begin
        code = random_range(0, 7);
        address = random_word();
        configure_qp(qp, 1'b1, code, address[23:0]);
      end else if (pick < extras)
        send_query(qp, 8'(random_range(1, 2)));
      else begin
        address = random_word() & 64'hF_FFFF;
        issue_read(qp, address, random_length());
      end
    end
    traffic_running = 1'b0;
  endtask

  // occasional credit starvation
  bit starve_credits = 1'b0;

  initial begin : credit_starver
    forever begin
      @(posedge clk);
      if (starve_credits && chance(1)) begin
        credit_hold = 1'b1;
        repeat (random_range(20, 250)) @(posedge clk);
        credit_hold = 1'b0;
        repeat (random_range(100, 600)) @(posedge clk);
      end
    end
  end

  // power-on reset
  task automatic start_engine();
    logic [63:0] status;
    // Hold off the design's assertions until the power-on reset has acted,
    // because a run may start from random register values.
    $assertoff;
    #(period_ns * 0.1);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (16) @(posedge clk);
    $asserton;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    wait_ready(3000, "power-on reset");

    // read the tag count
    read_register(0, 8'h02, status);
    tag_count = int'(status[7:0]);
    if (tag_count < 96 || tag_count > 128)
      report_error($sformatf("status gives %0d tags, outside 96 to 128", tag_count));
    note($sformatf("engine ready after reset, %0d tags", tag_count));
  endtask

  // runs

  // Spread draws vary more from window to window, so they get the longer window.
  localparam int SUSTAINED_DRAWS = 8;
  localparam int FIXED_WINDOW = 4000;
  localparam int SPREAD_WINDOW = 8000;

  // Reset between draws on falling edges, so that no random number is taken.
  task automatic sustained_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(3000, "sustained reset");
  endtask

  // one draw of sustained READs from a clean engine
  task automatic sustained_draw(int draw, bit spread, int latency, output real rate);
    logic [63:0] draw_state;
    longint unsigned start;
    longint unsigned middle;
    longint unsigned stop;
    longint unsigned beats_start;
    longint unsigned beats_middle;
    longint unsigned fills_start;
    real first_half;
    real second_half;
    int window;
    int qp;
    logic [63:0] address;
    logic [31:0] length;
    logic [63:0] msn;
    int qp_count;
    int max_blocks;

    // seed the draw from the run
    draw_state = mix(run_seed + 64'(draw + 1) * 64'hD1B5_4A32_D192_ED03) | 64'h1;
    if (draw > 0)
      sustained_reset();
    @(negedge clk);
    host_seed = mix(draw_state);
    host_reseed = 1'b1;
    host_latency_max = latency;
    host_latency_min = spread ? latency / 3 : latency;
    @(negedge clk);
    host_reseed = 1'b0;
    // The first pair of draws keeps 16 QPs and READs of 1 to 4 KB, and the later ones
    // draw 2 to 32 QPs and READs of up to 4 or 16 KB.
    qp_count = 16;
    max_blocks = 16;
    if (draw >= 2) begin
      qp_count = 2 << (next_random(draw_state) % 5);
      max_blocks = next_random(draw_state) % 2 == 0 ? 16 : 64;
    end
    for (int q = 0; q < qp_count; q++) begin
      next_psn[q] = 24'(next_random(draw_state));
      mtu_code_of[q] = 3'(3 + next_random(draw_state) % 3);
      msn = next_random(draw_state);
      send_write(q, 8'h00, {12'h0, 24'(q), msn[23:0], mtu_code_of[q], 1'b1});
    end

    // Act on falling edges, because the bench models move on rising ones and the order would differ between simulators.
    // Take each random number in its own statement, because the order of arguments is free.
    window = spread ? SPREAD_WINDOW : FIXED_WINDOW;
    // The first waves of fetches leave and return together, so the window starts after three latencies.
    start = cycle_now + 3 * longint'(latency) + 600;
    middle = start + longint'(window / 2);
    stop = start + longint'(window);
    qp = 0;
    while (cycle_now < stop) begin
      @(negedge clk);
      if (request_queue.size() < 2 && bytes_owed < 65536) begin
        address = next_random(draw_state) & 64'h3FF_FF00;
        length = 32'(256 * (4 + next_random(draw_state) % (max_blocks - 3)));
        issue_read(qp, address, length);
        qp = (qp + 1) % qp_count;
      end
      if (cycle_now == start) begin
        beats_start = response_beats;
        fills_start = r_beats;
        rready_low_count = 0;
        seen_latency_min = 1 << 30;
        seen_latency_max = 0;
        seen_latency_sum = 0;
        seen_latency_count = 0;
        watch_rready = 1'b1;
        if (draw == 0)
          $display("FIGURE sustained_start_ns %.1f", $realtime);
      end
      if (cycle_now == middle)
        beats_middle = response_beats;
    end
    watch_rready = 1'b0;
    if (draw == 0)
      $display("FIGURE sustained_stop_ns %.1f", $realtime);

    first_half = real'(beats_middle - beats_start) / real'(middle - start);
    second_half = real'(response_beats - beats_middle) / real'(stop - middle);
    rate = real'(response_beats - beats_start) / real'(stop - start);
    note($sformatf("draw %0d, %s latency, %0d QPs, READs of 1 to %0d KB: %.4f beats a cycle (halves %.4f and %.4f), axi_rready low under a beat in %0d cycles",
                   draw, spread ? "spread" : "fixed", qp_count, max_blocks / 4, rate, first_half, second_half,
                   rready_low_count));
    note($sformatf("draw %0d: %.4f fills a cycle, host latency at the pins %0d to %0d cycles, %.1f on average over %0d fetches",
                   draw, real'(r_beats - fills_start) / real'(stop - start), seen_latency_min, seen_latency_max,
                   real'(seen_latency_sum) / real'(seen_latency_count), seen_latency_count));
    if (rready_low_count != 0)
      report_error($sformatf("draw %0d: axi_rready fell in %0d cycles with interleaved completions", draw,
                             rready_low_count));

    // The latencies must be the draw's, at least the stated one and spread down to a third of it.
    if (seen_latency_count == 0 || seen_latency_max < latency || seen_latency_min < latency / 3
        || (!spread && seen_latency_min < latency) || (spread && seen_latency_min > latency / 2))
      report_error($sformatf("draw %0d: host latency at the pins %0d to %0d cycles, not the %s latency of %0d cycles",
                             draw, seen_latency_min, seen_latency_max, spread ? "spread" : "fixed", latency));
  endtask

  task automatic run_sustained();
    real latency_ns;
    int latency;
    real rate;
    real lowest;
    int lowest_draw;
    watchdog_cycles = 150000;
    latency_ns = 700.0 + 6.25 * real'(tag_count - 96);
    latency = int'($ceil(latency_ns / period_ns));
    note($sformatf("%0d tags, host latency %.1f ns = %0d cycles, %0d draws each of fixed and spread latency",
                   tag_count, latency_ns, latency, SUSTAINED_DRAWS));
    credit_delay_min = 2;
    credit_delay_max = 6;
    host_order = 1;

    // alternate fixed and spread draws
    lowest = 2.0;
    lowest_draw = 0;
    for (int draw = 0; draw < 2 * SUSTAINED_DRAWS; draw++) begin
      sustained_draw(draw, draw % 2 == 1, latency, rate);
      if (rate < lowest) begin
        lowest = rate;
        lowest_draw = draw;
      end
    end
    sustained_reset();

    note($sformatf("lowest rate %.4f in draw %0d", lowest, lowest_draw));
    if (lowest < 0.95)
      report_error($sformatf("draw %0d sustained %.4f beats a cycle, below 0.95", lowest_draw, lowest));
    $display("FIGURE sustained_beats_per_cycle %.4f", lowest);
    $display("FIGURE sustained_host_latency_ns %.1f", real'(latency) * period_ns);
    $display("FIGURE tags %0d", tag_count);
    port_blocking();
  endtask

  task automatic run_virus();
    logic [63:0] virus_state;
    logic [63:0] value;
    logic [63:0] address;
    int steady;
    int qp;
    int offset;
    longint unsigned start;
    longint unsigned stop;
    longint unsigned fills;
    longint unsigned drains;
    longint unsigned fetches;
    longint unsigned writes;
    watchdog_cycles = 60000;
    steady = int'(20000.0 / period_ns) + 200;
    virus_state = mix(run_seed ^ 64'h243F_6A88_85A3_08D3) | 64'h1;

    // Repeat one random beat and its complement in memory, so that every bit of the
    // fill and drain paths changes in every cycle.
    memory_kind = MEMORY_ALTERNATE;

    // every QP at MTU 1024
    for (int q = 0; q < 256; q++) begin
      next_psn[q] = 24'(next_random(virus_state));
      mtu_code_of[q] = 3'd3;
      value = next_random(virus_state);
      send_write(q, 8'h00, {12'h0, value[47:0], 3'd3, 1'b1});
    end
    wait_quiet(3000, "virus setup");
    credit_delay_min = 2;
    credit_delay_max = 3;

    // Return whole fetches in random order, so that a fill lands in every cycle.
    host_latency_min = 200;
    host_latency_max = 600;
    host_order = 0;

    // Send unaligned READs of four full fetches, and rewrite the context of a QP
    // that has no READ in the engine whenever no READ is due. About 26 KB owed keeps
    // a fill and a drain in every cycle and leaves the intake free for the writes
    // most of the time, where 64 KB would keep READs waiting in it for tags.
    qp = 0;
    writes = 0;
    start = cycle_now + 1200;
    stop = start + longint'(steady);
    while (cycle_now < stop) begin
      @(negedge clk);
      if (request_queue.size() < 2 && bytes_owed < 26000) begin
        offset = 1 + int'(next_random(virus_state) % 31);
        address = (next_random(virus_state) & 64'h3FF_FF00) + 64'(offset);
        issue_read(qp, address, 32'(1024 - offset));
        qp = (qp + 1) % 256;
      end else if (request_queue.size() < 2) begin
        value = next_random(virus_state);
        send_write((qp + 128) % 256, 8'h00, {12'h0, value[47:0], 3'd3, 1'b1});
        writes++;
      end
      if (cycle_now == start) begin
        fills = r_beats;
        drains = response_beats;
        fetches = host_address_count;
        writes = 0;
        $display("FIGURE virus_start_ns %.1f", $realtime);
      end
    end
    $display("FIGURE virus_stop_ns %.1f", $realtime);
    note($sformatf("steady state of %0d cycles: %.3f fills, %.3f drains, %.4f fetches and %.3f context writes a cycle",
                   steady, real'(r_beats - fills) / real'(steady), real'(response_beats - drains) / real'(steady),
                   real'(host_address_count - fetches) / real'(steady), real'(writes) / real'(steady)));
    $display("FIGURE virus_beats_per_cycle %.4f", real'(response_beats - drains) / real'(steady));
    wait_quiet(20000, "virus drain");
    memory_kind = MEMORY_RANDOM;
  endtask

  // time one resident 4 KB response on QP 2
  task automatic time_resident(logic [63:0] address, output int cycles);
    longint unsigned sent;
    wait_credits_home();

    // use up the credits
    credit_hold = 1'b1;
    sent = beats_sent;
    issue_read(1, 64'h0002_0000, 32'd2048);
    while (beats_sent < sent + 64)
      @(posedge clk);
    wait_cycles(50);
    drain_resident(address, cycles);
  endtask

  // fill and time a 4 KB response on QP 2 while every credit is out
  task automatic drain_resident(logic [63:0] address, output int cycles);
    longint unsigned sent;

    // fill the 4 KB response
    sent = beats_sent;
    issue_read(2, address, 32'd4096);
    wait_taken(2000, "resident READ");
    while (owed_fetch_total != 0 || fetch_held.size() != host_outstanding)
      @(posedge clk);
    wait_cycles(100);
    if (beats_sent != sent)
      report_error("beats left with no credit held");

    // time the drain
    credit_mark = 1'b1;
    credit_hold = 1'b0;
    while (expected_packets[2].size() > 0)
      @(posedge clk);
    cycles = int'(read_done_cycle[2] - credit_mark_cycle);
    note($sformatf("MTU %0d, address %h: %0d cycles", mtu_bytes(mtu_code_of[2]), address, cycles));
    if (cycles > 144)
      report_error($sformatf("resident 4 KB response at %h took %0d cycles, over 144", address, cycles));
  endtask

  task automatic run_resident();
    int worst;
    int cycles;
    int codes[6];
    int offsets[6];
    logic [63:0] filler;
    longint unsigned sent;
    codes = '{1, 1, 5, 5, 1, 1};
    offsets = '{0, 45, 0, 45, 1, 240};
    watchdog_cycles = 40000;
    worst = 0;
    next_psn[1] = 24'h000100;
    next_psn[2] = 24'h000200;
    configure_qp(1, 1'b1, 5, 24'h0);
    credit_delay_min = 1;
    credit_delay_max = 1;
    host_latency_min = 30;
    host_latency_max = 90;
    for (int combination = 0; combination < 6; combination++) begin
      configure_qp(2, 1'b1, codes[combination], 24'(combination));
      wait_quiet(2000, "resident setup");
      time_resident(64'h0010_0000 + 64'(combination) * 64'h2000 + 64'(offsets[combination]), cycles);
      worst = max_of(worst, cycles);
    end

    // The figure holds wherever the fetches land. Lines go out lowest
    // first, after the one in the allocator's look-ahead, which reloads
    // only once it is taken. A zero-length READ in an idle engine leaves
    // line 0 or 1 there, so the next 128 fetches take every line, request
    // n on line n from line 2 up, and the look-ahead stays empty. Held
    // one-beat READs keep lines 0 and 1 and those of 1 or 2 modulo 4, and
    // the zero-length READs queued behind one of them keep the others.
    // Line 2 is let go first, so that the look-ahead reloads with it, then
    // the other lines of 1 or 2 modulo 4. Their 64 beats use up the
    // credits. The response's fetches then alternate between lines of 2
    // and 1 modulo 4, and each fetch of a window's last seven beats ends
    // in bank 1, where the next fetch starts.
    note("MTU 256, address 2d bytes into a window, on lines of 1 or 2 modulo 4 from line 2");
    for (int qp = 128; qp < 256; qp++)
      configure_qp(qp, 1'b1, 1, 24'h0);
    issue_read(128, 64'h0030_0000, 32'd0);
    wait_quiet(2000, "line setup");
    wait_credits_home();

    // take every line
    for (int line = 0; line < LINE_COUNT; line++) begin
      filler = 64'h0030_0000 + 64'(line) * 64'h100;
      if (line >= 2 && (line % 4 == 1 || line % 4 == 2)) begin
        hold_fetch(filler, line == 2 ? 2 : 1, 1'b1);
        issue_read(128 + line, filler, line == 2 ? 32'd64 : 32'd32);
      end else if (line == 0) begin
        hold_fetch(filler, 1, 1'b1);
        issue_read(128, filler, 32'd32);
      end else begin
        issue_read(128, filler, 32'd0);
      end
    end
    wait_fetched(64, 5000, "line fillers");

    // free line 2, then the rest of lines 1 and 2 modulo 4
    credit_hold = 1'b1;
    sent = beats_sent;
    hold_fetch(64'h0030_0200, 2, 1'b0);
    while (beats_sent < sent + 2)
      @(posedge clk);
    wait_cycles(30);
    for (int line = 5; line < LINE_COUNT; line++)
      if (line % 4 == 1 || line % 4 == 2)
        hold_fetch(64'h0030_0000 + 64'(line) * 64'h100, 1, 1'b0);
    while (beats_sent < sent + 64)
      @(posedge clk);
    wait_cycles(50);

    configure_qp(2, 1'b1, 1, 24'h6);
    drain_resident(64'h0010_e02d, cycles);
    worst = max_of(worst, cycles);
    hold_fetch(64'h0030_0000, 1, 1'b0);
    wait_quiet(5000, "line fillers");
    clear_fetch_timing();
    $display("FIGURE resident_4k_cycles %0d", worst);
  endtask

  // second beat of a latency trial
  bit watch_second = 1'b0;
  int second_r_count = 0;
  int second_response_count = 0;
  longint unsigned second_r_cycle = 0;
  longint unsigned second_response_cycle = 0;

  always @(posedge clk) begin : second_beat_marks
    if (watch_second && rst_n) begin
      if (axi_rvalid && axi_rready) begin
        second_r_count++;
        if (second_r_count == 2)
          second_r_cycle = cycle_now;
      end
      if (rsp_valid) begin
        second_response_count++;
        if (second_response_count == 2)
          second_response_cycle = cycle_now;
      end
    end
  end

  // The late second beat arrives while the drain waits on it. The drain
  // sees the bank write in its own cycle and skips the two scheduler
  // stages of the head beat's path, so the beat passes 10 registers.
  function automatic void check_second_beat(logic [63:0] address);
    int cycles;
    cycles = int'(second_response_cycle - second_r_cycle);
    note($sformatf("late second beat at %h: %0d cycles", address + 64'd32, cycles));
    if (second_r_count < 2 || second_response_count < 2)
      report_error($sformatf("late second beat at %h was not seen", address + 64'd32));
    else if (cycles != 10)
      report_error($sformatf("late second beat of an idle head-of-line fetch at %h took %0d cycles, not the 10 registers of its path",
                             address + 64'd32, cycles));
  endfunction

  // one head beat of an idle engine just out of reset
  task automatic head_trial(int slot, int code, logic [63:0] address, logic [31:0] length, int latency,
                            output int cycles);
    pulse_rst_n(16);
    wait_ready(3000, "reset before a head trial");
    next_psn[2] = 24'h000200;
    configure_qp(2, 1'b1, code, 24'h0);
    host_latency_min = latency;
    host_latency_max = latency;
    wait_quiet(2000, "head trial setup");
    wait_cycles(40);
    mark_r = 1'b1;
    mark_response = 1'b1;
    issue_read(2, address, length);
    wait_quiet(latency + 3000, "head trial");
    cycles = int'(mark_response_cycle - mark_r_cycle);
    note($sformatf("slot %0d, line 0, bank %0d, READ of %0d bytes at MTU %0d, fetches %0d, host latency %0d: %0d cycles",
                   slot, slot % 4, length, mtu_bytes(3'(code)), fetch_count(address, longint'(length), mtu_bytes(3'(code))),
                   latency, cycles));
    if (cycles > 12)
      report_error($sformatf("idle head-of-line beat at %h took %0d cycles, over 12 (READ of %0d bytes, host latency %0d)",
                             address, cycles, length, latency));
    if (cycles < 12)
      report_error($sformatf("idle head-of-line beat at %h took %0d cycles, fewer than the 12 registers of its path",
                             address, cycles));
  endtask

  // fetches of a READ
  function automatic int fetch_count(logic [63:0] address, longint unsigned length, int mtu);
    int count;
    longint unsigned offset;
    longint unsigned stop;
    logic [63:0] start;
    count = 0;
    for (offset = 0; offset < length; offset += longint'(mtu)) begin
      start = address + offset;
      stop = offset + longint'(mtu) < length ? offset + longint'(mtu) : length;
      count += int'(((address + stop - 1) >> 8) - (start >> 8)) + 1;
    end
    return count;
  endfunction

  // The engine is reset before each trial, so that the line allocator gives
  // the head fetch line 0 and the bank is the slot modulo 4. A READ of
  // several fetches at a short latency can free lines while it is still
  // issued, which leaves the look-ahead where the bench cannot tell.
  // Every bank sees both kinds of READ at a few cycles and at 700 ns.
  task automatic head_latency_sweep(inout int worst);
    int cycles;
    int codes[8];
    logic [31:0] lengths[8];
    logic [63:0] address;
    codes = '{5, 5, 1, 5, 5, 1, 5, 1};
    lengths = '{32'd4096, 32'd4064, 32'd1024, 32'd512, 32'd4096, 32'd2048, 32'd1024, 32'd64};
    note("head beats in slots 0 to 7 on line 0, READs of one fetch and of several, host latency 4 or 5 and 743 cycles");
    for (int slot = 0; slot < 8; slot++) begin
      address = 64'h0030_0000 + 64'(slot) * 64'h1_0000 + 64'(32 * slot);
      head_trial(slot, 5, address, 32'(256 - 32 * slot), slot < 4 ? 743 : 4, cycles);
      worst = max_of(worst, cycles);
      if (slot == 0)
        address = 64'h0300_0000;
      else if (slot == 7)
        address = 64'h0200_00E0;
      else
        address = 64'h0040_0000 + 64'(slot) * 64'h1_0000 + 64'(32 * slot);
      head_trial(slot, codes[slot], address, lengths[slot], slot < 4 ? 5 : 743, cycles);
      worst = max_of(worst, cycles);
    end
  endtask

  task automatic run_latency();
    int worst;
    int cycles;
    logic [63:0] address;
    watchdog_cycles = 180000;
    worst = 0;
    next_psn[3] = 24'h000300;
    configure_qp(3, 1'b1, 5, 24'h0);
    wait_quiet(2000, "latency setup");
    host_latency_min = 20;
    host_latency_max = 20;

    // The bank of a beat is its slot plus its line, modulo 4. From reset
    // the line allocator takes the lowest free line, and its look-ahead
    // then holds the next one, so READs that each leave before the next
    // alternate between lines 0 and 1. A zero-length READ after each trial
    // takes line 1, every trial gets line 0, and the slots 0 to 3 of the
    // trials reach banks 0 to 3.
    note("trials on line 0, slots 0 to 3 in banks 0 to 3, a zero-length READ on line 1 after each");
    for (int trial = 0; trial < 8; trial++) begin
      address = 64'h0004_0000 + 64'(trial) * 64'h1000 + 64'(32 * (trial % 4));

      // single and late-second beats
      host_first_gap = trial < 4 ? 0 : 40;
      wait_cycles(100);
      mark_r = 1'b1;
      mark_response = 1'b1;
      second_r_count = 0;
      second_response_count = 0;
      watch_second = trial >= 4;
      issue_read(3, address, trial < 4 ? 32'd32 : 32'(256 - 32 * (trial % 4)));
      wait_quiet(2000, "latency READ");
      watch_second = 1'b0;
      if (trial >= 4)
        check_second_beat(address);
      cycles = int'(mark_response_cycle - mark_r_cycle);
      note($sformatf("slot %0d, line 0, bank %0d, %s: %0d cycles", trial % 4, trial % 4,
                     trial < 4 ? "one beat" : "late second beat", cycles));
      if (cycles > 12)
        report_error($sformatf("idle head-of-line beat at %h took %0d cycles, over 12", address, cycles));

      // The path has 12 registers, the bank write among them, so a faster
      // beat was taken as valid before it was in the bank.
      if (cycles < 12)
        report_error($sformatf("idle head-of-line beat at %h took %0d cycles, fewer than the 12 registers of its path",
                               address, cycles));

      if (cycles > worst)
        worst = cycles;

      // move the look-ahead back to line 0
      issue_read(3, address, 32'd0);
      wait_quiet(2000, "latency line step");
    end
    host_first_gap = 0;
    head_latency_sweep(worst);
    $display("FIGURE idle_head_latency_cycles %0d", worst);

    // leave the allocators as the eight trials left them
    pulse_rst_n(16);
    wait_ready(3000, "reset after the sweep");
    next_psn[3] = 24'h000340;
    configure_qp(3, 1'b1, 5, 24'h0);
    wait_quiet(2000, "latency setup after the sweep");
    late_beat_reused_tags();
    early_start_races();
    sequence_wrap();
    tag_sweep();
  endtask

  task automatic run_random();
    watchdog_cycles = 150000;
    fairness_over_qps();
    setup_qps(12, 0, 7);
    configure_qp(11, 1'b0, 1, 24'h0);
    send_write(0, 8'h01, 64'd24);
    host_latency_min = 1;
    host_latency_max = 300;
    host_order = 2;
    host_arready_percent = 70;
    host_rvalid_percent = 80;
    host_exokay_percent = 10;
    credit_delay_min = 1;
    credit_delay_max = 30;
    request_gap_percent = 30;
    starve_credits = 1'b1;
    random_traffic(150, 10);
    note("credit limit back to 64");
    send_write(0, 8'h01, 64'd64);
    random_traffic(150, 10);
    wait_quiet(100000, "random traffic");
    starve_credits = 1'b0;
  endtask

  task automatic run_config();
    longint unsigned sent;
    logic [63:0] value;
    logic [63:0] context_word;
    logic [63:0] address;
    int code;
    watchdog_cycles = 150000;
    host_latency_min = 20;
    host_latency_max = 80;
    host_order = 2;

    // registers after reset
    note("registers after reset");
    send_query(7, 8'h00);
    send_query(0, 8'h01);
    send_query(0, 8'h02);
    send_query(0, 8'h33);
    wait_quiet(2000, "reset values");

    // context as written
    note("context write and read-back");
    context_word = {12'hABC, 24'h123405, 24'h00FFFF, 3'd2, 1'b1};
    mtu_code_of[5] = 3'd2;
    next_psn[5] = 24'h000010;
    send_write(5, 8'h00, context_word);
    send_query(5, 8'h00);
    wait_quiet(2000, "context read-back");

    // credits after a lower limit
    note("credits held after a limit write");
    wait_credits_home();
    credit_hold = 1'b1;
    sent = beats_sent;
    send_write(0, 8'h01, 64'd8);
    issue_read(5, 64'h8000, 32'd2048);
    wait_taken(2000, "limit READ");
    while (host_outstanding != 0 || owed_fetch_total != 0)
      @(posedge clk);
    wait_cycles(300);
    if (beats_sent - sent != 8)
      report_error($sformatf("%0d beats left on a credit limit of 8 with no credit returned", beats_sent - sent));
    credit_hold = 1'b0;
    send_write(0, 8'h01, 64'd64);
    wait_quiet(5000, "limit READ");

    // context write behind READs
    note("context write behind READs");
    issue_read(5, 64'h1000, 32'd2000);
    issue_read(5, 64'h3010, 32'd700);
    configure_qp(5, 1'b1, 3, 24'h000100);
    issue_read(5, 64'h5000, 32'd2000);
    send_query(5, 8'h00);
    issue_read(5, 64'h7003, 32'd33);
    wait_quiet(5000, "write behind READs");

    // MTU write right behind a long READ
    note("MTU 4096 written right behind an 8 KB READ at MTU 256");
    configure_qp(5, 1'b1, 1, 24'h000180);
    issue_read(5, 64'h1_0003, 32'd8192);
    configure_qp(5, 1'b1, 5, 24'h000190);
    issue_read(5, 64'h1_4007, 32'd6000);
    send_query(5, 8'h00);
    configure_qp(5, 1'b1, 1, 24'h0001A0);
    issue_read(5, 64'h1_8000, 32'd600);
    wait_quiet(10000, "MTU behind READs");

    // disabled QPs
    note("disabled QPs");
    issue_read(9, 64'h100, 32'd64);
    issue_read(9, 64'h200, 32'd0);
    configure_qp(5, 1'b0, 3, 24'h000200);
    issue_read(5, 64'h300, 32'd100);
    send_query(0, 8'h02);
    configure_qp(5, 1'b1, 1, 24'h000300);
    issue_read(5, 64'h400, 32'd600);
    send_query(0, 8'h02);
    wait_quiet(5000, "disabled QPs");

    // wraps and reserved MTU codes
    note("MSN and PSN wrap, reserved MTU codes");
    next_psn[6] = 24'hFFFFFE;
    configure_qp(6, 1'b1, 0, 24'hFFFFFF);
    issue_read(6, 64'h9000, 32'd1000);
    configure_qp(6, 1'b1, 6, 24'hFFFFFE);
    issue_read(6, 64'h9800, 32'd300);
    configure_qp(6, 1'b1, 7, 24'h000000);
    issue_read(6, 64'hA000, 32'd257);
    send_query(6, 8'h00);
    wait_quiet(5000, "wrap");

    // zero-length READs
    note("zero-length READs");
    issue_read(5, 64'h4000, 32'd0);
    issue_read(5, 64'h4000, 32'd31);
    issue_read(5, 64'h4001, 32'd0);
    issue_read(6, 64'h4002, 32'd0);
    wait_quiet(5000, "zero length");

    // credit limit changes
    note("credit limit 8, slow credit return");
    credit_delay_min = 60;
    credit_delay_max = 90;
    send_write(0, 8'h01, 64'd8);
    send_query(0, 8'h01);
    issue_read(5, 64'hC000, 32'd4096);
    issue_read(6, 64'hD000, 32'd3000);
    wait_quiet(20000, "credit limit 8");
    note("credit limit 200");
    send_write(0, 8'h01, 64'd200);
    send_query(0, 8'h01);
    issue_read(5, 64'hE000, 32'd8192);
    wait_quiet(20000, "credit limit 200");
    note("credit limit lowered while beats are out");
    issue_read(5, 64'h2_0000, 32'd8192);
    wait_cycles(200);
    send_write(0, 8'h01, 64'd16);
    send_query(0, 8'h01);
    issue_read(6, 64'h3_0000, 32'd2048);
    wait_quiet(30000, "credit limit lowered");
    credit_delay_min = 1;
    credit_delay_max = 4;
    send_write(0, 8'h01, 64'd64);

    // reserved kind and registers
    note("reserved request kind and ignored writes");
    send(REQUEST_RESERVED, {8'd5, 8'h00, 48'h0, 64'hFFFF_FFFF_FFFF_FFFF});
    send_write(0, 8'h02, 64'hFFFF_FFFF_FFFF_FFFF);
    send_write(0, 8'h40, 64'h1234);
    send_query(0, 8'h40);
    send_query(0, 8'h02);
    send_query(5, 8'h00);
    issue_read(5, 64'h5_0000, 32'd100);
    wait_quiet(5000, "reserved kind");

    // read-backs during traffic
    note("context read-backs during traffic");
    host_latency_min = 100;
    host_latency_max = 400;
    for (int i = 0; i < 40; i++) begin
      address = random_word() & 64'hFFFFF;
      issue_read(5 + i % 2, address, random_length());
      if (i % 5 == 0)
        send_query(5 + i % 2, 8'h00);
      if (i % 13 == 0) begin
        code = random_range(1, 5);
        address = random_word();
        configure_qp(5 + i % 2, 1'b1, code, address[23:0]);
      end
    end
    wait_quiet(40000, "read-backs during traffic");
    readback_between_continued();
    small_credit_limits();
    credit_limit_zero();
  endtask

  // Report a hang and end it with rst_n, so that the later trials still run.
  task automatic end_hang(string what, int limit);
    report_error($sformatf("%s: not answered within %0d cycles (req_ready %b, %0d requests not taken, %0d packets and %0d read-backs owed)",
                           what, limit, req_ready, request_queue.size() + int'(req_valid), expected_packet_total,
                           expected_readbacks.size()));
    dump_state();
    credit_hold = 1'b0;
    pulse_rst_n(16);
    wait_ready(3000, "reset after a hang");
  endtask

  task automatic answered_within(int limit, string what, output bit done);
    settled(limit, done);
    if (!done)
      end_hang(what, limit);
  endtask

  // read the credit limit back
  task automatic check_limit(string what);
    logic [63:0] value;
    read_register(0, 8'h01, value);
    note($sformatf("%s: credit limit %0d", what, value));
  endtask

  // MBIST_STATUS until done, or give up
  task automatic done_within(int limit, output logic [11:0] status, output bit done);
    longint unsigned start;
    start = cycle_now;
    ir_scan(IR_MBIST_STATUS);
    do
      mbist_status(status);
    while (!status[0] && cycle_now < start + longint'(limit));
    done = status[0];
  endtask

  // Enable QPs 10 and 11 again, since a hang ends with rst_n.
  task automatic limit_zero_setup();
    next_psn[10] = 24'h000A00;
    next_psn[11] = 24'h000B00;
    configure_qp(10, 1'b1, 1, 24'h0);
    configure_qp(11, 1'b1, 1, 24'h0);
    wait_quiet(20000, "credit limit 0 setup");
    wait_credits_home();
  endtask

  // Writes of 0 to the credit limit are ignored, so none of these may stop the engine.
  task automatic credit_limit_zero();
    int count;
    int limit;
    bit done;
    int stalled;
    longint unsigned armed;
    logic [11:0] status;
    host_latency_min = 20;
    host_latency_max = 80;
    limit_zero_setup();

    // more READs than lines behind a write of 0
    count = random_range(140, 200);
    limit = random_range(1, 255);
    note($sformatf("credit limit 0, then %0d READs of 1 to 256 bytes on two QPs and a limit of %0d", count, limit));
    send_write(0, 8'h01, 64'd0);
    for (int i = 0; i < count; i++)
      issue_read(10 + i % 2, 64'h0060_0000 + 64'(i) * 64'h200 + 64'(random_below(256)), 32'(random_range(1, 256)));
    send_write(0, 8'h01, 64'(limit));
    answered_within(20000, "READs behind a credit limit of 0", done);
    check_limit("after READs behind a limit of 0");
    limit_zero_setup();

    // A limit of 2 with its credits held fills every line. READs go in
    // one at a time until the port has held one back for 100 cycles, and
    // one more queues behind it.
    limit = random_range(3, 255);
    note($sformatf("credit limit 2, every line taken and two READs waiting, then 0 and %0d three cycles apart", limit));
    send_write(0, 8'h01, 64'd2);
    credit_hold = 1'b1;
    count = 0;
    stalled = 0;
    while (stalled < 100 && count < 400) begin
      if (request_queue.size() == 0) begin
        issue_read(10 + count % 2, 64'h0070_0000 + 64'(count) * 64'h100, 32'd32);
        count++;
      end
      @(posedge clk);
      stalled = (req_valid && !req_ready) ? stalled + 1 : 0;
    end
    issue_read(10 + count % 2, 64'h0070_0000 + 64'(count) * 64'h100, 32'd32);
    note($sformatf("the port held back READ %0d of %0d for %0d cycles", count, count + 1, stalled));
    send_write(0, 8'h01, 64'd0);
    wait_cycles(3);
    send_write(0, 8'h01, 64'(limit));
    credit_hold = 1'b0;
    answered_within(20000, "READs waiting for lines ahead of limits of 0 and more", done);
    check_limit("after limits of 2, 0 and more");
    limit_zero_setup();

    // read-backs right behind a write of 0
    limit = random_range(1, 255);
    note($sformatf("credit limit 0, reads of registers 02 and 01, then a limit of %0d, five cycles apart", limit));
    send_write(0, 8'h01, 64'd0);
    wait_cycles(5);
    send_query(0, 8'h02);
    wait_cycles(5);
    send_query(0, 8'h01);
    wait_cycles(5);
    send_write(0, 8'h01, 64'(limit));
    answered_within(5000, "read-backs behind a credit limit of 0", done);
    check_limit("after read-backs behind a limit of 0");
    limit_zero_setup();

    // memory test behind a write of 0
    note("credit limit 0, a READ of 2000 bytes, then a memory test through the TAP");
    send_write(0, 8'h01, 64'd0);
    issue_read(10, 64'h0080_0000, 32'd2000);
    mbist_start(1'b0);
    mbist_start(1'b1);
    wait_armed(300, 20000, armed);
    clear_contexts_pending = 1'b1;
    discard_known = 1'b0;
    done_within(20000, status, done);
    if (!done) begin
      end_hang("memory test behind a credit limit of 0, done never read 1", 20000);
    end else begin
      note($sformatf("memory test done, MBIST_STATUS %b", status));
      if (status != 12'b1)
        report_error($sformatf("MBIST_STATUS %b after a test behind a credit limit of 0", status));
      wait_ready(5000, "end of the test behind a credit limit of 0");
    end
    wait_quiet(20000, "READ ahead of the memory test");
    check_limit("after a memory test behind a limit of 0");
  endtask

  task automatic run_errors();
    logic [63:0] address;
    watchdog_cycles = 80000;
    errors_and_reuse();
    shared_beat_errors();
    next_psn[0] = 24'h0;
    next_psn[1] = 24'h0;
    next_psn[2] = 24'h0;
    configure_qp(0, 1'b1, 1, 24'h10);
    configure_qp(1, 1'b1, 3, 24'h20);
    configure_qp(2, 1'b1, 5, 24'h30);
    qp_list = '{0, 1, 2};

    // error beats in a region
    for (int beat = 'h4000; beat < 'h4800; beat++)
      if (chance(2))
        error_beats[longint'(beat)] = chance(50) ? 2'b10 : 2'b11;

    // boundary inside an errored beat
    error_beats[64'h80100 >> 5] = 2'b10;
    error_beats[64'h81FE0 >> 5] = 2'b11;
    issue_read(0, 64'h80010, 32'd512);
    issue_read(0, 64'h81F00, 32'd255);
    issue_read(1, 64'h80100, 32'd0);
    issue_read(2, 64'h80100, 32'd1);
    wait_quiet(5000, "directed errors");

    // random READs over errors
    host_latency_min = 5;
    host_latency_max = 200;
    host_order = 2;
    host_arready_percent = 80;
    host_rvalid_percent = 80;
    host_exokay_percent = 20;
    for (int i = 0; i < 80; i++) begin
      address = 64'h80000 + (random_word() & 64'hFFFF);
      issue_read(i % 3, address, random_length() % 32'd4000);
      while (request_queue.size() > 4)
        @(posedge clk);
    end
    wait_quiet(60000, "random errors");
    error_beats.delete();
    error_count_checks();
  endtask

  task automatic run_one_bank();
    longint unsigned count;
    longint unsigned start;
    watchdog_cycles = 40000;
    setup_qps(4, 1, 1);
    wait_quiet(2000, "setup");
    host_latency_min = 10;
    host_latency_max = 10;
    host_order = 0;
    for (int round = 0; round < 4; round++) begin

      // release held beats together
      note($sformatf("round %0d: single-beat reads in bank %0d", round, (round % 2) * 2));
      host_hold = 1'b1;
      credit_hold = round >= 2;
      for (int i = 0; i < 120; i++)
        issue_read(i % 4, 64'h10_0000 + 64'(i) * 64'h100 + 64'(64 * (round % 2)), 32'd32);
      start = cycle_now;
      do begin
        count = host_address_count;
        wait_cycles(60);
        if (cycle_now > start + 5000)
          stop_failed("single-beat reads: fetches did not settle");
      end while (host_address_count != count || host_outstanding < 64);
      host_hold = 1'b0;
      wait_cycles(200);
      credit_hold = 1'b0;
      wait_quiet(10000, "single-beat reads");
    end

    // Stream reads through bank 0 while it drains, so that fills wait behind
    // drain reads on tags whose slots still hold an older READ's bytes.
    note("streamed reads through bank 0 on reused tags");
    host_latency_min = 5;
    host_latency_max = 15;
    host_order = 2;
    for (int i = 0; i < 240; i++)
      issue_read(i % 4, 64'h30_0000 + 64'(i) * 64'h100, i % 5 == 0 ? 32'd64 : 32'd32);
    wait_quiet(10000, "streamed reads");
    boundary_pairs();
  endtask

  // Each of these READs is two one-beat fetches, so the resident packets
  // end fetches faster than the fetch lists take them off, while the 8 KB
  // READ keeps appends waiting too.
  task automatic boundary_pairs();
    note("32 resident READs of 32 bytes across a 256-byte boundary, drained while an 8 KB READ is issued");
    host_latency_min = 5;
    host_latency_max = 40;
    pause_stream();
    for (int i = 0; i < 32; i++)
      issue_read(i % 4, 64'h50_00F0 + 64'(i) * 64'h200 + 64'(random_below(16)), 32'd32);
    wait_fetched(0, 5000, "boundary pairs");
    while (host_outstanding != 0)
      @(posedge clk);
    issue_read(0, 64'h58_0000, 32'd8192);
    resume_stream();
    wait_quiet(5000, "boundary pairs");
  endtask

  // traffic, then a reset
  task automatic traffic_then(int reset_kind);
    int delay;
    setup_qps(6, 0, 5);
    host_latency_min = 5;
    host_latency_max = 150;
    host_order = 2;
    host_arready_percent = 80;
    host_rvalid_percent = 80;
    credit_delay_min = 1;
    credit_delay_max = 20;
    wait_quiet(3000, "setup");
    delay = random_range(100, 500);
    traffic_stop = 1'b0;
    fork
      random_traffic(60, 6);
    join_none
    wait_cycles(delay);
    case (reset_kind)
      0: begin
        note($sformatf("rst_n alone after %0d cycles of traffic", delay));
        traffic_stop = 1'b1;
        credit_noise = 1'b1;
        fork
          pulse_rst_n(16);
        join_none
        @(negedge rst_n);
        wait_cycles(2);
        configure_qp(1, 1'b1, 5, 24'h0);
        wait (rst_n);
        credit_noise = 1'b0;
      end
      1: begin
        note($sformatf("trst_n alone after %0d cycles of traffic", delay));
        ir_scan(IR_MBIST_STATUS);
        pulse_trst_n();
        check_bypass("after trst_n");
        ir_scan(IR_BYPASS);
        wait (!traffic_running);
        wait_quiet(60000, "traffic across trst_n");
      end
      default: begin
        note($sformatf("rst_n and trst_n together after %0d cycles of traffic", delay));
        ir_scan(IR_MBIST_STATUS);
        traffic_stop = 1'b1;
        @(negedge tck);
        #(real'(random_below(5000)) / 1000.0);
        rst_n = 1'b0;
        trst_n = 1'b0;
        tms = 1'b1;
        fork
          begin
            repeat (16) @(posedge clk);
            #(period_ns * 0.5);
            rst_n = 1'b1;
          end
          begin
            #80.0;
            trst_n = 1'b1;
            tms = 1'b0;
          end
        join_none
        wait_cycles(2);
        configure_qp(1, 1'b1, 5, 24'h0);
        wait (rst_n && trst_n);
        @(posedge tck);
        tap_in_reset = 1'b0;
        check_bypass("after both resets");
      end
    endcase
    wait (!traffic_running);
    traffic_stop = 1'b0;
  endtask

  // exactly 64 credits after rst_n
  task automatic check_credits_after_reset();
    logic [63:0] value;
    longint unsigned sent;
    wait_ready(3000, "reset");
    wait_quiet(3000, "first request after reset");
    next_psn[1] = 24'h0;
    mtu_code_of[1] = 3'd5;
    wait_credits_home();
    credit_hold = 1'b1;
    sent = beats_sent;
    issue_read(1, 64'h6_0000, 32'd4096);
    wait_taken(2000, "credit READ");
    while (host_outstanding != 0 || owed_fetch_total != 0)
      @(posedge clk);
    wait_cycles(300);
    if (beats_sent - sent != 64)
      report_error($sformatf("%0d beats left on the credits held after reset, expected 64", beats_sent - sent));
    credit_hold = 1'b0;
    read_register(0, 8'h01, value);
    wait_quiet(5000, "credit READ");
  endtask

  task automatic run_reset();
    watchdog_cycles = 80000;
    traffic_then(0);
    check_credits_after_reset();

    // rst_n during the walk
    note("rst_n during the walk after a reset");
    pulse_rst_n(16);
    wait_cycles(random_range(20, 200));
    fork
      pulse_rst_n(16);
    join_none
    @(negedge rst_n);
    @(posedge clk);
    @(posedge clk);
    configure_qp(1, 1'b1, 5, 24'h0);
    wait (rst_n);
    check_credits_after_reset();

    traffic_then(1);
    traffic_then(2);
    check_credits_after_reset();
    setup_qps(4, 1, 5);
    random_traffic(30, 6);
  endtask

  // shift in the start bit
  task automatic shift_start_bit();
    logic unused;
    logic [63:0] result;
    ir_scan(IR_MBIST_CONTROL);
    dr_scan(1, 64'h0, result);
    wait_cycles(20);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
  endtask

  // Time a clean start to learn whether the start bit changes on the falling
  // edge of tck in Update-DR or on the rising edge that leaves it; the interface
  // does not say, and the resets below are placed against that edge.
  real update_offset_ns = 20.0;

  task automatic find_update_edge();
    logic unused;
    logic [11:0] status;
    realtime entered;
    longint unsigned start;
    shift_start_bit();
    entered = $realtime;
    tap_step(1'b0, 1'b0, unused);
    start = cycle_now;
    while (req_ready) begin
      @(posedge clk);
      if (cycle_now > start + 2000)
        stop_failed("memory test: req_ready did not fall after the start");
    end
    update_offset_ns = ($realtime - entered > 32.0) ? 40.0 : 20.0;
    note($sformatf("test armed %.1f ns after Update-DR began, start bit taken %.0f ns after it",
                   $realtime - entered, update_offset_ns));
    clear_contexts_pending = 1'b1;
    mbist_wait_done(status);
    wait_ready(5000, "end of the timed test");
  endtask

  // Move rst_n across the start bit's way into clk: it falls, or it ends, a few
  // clk cycles after the bit rises. The bit is 1 when rst_n ends, so no test may start.
  task automatic start_under_reset(int delay, bit falling);
    logic unused;
    longint unsigned risen;
    real wait_ns;
    shift_start_bit();
    wait_ns = update_offset_ns + (real'(delay) + 0.3) * period_ns - (falling ? 0.0 : 16.0 * period_ns);
    fork
      begin
        #(wait_ns);
        rst_n = 1'b0;
        #(16.0 * period_ns);
        rst_n = 1'b1;
      end
    join_none
    tap_step(1'b0, 1'b0, unused);
    wait (!rst_n);
    wait (rst_n);
    wait_ready(3000, "reset around the start bit");
    risen = cycle_now;
    while (cycle_now < risen + 1500) begin
      @(posedge clk);
      if (!req_ready)
        stop_failed($sformatf("a test started although the start bit was 1 when rst_n ended (rst_n %s %0d cycles after the bit)",
                              falling ? "fell" : "ended", delay));
    end
  endtask

  // Read MBIST_STATUS with rst_n falling lead_ns ahead of the rising edge
  // of tck that leaves Capture-DR. That edge is the fifth after the first
  // one in Run-Test/Idle, 200 ns later.
  task automatic capture_under_reset(real lead_ns, output logic [11:0] captured);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    fork
      begin
        #(200.0 - lead_ns);
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
      end
    join_none
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 12; i++)
      tap_step(i == 11, 1'b1, captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // A reset of clk alone clears done and the fail bits on the second rising
  // edge of clk, and the TAP follows within four rising edges of tck. A
  // capture in between reads every fail bit with done, or nothing, and one
  // after reads nothing.
  task automatic status_capture_sweep();
    logic [63:0] unused;
    logic [11:0] status;
    logic [11:0] captured;
    longint unsigned start;
    real lead_ns;
    int zero_reads;
    zero_reads = 0;
    note("rst_n from 3 ns behind to 168 ns ahead of the capture of MBIST_STATUS, after tests that fail all 11 memories");
    for (int point = 0; point < 20; point++) begin
      lead_ns = -3.0 + 9.0 * real'(point);

      // run a test with a stuck bit in every memory
      ir_scan(IR_MBIST_CONTROL);
      dr_scan(1, 64'h0, unused);
      wait_ready(3000, "reset before the status capture");
      set_fault(rre_fault_pkg::FAULT_EVERY_KIND, "", 3, 5, 1'b1, 0);
      dr_scan(1, 64'h1, unused);
      clear_contexts_pending = 1'b1;
      discard_known = 1'b0;
      ir_scan(IR_MBIST_STATUS);
      start = cycle_now;
      while (!req_ready && cycle_now < start + 5000)
        @(posedge clk);
      set_fault(rre_fault_pkg::FAULT_NONE, "", 0, 0, 1'b0, 0);
      repeat (2) @(posedge tck);
      mbist_status(status);
      if (status != 12'hFFF)
        report_error($sformatf("MBIST_STATUS %h after a test with a fault in every memory, expected FFF", status));

      // read it again across rst_n
      capture_under_reset(lead_ns, captured);
      note($sformatf("rst_n %.1f ns ahead of Capture-DR: MBIST_STATUS %h", lead_ns, captured));
      if (!captured[0])
        zero_reads++;
      if (lead_ns > 160.0 + 2.0 * period_ns && captured != 12'h000)
        report_error($sformatf("MBIST_STATUS captured %h with rst_n falling %.1f ns ahead of Capture-DR, more than four tck periods, expected 000",
                               captured, lead_ns));
      else if (captured != 12'hFFF && captured != 12'h000)
        report_error($sformatf("MBIST_STATUS captured %h with rst_n falling %.1f ns ahead of Capture-DR, expected FFF or 000",
                               captured, lead_ns));
    end
    wait_ready(3000, "reset after the status captures");
    note($sformatf("%0d of 20 captures read done 0", zero_reads));
  endtask

  // The TAP copies the fail bits on the third rising edge of tck after done
  // rises, and a reset of clk alone clears done and the fail bits. A reset
  // that lands between the first and the third edge must not leave done
  // without its fail bits at the captures on the fourth and fifth edge.
  // The last tck edge before req_ready rises stands for the edge before
  // done, since req_ready follows done within a few cycles of clk.
  task automatic status_copy_sweep();
    logic [63:0] unused;
    logic [11:0] captured;
    logic bit_out;
    longint unsigned start;
    real delay_ns;
    int edges;
    note("rst_n from 5 to 115 ns after tests that fail all 11 memories end, MBIST_STATUS captured on the fourth or fifth tck edge");
    for (int point = 0; point < 12; point++) begin
      delay_ns = 5.0 + 10.0 * real'(point);
      edges = 4 + point % 2;

      // run a test with a stuck bit in every memory, and wait for its end
      ir_scan(IR_MBIST_CONTROL);
      dr_scan(1, 64'h0, unused);
      wait_ready(3000, "reset before the copy sweep");
      set_fault(rre_fault_pkg::FAULT_EVERY_KIND, "", 3, 5, 1'b1, 0);
      dr_scan(1, 64'h1, unused);
      clear_contexts_pending = 1'b1;
      discard_known = 1'b0;
      ir_scan(IR_MBIST_STATUS);
      start = cycle_now;
      while (!req_ready) begin
        @(posedge clk);
        if (cycle_now > start + 20000)
          stop_failed("copy sweep: the memory test did not end");
      end
      set_fault(rre_fault_pkg::FAULT_NONE, "", 0, 0, 1'b0, 0);

      // reset clk at the delay, and capture on the chosen edge
      fork
        begin
          #(delay_ns);
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          #(period_ns * 0.5);
          rst_n = 1'b1;
        end
      join_none
      @(posedge tck);
      repeat (edges - 4)
        tap_step(1'b0, 1'b0, bit_out);
      tap_step(1'b1, 1'b0, bit_out);
      tap_step(1'b0, 1'b0, bit_out);
      tap_step(1'b0, 1'b0, bit_out);
      for (int i = 0; i < 12; i++)
        tap_step(i == 11, 1'b1, captured[i]);
      tap_step(1'b1, 1'b0, bit_out);
      tap_step(1'b0, 1'b0, bit_out);
      note($sformatf("rst_n %.1f ns after req_ready, capture on tck edge %0d: MBIST_STATUS %h", delay_ns, edges, captured));
      if (captured != 12'hFFF && captured != 12'h000)
        report_error($sformatf("MBIST_STATUS captured %h with rst_n falling %.1f ns after the test ended, on tck edge %0d, expected FFF or 000",
                               captured, delay_ns, edges));
    end
    wait_ready(3000, "reset after the copy sweep");
  endtask

  task automatic run_mbist();
    logic [11:0] status;
    longint unsigned armed;
    longint unsigned risen;
    logic [63:0] address;
    watchdog_cycles = 260000;

    // traffic before
    note("traffic before the memory test");
    setup_qps(6, 1, 5);
    host_latency_min = 5;
    host_latency_max = 100;
    host_order = 2;
    random_traffic(30, 4);
    wait_quiet(30000, "traffic before");
    ir_scan(IR_MBIST_STATUS);
    mbist_status(status);
    if (status != '0)
      report_error($sformatf("MBIST_STATUS %b before any test", status));

    // start with READs in flight
    note("start with READs in flight");
    host_latency_min = 1500;
    host_latency_max = 1800;
    for (int i = 0; i < 12; i++) begin
      address = random_word() & 64'hFFFFF;
      issue_read(i % 6, address, 32'(random_range(1, 3000)));
    end
    wait_taken(2000, "READs before the test");
    wait_cycles(50);
    if (host_outstanding == 0)
      report_error("no fetch outstanding when the test was started");
    mbist_start(1'b1);
    wait_armed(300, 20000, armed);
    note($sformatf("armed at cycle %0d", armed));

    // requests held by the test
    clear_contexts_pending = 1'b1;
    discard_known = 1'b0;
    next_psn[2] = 24'h0;
    configure_qp(2, 1'b1, 2, 24'h0);
    issue_read(2, 64'h7_0010, 32'd1500);
    mbist_wait_done(status);
    note($sformatf("done, MBIST_STATUS %b", status));
    if (status != 12'b1)
      report_error($sformatf("MBIST_STATUS %b after a clean test", status));
    host_latency_min = 5;
    host_latency_max = 100;
    wait_quiet(40000, "requests held by the test");

    // traffic after
    note("traffic after the memory test");
    setup_qps(6, 1, 5);
    random_traffic(30, 4);
    wait_quiet(30000, "traffic after");

    // credits across a memory test
    note("credit limit 128 across a memory test, then 32");
    send_write(0, 8'h01, 64'd128);
    random_traffic(20, 0);
    wait_quiet(30000, "traffic at limit 128");
    faulted_test("no fault, credit limit 128", 12'b0000_0000_0001);
    setup_qps(6, 1, 5);
    send_write(0, 8'h01, 64'd32);
    check_credit_count(32, 0, 64'h5_0000, "credit limit 32 after the test");
    credit_delay_min = 20;
    credit_delay_max = 60;
    random_traffic(20, 0);
    wait_quiet(30000, "traffic at limit 32");
    credit_delay_min = 1;
    credit_delay_max = 4;
    send_write(0, 8'h01, 64'd64);
    test_behind_credits();

    // tag table, last March element
    set_fault(rre_fault_pkg::FAULT_REGFILE_128X64, "", 0, 9, 1'b1, 4);
    faulted_test("a tag table bit failing in the last March element", 12'b0010_0000_0001);

    // reorder buffer bank 2 high
    set_fault(rre_fault_pkg::FAULT_SRAM_256X128, "u_rob_bank2.u_hi", 77, 100, 1'b0, 0);
    faulted_test("a stuck bit in reorder buffer bank 2 high", 12'b0000_0100_0001);

    status_capture_sweep();
    status_copy_sweep();

    // rst_n with start held at 1
    note("rst_n with the start bit held at 1");
    pulse_rst_n(16);
    wait_ready(3000, "reset after the test");
    risen = cycle_now;
    while (cycle_now < risen + 3000) begin
      @(posedge clk);
      if (!req_ready)
        stop_failed("req_ready fell after rst_n with the start bit at 1");
    end
    mbist_status(status);
    if (status != '0)
      report_error($sformatf("MBIST_STATUS %b after rst_n, expected 0", status));
    setup_qps(6, 1, 5);
    random_traffic(20, 4);
    wait_quiet(30000, "traffic after rst_n");

    // rst_n across the start transfer
    find_update_edge();
    for (int delay = 0; delay < 6; delay++) begin
      note($sformatf("rst_n falling and ending %0d cycles after the start bit rises", delay));
      start_under_reset(delay, 1'b1);
      start_under_reset(delay, 1'b0);
    end
    ir_scan(IR_MBIST_STATUS);
    mbist_status(status);
    if (status != '0)
      report_error($sformatf("MBIST_STATUS %b after the resets, expected 0", status));

    // trst_n clears the start bit
    note("trst_n alone, then a new start");
    pulse_trst_n();
    check_bypass("after trst_n");
    mbist_start(1'b1);
    wait_armed(300, 20000, armed);
    clear_contexts_pending = 1'b1;
    mbist_wait_done(status);
    if (status != 12'b1)
      report_error($sformatf("MBIST_STATUS %b after the test started from trst_n", status));
    wait_ready(3000, "end of the test");
    setup_qps(6, 1, 5);
    random_traffic(20, 4);
  endtask

  task automatic run_tap();
    logic [63:0] result;
    logic [11:0] status;
    longint unsigned armed;
    logic [3:0] unused_codes[6];
    unused_codes = '{4'b0000, 4'b0001, 4'b0101, 4'b1010, 4'b1110, 4'b0111};
    watchdog_cycles = 120000;

    // BYPASS and unused codes
    note("BYPASS and IR capture");
    check_bypass("after power-on trst_n");
    ir_scan(IR_BYPASS);
    check_bypass("BYPASS code");
    foreach (unused_codes[i]) begin
      ir_scan(unused_codes[i]);
      check_bypass($sformatf("unused code %b", unused_codes[i]));
    end

    // MBIST register lengths
    note("MBIST register lengths");
    ir_scan(IR_MBIST_STATUS);
    dr_scan(16, 64'hFFFF, result);
    if (result[15:0] != 16'hF000)
      report_error($sformatf("MBIST_STATUS before a test shifted out %h, expected F000", result[15:0]));
    ir_scan(IR_MBIST_CONTROL);
    dr_scan(4, 64'b0110, result);
    if (result[3:1] != 3'b110)
      report_error($sformatf("MBIST_CONTROL shifted out %b, expected 110 after its own bit", result[3:1]));

    // pause inside a DR shift
    note("pause inside a shift");
    ir_scan(IR_BYPASS);
    begin
      logic unused;
      logic [7:0] out;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b1, out[0]);
      tap_step(1'b0, 1'b0, out[1]);
      tap_step(1'b1, 1'b1, out[2]);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, out[3]);
      tap_step(1'b1, 1'b1, out[4]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if (out[4:0] != 5'b01010)
        report_error($sformatf("BYPASS across Pause-DR shifted out %b, expected 01010", out[4:0]));
    end

    // pauses inside instruction shifts
    note("pause inside an instruction shift");
    ir_scan_paused(IR_MBIST_STATUS, 1'b0);
    dr_scan(16, 64'hFFFF, result);
    if (result[15:0] != 16'hF000)
      report_error($sformatf("MBIST_STATUS loaded across Pause-IR shifted out %h, expected F000", result[15:0]));
    ir_scan_paused(IR_BYPASS, 1'b1);
    check_bypass("BYPASS loaded from Exit2-IR");

    // trst_n in a shift
    note("trst_n in Shift-DR");
    trst_in_shift();
    check_bypass("after trst_n in Shift-DR");

    // tests through the TAP
    setup_qps(2, 1, 5);
    random_traffic(10, 0);
    wait_quiet(10000, "traffic before the test");
    set_fault(rre_fault_pkg::FAULT_SRAM_256X64, "", 3, 17, 1'b1, 0);
    faulted_test("a stuck bit in the QP context", 12'b0100_0000_0001);
    faulted_test("no fault", 12'b0000_0000_0001);
    mbist_status(status);
    if (status != 12'b1)
      report_error($sformatf("MBIST_STATUS %b on a second read", status));

    // five TMS ones select BYPASS
    note("Test-Logic-Reset by TMS");
    tap_reset_by_tms();
    check_bypass("after TMS reset");

    // trst_n alone
    note("trst_n alone");
    pulse_trst_n();
    check_bypass("after trst_n");
    ir_scan(IR_MBIST_STATUS);
    mbist_status(status);
    if (status != 12'b1)
      report_error($sformatf("MBIST_STATUS %b after trst_n, expected done kept", status));
    wait_ready(5000, "after the test");
    set_fault(rre_fault_pkg::FAULT_SRAM_256X32, "", 200, 31, 1'b0, 0);
    mbist_start(1'b1);
    wait_armed(300, 20000, armed);
    clear_contexts_pending = 1'b1;
    mbist_wait_done(status);
    set_fault(rre_fault_pkg::FAULT_NONE, "", 0, 0, 1'b0, 0);
    if (status != 12'b1000_0000_0001)
      report_error($sformatf("MBIST_STATUS %b after a start following trst_n with a fetch list fault", status));
    wait_ready(5000, "after the second test");
    setup_qps(2, 1, 5);
    random_traffic(10, 0);
    note($sformatf("tdo_en rose %0d times", tdo_en_rises));
    if (tdo_en_rises < 20)
      report_error($sformatf("tdo_en rose only %0d times in the TAP run", tdo_en_rises));
  endtask

  // beats that leave with no credit returned
  task automatic check_credit_count(int expected, int qp, logic [63:0] address, string what);
    longint unsigned sent;
    wait_quiet(20000, what);
    wait_credits_home();
    credit_hold = 1'b1;
    sent = beats_sent;
    issue_read(qp, address, 32'd4096);
    wait_fetched(0, 5000, what);
    wait_cycles(300);
    if (beats_sent - sent != longint'(expected))
      report_error($sformatf("%s: %0d beats left with no credit returned, expected %0d", what, beats_sent - sent,
                             expected));
    credit_hold = 1'b0;
    wait_quiet(20000, what);
  endtask

  // One READ after another in an idle engine alternate between two tags,
  // so a READ reuses the tag and the slots of the READ two before it. The
  // last READ starts on its first beat and waits for the rest, while a
  // one-beat READ of another QP lands in each slot in turn.
  task automatic late_beat_reused_tags();
    logic [63:0] base;
    next_psn[4] = 24'h000400;
    configure_qp(4, 1'b1, 1, 24'h0);
    wait_quiet(2000, "reused tag setup");
    host_latency_min = 20;
    host_latency_max = 20;
    for (int slot = 0; slot < 4; slot++) begin
      note($sformatf("late beats on a reused tag, one-beat READ of another QP in slot %0d", slot));
      base = 64'h0008_0000 + 64'(slot) * 64'h1000;
      for (int i = 0; i < 3; i++) begin
        issue_read(3, base + 64'(i) * 64'h100, 32'd256);
        wait_quiet(2000, "READs before the late beats");
      end
      time_fetch(base + 64'h300, 8, 20, 40);
      time_fetch(base + 64'h400 + 64'(32 * slot), 1, 40, 0);
      issue_read(3, base + 64'h300, 32'd256);
      issue_read(4, base + 64'h400 + 64'(32 * slot), 32'd32);
      wait_quiet(2000, "late beats on a reused tag");
    end
    clear_fetch_timing();
  endtask

  // early starts on the oldest packet
  task automatic early_start_races();
    logic [63:0] base;
    longint unsigned starts;
    clear_fetch_timing();
    host_latency_min = 20;
    host_latency_max = 20;
    next_psn[4] = 24'h000400;
    next_psn[5] = 24'h000500;
    next_psn[6] = 24'h000600;
    next_psn[7] = 24'h000700;
    configure_qp(4, 1'b1, 1, 24'h0);
    configure_qp(5, 1'b1, 2, 24'h0);
    configure_qp(6, 1'b1, 1, 24'h0);
    configure_qp(7, 1'b1, 3, 24'h0);
    wait_quiet(2000, "race setup");
    starts = early_starts;

    // freed head with a completion still to count
    note("zero-length READ, then READ(0x10, 288) whose beat at 0x100 returns last");
    base = 64'h0010_0000;
    time_fetch(base + 64'h100, 1, 400, 0);
    issue_read(4, base, 32'd0);
    issue_read(4, base + 64'h10, 32'd288);
    wait_cycles(120);
    time_fetch(base + 64'h1000, 8, 10, 0);
    time_fetch(base + 64'h1100, 8, 600, 0);
    issue_read(5, base + 64'h1000, 32'd512);
    wait_quiet(3000, "freed head");

    // stale list head on a reused tag
    note("READs A and B of 32 bytes, B late, then a zero-length READ once A has left");
    base = 64'h0011_0000;
    hold_fetch(base + 64'h1000, 1, 1'b1);
    issue_read(6, base, 32'd32);
    issue_read(6, base + 64'h1000, 32'd32);
    wait_owed(6, 1, 2000, "READ A");
    wait_cycles(20);
    issue_read(6, base + 64'h2000, 32'd0);
    wait_cycles(300);
    hold_fetch(base + 64'h1000, 1, 1'b0);
    wait_quiet(3000, "stale list head");

    // drain waiting on a beat in its own bank
    note("READ(0x10, 288) whose second packet waits for the beat at 0x120");
    base = 64'h0012_0000;
    time_fetch(base + 64'h100, 2, 60, 80);
    issue_read(4, base + 64'h10, 32'd288);
    wait_quiet(3000, "late beat at 0x120");

    // oldest packet picked while it drains
    note("1 KB READ whose first fetch returns long before the rest, among short READs");
    base = 64'h0013_0000;
    time_fetch(base, 8, 10, 0);
    for (int i = 1; i < 4; i++)
      time_fetch(base + 64'(i) * 64'h100, 8, 500, 0);
    issue_read(7, base, 32'd1024);
    for (int i = 0; i < 30; i++) begin
      issue_read(6, base + 64'h1_0000 + 64'(i) * 64'h40, 32'(32 + 16 * (i % 5)));
      wait_cycles(20);
    end
    wait_quiet(3000, "picked twice");
    note($sformatf("%0d packets started before all their data was in", early_starts - starts));
    clear_fetch_timing();
  endtask

  // Zero-length READs take a line and no tag. While the credit limit is 0
  // they keep their lines, so the packets of the round after them land on
  // higher lines.
  task automatic add_residents(logic [63:0] base, int count);
    for (int i = 0; i < count; i++)
      issue_read(12 + i % 4, base + 64'hC000 + 64'(32 * i), 32'd0);
  endtask

  // one round of the tag sweep on a packet that lacks its second fetch
  task automatic sweep_waiting(logic [63:0] base, int residents, int fillers, output int head_tag);
    logic [63:0] head;

    // Tags are handed out while nothing drains, and a held oldest READ
    // keeps the packet, which lacks its second fetch, from an early start.
    // A tag comes back when its last beat arrives, so the fillers' beats
    // are held until the head has its tag.
    pause_stream();
    add_residents(base, residents);
    hold_fetch(base, 1, 1'b1);
    issue_read(18, base, 32'd32);
    for (int i = 0; i < fillers; i++) begin
      hold_fetch(base + 64'h1000 + 64'(i) * 64'h100, 1, 1'b1);
      issue_read(12 + i % 4, base + 64'h1000 + 64'(i) * 64'h100, 32'd32);
    end
    head = base + 64'h8000;
    hold_fetch(head + 64'h100, 8, 1'b1);
    issue_read(16, head, 32'd512);
    wait_fetched(2 + fillers, 5000, "sweep fillers");
    head_tag = arid_of.exists(fetch_key(head, 8)) ? int'(arid_of[fetch_key(head, 8)]) : -1;
    for (int i = 0; i < fillers; i++)
      hold_fetch(base + 64'h1000 + 64'(i) * 64'h100, 1, 1'b0);

    // let the fillers leave, then wait with the packet incomplete
    resume_stream();
    wait_taken(5000, "sweep waiting packet");
    while (expected_packet_total > 2)
      @(posedge clk);
    wait_cycles(100);
    hold_fetch(head + 64'h100, 8, 1'b0);
    hold_fetch(base, 1, 1'b0);
    wait_quiet(5000, "sweep waiting packet");
  endtask

  // one round of the tag sweep on an oldest packet whose beat is held
  task automatic sweep_oldest(logic [63:0] base, int residents, int fillers, output int head_tag);
    logic [63:0] head;
    logic [63:0] young;
    longint unsigned serial;
    longint unsigned complete_cycle;
    longint unsigned start;
    pause_stream();
    add_residents(base, residents);
    for (int i = 0; i < fillers; i++) begin
      hold_fetch(base + 64'h2000 + 64'(i) * 64'h100, 1, 1'b1);
      issue_read(12 + i % 4, base + 64'h2000 + 64'(i) * 64'h100, 32'd32);
    end
    head = base + 64'h9000;
    young = base + 64'hA000;
    hold_fetch(head, 1, 1'b1);
    hold_fetch(young, 1, 1'b1);
    issue_read(16, head, 32'd32);
    issue_read(17, young, 32'd32);
    wait_fetched(2 + fillers, 5000, "sweep fillers");
    head_tag = arid_of.exists(fetch_key(head, 1)) ? int'(arid_of[fetch_key(head, 1)]) : -1;
    for (int i = 0; i < fillers; i++)
      hold_fetch(base + 64'h2000 + 64'(i) * 64'h100, 1, 1'b0);
    serial = expected_packets[17][0].serial;

    // let the fillers leave, then complete the younger packet
    resume_stream();
    wait_taken(5000, "sweep oldest packet");
    while (expected_packet_total > 2)
      @(posedge clk);
    wait_cycles(20);
    hold_fetch(young, 1, 1'b0);

    // A complete packet must not wait at an idle port behind an oldest
    // packet that has no beat in.
    start = cycle_now;
    complete_cycle = 0;
    while (expected_packets[17].size() > 0 && cycle_now < start + 150) begin
      @(posedge clk);
      if (complete_cycle == 0 && beats_owed.exists(serial) && beats_owed[serial] == 0)
        complete_cycle = cycle_now;
    end
    if (expected_packets[17].size() > 0)
      report_error($sformatf("tag %0d: a complete packet waited %0d cycles at an idle port behind the oldest packet, whose first beat is not in",
                             head_tag, cycle_now - complete_cycle));
    hold_fetch(head, 1, 1'b0);
    wait_quiet(5000, "sweep oldest packet");
  endtask

  // a waiting packet and an oldest packet headed by each tag in turn
  task automatic tag_sweep();
    bit [127:0] waiting_heads;
    bit [127:0] oldest_heads;
    int waiting_shift;
    int oldest_shift;
    int head_tag;
    int round;
    clear_fetch_timing();
    host_latency_min = 20;
    host_latency_max = 20;
    for (int q = 12; q < 19; q++) begin
      next_psn[q] = 24'(q * 24'h1000);
      configure_qp(q, 1'b1, 2, 24'h0);
    end
    wait_quiet(2000, "sweep setup");
    wait_credits_home();
    note($sformatf("a waiting packet and an oldest packet headed by each of the %0d tags", tag_count));

    // The allocator's look-ahead moves the tag that the fillers leave, so
    // each round corrects the filler count by the tag it got.
    waiting_heads = '0;
    oldest_heads = '0;
    waiting_shift = 0;
    oldest_shift = 0;
    round = 0;
    for (int tag = 1; tag < tag_count - 1; tag++) begin
      for (int attempt = 0; attempt < 3 && !waiting_heads[tag]; attempt++) begin
        sweep_waiting(64'h0050_0000 + 64'(round++) * 64'h1_0000, 0, min_of(max_of(tag - 1 + waiting_shift, 0), tag_count - 3), head_tag);
        if (head_tag >= 0) begin
          waiting_heads[head_tag] = 1'b1;
          waiting_shift += tag - head_tag;
        end
      end
    end
    for (int tag = 0; tag < tag_count - 1; tag++) begin
      for (int attempt = 0; attempt < 3 && !oldest_heads[tag]; attempt++) begin
        sweep_oldest(64'h0050_0000 + 64'(round++) * 64'h1_0000, 0, min_of(max_of(tag + oldest_shift, 0), tag_count - 2), head_tag);
        if (head_tag >= 0) begin
          oldest_heads[head_tag] = 1'b1;
          oldest_shift += tag - head_tag;
        end
      end
    end
    note($sformatf("%0d rounds: waiting packets headed by %0d tags, oldest packets by %0d tags", round,
                   $countones(waiting_heads), $countones(oldest_heads)));
    line_sweep(round);
    clear_fetch_timing();
  endtask

  // Lines are not seen at the ports, so the sweep follows the line
  // allocator. It gives out its look-ahead first and then the lowest free
  // lines in order. A round starts with every line free and frees none
  // before it has taken all of its lines.
  localparam int LINE_UNKNOWN = -1;
  localparam int LINE_ZERO_OR_ONE = -2;
  int line_look_ahead;
  bit [LINE_COUNT-1:0] waiting_lines;
  bit [LINE_COUNT-1:0] oldest_lines;

  function automatic int round_line(int look_ahead, int index);
    if (look_ahead == LINE_UNKNOWN || index >= LINE_COUNT)
      return LINE_UNKNOWN;
    if (look_ahead == LINE_ZERO_OR_ONE)
      return index >= 2 ? index : LINE_UNKNOWN;
    if (index == 0)
      return look_ahead;
    return index <= look_ahead ? index - 1 : index;
  endfunction

  // Residents that put the head of a round on a line, or -1. A waiting
  // round takes its residents, the held READ, then the head's two fetches.
  // An oldest round takes its residents, the head, then the younger packet.
  function automatic int residents_for(bit oldest, int line);
    int offset;
    offset = oldest ? 0 : 1;
    for (int residents = 0; residents + offset + 2 <= LINE_COUNT; residents++)
      if (round_line(line_look_ahead, residents + offset) == line)
        return residents;
    return -1;
  endfunction

  // A zero-length READ into an idle engine takes the look-ahead, which
  // then reloads line 0, or line 1 where the READ took line 0.
  task automatic move_look_ahead();
    issue_read(12, 64'h0040_0000, 32'd0);
    wait_quiet(2000, "line sweep look-ahead");
    if (line_look_ahead >= 0)
      line_look_ahead = line_look_ahead == 0 ? 1 : 0;
    else
      line_look_ahead = LINE_ZERO_OR_ONE;
  endtask

  // one round of the line sweep
  task automatic line_round(logic [63:0] base, bit oldest, int line);
    int residents;
    int head_tag;
    residents = residents_for(oldest, line);
    if (residents < 0) begin
      move_look_ahead();
      residents = residents_for(oldest, line);
    end
    if (residents < 0) begin
      note($sformatf("no %s packet on line %0d", oldest ? "oldest" : "waiting", line));
      return;
    end
    if (oldest) begin
      sweep_oldest(base, residents, 0, head_tag);
      oldest_lines[line] = 1'b1;
    end else begin
      sweep_waiting(base, residents, 0, head_tag);
      waiting_lines[line] = 1'b1;
    end

    // A round that takes every line leaves the look-ahead empty.
    line_look_ahead = round_line(line_look_ahead, residents + (oldest ? 2 : 3));
  endtask

  function automatic int highest_line(bit [LINE_COUNT-1:0] lines);
    for (int line = LINE_COUNT - 1; line >= 0; line--)
      if (lines[line])
        return line;
    return -1;
  endfunction

  // waiting and oldest packets headed by the lines above the tags
  task automatic line_sweep(int first_round);
    int round;
    round = first_round;
    waiting_lines = '0;
    oldest_lines = '0;
    line_look_ahead = LINE_UNKNOWN;
    note($sformatf("waiting and oldest packets headed by lines %0d to %0d, behind zero-length READs", tag_count,
                   LINE_COUNT - 1));

    // A waiting round on line n leaves the look-ahead on line n + 2, where
    // an oldest round with no residents puts its head. That is the only way
    // onto line 127, since a waiting packet needs a later line for its
    // second fetch and an oldest packet one for the younger packet.
    for (int line = tag_count; line < LINE_COUNT - 1; line++) begin
      line_round(64'h0050_0000 + 64'(round++) * 64'h1_0000, 1'b0, line);
      if (line_look_ahead >= tag_count && !oldest_lines[line_look_ahead])
        line_round(64'h0050_0000 + 64'(round++) * 64'h1_0000, 1'b1, line_look_ahead);
    end
    for (int line = tag_count; line < LINE_COUNT; line++)
      if (!oldest_lines[line])
        line_round(64'h0050_0000 + 64'(round++) * 64'h1_0000, 1'b1, line);

    note($sformatf("%0d rounds: waiting packets headed by %0d lines up to %0d, oldest packets by %0d lines up to %0d",
                   round - first_round, $countones(waiting_lines), highest_line(waiting_lines),
                   $countones(oldest_lines), highest_line(oldest_lines)));
  endtask

  // sequence numbers behind a waiting oldest packet
  task automatic sequence_wrap();
    logic [63:0] base;
    longint unsigned answered;
    longint unsigned start;
    clear_fetch_timing();
    for (int q = 8; q < 12; q++) begin
      next_psn[q] = 24'(q * 24'h1000);
      configure_qp(q, 1'b1, 1, 24'h0);
    end
    wait_quiet(2000, "wrap setup");
    note("one beat held while 300 short READs of other QPs leave");
    base = 64'h0020_0000;
    host_latency_min = 4;
    host_latency_max = 4;
    host_first_gap = 30;
    hold_fetch(base, 1, 1'b1);
    issue_read(8, base, 32'd32);
    answered = reads_answered;
    for (int i = 0; i < 300; i++)
      issue_read(9 + i % 3, base + 64'h1_0000 + 64'(i) * 64'h100, 32'd64);

    // let the engine run until it stops
    start = cycle_now;
    do begin
      wait_cycles(200);
      if (cycle_now > start + 20000)
        stop_failed("short READs: the engine kept running with the oldest beat held");
    end while (reads_answered - answered < 300 && cycle_now < last_response_cycle + 200);
    note($sformatf("%0d short READs answered while the oldest beat was held", reads_answered - answered));
    hold_fetch(base, 1, 1'b0);
    wait_quiet(20000, "sequence wrap");
    host_first_gap = 0;
  endtask

  // SLVERR and reuse of an errored tag
  task automatic errors_and_reuse();
    logic [63:0] base;
    logic [6:0] errored_tag;
    longint unsigned starts;
    bit reused;
    clear_fetch_timing();
    host_latency_min = 20;
    host_latency_max = 20;
    next_psn[3] = 24'h000300;
    configure_qp(3, 1'b1, 3, 24'h40);
    wait_quiet(2000, "error setup");

    // error on a late fetch of an early packet
    note("SLVERR in the last fetch of a packet that started on its first beat");
    base = 64'h000A_0000;
    time_fetch(base, 8, 10, 0);
    time_fetch(base + 64'h100, 8, 300, 0);
    time_fetch(base + 64'h200, 8, 300, 0);
    time_fetch(base + 64'h300, 8, 500, 0);
    error_beats[(base + 64'h3E0) >> 5] = 2'b10;
    starts = early_starts;
    issue_read(3, base, 32'd1024);
    wait_quiet(5000, "late error");
    if (early_starts != starts)
      note("the packet started before its error beat came in");
    else
      note("the packet waited for all of its data");

    // clean READs on the errored tag
    note("clean READs after an errored fetch, on the same tag");
    base = 64'h000B_0000;
    error_beats[base >> 5] = 2'b10;
    issue_read(3, base, 32'd32);
    wait_quiet(2000, "errored fetch");
    errored_tag = last_arid;
    issue_read(3, base + 64'h1000, 32'd0);
    wait_quiet(2000, "zero-length reuse");
    arids_seen = '0;
    for (int i = 0; i < 12; i++)
      issue_read(3, base + 64'h2000 + 64'(i) * 64'h100, 32'd32);
    wait_quiet(5000, "clean reuse");
    reused = arids_seen[errored_tag];
    if (reused)
      note($sformatf("errored fetch on tag %0d, reused by a clean fetch", errored_tag));
    else
      note($sformatf("errored fetch on tag %0d, not reused by the clean fetches", errored_tag));
    error_beats.delete();
    clear_fetch_timing();
  endtask

  // SLVERR and DECERR on one copy of a beat that two packets share
  task automatic shared_beat_errors();
    clear_fetch_timing();
    host_latency_min = 10;
    host_latency_max = 10;
    next_psn[5] = 24'h000500;
    configure_qp(5, 1'b1, 1, 24'h50);
    wait_quiet(2000, "shared beat setup");

    // At MTU 256, READ(0x10, 512) fetches the beat at 0x100 alone for
    // packet 0, and again with seven more for packet 1.
    note("SLVERR on packet 0's one-beat fetch at 0x1000100, the beat that packet 1 continues from");
    mark_fetch_error(64'h0100_0100, 1, 2'b10);
    issue_read(5, 64'h0100_0010, 32'd512);
    wait_quiet(2000, "errored copy of packet 0");

    note("SLVERR on packet 1's own copy of the shared beat at 0x1010100");
    mark_fetch_error(64'h0101_0100, 2, 2'b10);
    issue_read(5, 64'h0101_0010, 32'd512);
    wait_quiet(2000, "errored copy of packet 1");

    // READ(0xF0, 512) shares the beat at 0x1E0, the last of packet 0's
    // eight-beat fetch.
    note("DECERR on the last beat of packet 0's fetch at 0x1020100, shared with packet 1");
    mark_fetch_error(64'h0102_01E0, 1, 2'b11);
    issue_read(5, 64'h0102_00F0, 32'd512);
    wait_quiet(2000, "errored last beat of packet 0");

    note("SLVERR on the beat before the shared one at 0x10301E0, which leaves packet 1 clean");
    mark_fetch_error(64'h0103_01C0, 1, 2'b10);
    issue_read(5, 64'h0103_00F0, 32'd512);
    wait_quiet(2000, "errored beat ahead of the shared one");
    clear_fetch_errors();
  endtask

  // host error count in the status register

  int errors_planted = 0;

  task automatic read_error_count(output int count);
    logic [63:0] value;
    read_register(0, 8'h02, value);
    count = int'(value[39:32]);
  endtask

  // compare the count of a quiet engine
  task automatic expect_error_count(int expected, string what);
    int count;
    wait_quiet(20000, what);
    read_error_count(count);
    note($sformatf("%s: host error count %0d", what, count));
    if (count != expected)
      report_error($sformatf("%s: host error count %0d, expected %0d", what, count, expected));
  endtask

  // give consecutive beats one response, or SLVERR and DECERR in turn
  function automatic void mark_beats(logic [63:0] address, int beats, logic [1:0] response);
    for (int i = 0; i < beats; i++)
      error_beats[(address >> 5) + longint'(i)] = response == 2'b00 ? (i % 2 == 0 ? 2'b10 : 2'b11) : response;
  endfunction

  task automatic error_count_setup();
    for (int q = 9; q < 14; q++) begin
      next_psn[q] = 24'(q * 24'h1000);
      configure_qp(q, 1'b1, 1, 24'h0);
    end
    wait_quiet(2000, "error count setup");
  endtask

  task automatic error_kinds();
    logic [63:0] base;
    base = 64'h00C0_0000;
    note("three SLVERR beats among OKAY beats");
    error_beats[(base >> 5) + 1] = 2'b10;
    error_beats[(base >> 5) + 4] = 2'b10;
    error_beats[(base >> 5) + 7] = 2'b10;
    issue_read(9, base, 32'd256);
    errors_planted += 3;
    expect_error_count(errors_planted, "three SLVERR beats");

    note("two DECERR beats among EXOKAY beats");
    base = 64'h00C0_1000;
    mark_beats(base, 8, 2'b01);
    error_beats[(base >> 5) + 2] = 2'b11;
    error_beats[(base >> 5) + 6] = 2'b11;
    issue_read(9, base, 32'd256);
    errors_planted += 2;
    expect_error_count(errors_planted, "two DECERR beats");

    note("OKAY and EXOKAY beats only");
    base = 64'h00C0_2000;
    mark_beats(base, 8, 2'b01);
    issue_read(9, base, 32'd256);
    issue_read(10, base + 64'h100, 32'd256);
    expect_error_count(errors_planted, "clean beats");

    // A packet boundary inside a beat fetches that beat once for each packet.
    note("DECERR beat fetched once for each of two packets");
    base = 64'h00C0_3000;
    error_beats[(base + 64'h100) >> 5] = 2'b11;
    issue_read(9, base + 64'h10, 32'd512);
    errors_planted += 2;
    expect_error_count(errors_planted, "DECERR beat shared by two packets");
  endtask

  // Errored single-beat fetches into bank 0 arrive while resident packets
  // drain from it. The bank back-off keeps axi_rready high, so a beat held
  // back by it is only counted if it ever happens.
  task automatic errors_into_busy_bank();
    logic [63:0] address;
    longint unsigned held;
    note("32 errored single-beat READs into bank 0 while 48 resident ones drain from it");
    held = error_beats_held;
    pause_stream();
    for (int i = 0; i < 48; i++)
      issue_read(10 + i % 4, 64'h00D0_0000 + 64'(i) * 64'h100, 32'd32);
    wait_fetched(0, 5000, "resident single-beat READs");
    while (host_outstanding != 0)
      @(posedge clk);
    host_hold = 1'b1;
    for (int i = 0; i < 32; i++) begin
      address = 64'h00D8_0000 + 64'(i) * 64'h100;
      mark_beats(address, 1, i % 2 == 0 ? 2'b10 : 2'b11);
      issue_read(10 + i % 4, address, 32'd32);
    end
    errors_planted += 32;
    wait_fetched(32, 5000, "errored single-beat READs");
    resume_stream();
    wait_taken(2000, "credit limit 64");
    host_hold = 1'b0;
    expect_error_count(errors_planted, "errored beats into a draining bank");
    note($sformatf("axi_rready held back an errored beat in %0d cycles", error_beats_held - held));
  endtask

  function automatic string after_read(int offset);
    if (offset == 0)
      return "r";
    return $sformatf("r %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // Ask for the status with an idle intake while four errored beats arrive,
  // the first one offset cycles after the read is taken.
  task automatic status_cut(int offset);
    logic [63:0] base;
    int earlier;
    int expected;
    int first;
    int count;
    longint unsigned readbacks;
    longint unsigned start;
    longint unsigned taken;
    base = 64'h00E0_0000 + 64'(offset + 8) * 64'h1000;
    mark_beats(base, 4, 2'b00);
    hold_fetch(base, 8, 1'b1);
    issue_read(9, base, 32'd256);
    wait_fetched(1, 2000, "READ under the status read");
    wait_cycles(60);
    earlier = errors_counted_by(cycle_now);
    first = error_beat_cycles.size();
    readbacks = readback_count;
    exact_cut_wanted = 1'b1;

    // The query is taken two rising edges after the falling edge that queues
    // it, and a beat released on a falling edge is taken two rising edges later.
    for (int step = min_of(0, offset); step <= max_of(0, offset); step++) begin
      @(negedge clk);
      if (step == 0)
        send_query(0, 8'h02);
      if (step == offset)
        hold_fetch(base, 8, 1'b0);
    end
    start = cycle_now;
    while (readback_count == readbacks) begin
      @(posedge clk);
      if (cycle_now > start + 2000)
        stop_failed("no status read-back behind the errored beats");
    end
    exact_cut_wanted = 1'b0;
    count = int'(last_readback_value[39:32]);
    taken = last_status_taken;
    wait_quiet(3000, "READ under the status read");

    // check that the beats came where they were aimed
    if (error_beat_cycles.size() != first + 4) begin
      report_error($sformatf("status cut: %0d errored beats came, expected 4", error_beat_cycles.size() - first));
      return;
    end
    for (int i = 0; i < 4; i++)
      if (error_beat_cycles[first + i] != taken + longint'(offset + i))
        report_error($sformatf("status cut: errored beat %0d taken in cycle %s, aimed at %s", i,
                               after_read(int'(longint'(error_beat_cycles[first + i]) - longint'(taken))),
                               after_read(offset + i)));
    expected = earlier;
    for (int i = 0; i < 4; i++)
      if (offset + i <= 2)
        expected++;
    note($sformatf("errored beats in cycles %s to %s of a status read taken in cycle r: count %0d, expected %0d",
                   after_read(offset), after_read(offset + 3), count, expected));
    if (count != expected)
      report_error($sformatf("status read with errored beats from cycle %s: count %0d, expected %0d",
                             after_read(offset), count, expected));
    errors_planted += 4;
  endtask

  task automatic error_count_writes();
    note("configuration writes, the status register's own included");
    send_write(0, 8'h02, 64'hFFFF_FFFF_FFFF_FFFF);
    send_query(0, 8'h02);
    expect_error_count(errors_planted, "after ones written to the status register");
    send_write(0, 8'h02, 64'h0);
    expect_error_count(errors_planted, "after zeros written to the status register");
    send_write(0, 8'h01, 64'd64);
    configure_qp(9, 1'b1, 1, 24'h0);
    send_write(0, 8'h40, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_error_count(errors_planted, "after other writes");
  endtask

  task automatic error_count_traffic();
    logic [63:0] address;
    note("status read-backs among random READs over errored beats");
    for (longint beat = 'h7800; beat < 'h8000; beat++)
      if (chance(3))
        error_beats[beat] = chance(50) ? 2'b10 : 2'b11;
    host_latency_min = 5;
    host_latency_max = 150;
    host_order = 2;
    host_arready_percent = 80;
    host_rvalid_percent = 80;
    host_exokay_percent = 20;
    for (int i = 0; i < 45; i++) begin
      if (i % 3 == 0)
        send_query(0, 8'h02);
      address = 64'h000F_0000 + (random_word() & 64'hFFFF);
      issue_read(9 + i % 5, address, random_length() % 32'd3000);
      while (request_queue.size() > 4)
        @(posedge clk);
    end
    wait_quiet(60000, "random errored READs");
    errors_planted = errors_counted_by(cycle_now);
    expect_error_count(errors_planted, "after random errored READs");
    host_latency_min = 5;
    host_latency_max = 20;
    host_order = 1;
    host_arready_percent = 100;
    host_rvalid_percent = 100;
    host_exokay_percent = 0;
  endtask

  task automatic error_count_saturation();
    logic [63:0] base;
    base = 64'h0100_0000;
    note($sformatf("320 errored beats from a count of %0d, with status read-backs on the way", errors_planted));
    configure_qp(9, 1'b1, 5, 24'h0);
    mark_beats(base, 320, 2'b00);
    issue_read(9, base, 32'd10240);
    for (int i = 0; i < 16; i++) begin
      send_query(0, 8'h02);
      wait_cycles(30);
    end
    expect_error_count(255, "after 320 more errored beats");
    mark_beats(base + 64'h4000, 64, 2'b00);
    issue_read(9, base + 64'h4000, 32'd2048);
    expect_error_count(255, "after 64 more errored beats at 255");
  endtask

  task automatic error_count_reset();
    logic [63:0] base;
    longint unsigned taken;
    base = 64'h0110_0000;
    note("rst_n among errored beats");
    mark_beats(base, 256, 2'b00);
    host_latency_min = 5;
    host_latency_max = 60;
    host_order = 2;
    for (int i = 0; i < 8; i++)
      issue_read(9 + i % 4, base + 64'(i) * 64'h400, 32'd1024);
    taken = error_beat_cycles.size();
    while (error_beat_cycles.size() < taken + 40)
      @(posedge clk);
    fork
      pulse_rst_n(16);
    join_none
    @(negedge rst_n);
    wait_cycles(2);

    // requests taken as soon as req_ready rises, with errored beats right behind
    host_latency_min = 1;
    host_latency_max = 1;
    next_psn[9] = 24'h0;
    configure_qp(9, 1'b1, 1, 24'h0);
    send_query(0, 8'h02);
    mark_beats(64'h0120_0000, 2, 2'b00);
    issue_read(9, 64'h0120_0000, 32'd64);
    send_query(0, 8'h02);
    wait (rst_n);
    errors_planted = 2;
    expect_error_count(errors_planted, "two errored beats after rst_n");
    host_latency_min = 5;
    host_latency_max = 20;
    host_order = 1;
  endtask

  task automatic error_count_checks();
    host_latency_min = 5;
    host_latency_max = 20;
    host_order = 1;
    host_arready_percent = 100;
    host_rvalid_percent = 100;
    host_exokay_percent = 0;
    clear_fetch_timing();
    error_beats.delete();
    error_count_setup();
    errors_planted = errors_counted_by(cycle_now);
    error_kinds();
    errors_into_busy_bank();
    for (int offset = -2; offset <= 4; offset++)
      status_cut(offset);
    error_count_writes();

    // a memory test keeps the count
    faulted_test("no fault, host errors counted", 12'b0000_0000_0001);
    expect_error_count(errors_planted, "after a memory test");
    error_count_setup();

    error_count_traffic();
    error_count_saturation();
    error_count_reset();
    error_beats.delete();
  endtask

  // credits per port beat at small limits
  task automatic small_credit_limits();
    int limits[3];
    logic [31:0] length;
    int qp;
    bit done;
    int floor;
    limits = '{2, 3, 1};
    floor = 1;
    void'($value$plusargs("credit_floor=%d", floor));
    next_psn[7] = 24'h000700;
    configure_qp(7, 1'b1, 1, 24'h0);
    credit_delay_min = 1;
    credit_delay_max = 30;
    foreach (limits[k]) begin
      if (limits[k] < floor) begin
        note($sformatf("credit limit %0d left out by +credit_floor", limits[k]));
        continue;
      end
      note($sformatf("credit limit %0d, unaligned and zero-length READs", limits[k]));
      send_write(0, 8'h01, 64'(limits[k]));
      if (k == 0) begin
        issue_read(7, 64'h2_0010, 32'd288);
        issue_read(7, 64'h2_0410, 32'd0);
        issue_read(6, 64'h2_0800, 32'd32);
        issue_read(7, 64'h2_0C01, 32'd700);
      end
      for (int i = 0; i < 16; i++) begin
        qp = 6 + i % 2;
        if (i % 7 == 3)
          send_query(qp, 8'h01);
        length = i % 4 == 0 ? 32'd0 : 32'(random_range(1, 700));
        issue_read(qp, 64'h3_0000 + 64'(i) * 64'h1000 + 64'(random_range(0, 255)), length);
      end
      settled(30000, done);
      if (!done) begin
        report_error($sformatf("credit limit %0d: the engine stopped with %0d packets owed and every credit returned",
                               limits[k], expected_packet_total));
        dump_state();
        send_write(0, 8'h01, 64'd64);
        wait_quiet(20000, "stalled small credit limit");
        continue;
      end
      check_credit_count(limits[k], 7, 64'h4_0000 + 64'(k) * 64'h2000 + 64'(k + 1), "small credit limit");
    end
    credit_delay_min = 1;
    credit_delay_max = 4;
    send_write(0, 8'h01, 64'd64);
    wait_quiet(5000, "credit limit 64");
  endtask

  // read-back between two packets of one READ
  task automatic readback_between_continued();
    logic [63:0] base;
    longint unsigned release_cycle;
    bit released;
    bit asked;
    clear_fetch_timing();
    host_latency_min = 10;
    host_latency_max = 10;
    next_psn[6] = 24'h000600;
    configure_qp(6, 1'b1, 1, 24'h0);
    wait_quiet(2000, "read-back setup");
    note("read-back between the two packets of an unaligned READ, swept over 25 cycles");
    for (int offset = -8; offset <= 16; offset++) begin
      base = 64'h0030_0000 + 64'(offset + 8) * 64'h1000;
      hold_fetch(base + 64'h100, 8, 1'b1);
      hold_fetch(base + 64'h200, 1, 1'b1);
      issue_read(6, base + 64'h10, 32'd512);
      wait_owed(6, 1, 2000, "first packet");
      wait_cycles(10);

      // release the second packet and ask at a set distance
      release_cycle = cycle_now + 10;
      released = 1'b0;
      asked = 1'b0;
      while (!released || !asked) begin
        if (!released && cycle_now >= release_cycle) begin
          hold_fetch(base + 64'h100, 8, 1'b0);
          hold_fetch(base + 64'h200, 1, 1'b0);
          released = 1'b1;
        end
        if (!asked && cycle_now >= release_cycle + longint'(offset)) begin
          send_query(6, 8'h00);
          asked = 1'b1;
        end
        @(posedge clk);
      end
      wait_quiet(3000, "read-back between packets");
    end
    clear_fetch_timing();
  endtask

  // a QP on a high tag among busy ones
  task automatic fairness_over_qps();
    logic [63:0] late_address;
    longint unsigned x_serial;
    longint unsigned y_serial;
    longint unsigned x_ready;
    longint unsigned y_ready;
    bit y_seen;
    int bound;
    int passed;
    longint unsigned start;
    clear_fetch_timing();
    host_latency_min = 20;
    host_latency_max = 20;
    host_order = 1;
    qp_list.delete();
    for (int q = 40; q < 49; q++) begin
      qp_list.push_back(q);
      next_psn[q] = 24'(q * 24'h100);
      configure_qp(q, 1'b1, 1, 24'h0);
    end
    wait_quiet(2000, "fairness setup");
    wait_credits_home();
    note("QPs 47 and 48 with one packet each on high tags, behind 84 packets of seven busy QPs");

    // hand out the tags while nothing drains
    pause_stream();
    for (int round = 0; round < 12; round++)
      for (int q = 40; q < 47; q++)
        issue_read(q, 64'h0040_0000 + 64'(q - 40) * 64'h1_0000 + 64'(round) * 64'h100, 32'd256);
    issue_read(47, 64'h0048_0000, 32'd32);
    late_address = 64'h0049_0000;
    hold_fetch(late_address, 1, 1'b1);
    issue_read(48, late_address, 32'd32);
    wait_fetched(1, 5000, "busy READs");
    note($sformatf("QP 48 fetches on tag %0d", last_arid));
    x_serial = expected_packets[47][0].serial;
    y_serial = expected_packets[48][0].serial;

    // Round-robin lets each other QP go once ahead of a ready QP, besides the
    // packet on the port, the one already picked and one for the wake-up.
    bound = qp_list.size() - 1 + 3;
    x_ready = read_packets_started;
    start = cycle_now;
    for (int q = 0; q < 256; q++) begin
      turn_member[q] = q >= 40 && q < 48;
      last_turn[q] = 0;
    end
    turn_count = 0;
    turn_fault = 1'b0;
    watch_turns = 1'b1;
    resume_stream();
    y_seen = 1'b0;
    y_ready = 0;
    while (expected_packets[48].size() > 0) begin
      @(posedge clk);
      if (read_packets_started >= x_ready + 20)
        hold_fetch(late_address, 1, 1'b0);
      if (!y_seen && beats_owed.exists(y_serial) && beats_owed[y_serial] == 0) begin
        y_seen = 1'b1;
        y_ready = read_packets_started;
      end
      if (cycle_now > start + 20000)
        stop_failed("fairness: QP 48 was never served");
    end
    wait_quiet(20000, "fairness");
    watch_turns = 1'b0;
    passed = int'(started_ordinal[x_serial] - x_ready);
    note($sformatf("QP 47 went after %0d other packets, QP 48 after %0d (bound %0d)", passed,
                   int'(started_ordinal[y_serial] - y_ready), bound));
    if (passed > bound)
      report_error($sformatf("QP 47 was ready and %0d other packets went ahead of it, more than %0d", passed, bound));
    passed = int'(started_ordinal[y_serial] - y_ready);
    if (passed > bound)
      report_error($sformatf("QP 48 was ready and %0d other packets went ahead of it, more than %0d", passed, bound));
    clear_fetch_timing();
  endtask

  // complete packets behind one that waits for a late fetch
  task automatic port_blocking();
    int order[8];
    int qp;
    int top;
    int latency;
    logic [63:0] base;
    longint unsigned first_beat;
    longint unsigned beats_before;
    longint unsigned start;
    real rate;
    order = '{5, 2, 7, 0, 3, 6, 1, 4};
    clear_fetch_timing();
    qp_list.delete();
    for (int q = 20; q < 29; q++) begin
      qp_list.push_back(q);
      next_psn[q] = 24'(q * 24'h100);
      configure_qp(q, 1'b1, q < 28 ? 5 : 1, 24'h0);
    end
    wait_quiet(2000, "blocking setup");
    note("eight QPs read 4 KB at MTU 4096 with latencies of 318 to 954 cycles, behind a held oldest beat");

    // The oldest packet's beat is held, so no other packet may start early.
    hold_fetch(64'h0200_0000, 1, 1'b1);
    issue_read(28, 64'h0200_0000, 32'd32);

    // Every head returns after 318 cycles, and each READ's slowest fetch
    // returns after those of the READs ahead of it.
    for (int j = 0; j < 8; j++) begin
      qp = 20 + order[j];
      base = 64'h0210_0000 + 64'(j) * 64'h1_0000;
      top = 318 + (636 * (j + 1)) / 8;
      for (int i = 0; i < 16; i++) begin
        latency = i == 0 ? 318 : i == 15 ? top : 318 + (i * 97 + j * 41) % (top - 317);
        time_fetch(base + 64'(i) * 64'h100, 8, latency, 0);
      end
      issue_read(qp, base, 32'd4096);
    end

    // watch the port until the eight READs are out
    beats_before = response_beats;
    first_beat = 0;
    longest_hold = 0;
    hold_cycles = 0;
    watch_holds = 1'b1;
    start = cycle_now;
    while (expected_packet_total > 1 || request_queue.size() > 0 || req_valid) begin
      @(posedge clk);
      if (first_beat == 0 && response_beats != beats_before)
        first_beat = cycle_now;
      if (cycle_now > start + 30000)
        stop_failed("port blocking: the eight READs did not finish");
    end
    watch_holds = 1'b0;
    rate = real'(response_beats - beats_before) / real'(last_response_cycle - first_beat + 1);
    note($sformatf("%0d beats in %0d cycles, %.4f beats a cycle, longest wait of a complete packet %0d cycles",
                   response_beats - beats_before, last_response_cycle - first_beat + 1, rate, longest_hold));
    $display("FIGURE port_blocking_beats_per_cycle %.4f", rate);
    $display("FIGURE port_blocking_hold_cycles %0d", longest_hold);
    if (longest_hold > 128)
      report_error($sformatf("a complete packet waited %0d cycles behind one that waits for a late fetch, over one packet time of 128",
                             longest_hold));
    hold_fetch(64'h0200_0000, 1, 1'b0);
    wait_quiet(5000, "port blocking");
    clear_fetch_timing();
  endtask

  // replay the case files named by +cases=NAME,NAME
  task automatic run_cases();
    string list;
    string name;
    int count;
    bit found;
    watchdog_cycles = 200000;
    list = "";
    void'($value$plusargs("cases=%s", list));
    count = 0;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) begin
          // the release 1.6 copy reads its own case files
          run_case_file({"tests/cases/", name}, found);
          if (found)
            count++;
        end
        name = "";
      end else begin
        name = $sformatf("%s%c", name, list[i]);
      end
    end
    if (count == 0)
      stop_failed("no case file found in tests/cases (give them as +cases=NAME.txt,...)");
    note($sformatf("%0d case files replayed", count));
  endtask

  function automatic string strip_comment(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] == "#" || line[i] == "\n" || line[i] == "\r")
        return line.substr(0, i - 1);
    return line;
  endfunction

  function automatic bit blank(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\t")
        return 1'b0;
    return 1'b1;
  endfunction

  // Hold the next request of a case until every response is out and every
  // credit is home, and past the bench's 40 quiet cycles, so that a status
  // read-back behind it finds the engine idle.
  typedef struct {
    int index;
    bit hold;
  } credit_mark_t;

  // Hold credit returns back, or let them go, once every request before
  // the mark has been taken
  task automatic set_case_hold(string path, bit hold);
    longint unsigned start;
    start = cycle_now;
    while (request_queue.size() > 0 || req_valid) begin
      @(posedge clk);
      if (cycle_now > start + 100000)
        stop_failed($sformatf("%s: requests before a credit mark not taken after 100000 cycles", path));
    end
    credit_hold = hold;
  endtask

  task automatic wait_case_idle(string path);
    wait_quiet(100000, path);
    wait_credits_home();
    wait_cycles(48);
  endtask

  task automatic run_case_file(string path, output bit found);
    int file;
    bit readable;
    string line;
    string word;
    int number;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    int e;
    int f;
    int g;
    request_t requests[$];
    int idle_waits[$];
    credit_mark_t credit_holds[$];
    found = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("case file %s cannot be read", path));
      return;
    end
    found = 1'b1;
    note($sformatf("case %s", path));

    // start each case from reset
    pulse_rst_n(16);
    wait_ready(3000, "case reset");
    case_packets.delete();
    case_readbacks.delete();
    error_beats.delete();
    set_host_seed(0);
    host_latency_min = 4;
    host_latency_max = 4;
    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      number++;
      line = strip_comment(line);
      if (blank(line))
        continue;
      void'($sscanf(line, "%s", word));
      case (word)
        "S": begin
          readable = $sscanf(line, "S %h", a) == 1;
          set_host_seed(a);
        end
        "H": readable = $sscanf(line, "H %d %d", host_latency_min, host_latency_max) == 2;
        "C": begin
          readable = $sscanf(line, "C %h %h %h", a, b, c) == 3;
          requests.push_back('{kind: REQUEST_WRITE, data: {a[7:0], b[7:0], 48'h0, c}});
        end
        "Q": begin
          readable = $sscanf(line, "Q %h %h", a, b) == 2;
          requests.push_back('{kind: REQUEST_QUERY, data: {a[7:0], b[7:0], 48'h0, 64'h0}});
        end
        "R": begin
          readable = $sscanf(line, "R %h %h %h %h", a, b, c, d) == 4;
          requests.push_back('{kind: REQUEST_READ, data: {a[7:0], b[23:0], c, d[31:0]}});
        end
        "W": begin
          readable = 1'b1;
          idle_waits.push_back(requests.size());
        end
        "K": begin
          readable = $sscanf(line, "K %d", a) == 1 && a <= 1;
          credit_holds.push_back('{index: requests.size(), hold: a[0]});
        end
        "X": begin
          readable = $sscanf(line, "X %h", a) == 1;
          error_beats[a >> 5] = 2'b10;
        end
        "P": begin
          readable = $sscanf(line, "P %d %h %h %h %d %d", e, a, b, c, f, g) == 6;
          if (e == 4)
            case_readbacks.push_back('{kind: 3'd4, qp: a[23:0], psn: b[23:0], msn: c[23:0], length: f,
                                       error: g[0], value: '0});
          else
            case_packets.push_back('{kind: 3'(e), qp: a[23:0], psn: b[23:0], msn: c[23:0], length: f,
                                     error: g[0], value: '0});
        end
        "V": begin
          readable = $sscanf(line, "V %h", a) == 1 && case_readbacks.size() > 0;
          if (readable)
            case_readbacks[case_readbacks.size() - 1].value = a;
        end
        default: readable = 1'b0;
      endcase
      if (!readable)
        stop_failed($sformatf("%s line %0d cannot be read: %s", path, number, line));
    end
    $fclose(file);

    // send and wait
    case_active = 1'b1;
    foreach (requests[i]) begin
      while (idle_waits.size() > 0 && idle_waits[0] == i) begin
        void'(idle_waits.pop_front());
        wait_case_idle(path);
      end
      while (credit_holds.size() > 0 && credit_holds[0].index == i)
        set_case_hold(path, credit_holds.pop_front().hold);
      request_queue.push_back(requests[i]);
    end
    while (credit_holds.size() > 0)
      set_case_hold(path, credit_holds.pop_front().hold);
    wait_quiet(100000, path);
    wait_cycles(20);
    case_active = 1'b0;
    if (case_packets.size() != 0 || case_readbacks.size() != 0)
      report_error($sformatf("%s: %0d packets and %0d read-backs of the case never came", path,
                             case_packets.size(), case_readbacks.size()));
    error_beats.delete();
  endtask

  // clocks and the run

  initial begin : clock
    real half;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(half);
      clk = 1'b1;
      #(period_ns - half);
      clk = 1'b0;
    end
  end

  initial begin : test_clock
    forever begin
      #20.0;
      tck = ~tck;
    end
  end

  initial begin : run
    longint unsigned seed_value;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    run_seed = seed_value * 64'h9E37_79B9_7F4A_7C15 + 64'(test_name.len());
    random_state = run_seed | 64'h1;
    host_seed = run_seed ^ 64'h5851_F42D_4C95_7F2D;
    watchdog_cycles = 100000;
    for (int q = 0; q < 256; q++) begin
      next_psn[q] = '0;
      mtu_code_of[q] = '0;
      reads_in_flight[q] = 0;
      read_done_cycle[q] = 0;
    end
    clear_contexts();
    $display("rre_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed_value, period_ns);

    start_engine();
    case (test_name)
      "sustained": run_sustained();
      "virus": run_virus();
      "resident": run_resident();
      "latency": run_latency();
      "random": run_random();
      "config": run_config();
      "errors": run_errors();
      "onebank": run_one_bank();
      "reset": run_reset();
      "mbist": run_mbist();
      "tap": run_tap();
      "cases": run_cases();
      default: stop_failed($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
