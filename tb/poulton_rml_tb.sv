// poulton_rml testbench
`timescale 1ns/1ps
module poulton_rml_tb;
  import rml_tb_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 7.071;
  localparam real RST_MIN_NS = 6 * PCLK_PERIOD;
  localparam real PRESET_MIN_NS = 3 * PCLK_PERIOD;
  localparam int SWEEP_CYCLES = 256;
  localparam int EDGE_INTERVAL_LIMIT_X100 = 400;
  localparam int RATE_MODEL_LIMIT_X100 = 354;
  localparam int RATE_MODEL_TOLERANCE_PCT = 5;
  localparam int MAX_RATE_FRAMES = 64;
  localparam int RATE_START_EDGES = 32;
  localparam int VOTE_LOOP_LIMIT = 5;
  localparam real APB_DRIVE_NS = PCLK_PERIOD / 8.0;
  localparam int APB_WAIT_LIMIT = 100;

  // A record held by +hold_marks stops all progress for up to HOLD_CYCLES,
  // so a stall is only declared well after that.
  localparam longint HOLD_CYCLES = 40000;
  localparam longint HOLD_STALL_CYCLES = 1000;
  localparam longint STALL_CYCLES = 60000;

  // An access that the core acknowledged just before rst_n fell may still
  // complete without error, because the core-in-reset flag crosses a
  // synchronizer and two further pclk flops. From the sixth pclk edge of the
  // reset on, and after a reset that it spanned, it must end with PSLVERR.
  localparam int RESET_GRACE_EDGES = 5;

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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // In test mode the APB side runs on clk, so the bench's bus does too
  wire bus_clk = test_mode ? clk : pclk;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "case";
  string case_name = "workload";
  string case_root = "tests/cases";
  bit    backpressure = 1'b0;
  bit    hold_marks = 1'b0;
  longint hold_until = -1;
  bit     hold_stalled = 1'b0;
  real   period_ns = 8.474;
  real   drive_ns = 8.474 / 8.0;
  int    errors = 0;

  // edge stream state
  bit     edge_abort = 1'b0;
  bit     edges_done = 1'b0;
  int     edges_accepted = 0;
  longint first_accept_cycle = 0;
  longint last_accept_cycle = 0;
  longint last_progress_cycle = 0;
  longint accept_cycles [$];
  int     accept_entries [$];

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    rml_tb_pkg::clock_period_ns = period_ns;
    drive_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk stops low while pclk_run is 0
  bit pclk_run = 1'b1;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = pclk_run & ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Report a mismatch and carry on, so that one run lists every fault
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  // Case files
  logic [31:0] config_words [0:5];
  logic [31:0] stats_words [0:6];
  logic [63:0] edge_words [0:MAX_ENTRIES];
  logic [63:0] marker_words [0:MAX_ENTRIES];
  int          edge_count = 0;
  int          marker_count = 0;

  // Check a file's count against the entries that it holds
  function automatic int counted(input string path, input logic [63:0] count_word,
                                 input logic [63:0] at_count, input logic [63:0] after_count,
                                 input int limit);
    int count;
    if ($isunknown(count_word) || count_word === WIDE_SENTINEL || count_word > limit) begin
      fail($sformatf("%s is missing or has no count", path));
      return -1;
    end
    count = int'(count_word);
    if (count > 0 && (at_count === WIDE_SENTINEL || $isunknown(at_count)))
      fail($sformatf("%s holds fewer entries than its count %0d", path, count));
    if (count < limit && after_count !== WIDE_SENTINEL)
      fail($sformatf("%s holds more entries than its count %0d", path, count));
    return count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int count;
    int last;
    int errors_before;
    errors_before = errors;
    folder = {case_root, "/", name, "/"};
    $display("loading case %s", name);
    for (int index = 0; index <= MAX_ENTRIES; index++) begin
      edge_words[index] = WIDE_SENTINEL;
      marker_words[index] = WIDE_SENTINEL;
    end
    for (int index = 0; index < 7; index++)
      stats_words[index] = NARROW_SENTINEL;
    for (int index = 0; index < 6; index++)
      config_words[index] = NARROW_SENTINEL;

    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "stats.hex"}, stats_words);
    $readmemh({folder, "edges.hex"}, edge_words);
    $readmemh({folder, "markers.hex"}, marker_words);

    count = counted({folder, "config.hex"}, 64'(config_words[0]), 64'(config_words[5]), WIDE_SENTINEL, 5);
    if (count != 5)
      fail($sformatf("%sconfig.hex does not hold 5 entries", folder));
    count = counted({folder, "stats.hex"}, 64'(stats_words[0]), 64'(stats_words[6]), WIDE_SENTINEL, 6);
    if (count != 6)
      fail($sformatf("%sstats.hex does not hold 6 entries", folder));
    for (int index = 1; index < 6; index++)
      if (config_words[index] === NARROW_SENTINEL || $isunknown(config_words[index]))
        fail($sformatf("%sconfig.hex has no entry %0d", folder, index));
    for (int index = 1; index < 7; index++)
      if (stats_words[index] === NARROW_SENTINEL || $isunknown(stats_words[index]))
        fail($sformatf("%sstats.hex has no entry %0d", folder, index));
    last = (edge_words[0] < MAX_ENTRIES) ? int'(edge_words[0]) : MAX_ENTRIES - 1;
    edge_count = counted({folder, "edges.hex"}, edge_words[0], edge_words[last], edge_words[last + 1],
                         MAX_ENTRIES);
    last = (marker_words[0] < MAX_ENTRIES) ? int'(marker_words[0]) : MAX_ENTRIES - 1;
    marker_count = counted({folder, "markers.hex"}, marker_words[0], marker_words[last],
                           marker_words[last + 1], MAX_ENTRIES);
    if (errors > errors_before || edge_count < 0 || marker_count < 0)
      finish();
    $display("case %s: %0d edge entries, %0d markers", name, edge_count, marker_count);
  endtask

  // Resets
  bit      core_acted = 1'b0;
  realtime core_assert_time = -1.0;
  bit      apb_acted = 1'b0;
  realtime core_release_time = 0.0;
  longint  core_release_cycle = 0;
  longint  first_ready_cycle = -1;

  // Reads that the memory holds from before the release are dropped too,
  // since flops without a reset can issue one in the first cycles of a
  // netlist run from a random state.
  always @(negedge rst_n or posedge rst_n)
    reset_epoch++;

  // A flop whose reset net starts low from a random state sees no reset edge
  // and is only reset at its next clock edge, so outputs are judged from the
  // first clock edge of the first reset on.
  always @(posedge clk)
    if (rst_n === 1'b0)
      core_acted <= 1'b1;

  always @(posedge pclk)
    if (presetn === 1'b0)
      apb_acted <= 1'b1;

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_assert_time = $realtime;
    #0.001;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    edges_accepted = 0;
    core_release_time = $realtime;
    core_release_cycle = cycle;
    first_ready_cycle = -1;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    #0.001;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    assert_core_reset();
    #(length_ns - 0.001);
    release_core_reset();
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    assert_apb_reset();
    #(length_ns - 0.001);
    presetn = 1'b1;
  endtask

  // Start both resets together and release presetn first. At the start of a
  // run they fall before the first clock edge. The first access after a
  // reset is left to the reset runs, so wait 10 pclk cycles here.
  task automatic reset_both();
    if ($realtime < 1.0) begin
      #1.0;
    end else begin
      @(posedge clk);
      #1.3;
    end
    assert_core_reset();
    assert_apb_reset();
    #(PRESET_MIN_NS * 2);
    presetn = 1'b1;
    #(RST_MIN_NS * 2);
    release_core_reset();
    repeat (10) @(posedge pclk);
  endtask

  // APB master
  semaphore apb_lock = new(1);
  bit       apb_abandon = 1'b0;
  realtime  apb_start_time = 0.0;
  realtime  apb_end_time = 0.0;
  int       apb_low_edges = 0;
  int       rst_low_run = 0;

  typedef enum {APB_OKAY, APB_ERROR, APB_ABANDONED} apb_outcome_t;

  // Count the pclk edges at which rst_n has been low without a break
  always @(posedge pclk) begin
    rst_low_run = (rst_n === 1'b0) ? rst_low_run + 1 : 0;
    if (psel === 1'b1 && rst_low_run > apb_low_edges)
      apb_low_edges = rst_low_run;
  end

  // One transfer on a bus already held. It is abandoned when presetn falls.
  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output apb_outcome_t outcome);
    rdata = '0;
    outcome = APB_ABANDONED;
    @(posedge bus_clk);
    apb_start_time = $realtime;
    apb_low_edges = 0;
    #(APB_DRIVE_NS);
    if (!apb_abandon && presetn === 1'b1) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = wdata;
      @(posedge bus_clk);
      #(APB_DRIVE_NS);
      if (!apb_abandon) begin
        penable = 1'b1;
        @(posedge bus_clk);
        for (int waited = 0; pready !== 1'b1 && !apb_abandon && waited < APB_WAIT_LIMIT; waited++)
          @(posedge bus_clk);
        if (!apb_abandon && pready !== 1'b1) begin
          fail($sformatf("no pready within %0d cycles of an access to 0x%03h", APB_WAIT_LIMIT, address));
          psel = 1'b0;
          penable = 1'b0;
        end else if (!apb_abandon) begin
          rdata = prdata;
          outcome = (pslverr === 1'b1) ? APB_ERROR : APB_OKAY;
          if ($isunknown(pslverr))
            fail($sformatf("pslverr unknown at the end of an access to 0x%03h", address));
          if (!write && pslverr === 1'b0 && $isunknown(prdata))
            fail($sformatf("prdata unknown in a read of 0x%03h", address));
          #(APB_DRIVE_NS);
          psel = 1'b0;
          penable = 1'b0;
        end
      end
    end
    apb_end_time = $realtime;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output apb_outcome_t outcome);
    apb_lock.get(1);
    apb_cycle(write, address, wdata, rdata, outcome);
    apb_lock.put(1);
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
    apb_transfer(1'b1, address, wdata, rdata, outcome);
    if (outcome != APB_OKAY)
      fail($sformatf("%s: write of 0x%03h ended %s", what, address, outcome_name(outcome)));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input string what);
    apb_outcome_t outcome;
    apb_transfer(1'b0, address, '0, rdata, outcome);
    if (outcome != APB_OKAY)
      fail($sformatf("%s: read of 0x%03h ended %s", what, address, outcome_name(outcome)));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    apb_read(address, rdata, what);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, rdata & mask,
                     expected & mask));
  endtask

  // Poll STATUS until it shows a value, for at most 5,000 cycles
  task automatic wait_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    longint limit;
    limit = cycle + 5000;
    do
      apb_read(ADDR_STATUS, status, {"STATUS after ", what});
    while (status !== expected && cycle < limit);
    if (status !== expected)
      fail($sformatf("STATUS after %s is 0x%08h, expected 0x%08h", what, status, expected));
  endtask


  // Edge stream

  function automatic bit is_flush(input logic [63:0] entry);
    return entry[63:48] == 16'hFFFF;
  endfunction

  // Offer the case's edges in order, with their idle gaps and flushes. Inputs
  // change a little after the clock edge, and every wait ends on one.
  task automatic drive_edges(input bit back_to_back, input bit first_at_once);
    edges_done = 1'b0;
    edges_accepted = 0;
    if (!first_at_once) begin
      @(posedge clk);
      #(drive_ns);
    end
    for (int index = 1; index <= edge_count && !edge_abort; index++) begin
      logic [63:0] entry;
      int idle;
      entry = edge_words[index];
      if (is_flush(entry)) begin
        logic [31:0] rdata;
        apb_outcome_t outcome;
        edge_valid = 1'b0;
        apb_transfer(1'b1, ADDR_CTRL, 32'h1, rdata, outcome);
        if (outcome != APB_OKAY && !edge_abort)
          fail($sformatf("flush at entry %0d ended %s", index, outcome_name(outcome)));
        @(posedge clk);
        #(drive_ns);
        continue;
      end
      idle = (back_to_back || (first_at_once && index == 1)) ? 0 : int'(entry[63:48]);
      if (idle > 0) begin
        edge_valid = 1'b0;
        repeat (idle) @(posedge clk);
        #(drive_ns);
      end
      edge_valid = 1'b1;
      edge_data = entry[47:0];
      @(posedge clk);
      while (edge_ready !== 1'b1 && !edge_abort) begin
        @(posedge clk);
        if (cycle - last_progress_cycle > STALL_CYCLES && cycle - core_release_cycle > STALL_CYCLES) begin
          fail($sformatf("edge %0d waits %0d cycles with no edge accepted and no record taken", index,
                         STALL_CYCLES));
          finish();
        end
      end
      if (edge_abort)
        break;
      if (edges_accepted == 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      accept_cycles.push_back(cycle);
      accept_entries.push_back(index);
      edges_accepted++;
      if (edges_accepted % 2000 == 0)
        $display("%0t: %0d edges accepted", $realtime, edges_accepted);
      #(drive_ns);
    end
    edge_valid = 1'b0;
    edges_done = 1'b1;
  endtask

  // Frame of each edge entry, counted as the top counts frames
  function automatic void number_frames(ref int frames [$]);
    int frame;
    logic [11:0] last_y;
    frame = 0;
    last_y = '0;
    frames.delete();
    frames.push_back(0);
    for (int index = 1; index <= edge_count; index++) begin
      logic [63:0] entry;
      entry = edge_words[index];
      if (is_flush(entry)) begin
        frame++;
        last_y = '0;
      end else if (entry[34:23] != 0 || entry[46:35] != 0) begin
        if (entry[22:11] < last_y)
          frame++;
        last_y = entry[22:11];
      end
      frames.push_back(frame);
    end
  endfunction

  task automatic program_config();
    for (int index = 0; index < 5; index++)
      apb_write(CONFIG_ADDR[index], config_words[index + 1], {"config ", CONFIG_NAME[index]});
    if (edges_accepted != 0)
      fail("an edge was accepted before the configuration was written");
    for (int index = 0; index < 5; index++)
      apb_expect(CONFIG_ADDR[index], config_words[index + 1] & CONFIG_MASK[index],
                 {"config ", CONFIG_NAME[index]});
  endtask

  // Expected top frame parity after the case
  function automatic bit expected_parity();
    bit parity;
    logic [11:0] last_y;
    parity = 1'b0;
    last_y = '0;
    for (int index = 1; index <= edge_count; index++) begin
      logic [63:0] entry;
      entry = edge_words[index];
      if (is_flush(entry)) begin
        parity = ~parity;
        last_y = '0;
      end else if (entry[34:23] != 0 || entry[46:35] != 0) begin
        if (entry[22:11] < last_y)
          parity = ~parity;
        last_y = entry[22:11];
      end
    end
    return parity;
  endfunction

  // Marker records
  logic [63:0] received [$];
  bit          collect = 1'b0;
  longint      last_mark_cycle = 0;
  int          stall_left = 0;

  always @(posedge clk) begin
    if (mark_valid === 1'b1)
      last_mark_cycle <= cycle;
    if (collect && core_acted && rst_n === 1'b1 && mark_valid === 1'b1 && mark_ready === 1'b1)
      received.push_back(mark_data);
  end

  // Progress for the stall checks: an edge accepted or a record taken
  always @(posedge clk)
    if ((edge_valid === 1'b1 && edge_ready === 1'b1) || (mark_valid === 1'b1 && mark_ready === 1'b1))
      last_progress_cycle <= cycle;

  // Stop a run whose records keep coming well past the case's count
  always @(posedge clk)
    if (collect && received.size() > marker_count + 4) begin
      fail($sformatf("%0d marker records received, the case expects %0d", received.size(), marker_count));
      finish();
    end

  // Count the cycles in a row in which an offered edge waits
  longint input_stall = 0;

  always @(posedge clk)
    input_stall <= (edge_valid === 1'b1 && edge_ready !== 1'b1) ? input_stall + 1 : 0;

  // Hold records back at random. A long stall starts after one record in
  // eight is taken, so that the records behind it wait in every place of the
  // output FIFO. With +hold_marks the first record waits until the output
  // FIFO, the collector's queue and the partitions have filled and an edge
  // has waited HOLD_STALL_CYCLES at edge_ready, or for HOLD_CYCLES at most.
  always @(posedge clk) begin
    if (hold_marks && mark_valid === 1'b1 && hold_until < 0) begin
      hold_until <= cycle + HOLD_CYCLES;
      mark_ready <= 1'b0;
      $display("%0t: first record held", $realtime);
    end else if (hold_marks && cycle < hold_until && input_stall >= HOLD_STALL_CYCLES) begin
      hold_until <= cycle;
      hold_stalled <= 1'b1;
      mark_ready <= 1'b0;
      $display("%0t: record released after edge_ready stalled %0d cycles", $realtime, input_stall);
    end else if (hold_marks && cycle < hold_until) begin
      mark_ready <= 1'b0;
    end else if (!backpressure) begin
      mark_ready <= 1'b1;
    end else if (stall_left > 0) begin
      mark_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if (mark_valid === 1'b1 && mark_ready === 1'b1 && $urandom_range(7) == 0) begin
      mark_ready <= 1'b0;
      stall_left <= $urandom_range(1000, 300);
    end else begin
      mark_ready <= $urandom_range(2) != 0;
    end
  end

  function automatic string marker_text(input logic [63:0] marker);
    return $sformatf("%016h (column %0d row %0d peak %0d rings %0d code %02h support %0d parity %0d)",
                     marker, marker[8:0], marker[18:9], marker[26:19], marker[30:27], marker[38:31],
                     marker[50:39], marker[51]);
  endfunction

  // Compare as a multiset, since partitions are not ordered among themselves
  function automatic void compare_markers();
    int expected [logic [63:0]];
    int shown;
    for (int index = 1; index <= marker_count; index++) begin
      if (expected.exists(marker_words[index]))
        expected[marker_words[index]]++;
      else
        expected[marker_words[index]] = 1;
    end
    shown = 0;
    foreach (received[index]) begin
      if (expected.exists(received[index]) && expected[received[index]] > 0) begin
        expected[received[index]]--;
      end else begin
        fail({"extra or wrong marker ", marker_text(received[index])});
      end
    end
    foreach (expected[marker])
      for (int copy = 0; copy < expected[marker]; copy++)
        fail({"missing marker ", marker_text(marker)});
    $display("markers: %0d received, %0d expected", received.size(), marker_count);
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
  // figures and no record has been offered for a while
  task automatic drain();
    logic [31:0] status;
    logic [31:0] markers;
    logic [31:0] rejected;
    logic [31:0] rejected_before;
    longint quiet;
    longint start;
    longint progress;
    start = cycle;
    progress = cycle;
    rejected_before = '0;
    $display("%0t: draining", $realtime);
    forever begin
      repeat (64) @(posedge clk);
      apb_read(ADDR_STATUS, status, "drain");
      apb_read(ADDR_STAT_MARKERS, markers, "drain");
      apb_read(ADDR_STAT_REJECTED, rejected, "drain");
      quiet = cycle - (last_mark_cycle > start ? last_mark_cycle : start);

      // A busy collector must show a record or a rejection now and then
      if (rejected !== rejected_before || last_progress_cycle > progress)
        progress = cycle;
      rejected_before = rejected;
      if (status[2] !== 1'b0 && cycle - progress > STALL_CYCLES) begin
        fail($sformatf("the collector is busy with no record and no rejection for %0d cycles",
                       STALL_CYCLES));
        break;
      end
      if (status[2] === 1'b0 && quiet > 1000 && received.size() >= marker_count
          && markers >= stats_words[4] && rejected >= stats_words[5])
        break;
      if (status[2] === 1'b0 && quiet > 40000)
        break;
    end
    $display("%0t: drained", $realtime);
  endtask

  task automatic check_end_status();
    logic [31:0] status;
    apb_read(ADDR_STATUS, status, "status after the case");
    if (status[2:0] !== {1'b0, 1'b1, expected_parity()})
      fail($sformatf("STATUS is %03b after the case, expected %03b", status[2:0],
                     {1'b0, 1'b1, expected_parity()}));
  endtask

  // Port rules
  always @(posedge clk) begin
    if (core_acted) begin
      if ($isunknown({edge_ready, mark_valid}))
        fail($sformatf("edge_ready %b mark_valid %b unknown after reset", edge_ready, mark_valid));
      if (rst_n === 1'b0) begin
        a_quiet_in_reset: assert (edge_ready === 1'b0 && mark_valid === 1'b0)
          else $error("edge_ready or mark_valid high while rst_n is low");
      end
      if (mark_valid === 1'b1 && $isunknown(mark_data))
        fail("mark_data unknown while mark_valid is high");
      if (rst_n === 1'b1 && edge_ready === 1'b1 && first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
        if (cycle - core_release_cycle < SWEEP_CYCLES)
          fail($sformatf("edge_ready rose %0d cycles after rst_n, before the clear sweep",
                         cycle - core_release_cycle));
      end
    end
  end

  a_mark_held: assert property (@(posedge clk) disable iff (!rst_n || !core_acted)
                                mark_valid && !mark_ready |=> mark_valid && $stable(mark_data))
    else $error("mark_valid fell or mark_data changed before the record was taken");

  always @(posedge pclk) begin
    if (apb_acted) begin
      if ($isunknown({pready, pslverr}))
        fail($sformatf("pready %b pslverr %b unknown after reset", pready, pslverr));
      if (presetn === 1'b0) begin
        a_apb_quiet_in_reset: assert (pready === 1'b0 && pslverr === 1'b0)
          else $error("pready or pslverr high while presetn is low");
      end
    end
    if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && presetn === 1'b1) begin
      a_no_access_in_reset: assert (pslverr === 1'b1 || rst_low_run <= RESET_GRACE_EDGES)
        else $error("an access completed without PSLVERR while rst_n was low");
    end
  end

  // Tests
  task automatic finish();
    // Unchanged writes still unmatched at the end read groups never voted
    rml_tb_pkg::retire_expire($realtime, 1'b1);
    $display("retire check: %0d row lanes cleared, %0d unchanged writes matched (latest %0t apart), %0d unmatched",
             rml_tb_pkg::retire_clears, rml_tb_pkg::retire_matched, rml_tb_pkg::retire_skew_max,
             rml_tb_pkg::retire_misses);
    if (rml_tb_pkg::retire_misses != 0)
      fail($sformatf("%0d retire operations read a group that the row never voted",
                     rml_tb_pkg::retire_misses));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Wait for edge_ready, which must rise within four clear sweeps
  task automatic wait_ready();
    for (int waited = 0; edge_ready !== 1'b1; waited++) begin
      if (waited > 4 * SWEEP_CYCLES) begin
        fail($sformatf("edge_ready still low %0d cycles after the wait began", waited));
        finish();
      end
      @(posedge clk);
    end
  endtask

  // Split a comma-separated list of case names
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

  // Full case from a clean reset
  task automatic run_case(input string name, input bit back_to_back);
    collect = 1'b0;
    received.delete();
    load_case(name);
    reset_both();
    program_config();
    received.delete();
    collect = 1'b1;
    $display("%0t: driving %s", $realtime, name);
    drive_edges(back_to_back, 1'b0);
    drain();
    compare_markers();
    compare_stats();
    check_end_status();
  endtask

  task automatic test_workload();
    int interval_x100;
    int loop_cycles;
    run_case("workload", 1'b1);
    if (edges_accepted < 2) begin
      fail("too few edges to measure a rate");
      return;
    end
    interval_x100 = int'((100.0 * (last_accept_cycle - first_accept_cycle)) / (edges_accepted - 1));
    $display("FIGURE edge_interval_x100 %0d", interval_x100);
    if (interval_x100 > EDGE_INTERVAL_LIMIT_X100)
      fail($sformatf("edge interval x100 is %0d, the limit is %0d", interval_x100,
                     EDGE_INTERVAL_LIMIT_X100));

    // The pins count from the read to the write. One cycle more, in which
    // the address is registered, gives the count from leaving the queue.
    if (vote_loop_writes == 0) begin
      fail("no accumulator write followed a read: the vote loop was not measured");
      return;
    end
    loop_cycles = vote_loop_pin_max + 1;
    $display("FIGURE vote_loop_cycles %0d", loop_cycles);

    // The retire check at the accumulator pins must have seen rows retire
    if (rml_tb_pkg::retire_clears == 0)
      fail("the retire check saw no row lanes cleared at the accumulator pins");
    if (loop_cycles > VOTE_LOOP_LIMIT)
      fail($sformatf("vote loop is %0d cycles, the limit is %0d", loop_cycles, VOTE_LOOP_LIMIT));
  endtask

  // Each frame of a rate case is offered back to back with mark_ready high.
  // Its interval is taken after the first RATE_START_EDGES edges, which wait
  // for the previous frame to retire. A frame with no stall at edge_ready was
  // paced by the bench, not by the design, so it does not count as measured.
  task automatic test_rate();
    string names [$];
    int worst_x100;
    int measured;
    string worst_frame;
    worst_x100 = 0;
    measured = 0;
    worst_frame = "none";
    split_list(case_name, names);
    foreach (names[number]) begin
      int frames [$];
      int first;
      logic [15:0] model_words [0:MAX_RATE_FRAMES];
      accept_cycles.delete();
      accept_entries.delete();
      run_case(names[number], 1'b1);
      number_frames(frames);

      // Read the rate model's interval of each frame
      for (int index = 0; index <= MAX_RATE_FRAMES; index++)
        model_words[index] = 'x;
      $readmemh({case_root, "/", names[number], "/rates.hex"}, model_words);
      if ($isunknown(model_words[0]) || model_words[0] == 0 || model_words[0] > MAX_RATE_FRAMES) begin
        fail($sformatf("%s/rates.hex holds no frame figures of the rate model", names[number]));
        continue;
      end

      // Split the accepted edges by frame
      first = 0;
      for (int position = 1; position <= accept_cycles.size(); position++) begin
        int frame;
        int from;
        int interval_x100;
        longint stalled;
        longint longest;
        frame = frames[accept_entries[first]];
        if (position < accept_cycles.size() && frames[accept_entries[position]] == frame)
          continue;
        from = first + RATE_START_EDGES;
        if (position - 1 - from < 16) begin
          fail($sformatf("%s frame %0d: %0d edges, too few to measure a rate", names[number], frame,
                         position - first));
          first = position;
          continue;
        end

        // Measure the frame after its start
        stalled = 0;
        longest = 0;
        for (int index = from + 1; index < position; index++) begin
          longint gap;
          gap = accept_cycles[index] - accept_cycles[index - 1] - 1;
          stalled += gap;
          if (gap > longest)
            longest = gap;
        end
        interval_x100 = int'((100.0 * (accept_cycles[position - 1] - accept_cycles[from]))
                             / (position - 1 - from));
        $display("rate %s frame %0d: %0d edges, interval_x100 %0d, %0d stall cycles, longest %0d, model %0d",
                 names[number], frame, position - first, interval_x100, stalled, longest,
                 (frame < model_words[0]) ? int'(model_words[frame + 1]) : -1);

        // Hold each frame to the rate model's figure for it
        if (frame >= model_words[0] || $isunknown(model_words[frame + 1]) || model_words[frame + 1] == 0)
          fail($sformatf("%s frame %0d: the rate model gives no figure for it", names[number], frame));
        else if (100 * interval_x100 > (100 + RATE_MODEL_TOLERANCE_PCT) * int'(model_words[frame + 1]))
          fail($sformatf("%s frame %0d: interval_x100 %0d is more than %0d%% over the rate model's %0d",
                         names[number], frame, interval_x100, RATE_MODEL_TOLERANCE_PCT,
                         int'(model_words[frame + 1])));
        if (stalled == 0)
          fail($sformatf("%s frame %0d: edge_ready never stalled, so the rate was not measured",
                         names[number], frame));
        measured++;
        if (interval_x100 > worst_x100) begin
          worst_x100 = interval_x100;
          worst_frame = $sformatf("%s frame %0d", names[number], frame);
        end
        first = position;
      end
    end
    if (measured == 0) begin
      fail("no frame of the rate cases was measured");
      return;
    end
    $display("worst interval in %s, %0d frames measured", worst_frame, measured);
    $display("FIGURE worst_interval_x100 %0d", worst_x100);
    if (worst_x100 > EDGE_INTERVAL_LIMIT_X100)
      fail($sformatf("worst edge interval x100 is %0d in %s, the limit is %0d", worst_x100, worst_frame,
                     EDGE_INTERVAL_LIMIT_X100));

    // Hold the rate to the rate model's worst straight line as well, since a
    // design that loses a pool place or an offer can stay under 400.
    else if (worst_x100 > RATE_MODEL_LIMIT_X100)
      fail($sformatf("worst edge interval x100 is %0d in %s, over the rate model's bound of %0d",
                     worst_x100, worst_frame, RATE_MODEL_LIMIT_X100));
  endtask

  // Register map
  task automatic test_registers();
    logic [31:0] rdata;
    apb_outcome_t outcome;
    logic [11:0] unlisted [9] = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h080, 12'h0F8, 12'h100,
                                  12'h400, 12'hFFC};
    reset_both();

    $display("%0t: reset values", $realtime);
    apb_read(ADDR_STATUS, rdata, "STATUS during the clear sweep");
    if (rdata[1] !== 1'b0)
      fail("STATUS reports the clear sweep done right after rst_n");
    wait_ready();
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after the clear sweep");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL reset");
    for (int index = 0; index < 5; index++)
      apb_expect(CONFIG_ADDR[index], CONFIG_RESET[index], {CONFIG_NAME[index], " reset"});
    for (int index = 0; index < 6; index++)
      apb_expect(STAT_ADDR[index], 32'h0, {STAT_NAME[index], " reset"});
    apb_expect(ADDR_ID, ID_VALUE, "ID");

    $display("%0t: read and write", $realtime);
    for (int index = 0; index < 5; index++) begin
      apb_write(CONFIG_ADDR[index], 32'hFFFF_FFFF, CONFIG_NAME[index]);
      apb_expect(CONFIG_ADDR[index], CONFIG_MASK[index], {CONFIG_NAME[index], " all ones"});
      apb_write(CONFIG_ADDR[index], 32'h0, CONFIG_NAME[index]);
      apb_expect(CONFIG_ADDR[index], 32'h0, {CONFIG_NAME[index], " zero"});
      apb_write(CONFIG_ADDR[index], 32'hA5A5_A5A5 ^ index, CONFIG_NAME[index]);
      apb_expect(CONFIG_ADDR[index], (32'hA5A5_A5A5 ^ index) & CONFIG_MASK[index],
                 {CONFIG_NAME[index], " pattern"});
    end

    $display("%0t: read-only registers", $realtime);
    for (int index = 0; index < 6; index++) begin
      apb_write(STAT_ADDR[index], 32'hFFFF_FFFF, STAT_NAME[index]);
      apb_expect(STAT_ADDR[index], 32'h0, {STAT_NAME[index], " after a write"});
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS");
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after a write");
    apb_write(ADDR_ID, 32'h0, "ID");
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");

    $display("%0t: byte address bits", $realtime);
    apb_write(ADDR_DIST_TOL | 12'h2, 32'h9, "DIST_TOL with paddr[1:0] = 2");
    apb_expect(ADDR_DIST_TOL, 32'h9, "DIST_TOL written at paddr[1:0] = 2");
    apb_expect(ADDR_DIST_TOL | 12'h3, 32'h9, "DIST_TOL read at paddr[1:0] = 3");
    apb_write(ADDR_DIST_TOL, 32'hA5A5_A5A5 ^ 1, "DIST_TOL");

    $display("%0t: unlisted addresses", $realtime);
    foreach (unlisted[index]) begin
      apb_transfer(1'b1, unlisted[index], 32'hFFFF_FFFF, rdata, outcome);
      if (outcome != APB_ERROR)
        fail($sformatf("write of unlisted 0x%03h ended %s", unlisted[index], outcome_name(outcome)));
      apb_transfer(1'b0, unlisted[index], '0, rdata, outcome);
      if (outcome != APB_ERROR || rdata !== 32'h0)
        fail($sformatf("read of unlisted 0x%03h ended %s with 0x%08h", unlisted[index],
                       outcome_name(outcome), rdata));
    end
    for (int index = 0; index < 5; index++)
      apb_expect(CONFIG_ADDR[index], (32'hA5A5_A5A5 ^ index) & CONFIG_MASK[index],
                 {CONFIG_NAME[index], " after unlisted writes"});
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after unlisted writes");

    $display("%0t: flush", $realtime);
    apb_write(ADDR_CTRL, 32'h0, "CTRL zero");
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after CTRL = 0");
    apb_write(ADDR_CTRL, 32'h1, "CTRL.FLUSH");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after a flush");
    wait_status(32'h3, "a flush");
    apb_write(ADDR_CTRL, 32'h1, "CTRL.FLUSH");
    wait_status(32'h2, "a second flush");

    $display("%0t: edge counters", $realtime);
    edge_count = 3;
    edge_words[1] = {16'd0, 1'b1, 12'd0, 12'd100, 12'd400, 11'd1000};
    edge_words[2] = {16'd3, 1'b0, 12'd0, 12'd0, 12'd404, 11'd1000};
    edge_words[3] = {16'd0, 1'b1, 12'd50, 12'd50, 12'd408, 11'd1000};
    drive_edges(1'b0, 1'b0);
    repeat (20) @(posedge clk);
    apb_expect(ADDR_STAT_EDGES, 32'd3, "STAT_EDGES after three edges");
    apb_expect(ADDR_STAT_ZERO, 32'd1, "STAT_ZERO after one zero-gradient edge");

    // Switch while clk is low, so that the APB side sees no extra edge
    $display("%0t: test mode with pclk stopped", $realtime);
    pclk_run = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    apb_expect(ADDR_ID, ID_VALUE, "ID in test mode");
    apb_write(ADDR_CODE_SPLIT, 32'h15, "CODE_SPLIT in test mode");
    apb_expect(ADDR_CODE_SPLIT, 32'h15, "CODE_SPLIT in test mode");
    apb_expect(ADDR_STAT_EDGES, 32'd3, "STAT_EDGES in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    pclk_run = 1'b1;
    apb_expect(ADDR_CODE_SPLIT, 32'h15, "CODE_SPLIT after test mode");
  endtask

  // rst_n alone in mid-traffic, then the case again from the first cycle
  task automatic test_reset_core();
    logic [31:0] rdata;
    apb_outcome_t outcome;
    int cut_at;
    load_case(case_name);
    reset_both();
    program_config();
    received.delete();
    collect = 1'b1;
    edge_abort = 1'b0;
    cut_at = edge_count / 2;
    fork
      drive_edges(1'b0, 1'b0);
    join_none
    wait (edges_accepted >= cut_at || edges_done);
    $display("%0t: rst_n during a write of PEAK_THRESHOLD, after %0d edges, %0d markers",
             $realtime, edges_accepted, received.size());
    apb_lock.get(1);
    fork
      apb_cycle(1'b1, ADDR_PEAK_THRESHOLD, 32'h5A, rdata, outcome);
      begin
        @(posedge pclk);
        #(PCLK_PERIOD * 1.5);
        assert_core_reset();
        edge_abort = 1'b1;
      end
    join
    apb_lock.put(1);
    if (outcome != APB_ERROR)
      fail($sformatf("the write cut by rst_n ended %s", outcome_name(outcome)));
    wait (edges_done);
    collect = 1'b0;

    $display("%0t: access while rst_n is low", $realtime);
    apb_transfer(1'b0, ADDR_ID, '0, rdata, outcome);
    if (outcome != APB_ERROR)
      fail($sformatf("a read during rst_n ended %s", outcome_name(outcome)));
    apb_transfer(1'b1, ADDR_CTRL, 32'h1, rdata, outcome);
    if (outcome != APB_ERROR)
      fail($sformatf("a flush during rst_n ended %s", outcome_name(outcome)));
    #(RST_MIN_NS);

    // Offer the first edge and the first access in the first cycle after release
    received.delete();
    edge_abort = 1'b0;
    release_core_reset();
    collect = 1'b1;
    $display("%0t: rst_n released, the case again", $realtime);
    fork
      drive_edges(1'b0, 1'b1);
      begin
        apb_expect(ADDR_ID, ID_VALUE, "first access after rst_n");
        program_config();
      end
    join
    if (first_accept_cycle != first_ready_cycle)
      fail($sformatf("the first edge was accepted at cycle %0d, edge_ready first rose at %0d",
                     first_accept_cycle, first_ready_cycle));
    drain();
    compare_markers();
    compare_stats();
    check_end_status();
  endtask

  // presetn alone in mid-traffic: the core keeps its registers and runs on
  task automatic test_reset_apb();
    logic [31:0] rdata;
    apb_outcome_t outcome;
    int accepted_before;
    load_case(case_name);
    reset_both();
    program_config();
    received.delete();
    collect = 1'b1;
    fork
      drive_edges(1'b0, 1'b0);
    join_none

    for (int pulse = 0; pulse < 4; pulse++) begin
      wait (edges_accepted >= (pulse + 1) * edge_count / 6 || edges_done);
      $display("%0t: presetn pulse %0d after %0d edges", $realtime, pulse, edges_accepted);
      accepted_before = edges_accepted;
      apb_lock.get(1);
      fork
        if (pulse == 0)
          apb_cycle(1'b0, ADDR_ID, '0, rdata, outcome);
        else if (pulse == 1)
          apb_cycle(1'b1, ADDR_DIST_TOL, config_words[2], rdata, outcome);
        else if (pulse == 2)
          apb_cycle(1'b0, ADDR_STAT_EDGES, '0, rdata, outcome);
        begin
          @(posedge pclk);
          #(PCLK_PERIOD * (1.25 + pulse * 1.5));
          apb_abandon = 1'b1;
          pulse_apb_reset(pulse == 3 ? 20 * PCLK_PERIOD : PRESET_MIN_NS);
          apb_abandon = 1'b0;
        end
      join
      apb_lock.put(1);
      if (pulse == 3 && edges_accepted == accepted_before && !edges_done)
        fail("no edge was accepted during a presetn pulse of 20 pclk cycles");

      // First access after the pulse
      apb_expect(ADDR_PEAK_THRESHOLD, config_words[1] & CONFIG_MASK[0], "first access after presetn");
      for (int index = 1; index < 5; index++)
        apb_expect(CONFIG_ADDR[index], config_words[index + 1] & CONFIG_MASK[index],
                   {CONFIG_NAME[index], " kept through presetn"});
    end
    wait (edges_done);
    drain();
    compare_markers();
    compare_stats();
    check_end_status();
  endtask

  // Offer one edge from the first cycle after rst_n rises and check that it lands
  task automatic first_cycle_edge(input string what);
    edge_count = 1;
    edge_words[1] = {16'd0, 1'b1, 12'd0, 12'd100, 12'd2000, 11'd1000};
    drive_edges(1'b0, 1'b1);
    if (first_accept_cycle != first_ready_cycle)
      fail($sformatf("%s: the edge was accepted at cycle %0d, edge_ready first rose at %0d", what,
                     first_accept_cycle, first_ready_cycle));
  endtask

  // Resets at their minimum lengths from a random start state
  task automatic test_reset_min();
    logic [31:0] rdata;
    apb_outcome_t outcome;

    // Together from the random start, presetn released first. The resets
    // fall before the first clock edge, so no register is clocked unreset.
    #1.0;
    $display("%0t: rst_n and presetn together, released at their minimum lengths", $realtime);
    fork
      pulse_core_reset(RST_MIN_NS);
      pulse_apb_reset(PRESET_MIN_NS);
    join_none
    #(PRESET_MIN_NS);
    apb_transfer(1'b1, ADDR_PEAK_THRESHOLD, 32'h77, rdata, outcome);
    $display("%0t: write during rst_n after presetn ended %s", $realtime, outcome_name(outcome));
    wait (rst_n === 1'b1);
    apb_read(ADDR_PEAK_THRESHOLD, rdata, "after the first resets");
    if (!(outcome == APB_OKAY && rdata == 32'h77) && !(outcome == APB_ERROR && rdata == 32'd24))
      fail($sformatf("the write that met rst_n ended %s and left PEAK_THRESHOLD at %0d",
                     outcome_name(outcome), rdata));
    wait_ready();
    apb_write(ADDR_PEAK_THRESHOLD, 32'd24, "restore");
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after the first resets");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after the first resets");
    for (int index = 0; index < 5; index++)
      apb_expect(CONFIG_ADDR[index], CONFIG_RESET[index], {CONFIG_NAME[index], " after the first resets"});
    for (int index = 0; index < 6; index++)
      apb_expect(STAT_ADDR[index], 32'h0, {STAT_NAME[index], " after the first resets"});

    // Together, released in the same instant
    $display("%0t: rst_n and presetn released together", $realtime);
    assert_core_reset();
    #(RST_MIN_NS - PRESET_MIN_NS);
    assert_apb_reset();
    #(PRESET_MIN_NS - 0.001);
    fork
      begin
        release_core_reset();
        presetn = 1'b1;
        first_cycle_edge("resets released together");
      end
      apb_expect(ADDR_ID, ID_VALUE, "first access after both resets");
    join
    apb_expect(ADDR_STAT_EDGES, 32'd1, "STAT_EDGES after the first-cycle edge");

    // rst_n alone
    $display("%0t: rst_n alone at its minimum length", $realtime);
    apb_write(ADDR_DIST_TOL, 32'h7, "DIST_TOL before rst_n");
    pulse_core_reset(RST_MIN_NS);
    fork
      first_cycle_edge("rst_n alone");
      apb_expect(ADDR_DIST_TOL, 32'd3, "first access after rst_n");
    join
    apb_expect(ADDR_STAT_EDGES, 32'd1, "STAT_EDGES after rst_n and one edge");

    // presetn alone
    $display("%0t: presetn alone at its minimum length", $realtime);
    apb_write(ADDR_DIST_TOL, 32'h7, "DIST_TOL before presetn");
    pulse_apb_reset(PRESET_MIN_NS);
    apb_expect(ADDR_DIST_TOL, 32'h7, "first access after presetn");
    apb_expect(ADDR_STAT_EDGES, 32'd1, "STAT_EDGES kept through presetn");

    // A whole case after a reset at minimum length
    load_case(case_name);
    $display("%0t: case %s after rst_n at its minimum length", $realtime, case_name);
    pulse_core_reset(RST_MIN_NS);
    repeat (10) @(posedge pclk);
    program_config();
    received.delete();
    collect = 1'b1;
    drive_edges(1'b0, 1'b0);
    drain();
    compare_markers();
    compare_stats();
    check_end_status();
  endtask

  // rst_n, then presetn, asserted at every point of a transfer
  task automatic test_reset_phases();
    logic [31:0] rdata;
    logic [31:0] value;
    apb_outcome_t outcome;
    realtime length;
    realtime start;
    int steps;
    int kind;
    int ended [3] = '{0, 0, 0};
    reset_both();
    wait_ready();

    // Time one undisturbed write
    apb_write(ADDR_DIST_TOL, 32'h3, "timing write");
    length = apb_end_time - apb_start_time;
    steps = int'((length + 10 * PCLK_PERIOD) / (PCLK_PERIOD / 4.0));
    $display("%0t: an access takes %0.1f ns; sweeping rst_n over %0d steps of %0.1f ns", $realtime,
             length, steps, PCLK_PERIOD / 4.0);

    for (int step = 0; step < 3 * steps; step++) begin
      realtime offset;
      kind = step % 3;
      offset = (step / 3) * PCLK_PERIOD / 4.0 - 2.0 * PCLK_PERIOD + 0.37;
      @(posedge pclk);
      start = $realtime;
      fork
        begin
          if (kind == 0)
            apb_transfer(1'b1, ADDR_PEAK_THRESHOLD, 32'h5A, rdata, outcome);
          else if (kind == 1)
            apb_transfer(1'b1, ADDR_CTRL, 32'h1, rdata, outcome);
          else
            apb_transfer(1'b0, ADDR_ID, '0, rdata, outcome);
        end
        begin
          #(offset + 2.0 * PCLK_PERIOD);
          pulse_core_reset(RST_MIN_NS);
        end
      join

      // The access that met the reset
      ended[outcome]++;
      if (apb_low_edges > RESET_GRACE_EDGES && outcome != APB_ERROR)
        fail($sformatf("sweep step %0d: rst_n low at %0d edges of the access, which ended %s", step,
                       apb_low_edges, outcome_name(outcome)));
      if (outcome == APB_ERROR && (core_assert_time > apb_end_time || core_release_time < apb_start_time))
        fail($sformatf("sweep step %0d: PSLVERR on an access that did not meet rst_n", step));
      if (kind == 2 && outcome == APB_OKAY && rdata !== ID_VALUE)
        fail($sformatf("sweep step %0d: ID read 0x%08h", step, rdata));

      // First access after the reset, then no trace of the one that met it
      apb_expect(ADDR_PEAK_THRESHOLD, 32'd24, $sformatf("sweep step %0d, first access after rst_n", step));
      apb_expect(ADDR_STATUS, 32'h0, $sformatf("sweep step %0d, STATUS after rst_n", step), 32'h5);
      apb_write(ADDR_CODE_SPLIT, step & 32'h1F, $sformatf("sweep step %0d", step));
      apb_expect(ADDR_CODE_SPLIT, step & 32'h1F, $sformatf("sweep step %0d", step));
      if (errors > 20)
        break;
    end

    $display("%0t: the accesses that met rst_n ended %0d times OKAY and %0d times PSLVERR", $realtime,
             ended[APB_OKAY], ended[APB_ERROR]);
    ended = '{0, 0, 0};
    $display("%0t: sweeping presetn over %0d steps", $realtime, steps);
    for (int step = 0; step < steps; step++) begin
      realtime offset;
      value = 32'h1 + (step % 14);
      offset = step * PCLK_PERIOD / 4.0 - 2.0 * PCLK_PERIOD + 0.37;
      apb_write(ADDR_DIST_TOL, 32'h0, "before the presetn step");
      @(posedge pclk);
      fork
        apb_transfer(1'b1, ADDR_DIST_TOL, value, rdata, outcome);
        begin
          #(offset + 2.0 * PCLK_PERIOD);
          apb_abandon = 1'b1;
          pulse_apb_reset(PRESET_MIN_NS);
          apb_abandon = 1'b0;
        end
      join
      apb_read(ADDR_DIST_TOL, rdata, $sformatf("presetn step %0d, first access", step));
      if (rdata !== 32'h0 && rdata !== value)
        fail($sformatf("presetn step %0d: DIST_TOL is %0d, neither 0 nor the written %0d", step, rdata,
                       value));
      if (outcome == APB_OKAY && rdata !== value)
        fail($sformatf("presetn step %0d: a write that completed was lost", step));
      apb_write(ADDR_DIST_TOL, 32'hF, $sformatf("presetn step %0d", step));
      apb_expect(ADDR_DIST_TOL, 32'hF, $sformatf("presetn step %0d", step));
      ended[outcome]++;
      if (errors > 20)
        break;
    end
    $display("%0t: the writes that met presetn ended %0d times OKAY and %0d times abandoned", $realtime,
             ended[APB_OKAY], ended[APB_ABANDONED]);
  endtask

  // Run
  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    backpressure = $test$plusargs("backpressure");
    hold_marks = $test$plusargs("hold_marks");
    watchdog_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("poulton_rml_tb: test %s, case %s, backpressure %0d, hold %0d, clk %0.3f ns", test_name,
             case_name, backpressure, hold_marks, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        finish();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "case": begin
        string names [$];
        split_list(case_name, names);
        foreach (names[index])
          run_case(names[index], 1'b0);
        if (hold_marks && !hold_stalled)
          fail("no edge waited at edge_ready while the first record was held");
      end
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "reset_phases": test_reset_phases();
      default: fail({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule
