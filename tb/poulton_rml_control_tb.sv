// poulton_rml control testbench
`timescale 1ns/1ps
module poulton_rml_control_tb;
  import rml_tb_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 7.071;
  localparam real RST_MIN_NS = 6 * PCLK_PERIOD;
  localparam real PRESET_MIN_NS = 3 * PCLK_PERIOD;
  localparam real APB_DRIVE_NS = PCLK_PERIOD / 8.0;
  localparam int APB_WAIT_LIMIT = 100;
  localparam longint STALL_CYCLES = 60000;

  // A flush write held behind three waiting flushes completes only when the
  // collector frees the input, which can take some thousand pclk cycles.
  localparam int FLUSH_WAIT_LIMIT = 5000;

  // A plain access takes about 4 pclk and 4 clk cycles, so a flush write
  // that is still open this long behind three waiting flushes is held
  localparam int HELD_EDGES = 10;
  localparam int CUT_EDGES = 20;

  // The core-in-reset flag reaches the bridge at most 5 pclk edges after
  // rst_n falls
  localparam int RESET_GRACE_EDGES = 5;

  // rst_n falls this far ahead of a pclk edge in the reset sweep
  localparam real RESET_LEADS_NS [2] = '{0.45, 0.05};

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        edge_valid = 1'b0;
  logic        edge_ready;
  logic [47:0] edge_data = '0;
  logic        mark_valid;
  logic        mark_ready = 1'b1;
  logic [63:0] mark_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  poulton_rml dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .edge_valid (edge_valid),
    .edge_ready (edge_ready),
    .edge_data  (edge_data),
    .mark_valid (mark_valid),
    .mark_ready (mark_ready),
    .mark_data  (mark_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases";
  real   period_ns = 8.474;
  real   drive_ns = 8.474 / 8.0;
  int    errors = 0;

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    rml_tb_pkg::clock_period_ns = period_ns;
    drive_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  task automatic finish();
    rml_tb_pkg::retire_expire($realtime, 1'b1);
    if (rml_tb_pkg::retire_misses != 0)
      fail($sformatf("%0d retire operations read a group that the row never voted",
                     rml_tb_pkg::retire_misses));
    $display("bridge handshake inputs changed between pclk edges %0d times",
             dut.u_apb_bridge.u_handshake_monitor.changes);
    if (dut.u_apb_bridge.u_handshake_monitor.changes != 0)
      fail($sformatf("%0d bridge handshake inputs changed between pclk edges",
                     dut.u_apb_bridge.u_handshake_monitor.changes));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Case files
  logic [31:0] config_words [0:5];
  logic [31:0] stats_words [0:6];
  logic [63:0] edge_words [0:MAX_ENTRIES];
  logic [63:0] marker_words [0:MAX_ENTRIES];
  int          edge_count = 0;
  int          marker_count = 0;

  // Check that a file holds exactly as many entries as its count
  function automatic bit holds_count(input string path, input logic [63:0] count_word,
                                     input logic [63:0] last_word, input logic [63:0] after_word);
    if ($isunknown(count_word) || count_word === WIDE_SENTINEL || count_word >= MAX_ENTRIES) begin
      fail($sformatf("%s is missing or has no count", path));
      return 1'b0;
    end
    if (count_word > 0 && (last_word === WIDE_SENTINEL || $isunknown(last_word))) begin
      fail($sformatf("%s holds fewer entries than its count %0d", path, count_word));
      return 1'b0;
    end
    if (after_word !== WIDE_SENTINEL) begin
      fail($sformatf("%s holds more entries than its count %0d", path, count_word));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    bit    good;
    folder = {case_root, "/", name, "/"};
    $display("loading case %s", name);
    for (int index = 0; index <= MAX_ENTRIES; index++) begin
      edge_words[index] = WIDE_SENTINEL;
      marker_words[index] = WIDE_SENTINEL;
    end
    config_words = '{default: NARROW_SENTINEL};
    stats_words = '{default: NARROW_SENTINEL};
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "stats.hex"}, stats_words);
    $readmemh({folder, "edges.hex"}, edge_words);
    $readmemh({folder, "markers.hex"}, marker_words);

    good = 1'b1;
    if (config_words[0] !== 32'd5 || stats_words[0] !== 32'd6) begin
      fail($sformatf("%s: config.hex or stats.hex is missing or has a wrong count", folder));
      good = 1'b0;
    end
    foreach (config_words[index])
      if (config_words[index] === NARROW_SENTINEL || $isunknown(config_words[index]))
        good = 1'b0;
    foreach (stats_words[index])
      if (stats_words[index] === NARROW_SENTINEL || $isunknown(stats_words[index]))
        good = 1'b0;
    if (!good)
      fail($sformatf("%s: config.hex or stats.hex lacks an entry", folder));
    if (holds_count({folder, "edges.hex"}, edge_words[0], edge_words[edge_words[0] % MAX_ENTRIES],
                    edge_words[(edge_words[0] + 1) % (MAX_ENTRIES + 1)]))
      edge_count = int'(edge_words[0]);
    else
      good = 1'b0;
    if (holds_count({folder, "markers.hex"}, marker_words[0], marker_words[marker_words[0] % MAX_ENTRIES],
                    marker_words[(marker_words[0] + 1) % (MAX_ENTRIES + 1)]))
      marker_count = int'(marker_words[0]);
    else
      good = 1'b0;
    if (!good)
      finish();
    $display("case %s: %0d edge entries, %0d markers", name, edge_count, marker_count);
  endtask

  // Flush write counts
  int  flushes_written = 0;
  int  flushes_inserted = 0;
  int  held_writes = 0;
  int  held_edges = 0;
  bit  cut_wanted = 1'b0;
  bit  cut_done = 1'b0;

  // Resets
  realtime core_assert_time = -1.0;
  realtime core_release_time = -1.0;
  longint  core_release_cycle = 0;

  // The memory models drop reads that a core reset cut off
  always @(negedge rst_n or posedge rst_n)
    reset_epoch++;

  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    core_assert_time = $realtime;
    #(length_ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = cycle;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // Assert presetn a moment ahead of rst_n, so that the bridge is already in
  // reset when the core reset reaches it. Release presetn first.
  task automatic reset_both();
    @(posedge clk);
    #1.3;
    presetn = 1'b0;
    #0.001;
    rst_n = 1'b0;
    core_assert_time = $realtime;
    #(PRESET_MIN_NS * 2);
    presetn = 1'b1;
    #(RST_MIN_NS * 2);
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = cycle;
    flushes_written = 0;
    flushes_inserted = 0;
    repeat (10) @(posedge pclk);
  endtask

  // APB master
  typedef enum {APB_OKAY, APB_ERROR, APB_ABANDONED} apb_outcome_t;

  bit      apb_abandon = 1'b0;
  realtime apb_start_time = 0.0;
  realtime apb_end_time = 0.0;
  int      apb_waited = 0;
  int      apb_low_edges = 0;
  int      rst_low_run = 0;

  // Count the pclk edges at which rst_n has been low without a break
  always @(posedge pclk) begin
    rst_low_run = (rst_n === 1'b0) ? rst_low_run + 1 : 0;
    if (psel === 1'b1 && rst_low_run > apb_low_edges)
      apb_low_edges = rst_low_run;
  end

  // One transfer, abandoned when presetn falls
  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input int limit, output logic [31:0] rdata, output apb_outcome_t outcome);
    rdata = '0;
    outcome = APB_ABANDONED;
    apb_waited = 0;
    @(posedge pclk);
    apb_start_time = $realtime;
    apb_low_edges = 0;
    #(APB_DRIVE_NS);
    if (!apb_abandon && presetn === 1'b1) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = wdata;
      @(posedge pclk);
      #(APB_DRIVE_NS);
      penable = 1'b1;
      @(posedge pclk);
      while (pready !== 1'b1 && !apb_abandon && apb_waited < limit) begin
        @(posedge pclk);
        apb_waited++;
      end
      if (!apb_abandon && pready !== 1'b1) begin
        fail($sformatf("no pready within %0d cycles of an access to 0x%03h", limit, address));
        psel = 1'b0;
        penable = 1'b0;
      end else if (!apb_abandon) begin
        rdata = prdata;
        outcome = (pslverr === 1'b1) ? APB_ERROR : APB_OKAY;
        #(APB_DRIVE_NS);
        psel = 1'b0;
        penable = 1'b0;
      end
    end
    apb_end_time = $realtime;
  endtask

  function automatic string outcome_name(input apb_outcome_t outcome);
    case (outcome)
      APB_OKAY: return "OKAY";
      APB_ERROR: return "PSLVERR";
      default: return "abandoned";
    endcase
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    apb_outcome_t outcome;
    apb_cycle(1'b1, address, wdata, APB_WAIT_LIMIT, rdata, outcome);
    if (outcome != APB_OKAY)
      fail($sformatf("%s: write of 0x%03h ended %s", what, address, outcome_name(outcome)));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input string what);
    apb_outcome_t outcome;
    apb_cycle(1'b0, address, '0, APB_WAIT_LIMIT, rdata, outcome);
    if (outcome != APB_OKAY)
      fail($sformatf("%s: read of 0x%03h ended %s", what, address, outcome_name(outcome)));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata, what);
    if (rdata !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, rdata, expected));
  endtask

  task automatic program_config();
    for (int index = 0; index < 5; index++)
      apb_write(CONFIG_ADDR[index], config_words[index + 1], {"config ", CONFIG_NAME[index]});
    for (int index = 0; index < 5; index++)
      apb_expect(CONFIG_ADDR[index], config_words[index + 1] & CONFIG_MASK[index],
                 {"config ", CONFIG_NAME[index]});
  endtask

  // Flush writes and the input buffer
  wire flush_open = psel === 1'b1 && penable === 1'b1 && pready !== 1'b1 && pwrite === 1'b1
                    && paddr[11:2] == ADDR_CTRL[11:2] && pwdata[0] === 1'b1;

  always @(posedge clk)
    if (dut.u_edge_in.insert === 1'b1)
      flushes_inserted++;

  always @(posedge pclk)
    if (flush_open && dut.u_edge_in.flush_waiting == 2'd3)
      held_edges++;

  // Read ID as the first access after presetn, then wait until a waiting
  // flush enters the input. A held flush that presetn failed to drop would be
  // taken in that room. Make the dropped write again, so that the case keeps
  // its frames.
  task automatic redo_cut_write(input int entry, output apb_outcome_t outcome);
    logic [31:0] rdata;
    int waited;
    int inserted;
    inserted = flushes_inserted;
    apb_expect(ADDR_ID, ID_VALUE, "first access after presetn");
    for (waited = 0; flushes_inserted == inserted && waited < FLUSH_WAIT_LIMIT; waited++)
      @(posedge pclk);
    repeat (20) @(posedge clk);
    $display("%0t: a flush entered the input %0d pclk cycles after the first access, %0d flushes taken for %0d writes",
             $realtime, waited, flushes_inserted + int'(dut.u_edge_in.flush_waiting), flushes_written);
    if (waited >= FLUSH_WAIT_LIMIT)
      fail("the input had no room for a flush after presetn");
    if (flushes_inserted + int'(dut.u_edge_in.flush_waiting) != flushes_written)
      fail($sformatf("the flush write of entry %0d was performed after presetn dropped it", entry));
    $display("%0t: flush write of entry %0d written again", $realtime, entry);
    held_edges = 0;
    apb_cycle(1'b1, ADDR_CTRL, 32'h1, FLUSH_WAIT_LIMIT, rdata, outcome);
  endtask

  // Write CTRL.FLUSH for a flush entry. Every write must end with pready and
  // OKAY, and none may end before its flush is counted in the input buffer.
  // With cut_wanted, presetn is pulsed during the first write that is held.
  task automatic flush_write(input int entry);
    logic [31:0] rdata;
    apb_outcome_t outcome;
    int accounted;
    bit cut;
    held_edges = 0;
    cut = 1'b0;
    fork
      apb_cycle(1'b1, ADDR_CTRL, 32'h1, FLUSH_WAIT_LIMIT, rdata, outcome);
      if (cut_wanted && !cut_done) begin
        repeat (3) @(posedge pclk);
        while (flush_open && held_edges < CUT_EDGES)
          @(posedge pclk);
        if (held_edges >= CUT_EDGES && pready !== 1'b1) begin
          $display("%0t: presetn during the flush write of entry %0d, held for %0d pclk cycles", $realtime,
                   entry, held_edges);
          apb_abandon = 1'b1;
          pulse_apb_reset(PRESET_MIN_NS);
          apb_abandon = 1'b0;
          cut = 1'b1;
          cut_done = 1'b1;
        end
      end
    join
    if (outcome == APB_ABANDONED && cut)
      redo_cut_write(entry, outcome);
    $display("%0t: flush write of entry %0d ended %s after %0d wait cycles, %0d of them behind three waiting flushes",
             $realtime, entry, outcome_name(outcome), apb_waited, held_edges);
    if (outcome != APB_OKAY) begin
      fail($sformatf("flush write of entry %0d ended %s", entry, outcome_name(outcome)));
      return;
    end
    flushes_written++;
    if (held_edges >= HELD_EDGES)
      held_writes++;
    accounted = flushes_inserted + int'(dut.u_edge_in.flush_waiting);
    if (accounted < flushes_written)
      fail($sformatf("flush write %0d (entry %0d) ended, but only %0d flushes have reached the input buffer",
                     flushes_written, entry, accounted));
  endtask

  // Edge stream
  int      edges_accepted = 0;
  longint  first_accept_cycle = 0;
  longint  last_accept_cycle = 0;
  longint  last_progress_cycle = 0;
  longint  accept_cycles [$];

  always @(posedge clk)
    if ((edge_valid === 1'b1 && edge_ready === 1'b1) || (mark_valid === 1'b1 && mark_ready === 1'b1))
      last_progress_cycle <= cycle;

  function automatic bit is_flush(input logic [63:0] entry);
    return entry[63:48] == 16'hFFFF;
  endfunction

  // Offer the case's edges in order, with their idle gaps unless back to
  // back, and write CTRL.FLUSH for each flush entry
  task automatic drive_edges(input bit back_to_back);
    edges_accepted = 0;
    accept_cycles.delete();
    @(posedge clk);
    #(drive_ns);
    for (int index = 1; index <= edge_count; index++) begin
      logic [63:0] entry;
      entry = edge_words[index];
      if (is_flush(entry)) begin
        edge_valid = 1'b0;
        flush_write(index);
        @(posedge clk);
        #(drive_ns);
        continue;
      end
      if (!back_to_back && entry[63:48] != 0) begin
        edge_valid = 1'b0;
        repeat (int'(entry[63:48])) @(posedge clk);
        #(drive_ns);
      end
      edge_valid = 1'b1;
      edge_data = entry[47:0];
      @(posedge clk);
      while (edge_ready !== 1'b1) begin
        @(posedge clk);
        if (cycle - last_progress_cycle > STALL_CYCLES && cycle - core_release_cycle > STALL_CYCLES) begin
          fail($sformatf("edge entry %0d waits %0d cycles with no edge accepted and no record taken", index,
                         STALL_CYCLES));
          finish();
        end
      end
      if (edges_accepted == 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      accept_cycles.push_back(cycle);
      edges_accepted++;
      if (edges_accepted % 2000 == 0)
        $display("%0t: %0d edges accepted", $realtime, edges_accepted);
      #(drive_ns);
    end
    edge_valid = 1'b0;
  endtask

  // Frame parity after the case, from its flushes and drops of y
  function automatic bit expected_parity(output int frame_ends);
    logic [11:0] last_y;
    last_y = '0;
    frame_ends = 0;
    for (int index = 1; index <= edge_count; index++) begin
      logic [63:0] entry;
      entry = edge_words[index];
      if (is_flush(entry)) begin
        frame_ends++;
        last_y = '0;
      end else if (entry[34:23] != 0 || entry[46:35] != 0) begin
        if (entry[22:11] < last_y)
          frame_ends++;
        last_y = entry[22:11];
      end
    end
    return frame_ends[0];
  endfunction

  // Marker records
  logic [63:0] received [$];
  bit          collect = 1'b0;
  longint      last_mark_cycle = 0;

  always @(posedge clk) begin
    if (mark_valid === 1'b1)
      last_mark_cycle <= cycle;
    if (collect && rst_n === 1'b1 && mark_valid === 1'b1 && mark_ready === 1'b1)
      received.push_back(mark_data);
  end

  function automatic string marker_text(input logic [63:0] marker);
    return $sformatf("%016h (column %0d row %0d peak %0d rings %0d code %02h support %0d parity %0d)",
                     marker, marker[8:0], marker[18:9], marker[26:19], marker[30:27], marker[38:31],
                     marker[50:39], marker[51]);
  endfunction

  // Compare as a multiset, and count the records of each frame parity
  function automatic void compare_markers();
    int expected [logic [63:0]];
    int parity_expected [2] = '{0, 0};
    int parity_received [2] = '{0, 0};
    for (int index = 1; index <= marker_count; index++) begin
      expected[marker_words[index]] = expected.exists(marker_words[index]) ? expected[marker_words[index]] + 1 : 1;
      parity_expected[marker_words[index][51]]++;
    end
    foreach (received[index]) begin
      parity_received[received[index][51]]++;
      if (expected.exists(received[index]) && expected[received[index]] > 0)
        expected[received[index]]--;
      else
        fail({"extra or wrong marker ", marker_text(received[index])});
    end
    foreach (expected[marker])
      for (int copy = 0; copy < expected[marker]; copy++)
        fail({"missing marker ", marker_text(marker)});
    $display("markers: %0d received, %0d expected; parity 0: %0d of %0d, parity 1: %0d of %0d", received.size(),
             marker_count, parity_received[0], parity_expected[0], parity_received[1], parity_expected[1]);
    if (parity_received[0] != parity_expected[0] || parity_received[1] != parity_expected[1])
      fail("the records' frame parities differ from the case's frame ends");
  endfunction

  task automatic compare_stats();
    logic [31:0] value;
    for (int index = 0; index < 6; index++) begin
      apb_read(STAT_ADDR[index], value, STAT_NAME[index]);
      $display("%s %0d (expected %0d)", STAT_NAME[index], value, stats_words[index + 1]);
      if (value !== stats_words[index + 1])
        fail($sformatf("%s is %0d, expected %0d", STAT_NAME[index], value, stats_words[index + 1]));
    end
  endtask

  // Wait until the collector is idle, the counters have reached the case's
  // figures and no record has been offered for 1,000 cycles
  task automatic drain();
    logic [31:0] status;
    logic [31:0] markers;
    logic [31:0] rejected;
    longint start;
    longint progress;
    logic [31:0] rejected_before;
    start = cycle;
    progress = cycle;
    rejected_before = '0;
    $display("%0t: draining", $realtime);
    forever begin
      repeat (64) @(posedge clk);
      apb_read(ADDR_STATUS, status, "drain");
      apb_read(ADDR_STAT_MARKERS, markers, "drain");
      apb_read(ADDR_STAT_REJECTED, rejected, "drain");
      if (rejected !== rejected_before || last_progress_cycle > progress)
        progress = cycle;
      rejected_before = rejected;
      if (status[2] !== 1'b0 && cycle - progress > STALL_CYCLES) begin
        fail($sformatf("the collector is busy with no record and no rejection for %0d cycles", STALL_CYCLES));
        break;
      end
      if (status[2] === 1'b0 && cycle - (last_mark_cycle > start ? last_mark_cycle : start) > 1000
          && received.size() >= marker_count && markers >= stats_words[4] && rejected >= stats_words[5])
        break;
      if (status[2] === 1'b0 && cycle - (last_mark_cycle > start ? last_mark_cycle : start) > 40000) begin
        fail("the collector is idle and the records are still short of the case's figures");
        break;
      end
    end
    $display("%0t: drained", $realtime);
  endtask

  task automatic check_end_status();
    logic [31:0] status;
    int frame_ends;
    bit parity;
    parity = expected_parity(frame_ends);
    apb_read(ADDR_STATUS, status, "STATUS after the case");
    $display("STATUS %03b after %0d frame ends", status[2:0], frame_ends);
    if (status[2:0] !== {2'b01, parity})
      fail($sformatf("STATUS is %03b after the case, expected %03b", status[2:0], {2'b01, parity}));
  endtask

  // Full case from both resets
  task automatic run_case(input string name, input bit back_to_back);
    collect = 1'b0;
    load_case(name);
    reset_both();
    program_config();
    received.delete();
    collect = 1'b1;
    $display("%0t: driving %s", $realtime, name);
    drive_edges(back_to_back);
    drain();
    compare_markers();
    compare_stats();
    check_end_status();
  endtask

  function automatic void split_list(input string text, ref string names [$]);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.getc(index) == ",") begin
        if (index > first)
          names.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  // Phase of the handshake at an instant, as the bridge sees it
  typedef enum {PHASE_IDLE, PHASE_SETUP, PHASE_ACCESS, PHASE_WAITING, PHASE_ACKNOWLEDGE, PHASE_DONE} phase_t;

  localparam string PHASE_NAMES [6] = '{"idle", "setup", "access", "waiting", "acknowledge", "done"};

  function automatic phase_t bridge_phase();
    if (psel !== 1'b1)
      return PHASE_IDLE;
    if (pready === 1'b1)
      return PHASE_DONE;
    if (penable !== 1'b1)
      return PHASE_SETUP;
    if (dut.u_apb_bridge.req !== 1'b1)
      return PHASE_ACCESS;
    if (dut.u_apb_bridge.ack !== 1'b1)
      return PHASE_WAITING;
    return PHASE_ACKNOWLEDGE;
  endfunction

  realtime ack_rise_time = -1.0;

  always @(posedge dut.u_apb_bridge.ack)
    ack_rise_time = $realtime;

  // rst_n of minimum length asserted just before each pclk edge of a write
  // and of a read, each followed by the first access after it
  task automatic test_reset_edges();
    logic [31:0] rdata;
    apb_outcome_t outcome;
    int edges;
    int hits [2][6];
    int errors_seen [2][6];
    string kind_name [2] = '{"write", "read"};
    phase_t phase;
    reset_both();
    foreach (hits[kind, index]) begin
      hits[kind][index] = 0;
      errors_seen[kind][index] = 0;
    end

    // Time one undisturbed write
    apb_write(ADDR_DIST_TOL, 32'h3, "timing write");
    edges = int'((apb_end_time - apb_start_time) / PCLK_PERIOD) + 3;
    $display("%0t: an access takes %0.1f ns; rst_n asserted %0.2f and %0.2f ns before each of %0d pclk edges",
             $realtime, apb_end_time - apb_start_time, RESET_LEADS_NS[0], RESET_LEADS_NS[1], edges);

    for (int kind = 0; kind < 2; kind++) begin
      for (int edge_number = 1; edge_number <= edges; edge_number++) begin
        foreach (RESET_LEADS_NS[lead]) begin
          string where;
          bit acknowledged;
          @(posedge pclk);
          fork
            if (kind == 0)
              apb_cycle(1'b1, ADDR_PEAK_THRESHOLD, 32'h5A, APB_WAIT_LIMIT, rdata, outcome);
            else
              apb_cycle(1'b0, ADDR_ID, '0, APB_WAIT_LIMIT, rdata, outcome);
            begin
              #(edge_number * PCLK_PERIOD - RESET_LEADS_NS[lead]);
              phase = bridge_phase();
              pulse_core_reset(RST_MIN_NS);
            end
          join
          hits[kind][phase]++;
          if (outcome == APB_ERROR)
            errors_seen[kind][phase]++;
          where = $sformatf("%s cut %0.2f ns before edge %0d (%s)", kind_name[kind], RESET_LEADS_NS[lead],
                            edge_number, PHASE_NAMES[phase]);

          // The access that met the reset ends, and only as the interface allows
          acknowledged = ack_rise_time >= apb_start_time && ack_rise_time < core_assert_time;
          if (outcome == APB_ABANDONED)
            fail({where, ": the access did not end"});
          if (outcome == APB_OKAY && apb_low_edges > RESET_GRACE_EDGES)
            fail($sformatf("%s: rst_n was low at %0d edges of the access, which ended OKAY", where, apb_low_edges));
          if (outcome == APB_OKAY && core_assert_time < apb_end_time && !acknowledged)
            fail({where, ": ended OKAY, but the core had not acknowledged it before rst_n fell"});
          if (outcome == APB_ERROR && (core_assert_time > apb_end_time || core_release_time < apb_start_time))
            fail({where, ": PSLVERR on an access that did not meet rst_n"});
          if (kind == 1 && outcome == APB_OKAY && rdata !== ID_VALUE)
            fail($sformatf("%s: ID read 0x%08h", where, rdata));

          // The first access after the reset completes normally
          apb_expect(ADDR_ID, ID_VALUE, {where, ", first access after rst_n"});
          apb_expect(ADDR_PEAK_THRESHOLD, 32'd24, {where, ", after rst_n"});
          if (errors > 20)
            return;
        end
      end
    end

    // Every phase of both transfers must have met a reset
    for (int kind = 0; kind < 2; kind++) begin
      for (int index = PHASE_SETUP; index <= PHASE_ACKNOWLEDGE; index++) begin
        $display("rst_n before an edge, %s in %s phase: %0d times, %0d PSLVERR", kind_name[kind],
                 PHASE_NAMES[index], hits[kind][index], errors_seen[kind][index]);
        if (hits[kind][index] == 0)
          fail($sformatf("no rst_n fell before an edge in the %s phase of a %s", PHASE_NAMES[index],
                         kind_name[kind]));
      end
    end
  endtask

  // Flush writes behind a held input, each case from its own reset, then
  // the first case again with presetn during a held write
  task automatic test_flush_backlog();
    string names [$];
    split_list(case_name, names);
    if (names.size() == 0) begin
      fail("no case named");
      return;
    end
    foreach (names[index]) begin
      held_writes = 0;
      run_case(names[index], 1'b0);
      $display("%s: %0d flush writes ended OKAY, %0d held behind three waiting flushes, %0d flushes entered the input",
               names[index], flushes_written, held_writes, flushes_inserted);
      if (held_writes == 0)
        fail($sformatf("%s: no flush write was held behind three waiting flushes", names[index]));
      if (flushes_inserted != flushes_written)
        fail($sformatf("%s: %0d flush writes ended OKAY, %0d flushes entered the input", names[index],
                       flushes_written, flushes_inserted));
    end

    $display("%0t: %s again, with presetn during a held flush write", $realtime, names[0]);
    cut_wanted = 1'b1;
    cut_done = 1'b0;
    run_case(names[0], 1'b0);
    cut_wanted = 1'b0;
    $display("%s with presetn: %0d flush writes ended OKAY, %0d flushes entered the input", names[0],
             flushes_written, flushes_inserted);
    if (!cut_done)
      fail($sformatf("no flush write was held for %0d pclk cycles, so presetn met none", CUT_EDGES));
    if (flushes_inserted != flushes_written)
      fail($sformatf("%0d flush writes ended OKAY around presetn, but %0d flushes entered the input",
                     flushes_written, flushes_inserted));
  endtask

  // A frame longer than the edge store, edges back to back
  task automatic test_long_frame();
    logic [31:0] candidates;
    longint longest;
    longint long_wait_cycles;
    int long_waits;
    int edge_entries;
    int interval_x100;
    run_case(case_name, 1'b1);
    edge_entries = 0;
    for (int index = 1; index <= edge_count; index++)
      if (!is_flush(edge_words[index]))
        edge_entries++;
    if (edges_accepted != edge_entries || edges_accepted < 2) begin
      fail($sformatf("%0d of %0d edges accepted", edges_accepted, edge_entries));
      return;
    end

    // Measure the rate and the long waits at edge_ready
    longest = 0;
    long_waits = 0;
    long_wait_cycles = 0;
    for (int index = 1; index < accept_cycles.size(); index++) begin
      longint gap;
      gap = accept_cycles[index] - accept_cycles[index - 1];
      if (gap > longest)
        longest = gap;
      if (gap > 1000) begin
        long_waits++;
        long_wait_cycles += gap;
      end
    end
    interval_x100 = int'((100.0 * (last_accept_cycle - first_accept_cycle)) / (edges_accepted - 1));
    apb_read(ADDR_STAT_CANDIDATES, candidates, "candidates of the long frame");
    $display("long frame: %0d edges in %0d cycles, longest wait %0d cycles, %0d waits over 1,000 cycles (%0d cycles)",
             edges_accepted, last_accept_cycle - first_accept_cycle, longest, long_waits, long_wait_cycles);
    $display("FIGURE long_frame_interval_x100 %0d", interval_x100);
    $display("FIGURE long_frame_candidates %0d", candidates);
  endtask

  // Run
  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    watchdog_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("poulton_rml_control_tb: test %s, case %s, clk %0.3f ns", test_name, case_name, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        finish();
      end
    join_none

    case (test_name)
      "reset_edges": test_reset_edges();
      "flush_backlog": test_flush_backlog();
      "long_frame": test_long_frame();
      default: fail({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule


// Bridge handshake monitor
//
// Each input of the bridge's handshake flops may change only at a rising
// edge of the bridge's clock, or while the bridge's own reset is low. A flop
// cleared by the core reset changes when rst_n falls, unrelated to pclk, and
// the flops that read it could resolve differently at one edge in silicon
// while RTL simulation stays clean.
module rml_handshake_monitor (
  input logic       pclk,
  input logic       rst_n,
  input logic       ack_sync,
  input logic       core_up_sync,
  input logic       core_up_delay,
  input logic       core_up,
  input logic       pin_up_sync,
  input logic       access_clean,
  input logic [1:0] settle,
  input logic       pending,
  input logic       waiting,
  input logic       req,
  input logic       pready
);

  localparam int BITS = 12;
  localparam string NAMES [BITS] = '{"ack_sync", "core_up_sync", "core_up_delay", "core_up", "pin_up_sync",
                                     "access_clean", "settle[1]", "settle[0]", "pending", "waiting", "req",
                                     "pready"};

  wire [BITS-1:0] state = {ack_sync, core_up_sync, core_up_delay, core_up, pin_up_sync, access_clean, settle,
                           pending, waiting, req, pready};
  logic [BITS-1:0] previous = '0;
  realtime edge_time = -1.0;
  bit      armed = 1'b0;
  int unsigned changes = 0;

  // Judge from the bridge's first reset on
  always @(posedge pclk) begin
    edge_time = $realtime;
    if (rst_n === 1'b0)
      armed = 1'b1;
  end

  always @(rst_n)
    if (rst_n === 1'b0)
      armed = 1'b1;

  always @(state) begin
    if (armed && rst_n === 1'b1 && state !== previous && $realtime != edge_time) begin
      string names;
      names = "";
      for (int index = 0; index < BITS; index++)
        if (state[BITS - 1 - index] !== previous[BITS - 1 - index])
          names = {names, " ", NAMES[index]};
      changes++;
      if (changes <= 10)
        $display("ERROR at %0t: bridge handshake input changed between pclk edges (last edge at %0t):%s",
                 $realtime, edge_time, names);
    end
    previous = state;
  end

endmodule

bind rml_apb_bridge rml_handshake_monitor u_handshake_monitor (
  .pclk          (pclk),
  .rst_n         (rst_n),
  .ack_sync      (ack_sync),
  .core_up_sync  (core_up_sync),
  .core_up_delay (core_up_delay),
  .core_up       (core_up),
  .pin_up_sync   (pin_up_sync),
  .access_clean  (access_clean),
  .settle        (settle),
  .pending       (pending),
  .waiting       (waiting),
  .req           (req),
  .pready        (pready)
);
