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

  // Retire check at the accumulator pins, fed by the two-port memory models
  //
  // The specification retires only the word groups that a row voted: a
  // retire operation reads and clears the row's two lanes of one word in each
  // of the four banks of a group, and the group was marked because an update
  // of that row went to one of those words. A bank whose own word holds
  // nothing in the row's lanes writes the word back unchanged, which no vote
  // does unless a lane is saturated. So each unchanged write of a partition's
  // bank must be matched, within RETIRE_WINDOW_NS of it, by a count in the
  // same row's lanes of the same address in some bank of that partition: one
  // that is there at the write, was cleared shortly before it, or is written
  // shortly after it (a vote of the row that waits behind others in its own
  // bank). An unchanged write that no count matches reads a group that the
  // row never voted. Each model reports its own misses with $error.
  localparam int RETIRE_PARTS = 4;
  localparam realtime RETIRE_WINDOW_NS = 400.0;

  typedef struct {
    int          part;
    int          address;
    bit [1:0]    rows;
    realtime     written;
    string       where;
  } retire_event_t;

  int unsigned retire_counted [RETIRE_PARTS][256][2];
  realtime     retire_last_count [RETIRE_PARTS][256][2];
  retire_event_t retire_waiting [$];
  bit          retire_ready = 1'b0;
  int unsigned retire_epoch = 0;
  int unsigned retire_clears = 0;
  int unsigned retire_matched = 0;
  int unsigned retire_misses = 0;
  realtime     retire_skew_max = 0.0;

  function automatic void retire_note_skew(realtime skew);
    if (skew > retire_skew_max)
      retire_skew_max = skew;
    retire_matched++;
  endfunction

  // A row parity of an address gains or loses a count in one bank
  function automatic void retire_count(int part, int address, int row, bit had, bit has,
                                       realtime now);
    if (had && !has) begin
      retire_counted[part][address][row]--;
      retire_clears++;
    end
    if (!had && has)
      retire_counted[part][address][row]++;
    if (had || has)
      retire_last_count[part][address][row] = now;
    if (has) begin
      for (int index = retire_waiting.size() - 1; index >= 0; index--) begin
        if (retire_waiting[index].part == part && retire_waiting[index].address == address
            && retire_waiting[index].rows[row]) begin
          retire_note_skew(now - retire_waiting[index].written);
          retire_waiting.delete(index);
        end
      end
    end
  endfunction

  // A core reset cuts off the votes that unchanged writes before it wait for
  function automatic void retire_follow_reset();
    if (retire_epoch != reset_epoch) begin
      retire_epoch = reset_epoch;
      retire_waiting.delete();
    end
  endfunction

  // Report the unchanged writes that stayed unmatched for the whole window
  function automatic void retire_expire(realtime now, bit all);
    retire_follow_reset();
    while (retire_waiting.size() > 0
           && (all || now - retire_waiting[0].written > RETIRE_WINDOW_NS)) begin
      retire_misses++;
      $error("retire check: %s wrote address %0d back unchanged at %0t, and no bank of its partition holds a count in the lanes of row parity %s within %0t",
             retire_waiting[0].where, retire_waiting[0].address, retire_waiting[0].written,
             (retire_waiting[0].rows == 2'b11) ? "0 or 1" : (retire_waiting[0].rows[0] ? "0" : "1"),
             RETIRE_WINDOW_NS);
      void'(retire_waiting.pop_front());
    end
  endfunction

  // An unchanged write in a bank whose lanes of the given row parities are empty
  function automatic void retire_unchanged(int part, int address, bit [1:0] rows, realtime now,
                                           string where);
    retire_event_t entry;
    for (int row = 0; row < 2; row++) begin
      if (rows[row] && (retire_counted[part][address][row] != 0
                        || (retire_last_count[part][address][row] >= 0.0
                            && now - retire_last_count[part][address][row] <= RETIRE_WINDOW_NS))) begin
        retire_note_skew(retire_counted[part][address][row] != 0 ? 0.0
                         : now - retire_last_count[part][address][row]);
        return;
      end
    end
    entry.part = part;
    entry.address = address;
    entry.rows = rows;
    entry.written = now;
    entry.where = where;
    retire_waiting.push_back(entry);
  endfunction

  function automatic void retire_reset_counts();
    for (int part = 0; part < RETIRE_PARTS; part++)
      for (int address = 0; address < 256; address++)
        for (int row = 0; row < 2; row++) begin
          retire_counted[part][address][row] = 0;
          retire_last_count[part][address][row] = -1.0;
        end
  endfunction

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
