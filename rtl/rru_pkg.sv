// Bottrop-RRU shared definitions
package rru_pkg;

  // widths
  localparam int FLIT_BITS = 128;
  localparam int TAG_BITS = 7;
  localparam int TAGS = 128;
  localparam int SLOT_BITS = 7;
  localparam int ATOMIC_SLOTS = 32;
  localparam int LINKS = 4;
  localparam int INFO_BITS = 11;
  localparam int ALLOC_BITS = FLIT_BITS + SLOT_BITS;
  localparam int RING_BITS = 8;
  localparam int CHAINS = 16;

  // request fields
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_LENGTH_LSB = 4;
  localparam int REQ_ADDRESS_LSB = 6;
  localparam int REQ_FLOW_LSB = 40;
  localparam int REQ_SOURCE_LSB = 56;
  localparam int REQ_OPERAND_LSB = 64;
  localparam int ADDRESS_BITS = 34;
  localparam int BLOCK_BITS = 28;

  // response header fields
  localparam int RSP_TAG_LSB = 0;
  localparam int RSP_LENGTH_LSB = 8;
  localparam int RSP_STATUS_LSB = 10;

  // ring
  localparam logic [1:0] RING_EMPTY = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_REPLY = 2'd3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL_MAP = 8'h03;
  localparam logic [7:0] REG_COUNT_A = 8'h04;
  localparam logic [7:0] REG_COUNT_B = 8'h05;

  localparam logic [15:0] ID_TOP = 16'h52A0;
  localparam logic [15:0] ID_LINK = 16'h52A1;

endpackage
