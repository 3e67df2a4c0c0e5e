// Response order rules at the ports

module rre_tb_rules
  import rre_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,

  input logic req_valid,
  input logic req_ready,
  input logic [1:0] req_kind,
  input logic [127:0] req_data,

  input logic axi_arvalid,
  input logic axi_arready,
  input logic [6:0] axi_arid,
  input logic [63:0] axi_araddr,
  input logic [7:0] axi_arlen,
  input logic axi_rvalid,
  input logic axi_rready,
  input logic [6:0] axi_rid,

  input logic rsp_valid,
  input logic rsp_sop,
  input logic rsp_eop,
  input logic [2:0] rsp_kind,
  input logic [23:0] rsp_qp,
  input logic [23:0] rsp_psn,
  input logic [12:0] rsp_length
);

  // pipeline allowances
  localparam longint PIPELINE_CYCLES = 32;
  localparam longint INTAKE_STEP_CYCLES = 4;
  localparam longint DUE_CYCLES = 6;
  localparam longint HORIZON_CYCLES = 8192;

  localparam logic [1:0] REQUEST_READ = 2'd0;
  localparam logic [1:0] REQUEST_WRITE = 2'd1;
  localparam logic [1:0] REQUEST_QUERY = 2'd2;
  localparam logic [2:0] KIND_READBACK = 3'd4;
  localparam longint NEVER = -1;

  typedef struct {
    int qp;
    int request_number;
    int previous;
    logic [23:0] psn;
    logic [2:0] kind;
    int length;
    int fetches;
    int beats_owed;
    bit fresh;
    longint address_cycle;
    longint head_in;
    longint complete;
    longint last_fetch_done;
    longint sop;
  } packet_t;

  typedef struct {
    int packet;
    logic [63:0] address;
    int beats;
    bit first;
    bit last;
  } fetch_t;

  typedef struct {
    logic [1:0] kind;
    logic [7:0] register_number;
    longint taken;
    longint handled;
    longint due;
    int late_starts;
    bit busy_before;
  } request_t;

  // run settings and results
  bit active = 1'b0;
  bit lost = 1'b0;
  bit need_turns = 1'b0;
  bit need_readbacks = 1'b0;
  longint cycle = 0;
  int turns_judged = 0;
  int turns_after_idle = 0;
  int readbacks_judged = 0;
  int readbacks_behind = 0;

  // stream-order QP contexts
  logic [63:0] context_word[256];

  // packets, fetches and requests since the last reset
  packet_t packets[int];
  int live[$];
  int packet_total = 0;
  int pending[256][$];
  int in_flight[256];
  int last_started[256];
  int last_taken[256];
  fetch_t expected_fetches[$];
  fetch_t fetch_of[128];
  int beats_left[128];
  request_t requests[$];
  int handled_count = 0;
  int queries[$];
  int port_packet = -1;
  longint last_read_beat = NEVER;
  longint last_readback = NEVER;
  bit readback_contested = 1'b0;

  function automatic longint max_time(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic int packets_of(longint length, int mtu);
    if (length == 0)
      return 1;
    return int'((length + longint'(mtu) - 1) / longint'(mtu));
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void forget_all();
    packets.delete();
    live.delete();
    packet_total = 0;
    for (int q = 0; q < 256; q++) begin
      context_word[q] = '0;
      pending[q].delete();
      in_flight[q] = 0;
      last_started[q] = -1;
      last_taken[q] = -1;
    end
    expected_fetches.delete();
    for (int id = 0; id < 128; id++)
      beats_left[id] = 0;
    requests.delete();
    handled_count = 0;
    queries.delete();
    port_packet = -1;
    last_read_beat = NEVER;
    last_readback = NEVER;
    lost = 1'b0;
  endfunction

  function automatic void lose_track(string why);
    if (!lost)
      $display("[%0d] rules: order checks paused until the next reset, %s", cycle_now, why);
    lost = 1'b1;
  endfunction

  // intake frontier

  // Walk the requests whose passage through the intake follows from the one
  // ahead. A write of any register but the QP context takes one step, and
  // a query falls due one step after the request ahead of it has left and
  // the read-back of the query ahead of it has been sent.
  function automatic void settle();
    longint start;
    while (handled_count < requests.size()) begin
      start = requests[handled_count].taken + 1;
      if (handled_count > 0)
        start = max_time(start, requests[handled_count - 1].handled);
      if (requests[handled_count].kind == REQUEST_QUERY && requests[handled_count].due == NEVER
          && !(queries.size() > 0 && queries[0] < handled_count)) begin
        if (last_readback != NEVER)
          start = max_time(start, last_readback);
        requests[handled_count].due = start + DUE_CYCLES;
      end
      if (requests[handled_count].kind == REQUEST_READ || requests[handled_count].kind == REQUEST_QUERY
          || (requests[handled_count].kind == REQUEST_WRITE && requests[handled_count].register_number == 8'h00))
        return;
      requests[handled_count].handled = start + INTAKE_STEP_CYCLES;
      handled_count++;
    end
  endfunction

  // every request up to this one has left the intake
  function automatic void passed(int number);
    while (handled_count <= number && handled_count < requests.size()) begin
      requests[handled_count].handled = cycle;
      handled_count++;
    end
    settle();
  endfunction

  // request stream

  function automatic void take_read(logic [127:0] data, int number);
    int qp;
    int mtu;
    int count;
    longint length;
    longint offset;
    longint bytes;
    logic [63:0] start;
    logic [63:0] stop;
    logic [63:0] piece_end;
    packet_t entry;
    qp = int'(data[127:120]);
    length = longint'(data[31:0]);
    if (!context_word[qp][0])
      return;
    mtu = mtu_bytes(context_word[qp][3:1]);
    count = packets_of(length, mtu);
    for (int i = 0; i < count; i++) begin
      offset = longint'(i) * longint'(mtu);
      bytes = length - offset;
      if (bytes > longint'(mtu))
        bytes = longint'(mtu);
      entry.qp = qp;
      entry.request_number = number;
      entry.psn = data[119:96] + 24'(i);
      entry.kind = count == 1 ? 3'd3 : i == 0 ? 3'd0 : i == count - 1 ? 3'd2 : 3'd1;
      entry.length = int'(bytes);
      entry.fetches = 0;
      entry.beats_owed = 0;
      entry.fresh = i == 0 && in_flight[qp] == 0;
      entry.previous = in_flight[qp] == 0 && i == 0 ? -1 : last_taken[qp];
      entry.address_cycle = NEVER;
      entry.head_in = NEVER;
      entry.complete = bytes == 0 ? cycle : NEVER;
      entry.last_fetch_done = entry.complete;
      entry.sop = NEVER;

      // cut the packet at 256-byte host boundaries
      start = data[95:32] + 64'(offset);
      stop = start + 64'(bytes);
      while (start < stop) begin
        piece_end = (start & ~64'hFF) + 64'h100;
        if (piece_end > stop)
          piece_end = stop;
        expected_fetches.push_back('{packet: packet_total, address: start & ~64'h1F,
                                     beats: int'(((piece_end - 1) >> 5) - (start >> 5)) + 1,
                                     first: entry.fetches == 0, last: piece_end == stop});
        entry.beats_owed += expected_fetches[$].beats;
        entry.fetches++;
        start = piece_end;
      end
      packets[packet_total] = entry;
      live.push_back(packet_total);
      pending[qp].push_back(packet_total);
      last_taken[qp] = packet_total;
      packet_total++;
    end
    in_flight[qp] += count;
  endfunction

  function automatic void take_request();
    int number;
    number = requests.size();
    requests.push_back('{kind: req_kind, register_number: req_data[119:112], taken: cycle, handled: NEVER,
                         due: NEVER, late_starts: 0, busy_before: 1'b0});
    case (req_kind)
      REQUEST_READ: take_read(req_data, number);
      REQUEST_WRITE:
        if (req_data[119:112] == 8'h00)
          context_word[req_data[127:120]] = req_data[63:0];
      REQUEST_QUERY: queries.push_back(number);
      default: ;
    endcase
    settle();
  endfunction

  // AXI channels

  // Fetch issue appends each fetch to its QP's fetch list in the cycle in
  // which it queues the AR, so AR order is list order. An AR that passes
  // an earlier fetch of its own QP means that the list links a fetch to a
  // line of another packet, or to one out of order, against the rule that
  // a link inside a packet leads to a line that continues the packet.
  function automatic void check_list_order();
    int qp;
    for (int i = 1; i < expected_fetches.size(); i++) begin
      if (expected_fetches[i].address != axi_araddr || expected_fetches[i].beats != int'(axi_arlen) + 1)
        continue;
      qp = packets[expected_fetches[i].packet].qp;
      for (int j = 0; j < i; j++)
        if (packets[expected_fetches[j].packet].qp == qp) begin
          report_error($sformatf("rules: AR at %h of QP %0d went ahead of the fetch at %h of the same QP",
                                 axi_araddr, qp, expected_fetches[j].address));
          return;
        end
      return;
    end
  endfunction

  function automatic void take_address();
    fetch_t fetch;
    if (expected_fetches.size() == 0) begin
      lose_track($sformatf("AR at %h that no READ asked for", axi_araddr));
      return;
    end
    if (expected_fetches[0].address != axi_araddr || expected_fetches[0].beats != int'(axi_arlen) + 1)
      check_list_order();
    fetch = expected_fetches.pop_front();
    if (fetch.address != axi_araddr || fetch.beats != int'(axi_arlen) + 1) begin
      lose_track($sformatf("AR at %h of %0d beats, expected %h of %0d", axi_araddr, int'(axi_arlen) + 1,
                           fetch.address, fetch.beats));
      return;
    end
    fetch_of[axi_arid] = fetch;
    beats_left[axi_arid] = fetch.beats;
    if (fetch.first) begin
      packets[fetch.packet].address_cycle = cycle;
      passed(packets[fetch.packet].request_number);
    end
  endfunction

  function automatic void take_beat();
    fetch_t fetch;
    fetch = fetch_of[axi_rid];
    if (beats_left[axi_rid] <= 0 || !packets.exists(fetch.packet))
      return;
    if (fetch.first && beats_left[axi_rid] == fetch.beats)
      packets[fetch.packet].head_in = cycle;
    beats_left[axi_rid]--;
    packets[fetch.packet].beats_owed--;
    if (fetch.last && beats_left[axi_rid] == 0)
      packets[fetch.packet].last_fetch_done = cycle;
    if (packets[fetch.packet].beats_owed == 0)
      packets[fetch.packet].complete = cycle;
  endfunction

  // round-robin rule

  // Only fresh packets, whose QPs carry no mark, could have been ready in
  // the window, so no round can end in it. A packet is ready at the earliest
  // once all its data is in and the last fetch of the packet ahead of it on
  // its QP has all its beats, since only then can that fetch leave the list.
  function automatic bit round_held(longint window_start, longint window_end, int x, int k, int q);
    foreach (live[i]) begin
      int y;
      int ahead;
      longint ready_from;
      y = live[i];
      if (y == x || y == k || y == q)
        continue;
      if (packets[y].sop != NEVER && packets[y].sop < window_start)
        continue;
      ready_from = packets[y].complete;
      ahead = packets[y].previous;
      if (ahead >= 0 && packets.exists(ahead))
        ready_from = (ready_from == NEVER || packets[ahead].last_fetch_done == NEVER) ? NEVER
                     : max_time(ready_from, packets[ahead].last_fetch_done);
      if (ready_from == NEVER || ready_from > window_end)
        continue;
      if (!packets[y].fresh)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Packet x of a served QP starts. A fresh packet q of another QP that was
  // complete before x's first beat came in must have gone first, unless a
  // round could have ended between the end of the served packet k and the
  // time q became ready.
  function automatic void judge_turn(int x);
    int a;
    int k;
    longint window_start;
    longint window_end;
    a = packets[x].qp;
    k = last_started[a];
    if (k < 0 || !packets.exists(k) || packets[x].address_cycle == NEVER || packets[x].head_in == NEVER)
      return;
    if (packets[x].address_cycle + PIPELINE_CYCLES >= packets[k].sop)
      return;
    window_start = packets[k].sop - PIPELINE_CYCLES;
    foreach (live[i]) begin
      int q;
      q = live[i];
      if (packets[q].qp == a || !packets[q].fresh || packets[q].fetches == 0 || packets[q].complete == NEVER)
        continue;
      if (packets[q].complete + PIPELINE_CYCLES >= packets[x].head_in)
        continue;
      if (packets[q].sop != NEVER && packets[q].sop < window_start)
        continue;
      window_end = packets[q].complete + PIPELINE_CYCLES;
      if (!round_held(window_start, window_end, x, k, q))
        continue;
      turns_judged++;
      if (packets[q].complete > packets[k].sop)
        turns_after_idle++;
      if (packets[q].sop != NEVER)
        $display("[%0d] rules: QP %0d psn %h went after QP %0d psn %h, whose data was in first", cycle_now, a,
                 packets[x].psn, packets[q].qp, packets[q].psn);
      else
        report_error($sformatf("rules: QP %0d psn %h started, though its QP was served and QP %0d psn %h had all its data %0d cycles before its first beat came in",
                               a, packets[x].psn, packets[q].qp, packets[q].psn,
                               packets[x].head_in - packets[q].complete));
    end
  endfunction

  // response port

  function automatic int find_packet();
    int found;
    int count;
    found = -1;
    count = 0;
    for (int q = 0; q < 256; q++) begin
      int p;
      if (pending[q].size() == 0)
        continue;
      p = pending[q][0];
      if (packets[p].psn == rsp_psn && packets[p].kind == rsp_kind && packets[p].length == int'(rsp_length)) begin
        if (count == 0 || context_word[q][51:28] == rsp_qp)
          found = q;
        count++;
      end
    end
    if (count > 1 && context_word[found][51:28] != rsp_qp)
      return -1;
    return found;
  endfunction

  function automatic void start_read_packet();
    int qp;
    int x;
    qp = find_packet();
    if (qp < 0) begin
      lose_track($sformatf("packet psn %h of rsp_qp %h matches no waiting packet", rsp_psn, rsp_qp));
      return;
    end
    x = pending[qp].pop_front();
    packets[x].sop = cycle;
    port_packet = x;
    judge_turn(x);
    last_started[qp] = x;
    if (packets[x].fetches == 0)
      passed(packets[x].request_number);

    // late starts ahead of waiting read-backs
    foreach (queries[i])
      if (requests[queries[i]].due != NEVER && cycle > requests[queries[i]].due + PIPELINE_CYCLES)
        requests[queries[i]].late_starts++;
    if (readback_contested && cycle <= last_readback + PIPELINE_CYCLES)
      readbacks_behind++;
    readback_contested = 1'b0;
  endfunction

  // read-back rule

  function automatic void take_readback();
    int number;
    if (queries.size() == 0)
      return;
    number = queries.pop_front();
    last_readback = cycle;
    readback_contested = 1'b0;
    if (requests[number].due != NEVER && requests[number].register_number != 8'h00) begin
      readbacks_judged++;
      readback_contested = last_read_beat != NEVER && cycle <= last_read_beat + PIPELINE_CYCLES;
      if (requests[number].late_starts > 1)
        report_error($sformatf("rules: read-back of register %h waited for %0d READ packets that began after it was due",
                               requests[number].register_number, requests[number].late_starts));
    end
    passed(number);
  endfunction

  function automatic void end_read_packet();
    if (port_packet < 0)
      return;
    in_flight[packets[port_packet].qp]--;
    port_packet = -1;
  endfunction

  // drop packets that started long ago
  function automatic void prune();
    while (live.size() > 0 && packets[live[0]].sop != NEVER && packets[live[0]].sop + HORIZON_CYCLES < cycle) begin
      packets.delete(live[0]);
      void'(live.pop_front());
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (!rst_n) begin
      if (active && (turns_judged + readbacks_judged) > 0 && requests.size() > 0)
        $display("[%0d] rules: so far %0d turns judged (%0d against a later packet) and %0d read-backs (%0d behind a running packet)",
                 cycle_now, turns_judged, turns_after_idle, readbacks_judged, readbacks_behind);
      forget_all();
    end else if (active && !lost) begin
      cycle++;
      if (req_valid && req_ready)
        take_request();
      if (axi_arvalid && axi_arready)
        take_address();
      if (axi_rvalid && axi_rready)
        take_beat();
      if (rsp_valid) begin
        if (rsp_sop && rsp_kind == KIND_READBACK)
          take_readback();
        else if (rsp_sop)
          start_read_packet();
        if (rsp_kind != KIND_READBACK) begin
          last_read_beat = cycle;
          if (rsp_eop)
            end_read_packet();
        end
      end
      if (cycle % 1024 == 0)
        prune();
    end
  end

  initial begin
    string test_name;
    string cases;
    test_name = "";
    cases = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    active = test_name == "cases" || test_name == "random" || test_name == "config" || test_name == "errors"
             || test_name == "onebank" || test_name == "reset";
    need_turns = test_name == "cases" && contains(cases, "rules_idle_gap.txt");
    need_readbacks = test_name == "cases" && contains(cases, "rules_readback_chain.txt");
    forget_all();
  end

  // A case file that must reach a rule and did not fails the run.
  final begin
    if (need_turns && turns_after_idle == 0) begin
      $display("ERROR rules: no served QP was judged against a QP whose packet came in after it was served");
      $display("BENCH FAIL (rules)");
    end
    if (need_readbacks && readbacks_behind == 0) begin
      $display("ERROR rules: no read-back fell due behind a running packet");
      $display("BENCH FAIL (rules)");
    end
  end

endmodule
