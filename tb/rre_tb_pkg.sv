// Testbench shared state and host memory

package rre_tb_pkg;

  // error count and cycle
  int error_count = 0;
  longint unsigned cycle_now = 0;

  // Host settings and counts live here rather than on the host's ports, because in
  // the model that Verilator built, a task's change to a variable on an input port
  // did not reach the host.
  int host_latency_min = 4;
  int host_latency_max = 4;
  int host_arready_percent = 100;
  int host_rvalid_percent = 100;
  int host_order = 1;
  int host_first_gap = 0;
  int host_exokay_percent = 0;
  bit host_hold = 1'b0;
  logic [63:0] host_seed = '0;
  bit host_reseed = 1'b0;
  int tag_count = 0;
  int host_outstanding = 0;
  longint unsigned host_address_count = 0;
  longint unsigned host_beat_count = 0;
  longint unsigned host_last_activity = 0;

  // host memory offset
  logic [63:0] host_offset = 64'h9E3779B97F4A7C15;

  // error beats by beat address
  logic [1:0] error_beats[longint unsigned];

  // Errors on one fetch of a beat, keyed by beat address and the fetch's
  // number among those that cover the beat, counted from 1 at the AR.
  logic [1:0] fetch_errors[longint unsigned];
  int fetches_covering[longint unsigned];

  // fetches still owed, each with the packet that needs it
  typedef struct {
    longint unsigned serial;
    bit first;
  } owed_fetch_t;

  owed_fetch_t owed_fetches[longint unsigned][$];
  int owed_fetch_total = 0;

  // host beats that each packet still needs
  int beats_owed[longint unsigned];
  bit head_in[longint unsigned];

  // errored beats fetched for each packet, and for the beat of its last byte
  longint unsigned last_beat_of[longint unsigned];
  bit fetched_error[longint unsigned];
  bit last_beat_error[longint unsigned];

  // timing of single fetches by fetch key
  int fetch_latency[longint unsigned];
  int fetch_gap[longint unsigned];
  bit fetch_held[longint unsigned];

  // report a failed check
  function automatic void report_error(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle_now, text);
  endfunction

  // set the host memory seed
  function automatic void set_host_seed(longint unsigned seed);
    host_offset = 64'h9E3779B97F4A7C15 * (seed + 1);
  endfunction

  // mix a 64-bit word
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // host memory kind
  localparam int MEMORY_RANDOM = 0;
  localparam int MEMORY_ALTERNATE = 1;
  localparam int MEMORY_ALTERNATE_BLOCKS = 2;
  int memory_kind = MEMORY_RANDOM;

  // host word at byte address 8 * word
  // Alternating memory repeats one random beat and its complement, so that every bit of
  // the read data changes from one beat to the next. The block kind draws a new beat for
  // each 256-byte block.
  function automatic logic [63:0] host_word(logic [63:0] word);
    case (memory_kind)
      MEMORY_ALTERNATE: return mix({62'd0, word[1:0]} + host_offset) ^ {64{word[2]}};
      MEMORY_ALTERNATE_BLOCKS: return mix({word[63:5], 3'd0, word[1:0]} + host_offset) ^ {64{word[2]}};
      default: return mix(word + host_offset);
    endcase
  endfunction

  // 32 bytes at any address
  function automatic logic [255:0] host_bytes(logic [63:0] address);
    logic [319:0] words;
    logic [63:0] first;
    first = address >> 3;
    for (int i = 0; i < 5; i++)
      words[64*i +: 64] = host_word(first + 64'(i));
    return 256'(words >> (8 * address[2:0]));
  endfunction

  // MTU from its code
  function automatic int mtu_bytes(logic [2:0] code);
    case (code)
      3'd2: return 512;
      3'd3: return 1024;
      3'd4: return 2048;
      3'd5: return 4096;
      default: return 256;
    endcase
  endfunction

  // packets of one READ
  function automatic int packet_count(longint unsigned length, int mtu);
    if (length == 0)
      return 1;
    return int'((length + longint'(mtu) - 1) / longint'(mtu));
  endfunction

  // owed fetch key
  function automatic longint unsigned fetch_key(logic [63:0] address, int beats);
    return ((address >> 5) << 3) | longint'(beats - 1);
  endfunction

  // owe a packet's fetches
  function automatic void owe_fetches(logic [63:0] address, longint unsigned length, longint unsigned serial);
    logic [63:0] start;
    logic [63:0] stop;
    logic [63:0] piece_end;
    int beats;
    bit first;
    start = address;
    stop = address + length;
    first = 1'b1;
    beats_owed[serial] = 0;
    head_in[serial] = length == 0;
    if (length > 0)
      last_beat_of[serial] = (address + length - 1) >> 5;
    while (start < stop) begin
      piece_end = (start & ~64'hFF) + 64'h100;
      if (piece_end > stop)
        piece_end = stop;
      beats = int'(((piece_end - 1) >> 5) - (start >> 5)) + 1;
      owed_fetches[fetch_key(start & ~64'h1F, beats)].push_back('{serial: serial, first: first});
      owed_fetch_total++;
      beats_owed[serial] += beats;
      first = 1'b0;
      start = piece_end;
    end
  endfunction

  // take an owed fetch
  function automatic bit take_fetch(logic [63:0] address, int beats, output owed_fetch_t fetch);
    longint unsigned key;
    key = fetch_key(address, beats);
    if (!owed_fetches.exists(key))
      return 0;
    fetch = owed_fetches[key].pop_front();
    if (owed_fetches[key].size() == 0)
      owed_fetches.delete(key);
    owed_fetch_total--;
    return 1;
  endfunction

  // count a host beat against its packet
  function automatic void beat_arrived(owed_fetch_t fetch, bit first_beat, logic [63:0] address, logic [1:0] response);
    if (!beats_owed.exists(fetch.serial))
      return;
    beats_owed[fetch.serial]--;
    if (fetch.first && first_beat)
      head_in[fetch.serial] = 1'b1;
    if (response[1]) begin
      fetched_error[fetch.serial] = 1'b1;
      if (last_beat_of.exists(fetch.serial) && last_beat_of[fetch.serial] == address >> 5)
        last_beat_error[fetch.serial] = 1'b1;
    end
  endfunction

  // plan an error on the n-th fetch that covers a beat
  function automatic void mark_fetch_error(logic [63:0] address, int fetch_number, logic [1:0] response);
    fetch_errors[((address >> 5) << 8) | longint'(fetch_number)] = response;
    fetches_covering[address >> 5] = 0;
  endfunction

  function automatic void clear_fetch_errors();
    fetch_errors.delete();
    fetches_covering.delete();
  endfunction

  // forget owed fetches
  function automatic void clear_fetches();
    owed_fetches.delete();
    owed_fetch_total = 0;
    beats_owed.delete();
    head_in.delete();
    last_beat_of.delete();
    fetched_error.delete();
    last_beat_error.delete();
  endfunction

  // error in a byte range
  function automatic bit range_has_error(logic [63:0] address, longint unsigned length);
    longint unsigned beat;
    if (length == 0)
      return 0;
    for (beat = address >> 5; beat <= (address + length - 1) >> 5; beat++)
      if (error_beats.exists(beat) && error_beats[beat][1])
        return 1;
    return 0;
  endfunction

  // xorshift64* state step and output
  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state >> 12);
    next = next ^ (next << 25);
    return next ^ (next >> 27);
  endfunction

  function automatic logic [63:0] random_value(logic [63:0] state);
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  // Step a task's own state. A module steps its state in a function of its own,
  // because the model that Verilator built lost the updates of a module variable
  // passed to an inout argument, and every draw came out 0.
  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = random_step(state);
    return random_value(state);
  endfunction

endpackage
