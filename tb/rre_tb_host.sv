// Host memory model on the AXI4 read channel

module rre_tb_host
  import rre_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [6:0] axi_arid,
  input logic [63:0] axi_araddr,
  input logic [7:0] axi_arlen,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [6:0] axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast
);

  localparam int ORDER_OLDEST = 0;
  localparam int ORDER_ROUND_ROBIN = 1;
  localparam int ORDER_RANDOM = 2;

  // fetch state for each ID
  logic active[128];
  logic [63:0] next_address[128];
  int beats_left[128];
  int beats_done[128];
  longint unsigned ready_at[128];
  longint unsigned key_of[128];
  int gap_of[128];
  owed_fetch_t fetch_of[128];
  int cover_number[128][8];

  logic [63:0] random_state;
  int current;
  int round_robin;
  logic address_waiting;
  logic [6:0] waiting_id;
  logic [63:0] waiting_address;
  logic [7:0] waiting_length;
  owed_fetch_t taken;

  function automatic logic [63:0] random_word();
    random_state = random_step(random_state);
    return random_value(random_state);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // fetch may send a beat
  function automatic bit can_send(int index, longint unsigned at);
    return active[index] && ready_at[index] <= at && !fetch_held.exists(key_of[index]);
  endfunction

  // pick the next fetch
  function automatic int pick_fetch(longint unsigned at);
    int best;
    int count;
    int index;
    if (current >= 0 && can_send(current, at) && host_order == ORDER_OLDEST)
      return current;
    best = -1;
    count = 0;
    for (int step = 1; step <= 128; step++) begin
      index = (round_robin + step) % 128;
      if (can_send(index, at)) begin
        count++;
        case (host_order)
          ORDER_OLDEST: if (best < 0 || ready_at[index] < ready_at[best]) best = index;
          ORDER_ROUND_ROBIN: if (best < 0) best = index;
          default: if (random_below(count) == 0) best = index;
        endcase
      end
    end
    return best;
  endfunction

  // present a beat
  task automatic present_beat(int id);
    logic [1:0] response;
    longint unsigned beat;
    longint unsigned key;
    beat = next_address[id] >> 5;
    key = (beat << 8) | longint'(cover_number[id][beats_done[id]]);
    response = 2'b00;
    if (error_beats.exists(beat))
      response = error_beats[beat];
    else if (cover_number[id][beats_done[id]] > 0 && fetch_errors.exists(key))
      response = fetch_errors[key];
    else if (chance(host_exokay_percent))
      response = 2'b01;
    axi_rvalid <= 1'b1;
    axi_rid <= 7'(id);
    axi_rresp <= response;
    axi_rlast <= beats_left[id] == 1;
    axi_rdata <= host_bytes(next_address[id]);
  endtask

  initial begin
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    host_outstanding = 0;
    host_address_count = 0;
    host_beat_count = 0;
    host_last_activity = 0;
    current = -1;
    round_robin = 0;
    address_waiting = 1'b0;
    random_state = 64'h1234_5678_9ABC_DEF1;
    for (int i = 0; i < 128; i++)
      active[i] = 1'b0;
  end

  always @(posedge clk) begin : host_model
    longint unsigned now;
    int id;
    int beats;
    int latency;
    now = cycle_now;

    if (!rst_n) begin
      // the host shares rst_n as ARESETn
      for (int i = 0; i < 128; i++)
        active[i] = 1'b0;
      host_outstanding = 0;
      current = -1;
      address_waiting = 1'b0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b1;
      random_state = host_seed | 64'h1;
    end else begin

      // start a new draw of latencies
      if (host_reseed)
        random_state = host_seed | 64'h1;

      // check a waiting address
      if (address_waiting) begin
        if (!axi_arvalid)
          report_error("axi_arvalid fell before its handshake");
        else if (axi_arid != waiting_id || axi_araddr != waiting_address || axi_arlen != waiting_length)
          report_error("AR payload changed before its handshake");
      end
      address_waiting = axi_arvalid && !axi_arready;
      waiting_id = axi_arid;
      waiting_address = axi_araddr;
      waiting_length = axi_arlen;

      // take an address
      if (axi_arvalid && axi_arready) begin
        id = int'(axi_arid);
        beats = int'(axi_arlen) + 1;
        host_address_count = host_address_count + 1;
        host_last_activity = now;
        if (axi_araddr[4:0] != 0)
          report_error($sformatf("ARADDR %h is not a multiple of 32", axi_araddr));
        if (axi_arlen > 7)
          report_error($sformatf("ARLEN %0d is over 7", axi_arlen));
        else if (int'(axi_araddr[7:0]) + 32 * beats > 256)
          report_error($sformatf("fetch at %h of %0d beats crosses a 256-byte boundary", axi_araddr, beats));
        if (tag_count > 0 && id >= tag_count)
          report_error($sformatf("ARID %0d is not below the tag count %0d", id, tag_count));
        taken = '{serial: '1, first: 1'b0};
        if (active[id])
          report_error($sformatf("ARID %0d reused while its fetch is outstanding", id));
        else if (!take_fetch(axi_araddr & ~64'h1F, beats, taken))
          report_error($sformatf("fetch at %h of %0d beats matches no owed fetch", axi_araddr, beats));
        if (!active[id]) begin
          key_of[id] = fetch_key(axi_araddr & ~64'h1F, beats);
          fetch_of[id] = taken;
          latency = host_latency_min + random_below(host_latency_max - host_latency_min + 1);
          if (fetch_latency.exists(key_of[id]))
            latency = fetch_latency[key_of[id]];
          gap_of[id] = fetch_gap.exists(key_of[id]) ? fetch_gap[key_of[id]] : host_first_gap;
          active[id] = 1'b1;
          next_address[id] = axi_araddr & ~64'h1F;
          beats_left[id] = beats;
          beats_done[id] = 0;
          ready_at[id] = now + longint'(latency);
          host_outstanding = host_outstanding + 1;

          // number this fetch among those covering each planned beat
          for (int i = 0; i < beats; i++) begin
            cover_number[id][i] = 0;
            if (fetches_covering.exists((axi_araddr >> 5) + longint'(i))) begin
              fetches_covering[(axi_araddr >> 5) + longint'(i)]++;
              cover_number[id][i] = fetches_covering[(axi_araddr >> 5) + longint'(i)];
            end
          end
        end
      end
      axi_arready <= chance(host_arready_percent);

      // complete a beat
      if (axi_rvalid && axi_rready) begin
        id = int'(axi_rid);
        host_beat_count = host_beat_count + 1;
        host_last_activity = now;
        beat_arrived(fetch_of[id], beats_done[id] == 0, next_address[id], axi_rresp);
        next_address[id] = next_address[id] + 32;
        beats_left[id] = beats_left[id] - 1;
        beats_done[id] = beats_done[id] + 1;
        if (beats_done[id] == 1 && gap_of[id] > 0)
          ready_at[id] = now + 1 + longint'(gap_of[id]);
        if (beats_left[id] == 0) begin
          active[id] = 1'b0;
          host_outstanding = host_outstanding - 1;
          if (current == id)
            current = -1;
        end
        round_robin = id;
      end

      // present or hold a beat
      if (!axi_rvalid || axi_rready) begin
        id = -1;
        if (!host_hold && chance(host_rvalid_percent))
          id = pick_fetch(now + 1);
        if (id >= 0) begin
          current = id;
          present_beat(id);
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

endmodule
