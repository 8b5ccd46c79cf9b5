// Shared sizes, field positions and codes of the cascade router.
package lar_pkg;

  // SIZES
  localparam int WORD_BITS   = 256;
  localparam int SLOT_BITS   = 128;
  localparam int SEQ_BITS    = 9;
  localparam int WINDOW      = 512;
  localparam int TAG_BITS    = 8;
  localparam int TAGS        = 256;
  localparam int FIFO_DEPTH  = 128;
  localparam int FIFO_BITS   = 7;
  localparam int BURST_MAX   = 8;

  // CONTROL WORD FIELDS
  localparam int CTRL_TYPE_LSB = 0;
  localparam int CTRL_XOFF_BIT = 2;
  localparam int CTRL_CRC_LSB  = 8;
  localparam logic [1:0] CTRL_IDLE  = 2'd0;
  localparam logic [1:0] CTRL_START = 2'd1;
  localparam logic [1:0] CTRL_END   = 2'd2;

  // CRC24
  localparam logic [23:0] CRC24_POLY = 24'h328B63;
  localparam logic [23:0] CRC24_INIT = 24'hFFFFFF;

  // REQUEST SLOT FIELDS
  localparam int SLOT_OPCODE_LSB = 120;
  localparam int SLOT_TAG_LSB    = 112;
  localparam int SLOT_DBID_LSB   = 88;
  localparam logic [7:0] OPCODE_IDLE = 8'h00;

  // RESULT FIELDS
  localparam int RESULT_STATUS_LSB = 248;
  localparam int RESULT_TAG_LSB    = 240;
  localparam logic [7:0] STATUS_REJECTED = 8'hE0;
  localparam logic [7:0] STATUS_NO_MATCH = 8'hE1;
  localparam logic [7:0] STATUS_TIMEOUT  = 8'hE2;

  // RANGE TABLE ACTIONS
  localparam logic [1:0] ACTION_LOCAL   = 2'd0;
  localparam logic [1:0] ACTION_FORWARD = 2'd1;
  localparam logic [1:0] ACTION_REJECT  = 2'd2;

  // REQUEST KINDS IN THE WINDOW
  localparam logic [1:0] KIND_LOCAL    = 2'd0;
  localparam logic [1:0] KIND_FORWARD  = 2'd1;
  localparam logic [1:0] KIND_REJECTED = 2'd2;
  localparam logic [1:0] KIND_NO_MATCH = 2'd3;

  // CLASSIFIER
  localparam int CLASSIFY_STAGES = 4;  // in_valid to out_valid, core cycles

endpackage
