// Byte rotator

module rre_rotator
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  input logic beat_valid,
  input logic [BEAT_WIDTH-1:0] beat_data,
  input logic beat_start,
  input logic beat_end,
  input logic beat_error,
  input logic beat_flush,
  input packet_header_t header,

  output logic out_valid,
  output logic [BEAT_WIDTH-1:0] out_data,
  output logic out_start,
  output logic out_end,
  output logic out_error,
  output response_header_t out_header
);

  // packet state for the beats after the first
  response_header_t packet_response;
  logic [4:0] packet_rotation;
  logic packet_fits;
  logic start_pending;

  // input decode
  response_header_t header_response;
  response_header_t beat_response;
  logic [4:0] rotation;
  logic [4:0] last_bytes;
  logic header_fits;
  logic fits;
  logic has_previous;
  logic push_merged;
  logic push_single;
  logic [BEAT_BYTES-1:0] merge_mask;
  logic [BEAT_WIDTH-1:0] shifted [6];
  logic [BEAT_WIDTH-1:0] rotated;

  // stage 1
  logic stage1_valid;
  logic stage1_push_merged;
  logic stage1_push_single;
  logic stage1_start_merged;
  logic stage1_start_single;
  logic stage1_end;
  logic stage1_error;
  response_header_t stage1_header;
  logic [BEAT_BYTES-1:0] stage1_mask;
  logic [BEAT_WIDTH-1:0] stage1_data;
  logic [BEAT_WIDTH-1:0] held_data;
  logic stage1_clk;

  // stage 2, a queue of two packet beats
  logic [1:0] queue_count;
  logic [1:0] push_count;
  logic [1:0] queue_left;
  logic [BEAT_WIDTH-1:0] first_data;
  logic first_start;
  logic first_end;
  logic second_start;
  logic entry0_load;
  logic entry1_load;
  logic entry0_clk;
  logic entry1_clk;
  logic [BEAT_WIDTH-1:0] entry0_data;
  logic [BEAT_WIDTH-1:0] entry1_data;
  logic entry0_start;
  logic entry1_start;
  logic entry0_end;
  logic entry1_end;
  logic entry0_error;
  logic entry1_error;
  response_header_t entry0_header;
  response_header_t entry1_header;

  // select the header of this beat's packet
  assign header_response = '{kind: header.kind, psn: header.psn, length: header.length, qp: header.qp};
  assign beat_response = beat_start ? header_response : packet_response;
  assign rotation = beat_start ? header.rotation : packet_rotation;

  // A packet beat takes bytes r..31 of one host beat and 0..r-1 of the
  // next. When the packet's tail lies wholly in its last host beat from
  // byte r on, that host beat completes two packet beats, the merged one
  // and the tail.
  assign last_bytes = header.length[4:0];
  always_comb begin
    if (header.length == '0) begin
      header_fits = 1'b1;
    end else if (last_bytes == '0) begin
      header_fits = header.rotation == '0;
    end else begin
      header_fits = ({1'b0, last_bytes} + {1'b0, header.rotation}) <= 6'd32;
    end
  end
  assign fits = beat_start ? header_fits : packet_fits;

  // decide the packet beats that this host beat completes
  // A continued packet merges its first host beat with the held beat,
  // which is the shared last beat of the packet before it.
  assign has_previous = !beat_start || header.continued;
  assign push_merged = (rotation != '0) && has_previous;
  // A flush sends the tail of a host beat that completed only its merged
  // packet beat, for want of a second credit. It comes with the same host
  // beat again, so the merge of the held and the newer beat is the tail.
  assign push_single = !beat_flush && ((rotation == '0) || (beat_end && fits));

  // mask the bytes taken from the newer host beat
  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      merge_mask[i] = !push_merged || (i + int'(rotation) >= BEAT_BYTES);
    end
  end

  // rotate right by the rotation in bytes
  assign shifted[0] = beat_data;
  for (genvar stage = 0; stage < 5; stage++) begin : g_rotate
    localparam int BITS = 8 << stage;
    assign shifted[stage + 1] = rotation[stage] ? {shifted[stage][BITS-1:0], shifted[stage][BEAT_WIDTH-1:BITS]} : shifted[stage];
  end
  assign rotated = shifted[5];

  // track the packet across host beats
  always_ff @(posedge clk) begin
    if (beat_valid && beat_start) begin
      packet_response <= header_response;
      packet_rotation <= header.rotation;
      packet_fits <= header_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
    end else if (beat_valid) begin
      start_pending <= (beat_start || start_pending) && !push_merged && !push_single;
    end
  end

  // load stage 1 control
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage1_push_merged <= push_merged;
      stage1_push_single <= push_single;
      stage1_start_merged <= beat_start || start_pending;
      stage1_start_single <= (beat_start || start_pending) && !push_merged;
      stage1_end <= beat_end;
      stage1_error <= beat_error;
      stage1_header <= beat_response;
      stage1_mask <= merge_mask;
    end
  end

  // load stage 1 data and keep the host beat before it
  rre_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= rotated;
    held_data <= stage1_data;
  end

  // merge the held and the newer host beat
  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      first_data[8*i +: 8] = stage1_mask[i] ? stage1_data[8*i +: 8] : held_data[8*i +: 8];
    end
  end

  // count pushes into stage 2
  always_comb begin
    push_count = '0;
    if (stage1_valid) begin
      push_count = {1'b0, stage1_push_merged} + {1'b0, stage1_push_single};
    end
  end

  assign first_start = stage1_push_merged ? stage1_start_merged : stage1_start_single;
  assign first_end = stage1_end && !(stage1_push_merged && stage1_push_single);
  assign second_start = stage1_start_single;

  // The port takes the head every cycle, so at most one entry is left
  // over when two packet beats arrive together.
  assign queue_left = (queue_count == 2'd2) ? 2'd1 : 2'd0;
  assign entry0_load = (queue_count == 2'd2) || (push_count != '0);
  assign entry1_load = (queue_count == 2'd2) ? (push_count != '0) : (push_count == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_left + push_count;
    end
  end

  // load the queue control
  always_ff @(posedge clk) begin
    if (entry0_load) begin
      if (queue_count == 2'd2) begin
        entry0_start <= entry1_start;
        entry0_end <= entry1_end;
        entry0_error <= entry1_error;
        entry0_header <= entry1_header;
      end else begin
        entry0_start <= first_start;
        entry0_end <= first_end;
        entry0_error <= stage1_error;
        entry0_header <= stage1_header;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry1_load) begin
      if (queue_count == 2'd2) begin
        entry1_start <= first_start;
        entry1_end <= first_end;
      end else begin
        entry1_start <= second_start;
        entry1_end <= stage1_end;
      end
      entry1_error <= stage1_error;
      entry1_header <= stage1_header;
    end
  end

  // load the queue data
  rre_clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry0_load),
    .test_enable(scan_en),
    .gated_clk(entry0_clk)
  );

  rre_clock_gate u_entry1_gate (
    .clk(clk),
    .enable(entry1_load),
    .test_enable(scan_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data <= (queue_count == 2'd2) ? entry1_data : first_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data <= (queue_count == 2'd2) ? first_data : stage1_data;
  end

  assign out_valid = queue_count != '0;
  assign out_data = entry0_data;
  assign out_start = entry0_start;
  assign out_end = entry0_end;
  assign out_error = entry0_error;
  assign out_header = entry0_header;

  // A second push while an entry is left over would lose a beat. The
  // host beat stream cannot cause it. A READ whose last host beat pushes
  // two began with a host beat that pushed none, and every host beat in
  // between pushes one.
  a_queue_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !((queue_count == 2'd2) && (push_count == 2'd2)));

endmodule
