// HHD shared constants

package hhd_pkg;

  // pipes, banks and widths
  localparam int PIPES = 4;
  localparam int BANKS = 6;
  localparam int KEY_W = 104;
  localparam int LEN_W = 14;
  localparam int MLEN_W = 16;
  localparam int CNT_W = 31;
  localparam int EST_W = 23;
  localparam int CTR_IDX_W = 8;
  localparam int WORD_W = 7;
  localparam int SET_W = 6;
  localparam int WAYS = 4;

  // retirement window and bank queue
  localparam int WINDOW = 16;
  localparam int SLOT_W = 4;
  localparam int QDEPTH = 12;

  // table and test
  localparam int EPOCH_CNT_W = 32;
  localparam int MACROS_MAX = 26;

endpackage
