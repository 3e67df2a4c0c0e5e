// Per-QP fetch lists

module rre_fetch_lists
  import rre_pkg::*;
(
  input logic clk,
  input logic reset,

  // appends from fetch issue
  input logic append_valid,
  output logic append_ready,
  input logic [QP_WIDTH-1:0] append_qp,
  input logic [LINE_WIDTH-1:0] append_tag,
  input logic append_packet_end,
  input logic [LINE_WIDTH-1:0] append_head,

  // pops from the drain
  input logic pop_valid,
  output logic pop_ready,
  input logic [QP_WIDTH-1:0] pop_qp,
  input logic [LINE_WIDTH-1:0] pop_tag,

  // tag state
  input logic [LINE_COUNT-1:0][LINE_WIDTH-1:0] next_tag,
  input logic [LINE_COUNT-1:0] next_valid,
  output logic link_valid,
  output logic [LINE_WIDTH-1:0] link_from,
  output logic [LINE_WIDTH-1:0] link_to,
  output logic head_valid,
  output logic [LINE_WIDTH-1:0] head_tag,
  output logic head_served,
  output logic issued_valid,
  output logic [LINE_WIDTH-1:0] issued_tag,
  output logic release_valid,
  output logic [LINE_WIDTH-1:0] release_tag,

  output logic core_ready,
  output logic busy,

  input bist_t bist,
  output logic bist_fail
);

  // reads by tag, padded to every tag number
  logic [LINE_SPACE-1:0][LINE_WIDTH-1:0] next_tag_all;
  assign next_tag_all = (LINE_SPACE*LINE_WIDTH)'(next_tag);
  logic [LINE_SPACE-1:0] next_valid_all;
  assign next_valid_all = LINE_SPACE'(next_valid);

  localparam int APPEND_WIDTH = QP_WIDTH + 2 * LINE_WIDTH + 1;
  localparam int POP_WIDTH = QP_WIDTH + LINE_WIDTH;

  logic append_queued;
  logic append_take;
  logic [APPEND_WIDTH-1:0] append_entry;
  logic pop_queued;
  logic pop_take;
  logic [POP_WIDTH-1:0] pop_entry;

  logic walking;
  logic [QP_WIDTH-1:0] walk_qp;
  logic writing;
  logic prefer_pop;
  logic choose_pop;
  logic start;
  logic operation_pop;
  logic [QP_WIDTH-1:0] operation_qp;
  logic [LINE_WIDTH-1:0] operation_tag;
  logic operation_packet_end;
  logic [LINE_WIDTH-1:0] operation_head;
  logic [LINE_WIDTH-1:0] operation_next;
  logic operation_last;
  logic [LINE_WIDTH-1:0] pop_lookup_tag;
  logic linking;
  logic link_found;
  logic [LINE_WIDTH-1:0] link_tail;
  logic [LINE_WIDTH-1:0] link_new;
  logic link_packet_end;
  logic [LINE_WIDTH-1:0] link_head;

  logic chip_enable;
  logic write_enable;
  logic [7:0] address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  // queues in front of the memory
  rre_fifo #(
    .WIDTH(APPEND_WIDTH),
    .DEPTH(4)
  ) u_append_queue (
    .clk(clk),
    .reset(reset),
    .push_valid(append_valid),
    .push_ready(append_ready),
    .push_data({append_qp, append_tag, append_packet_end, append_head}),
    .pop_valid(append_queued),
    .pop_ready(append_take),
    .pop_data(append_entry)
  );

  rre_fifo #(
    .WIDTH(POP_WIDTH),
    .DEPTH(4)
  ) u_pop_queue (
    .clk(clk),
    .reset(reset),
    .push_valid(pop_valid),
    .push_ready(pop_ready),
    .push_data({pop_qp, pop_tag}),
    .pop_valid(pop_queued),
    .pop_ready(pop_take),
    .pop_data(pop_entry)
  );

  // Pick the next operation, alternating when both wait. A pop looks up
  // its link as it starts, because no append to its QP can come between.
  // The link that the append before it sets is not yet written then, so
  // it is taken from the update stage.
  assign choose_pop = pop_queued && (prefer_pop || !append_queued);
  assign start = !walking && !writing && (append_queued || pop_queued);
  assign pop_take = start && choose_pop;
  assign append_take = start && !choose_pop;
  assign pop_lookup_tag = pop_entry[LINE_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      prefer_pop <= 1'b0;
    end else begin
      writing <= start;
      if (start) begin
        prefer_pop <= !choose_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operation_pop <= choose_pop;
      if (choose_pop) begin
        {operation_qp, operation_tag} <= pop_entry;
        operation_packet_end <= 1'b0;
        operation_head <= '0;
        if (link_valid && link_from == pop_lookup_tag) begin
          operation_next <= link_to;
          operation_last <= 1'b0;
        end else begin
          operation_next <= next_tag_all[pop_lookup_tag];
          operation_last <= !next_valid_all[pop_lookup_tag];
        end
      end else begin
        {operation_qp, operation_tag, operation_packet_end, operation_head} <= append_entry;
      end
    end
  end

  // clear every list after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b1;
      walk_qp <= '0;
    end else if (walking) begin
      walk_qp <= walk_qp + 1'b1;
      if (walk_qp == QP_WIDTH'(QP_COUNT - 1)) begin
        walking <= 1'b0;
      end
    end
  end

  assign core_ready = !walking;
  assign busy = append_queued || pop_queued || writing || linking;

  // An append reads the entry as it starts and writes {valid, tail} in
  // the next cycle. A pop writes only when it empties the list. The read
  // data is registered before the tag state uses it.
  always_comb begin
    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = append_entry[APPEND_WIDTH-1 -: QP_WIDTH];
    write_data = '0;
    if (walking) begin
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = walk_qp;
    end else if (writing) begin
      chip_enable = !operation_pop || operation_last;
      write_enable = 1'b1;
      address = operation_qp;
      write_data[LINE_WIDTH] = !operation_pop;
      write_data[LINE_WIDTH-1:0] = operation_tag;
    end else if (append_take) begin
      chip_enable = 1'b1;
    end
  end

  rre_sram_256x32 u_qp_lists (
    .clk(clk),
    .bist(bist),
    .bist_fail(bist_fail),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // register what an append read
  always_ff @(posedge clk) begin
    if (reset) begin
      linking <= 1'b0;
    end else begin
      linking <= writing && !operation_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (writing && !operation_pop) begin
      link_found <= read_data[LINE_WIDTH];
      link_tail <= read_data[LINE_WIDTH-1:0];
      link_new <= operation_tag;
      link_packet_end <= operation_packet_end;
      link_head <= operation_head;
    end
  end

  // Tag state updates: a pop's in its write cycle and an append's in the
  // cycle after, from the registered read data.
  always_comb begin
    link_valid = linking && link_found;
    link_from = link_tail;
    link_to = link_new;
    head_valid = (linking && !link_found) || (writing && operation_pop && !operation_last);
    head_tag = linking ? link_new : operation_next;
    head_served = !linking;
    issued_valid = linking && link_packet_end;
    issued_tag = link_head;
    release_valid = writing && operation_pop;
    release_tag = operation_tag;
  end

  a_one_head: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(linking && !link_found && writing && operation_pop && !operation_last));

  a_one_operation: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(writing && start));

endmodule
