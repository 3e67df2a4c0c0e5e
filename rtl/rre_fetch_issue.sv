// Fetch issue

module rre_fetch_issue
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,

  input logic read_valid,
  output logic read_ready,
  input read_request_t read_request,
  input logic core_ready,
  input logic [7:0] oldest_sequence,

  // tag and line allocators
  input logic tag_free_valid,
  input logic [TAG_WIDTH-1:0] free_tag,
  output logic tag_allocate,
  input logic line_free_valid,
  input logic [LINE_WIDTH-1:0] free_line,
  output logic allocate,

  // tag state at allocation
  output logic [SLOT_WIDTH-1:0] alloc_first_slot,
  output logic [SLOT_WIDTH-1:0] alloc_last_slot,
  output logic alloc_empty,
  output logic alloc_packet_start,
  output logic alloc_packet_end,
  output logic [LINE_WIDTH-1:0] alloc_packet_head,
  output logic [4:0] alloc_fetch_count,
  output logic [7:0] alloc_sequence,
  output logic alloc_can_continue,
  output logic alloc_extra_beat,
  output logic alloc_double_end,

  // tag table
  output logic table_write_enable,
  output logic [63:0] table_write_data,

  // fetch list append
  output logic append_valid,
  input logic append_ready,
  output logic [QP_WIDTH-1:0] append_qp,
  output logic [LINE_WIDTH-1:0] append_tag,
  output logic append_packet_end,
  output logic [LINE_WIDTH-1:0] append_head,

  // AXI read address
  input logic axi_enable,
  output logic axi_arvalid,
  input logic axi_arready,
  output logic [6:0] axi_arid,
  output logic [63:0] axi_araddr,
  output logic [7:0] axi_arlen,

  output logic idle
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    ALLOCATE
  } state_t;

  localparam int AR_WIDTH = TAG_WIDTH + 59 + SLOT_WIDTH;

  // beats that fetch issue may request at once after a pause
  localparam logic [4:0] BUDGET_LIMIT = 5'd16;

  state_t state;

  // the READ being split
  logic [QP_WIDTH-1:0] read_qp;
  logic [PSN_WIDTH-1:0] read_psn;
  logic [63:0] read_address;
  logic [31:0] read_remaining;
  logic [12:0] read_mtu;
  logic read_first;
  logic new_packet;
  logic [12:0] packet_left;
  logic [LINE_WIDTH-1:0] head;
  logic [7:0] sequence_count;

  // the fetch being prepared
  logic [12:0] packet_length;
  logic [8:0] room;
  logic [8:0] fetch_bytes;
  logic [SLOT_WIDTH-1:0] fetch_last_slot;
  logic [4:0] packet_blocks;
  logic [8:0] host_beats;
  logic [8:0] packet_beats;
  logic is_read_last;
  logic [55:0] upper_plus_one;
  logic window_open;

  logic [8:0] prepared_bytes;
  logic [55:0] prepared_upper;
  logic [8:0] low_sum;
  logic [12:0] prepared_length;
  logic [SLOT_WIDTH-1:0] prepared_first_slot;
  logic [SLOT_WIDTH-1:0] prepared_last_slot;
  logic prepared_empty;
  logic prepared_packet_start;
  logic prepared_packet_end;
  logic [4:0] prepared_fetch_count;
  logic prepared_read_last;
  logic prepared_can_continue;
  logic prepared_extra_beat;
  logic prepared_double_end;
  logic [2:0] prepared_kind;

  logic go;
  logic [4:0] budget;
  logic [4:0] budget_after;
  logic [4:0] fetch_cost;
  logic budget_ok;
  logic ar_push_valid;
  logic ar_push_ready;
  logic ar_advance;
  logic arvalid_q;
  logic spare_valid;
  logic [AR_WIDTH-1:0] spare_entry;
  logic [AR_WIDTH-1:0] ar_push_data;
  logic [AR_WIDTH-1:0] ar_entry;
  logic [31:0] remaining_after;
  table_entry_t table_entry;

  assign read_ready = (state == IDLE) && core_ready;

  // packet and fetch sizes
  always_comb begin
    if (new_packet) begin
      packet_length = is_read_last ? read_remaining[12:0] : read_mtu;
    end else begin
      packet_length = packet_left;
    end
    room = 9'd256 - {1'b0, read_address[7:0]};
    fetch_bytes = ({4'd0, room} < packet_length) ? room : packet_length[8:0];
    fetch_last_slot = 3'(({1'b0, read_address[7:0]} + fetch_bytes - 9'd1) >> 5);
    packet_blocks = 5'(({6'd0, read_address[7:0]} + {1'b0, packet_length} - 14'd1) >> 8);
    host_beats = 9'(({9'd0, read_address[4:0]} + {1'b0, packet_length} + 14'd31) >> 5);
    packet_beats = 9'(({1'b0, packet_length} + 14'd31) >> 5);
  end

  // A continued packet starts on the host beat that the packet before it
  // ended in. The drain may skip that beat only when this packet needs a
  // further host beat, so that every host beat it reads gives one packet
  // beat. An unaligned packet of as many host beats as packet beats ends
  // on a host beat that completes two packet beats.
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      prepared_bytes <= fetch_bytes;
      prepared_upper <= upper_plus_one;
      prepared_length <= packet_length;
      prepared_first_slot <= read_address[7:5];
      prepared_last_slot <= fetch_last_slot;
      prepared_empty <= packet_length == '0;
      prepared_packet_start <= new_packet;
      prepared_packet_end <= {4'd0, fetch_bytes} == packet_length;
      prepared_fetch_count <= (packet_length == '0) ? 5'd1 : packet_blocks + 5'd1;
      prepared_read_last <= is_read_last;
      prepared_extra_beat <= (packet_length != '0) && (host_beats != packet_beats);
      prepared_double_end <= (packet_length > 13'd32) && (read_address[4:0] != '0) && (host_beats == packet_beats);
      prepared_can_continue <= !read_first && (read_address[4:0] != '0) && (host_beats != packet_beats);
      if (read_first) begin
        prepared_kind <= is_read_last ? RSP_ONLY : RSP_FIRST;
      end else begin
        prepared_kind <= is_read_last ? RSP_LAST : RSP_MIDDLE;
      end
    end
  end

  // Keep fewer than 256 packets between the oldest and the newest, so
  // that sequence numbers stay unique.
  always_ff @(posedge clk) begin
    window_open <= 8'(sequence_count - oldest_sequence) < 8'd250;
  end

  // Request at most one beat a cycle on average, the rate at which the R
  // channel returns them. A tag is freed with its last beat, and a host
  // that interleaves the beats of every ready fetch ends a burst of fetches
  // together, so unpaced fetches leave and return in bursts that hold
  // every tag.
  assign fetch_cost = {1'b0, {1'b0, prepared_last_slot - prepared_first_slot} + 4'd1};
  assign budget_ok = prepared_empty || (budget >= fetch_cost);
  assign budget_after = budget + 5'd1 - (tag_allocate ? fetch_cost : 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      budget <= BUDGET_LIMIT;
    end else begin
      budget <= (budget_after > BUDGET_LIMIT) ? BUDGET_LIMIT : budget_after;
    end
  end

  // A fetch takes a line and, unless it is empty, a tag. The line is
  // taken here, so a fetch never waits for a line that a later fetch holds.
  assign go = (state == ALLOCATE) && line_free_valid && append_ready
    && (prepared_empty || (ar_push_ready && tag_free_valid && budget_ok)) && (!prepared_packet_start || window_open);
  assign remaining_after = read_remaining - {23'd0, prepared_bytes};
  assign low_sum = {1'b0, read_address[7:0]} + prepared_bytes;

  // step through the READ
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      sequence_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (read_valid && read_ready) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= ALLOCATE;
        end
        ALLOCATE: begin
          if (go) begin
            if (prepared_packet_end) begin
              sequence_count <= sequence_count + 1'b1;
            end
            if (prepared_packet_end && remaining_after == '0) begin
              state <= IDLE;
            end else begin
              state <= PREPARE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Increment the address above the 256-byte window in 14-bit pieces,
  // each with its carry from the pieces below, to keep the chain short.
  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int piece = 0; piece < 4; piece++) begin
      upper_plus_one[14 * piece +: 14] = read_address[8 + 14 * piece +: 14] + 14'(carry);
      carry = carry && (read_address[8 + 14 * piece +: 14] == '1);
    end
  end

  // Whether the rest of the READ fits in one packet is found a cycle
  // ahead, from the remaining length before the fetch is taken off it.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      is_read_last <= read_request.length <= {19'd0, mtu_bytes(read_request.mtu_code)};
    end else if (go) begin
      is_read_last <= read_remaining <= {19'd0, read_mtu + {4'd0, prepared_bytes}};
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      read_qp <= read_request.qp;
      read_psn <= read_request.psn;
      read_address <= read_request.address;
      read_remaining <= read_request.length;
      read_mtu <= mtu_bytes(read_request.mtu_code);
      read_first <= 1'b1;
      new_packet <= 1'b1;
    end else if (go) begin
      read_address <= {low_sum[8] ? prepared_upper : read_address[63:8], low_sum[7:0]};
      read_remaining <= remaining_after;
      packet_left <= prepared_length - {4'd0, prepared_bytes};
      new_packet <= prepared_packet_end;
      if (prepared_packet_start) begin
        head <= free_line;
      end
      if (prepared_packet_end) begin
        read_psn <= read_psn + 1'b1;
        read_first <= 1'b0;
      end
    end
  end

  // tag, line, line state and list append
  assign allocate = go;
  assign tag_allocate = go && !prepared_empty;
  assign alloc_first_slot = prepared_first_slot;
  assign alloc_last_slot = prepared_last_slot;
  assign alloc_empty = prepared_empty;
  assign alloc_packet_start = prepared_packet_start;
  assign alloc_packet_end = prepared_packet_end;
  assign alloc_packet_head = prepared_packet_start ? free_line : head;
  assign alloc_fetch_count = prepared_fetch_count;
  assign alloc_sequence = sequence_count;
  assign alloc_can_continue = prepared_can_continue;
  assign alloc_extra_beat = prepared_extra_beat;
  assign alloc_double_end = prepared_double_end;

  assign append_valid = go;
  assign append_qp = read_qp;
  assign append_tag = free_line;
  assign append_packet_end = prepared_packet_end;
  assign append_head = alloc_packet_head;

  // header and packet fields kept in the tag table for the drain
  always_comb begin
    table_entry = '0;
    table_entry.sequence_number = sequence_count;
    table_entry.header.kind = prepared_kind;
    table_entry.header.psn = read_psn;
    table_entry.header.length = prepared_length;
    table_entry.header.qp = read_qp;
    table_entry.header.rotation = read_address[4:0];
  end

  assign table_write_enable = go && prepared_packet_start;
  assign table_write_data = 64'(table_entry);

  // Read address pin register with one spare entry behind it. Only the
  // pin register depends on axi_arready, and fetch issue sees the spare
  // entry's state from a register.
  assign ar_push_valid = go && !prepared_empty;
  assign ar_push_ready = !spare_valid;
  assign ar_push_data = {free_tag, read_address[63:5], prepared_last_slot - prepared_first_slot};
  assign ar_advance = !arvalid_q || (axi_enable && axi_arready);

  always_ff @(posedge clk) begin
    if (reset) begin
      arvalid_q <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (ar_advance) begin
        arvalid_q <= spare_valid || ar_push_valid;
        spare_valid <= 1'b0;
      end else if (ar_push_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_advance && ar_push_valid) begin
      spare_entry <= ar_push_data;
    end
  end

  assign ar_entry = spare_valid ? spare_entry : ar_push_data;

  always_ff @(posedge clk) begin
    if (ar_advance && (spare_valid || ar_push_valid)) begin
      axi_arid <= ar_entry[AR_WIDTH-1 -: TAG_WIDTH];
      axi_araddr <= {ar_entry[SLOT_WIDTH +: 59], 5'd0};
      axi_arlen <= {5'd0, ar_entry[SLOT_WIDTH-1:0]};
    end
  end

  assign axi_arvalid = arvalid_q && axi_enable;
  assign idle = (state == IDLE) && !spare_valid && !arvalid_q;

  a_sequence_window: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(go && prepared_packet_start) || 8'(sequence_count - oldest_sequence) < 8'd255);

  a_fetch_in_block: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !go || prepared_empty || prepared_last_slot >= prepared_first_slot);

endmodule
