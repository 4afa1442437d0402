// rml_retire directed testbench
`timescale 1ns/1ps
module rml_retire_tb;

  localparam int BANKS = 4;
  localparam int WORDS = 256;
  localparam int RETURN_CYCLES = 3;
  localparam int STEPS = 8;
  localparam logic [1:0] PART = 2'd1;
  localparam logic [7:0] THRESHOLD = 8'd5;
  localparam logic [7:0] PEAK_COUNT = 8'd10;

  // ports
  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b0;
  logic             win_req = 1'b0;
  logic [9:0]       win_row = '0;
  logic             win_flush = 1'b0;
  logic             win_ack;
  logic             mark_valid = 1'b0;
  logic [3:0]       mark_group = '0;
  logic [31:0]      mark_rows_lo = '0;
  logic [31:0]      mark_rows_hi = '0;
  logic [3:0]       old_pending = '0;
  logic [3:0]       retire_busy;
  logic             retire_idle;
  logic [3:0]       op_valid;
  logic [3:0][7:0]  op_addr;
  logic [3:0][3:0]  op_mask;
  logic [3:0]       op_ready = '1;
  logic [3:0]       rd_valid = '0;
  logic [3:0][7:0]  rd_addr = '0;
  logic [3:0][31:0] rd_word = '0;
  logic [31:0]      guard_lo = '0;
  logic [31:0]      guard_hi = '0;
  logic             cand_push;
  logic             cand_eof;
  logic [27:0]      cand_word;
  logic             cand_full = 1'b0;

  rml_retire dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .part_id       (PART),
    .cfg_threshold (THRESHOLD),
    .win_req       (win_req),
    .win_row       (win_row),
    .win_flush     (win_flush),
    .win_ack       (win_ack),
    .mark_valid    (mark_valid),
    .mark_group    (mark_group),
    .mark_rows_lo  (mark_rows_lo),
    .mark_rows_hi  (mark_rows_hi),
    .old_pending   (old_pending),
    .retire_busy   (retire_busy),
    .retire_idle   (retire_idle),
    .op_valid      (op_valid),
    .op_addr       (op_addr),
    .op_mask       (op_mask),
    .op_ready      (op_ready),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_word       (rd_word),
    .guard_lo      (guard_lo),
    .guard_hi      (guard_hi),
    .cand_push     (cand_push),
    .cand_eof      (cand_eof),
    .cand_word     (cand_word),
    .cand_full     (cand_full)
  );

  string test_name = "";
  real   period_ns = 8.474;
  real   drive_ns = 8.474 / 8.0;
  int    errors = 0;

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    drive_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(drive_ns);
    end
  endtask

  // Bank contents by the specification's word map
  logic [31:0] memory [BANKS][WORDS];

  function automatic int bank_of(input int row, input int column);
    int tile_column;
    int tile_row;
    tile_column = column >> 1;
    tile_row = (row % 32) >> 1;
    return (tile_column + 2 * tile_row) % 4;
  endfunction

  function automatic int address_of(input int row, input int column);
    return (((row % 32) >> 1) << 4) | ((column >> 1) >> 2);
  endfunction

  function automatic int lane_of(input int row, input int column);
    return 2 * (row % 2) + (column % 2);
  endfunction

  function automatic void set_count(input int row, input int column, input logic [7:0] count);
    memory[bank_of(row, column)][address_of(row, column)][8 * lane_of(row, column) +: 8] = count;
  endfunction

  // Answer retire operations as a bank does: the word before the clear,
  // returned a fixed number of cycles after the operation is taken
  typedef struct {
    longint      due;
    logic [7:0]  address;
    logic [31:0] word;
  } return_t;

  return_t returns [BANKS][$];
  int      operations = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int b = 0; b < BANKS; b++) begin
        if (op_valid[b] === 1'b1 && op_ready[b] === 1'b1) begin
          return_t entry;
          entry.due = cycle + RETURN_CYCLES;
          entry.address = op_addr[b];
          entry.word = memory[b][op_addr[b]];
          returns[b].push_back(entry);
          for (int lane = 0; lane < 4; lane++)
            if (op_mask[b][lane])
              memory[b][op_addr[b]][8 * lane +: 8] = 8'd0;
          operations++;
        end
      end
    end
  end

  always @(posedge clk) begin
    #(drive_ns);
    for (int b = 0; b < BANKS; b++) begin
      if (returns[b].size() != 0 && returns[b][0].due == cycle) begin
        return_t entry;
        entry = returns[b].pop_front();
        rd_valid[b] = 1'b1;
        rd_addr[b] = entry.address;
        rd_word[b] = entry.word;
      end else begin
        rd_valid[b] = 1'b0;
        rd_addr[b] = '0;
        rd_word[b] = '0;
      end
    end
  end

  // Take every candidate-link message with its cycle
  typedef struct {
    longint      when;
    bit          eof;
    logic [27:0] word;
  } message_t;

  message_t messages [$];

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(cand_push) || $isunknown(win_ack) || $isunknown(op_valid) || $isunknown(retire_idle))
        fail("a control output is unknown");
      if (cand_push === 1'b1) begin
        message_t message;
        message.when = cycle;
        message.eof = cand_eof;
        message.word = cand_word;
        messages.push_back(message);
      end
    end
  end

  // Reset the unit and clear the banks
  task automatic start();
    for (int b = 0; b < BANKS; b++)
      for (int word = 0; word < WORDS; word++)
        memory[b][word] = '0;
    #1.0;
    rst_n = 1'b0;
    #(10 * period_ns + 0.3);
    rst_n = 1'b1;
    idle(4);
    $display("%0t: reset done", $realtime);
  endtask

  // Mark groups of one row, two adjacent groups a pulse
  task automatic mark_row(input int row, input logic [15:0] groups);
    for (int group = 0; group < 16; group += 2) begin
      if (groups[group +: 2] != 2'b00) begin
        mark_valid = 1'b1;
        mark_group = 4'(group);
        mark_rows_lo = groups[group] ? (32'd1 << (row % 32)) : '0;
        mark_rows_hi = groups[group + 1] ? (32'd1 << (row % 32)) : '0;
        idle(1);
      end
    end
    mark_valid = 1'b0;
    mark_group = '0;
    mark_rows_lo = '0;
    mark_rows_hi = '0;
  endtask

  // Hold a window request until it is acknowledged
  task automatic request(input int row, input bit flush, input int limit = 2000);
    int waited;
    win_req = 1'b1;
    win_row = 10'(row);
    win_flush = flush;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (win_ack !== 1'b1 && waited < limit);
    @(posedge clk);
    #(drive_ns);
    win_req = 1'b0;
    win_flush = 1'b0;
    if (waited >= limit)
      fail($sformatf("no win_ack within %0d cycles of a request for row %0d, flush %0b", limit, row, flush));
  endtask

  // Compare the messages of one frame with the expected candidates
  function automatic logic [27:0] candidate(input bit parity, input int row, input int column,
                                            input logic [7:0] count);
    logic [8:0] global_column;
    global_column = 9'({PART, 7'(column)});
    return {parity, count, 10'(row), global_column};
  endfunction

  task automatic check_frame(input string what, input logic [27:0] expected [$], input bit parity,
                             input bit back_to_back);
    int index;
    index = 0;
    foreach (messages[m]) begin
      if (messages[m].eof) begin
        if (m != messages.size() - 1)
          fail($sformatf("%s: end-of-frame is message %0d of %0d", what, m + 1, messages.size()));
        if (messages[m].word !== {parity, 27'd0})
          fail($sformatf("%s: end-of-frame word %h, expected %h", what, messages[m].word, {parity, 27'd0}));
      end else begin
        if (index >= expected.size())
          fail($sformatf("%s: extra candidate %h", what, messages[m].word));
        else if (messages[m].word !== expected[index])
          fail($sformatf("%s: candidate %0d is %h, expected %h", what, index + 1, messages[m].word,
                         expected[index]));
        index++;
      end
    end
    if (index != expected.size())
      fail($sformatf("%s: %0d candidates, expected %0d", what, index, expected.size()));
    if (messages.size() == 0 || !messages[messages.size() - 1].eof)
      fail($sformatf("%s: no end-of-frame", what));

    // a row test takes 16 columns a cycle, so one candidate a step leaves every cycle
    if (back_to_back && index == expected.size() && index > 1) begin
      longint span;
      span = messages[index - 1].when - messages[0].when;
      if (span != longint'(index - 1))
        fail($sformatf("%s: %0d candidates of one row left over %0d cycles, expected %0d", what, index,
                       span + 1, index));
    end
    $display("%0t: %s: %0d candidates and the end-of-frame checked", $realtime, what, index);
    messages.delete();
  endtask

  // Tests
  task automatic test_step_peaks();
    bit parity;
    parity = 1'b0;
    for (int position = 0; position < 16; position++) begin
      logic [27:0] expected [$];
      logic [15:0] groups;
      int row;
      row = 5 + (position % 3);
      $display("%0t: one peak in every step of row %0d, at column %0d of each step", $realtime, row, position);

      // isolated counts, so each is a candidate by the peak rule
      groups = '0;
      for (int step = 0; step < STEPS; step++) begin
        int column;
        column = 16 * step + position;
        set_count(row, column, PEAK_COUNT);
        groups[column >> 3] = 1'b1;
        expected.push_back(candidate(parity, row, column, PEAK_COUNT));
      end

      // an edge one row lower opens the window, then the frame is flushed
      request(row + 1, 1'b0);
      mark_row(row, groups);
      request(row + 1, 1'b1);
      idle(4);
      check_frame($sformatf("column %0d of each step", position), expected, parity, 1'b1);
      parity = !parity;
    end
  endtask

  task automatic test_gap_rows();
    logic [27:0] expected [$];
    $display("%0t: peaks in rows 3 and 9 with unvoted rows between, retired by two edges and a flush",
             $realtime);
    set_count(3, 20, PEAK_COUNT);
    set_count(3, 100, PEAK_COUNT + 8'd1);
    set_count(9, 21, PEAK_COUNT + 8'd2);
    expected.push_back(candidate(1'b0, 3, 20, PEAK_COUNT));
    expected.push_back(candidate(1'b0, 3, 100, PEAK_COUNT + 8'd1));
    expected.push_back(candidate(1'b0, 9, 21, PEAK_COUNT + 8'd2));

    request(4, 1'b0);
    mark_row(3, 16'b0001_0000_0000_0100);
    request(10, 1'b0);
    mark_row(9, 16'b0000_0000_0000_0100);

    // row 40 retires rows up to 23, including both voted rows
    request(40, 1'b0);
    idle(60);
    request(40, 1'b1);
    idle(4);
    check_frame("rows 3 and 9", expected, 1'b0, 1'b0);
  endtask

  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    watchdog_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("rml_retire_tb: test %s, clk %0.3f ns", test_name, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        finish();
      end
    join_none

    start();
    case (test_name)
      "retire_step_peaks": test_step_peaks();
      "retire_gap_rows": test_gap_rows();
      default: fail({"unknown test ", test_name});
    endcase
    for (int b = 0; b < BANKS; b++)
      for (int word = 0; word < WORDS; word++)
        if (memory[b][word] !== '0)
          fail($sformatf("bank %0d word %02h still holds %h after retirement", b, word, memory[b][word]));
    $display("%0d retire operations answered", operations);
    finish();
  end

endmodule
