// poulton-rml shared constants
package rml_pkg;

  // image and bins
  localparam int IMAGE_WIDTH = 2048;
  localparam int BIN_COLUMNS = 512;
  localparam int BIN_ROWS = 1024;
  localparam int STRIPE_COLUMNS = 128;
  localparam int ROW_SLOTS = 32;

  // records
  localparam int EDGE_IN_WIDTH = 48;
  localparam int EDGE_REC_WIDTH = 32;
  localparam int CAND_WIDTH = 28;
  localparam int MARK_WIDTH = 64;

  // accumulator
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int VOTE_STEPS = 16;

  // links
  localparam int BC_FIFO_DEPTH = 8;
  localparam int CAND_FIFO_DEPTH = 4;
  localparam int CAND_CREDITS = 2;

  // edge store
  localparam int STORE_RECORDS = 4096;
  localparam int STORE_MACROS = 4;

  // register reset values
  localparam logic [7:0] PEAK_THRESHOLD_RESET = 8'd24;
  localparam logic [3:0] DIST_TOL_RESET = 4'd3;
  localparam logic [7:0] RING_MIN_RESET = 8'd4;
  localparam logic [3:0] MIN_RINGS_RESET = 4'd3;
  localparam logic [4:0] CODE_SPLIT_RESET = 5'd3;
  localparam logic [31:0] ID_VALUE = 32'h524D_4C01;

endpackage
