// Pinios-RRE package

package rre_pkg;

  // sizes
  localparam int TAG_COUNT = 96;
  localparam int TAG_WIDTH = 7;
  localparam int LINE_COUNT = 128;
  localparam int LINE_WIDTH = 7;
  localparam int QP_COUNT = 256;
  localparam int QP_WIDTH = 8;
  localparam int PSN_WIDTH = 24;
  localparam int BEAT_BYTES = 32;
  localparam int BEAT_WIDTH = 256;
  localparam int SLOT_COUNT = 8;
  localparam int SLOT_WIDTH = 3;
  localparam int BANK_COUNT = 4;
  localparam int ROW_WIDTH = 8;
  localparam int LENGTH_WIDTH = 13;
  localparam int MEMORY_COUNT = 11;

  // request kinds
  localparam logic [1:0] REQ_READ = 2'd0;
  localparam logic [1:0] REQ_CONFIG_WRITE = 2'd1;
  localparam logic [1:0] REQ_CONFIG_READ = 2'd2;

  // response kinds
  localparam logic [2:0] RSP_FIRST = 3'd0;
  localparam logic [2:0] RSP_MIDDLE = 3'd1;
  localparam logic [2:0] RSP_LAST = 3'd2;
  localparam logic [2:0] RSP_ONLY = 3'd3;
  localparam logic [2:0] RSP_READBACK = 3'd4;

  // configuration registers
  localparam logic [7:0] REG_QP_CONTEXT = 8'h00;
  localparam logic [7:0] REG_CREDIT_LIMIT = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] CREDIT_LIMIT_RESET = 8'd64;

  // QP context word
  typedef struct packed {
    logic [11:0] reserved;
    logic [23:0] destination_qp;
    logic [23:0] msn;
    logic [2:0] mtu_code;
    logic enable;
  } qp_context_t;

  // memory test bus from the controller to every collar
  typedef struct packed {
    logic active;
    logic clear;
    logic read;
    logic write;
    logic [7:0] address;
    logic value;
  } bist_t;


  // READ passed from the intake to fetch issue
  typedef struct packed {
    logic [7:0] qp;
    logic [23:0] psn;
    logic [63:0] address;
    logic [31:0] length;
    logic [2:0] mtu_code;
  } read_request_t;

  // configuration read-back passed from the intake to the drain
  typedef struct packed {
    logic [7:0] qp;
    logic [7:0] register_number;
    logic [63:0] value;
  } readback_t;

  // packet header from the drain to the rotator and segmenter
  typedef struct packed {
    logic [2:0] kind;
    logic [23:0] psn;
    logic [12:0] length;
    logic [7:0] qp;
    logic [4:0] rotation;
    logic continued;
  } packet_header_t;

  // tag table entry of a packet's first line
  typedef struct packed {
    logic [1:0] spare;
    logic [7:0] sequence_number;
    packet_header_t header;
  } table_entry_t;

  // QP context fields that the segmenter needs for a packet
  typedef struct packed {
    logic [23:0] destination_qp;
    logic [23:0] msn;
  } header_context_t;

  // MTU in bytes from its code; reserved codes select 256
  function automatic logic [12:0] mtu_bytes(input logic [2:0] code);
    case (code)
      3'd2: mtu_bytes = 13'd512;
      3'd3: mtu_bytes = 13'd1024;
      3'd4: mtu_bytes = 13'd2048;
      3'd5: mtu_bytes = 13'd4096;
      default: mtu_bytes = 13'd256;
    endcase
  endfunction

  // header fields that travel with each packet beat to the response port
  typedef struct packed {
    logic [2:0] kind;
    logic [23:0] psn;
    logic [12:0] length;
    logic [7:0] qp;
  } response_header_t;

  // numbers that a tag or line field can hold, so that every read by one stays inside its array
  localparam int TAG_SPACE = 2 ** TAG_WIDTH;
  localparam int LINE_SPACE = 2 ** LINE_WIDTH;

endpackage
