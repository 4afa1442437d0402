// Bench package
`timescale 1ns/1ps
package rml_tb_pkg;

  // Vote loop at the accumulator pins, written by the two-port memory model
  int unsigned vote_loop_pin_max = 0;
  int unsigned vote_loop_writes = 0;

  // Core clock period, set by the bench before the clock starts. The model
  // counts cycles by it, because a gated clock in a netlist without delays
  // can glitch and would spoil a period measured from its edges.
  real clock_period_ns = 0.0;

  // A bench raises this at each core reset, so that the models drop the
  // reads that the reset cut off before their write.
  int unsigned reset_epoch = 0;

  // case files
  localparam int MAX_ENTRIES = 65536;
  localparam logic [63:0] WIDE_SENTINEL = 64'hFFFE_DEAD_BEEF_0BAD;
  localparam logic [31:0] NARROW_SENTINEL = 32'hDEAD_0BAD;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_PEAK_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_DIST_TOL = 12'h008;
  localparam logic [11:0] ADDR_RING_MIN = 12'h00C;
  localparam logic [11:0] ADDR_MIN_RINGS = 12'h010;
  localparam logic [11:0] ADDR_CODE_SPLIT = 12'h014;
  localparam logic [11:0] ADDR_STAT_EDGES = 12'h020;
  localparam logic [11:0] ADDR_STAT_ZERO = 12'h024;
  localparam logic [11:0] ADDR_STAT_CANDIDATES = 12'h028;
  localparam logic [11:0] ADDR_STAT_MARKERS = 12'h02C;
  localparam logic [11:0] ADDR_STAT_REJECTED = 12'h030;
  localparam logic [11:0] ADDR_STAT_DROPPED = 12'h034;
  localparam logic [11:0] ADDR_STATUS = 12'h038;
  localparam logic [11:0] ADDR_ID = 12'h0FC;
  localparam logic [31:0] ID_VALUE = 32'h524D_4C01;

  localparam logic [11:0] CONFIG_ADDR[5] = '{ADDR_PEAK_THRESHOLD, ADDR_DIST_TOL, ADDR_RING_MIN,
                                             ADDR_MIN_RINGS, ADDR_CODE_SPLIT};
  localparam logic [31:0] CONFIG_MASK[5] = '{32'hFF, 32'hF, 32'hFF, 32'hF, 32'h1F};
  localparam logic [31:0] CONFIG_RESET[5] = '{32'd24, 32'd3, 32'd4, 32'd3, 32'd3};
  localparam string CONFIG_NAME[5] = '{"PEAK_THRESHOLD", "DIST_TOL", "RING_MIN", "MIN_RINGS", "CODE_SPLIT"};

  localparam logic [11:0] STAT_ADDR[6] = '{ADDR_STAT_EDGES, ADDR_STAT_ZERO, ADDR_STAT_CANDIDATES,
                                           ADDR_STAT_MARKERS, ADDR_STAT_REJECTED, ADDR_STAT_DROPPED};
  localparam string STAT_NAME[6] = '{"STAT_EDGES", "STAT_ZERO", "STAT_CANDIDATES", "STAT_MARKERS",
                                     "STAT_REJECTED", "STAT_DROPPED"};

endpackage
