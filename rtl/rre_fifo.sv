// Small register queue

module rre_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input logic clk,
  input logic reset,

  input logic push_valid,
  output logic push_ready,
  input logic [WIDTH-1:0] push_data,

  output logic pop_valid,
  input logic pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0] count;
  logic push;
  logic pop;

  assign push_ready = count != DEPTH[INDEX_WIDTH:0];
  assign pop_valid = count != '0;
  assign pop_data = entries[read_index];
  assign push = push_valid && push_ready;
  assign pop = pop_valid && pop_ready;

  // advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + {{INDEX_WIDTH{1'b0}}, push} - {{INDEX_WIDTH{1'b0}}, pop};
    end
  end

  // store the entry
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

endmodule
