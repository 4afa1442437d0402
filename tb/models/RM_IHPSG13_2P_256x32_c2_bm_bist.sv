// Two-port 256x32 SRAM model
`timescale 1ns/1ps
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int WORDS = 256;

  logic [31:0] memory [WORDS];
  logic [31:0] known [WORDS];
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic [31:0] noise;
  logic        probe;
  bit          two_state;

  // BIST multiplexers
  wire        a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

  // Each port's last access. The two port blocks run in either order at one
  // edge, so each checks the other's access for a read and a write of one word.
  realtime a_time = -1.0;
  realtime b_time = -1.0;
  logic [7:0] a_last_addr;
  logic [7:0] b_last_addr;
  bit a_last_read;
  bit a_last_write;
  bit b_last_read;
  bit b_last_write;

  // Vote loop measurement, one queue of port A read times per word
  realtime read_times [WORDS][$];
  int unsigned epoch = 0;

  // Start with every word unwritten. A two-state simulator has no X, so
  // unknown bits are then read as noise, which the design must not use.
  initial begin
    probe = 1'bx;
    two_state = !$isunknown(probe);
    noise = 32'h1357_9BDF;
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = 'x;
      known[word] = '0;
    end
  end

  function automatic logic [31:0] unknown_word();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return two_state ? noise : 'x;
  endfunction

  function automatic logic [31:0] stored(input logic [7:0] address);
    logic [31:0] fill;
    fill = unknown_word();
    if ($isunknown(address))
      return fill;
    return (memory[address] & known[address]) | (fill & ~known[address]);
  endfunction

  function automatic void write_word(input logic [7:0] address, input logic [31:0] data,
                                     input logic [31:0] mask);
`ifdef VERILATOR
    logic [31:0] old_word;
    logic [31:0] old_known;
    if (!$isunknown(address)) begin
      old_word = memory[address];
      old_known = known[address];
    end else begin
      old_word = 'x;
      old_known = '0;
    end
    store_word(address, data, mask);
    retire_watch(address, old_word, old_known);
`else
    store_word(address, data, mask);
`endif
  endfunction

  function automatic void store_word(input logic [7:0] address, input logic [31:0] data,
                                     input logic [31:0] mask);
    if ($isunknown(address)) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] = 'x;
        known[word] = '0;
      end
      return;
    end
    if (two_state) begin
      memory[address] = (memory[address] & ~mask) | (data & mask);
      known[address] = known[address] | mask;
      return;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (mask[bit_index] === 1'b1) begin
        memory[address][bit_index] = data[bit_index];
        known[address][bit_index] = !$isunknown(data[bit_index]);
      end else if (mask[bit_index] !== 1'b0) begin
        memory[address][bit_index] = 1'bx;
        known[address][bit_index] = 1'b0;
      end
    end
  endfunction

`ifdef VERILATOR
  // Retire check (see rml_tb_pkg): runs for the banks of a partition, whose
  // paths hold g_bank[...]; the partition is the digit after u_vote, else 0.
  int          retire_part = -1;
  string       retire_where;
  bit [1:0]    retire_rows [WORDS];
  int unsigned retire_writes = 0;
  int unsigned retire_epoch = 0;

  function automatic int retire_partition(string path);
    int part;
    bit bank;
    part = 0;
    bank = 1'b0;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[")
        bank = 1'b1;
    if (!bank)
      return -1;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_vote" && path[i + 6] >= 8'h30 && path[i + 6] <= 8'h33)
        part = int'(path[i + 6]) - 48;
    return part;
  endfunction

  initial begin
    retire_where = $sformatf("%m");
    retire_part = retire_partition(retire_where);
    if (!rml_tb_pkg::retire_ready) begin
      rml_tb_pkg::retire_reset_counts();
      rml_tb_pkg::retire_ready = 1'b1;
    end
    for (int word = 0; word < WORDS; word++)
      retire_rows[word] = '0;
  end

  // row parities of a word whose two lanes are known and hold a count
  function automatic bit [1:0] counted_rows(input logic [7:0] address);
    bit [1:0] rows;
    for (int row = 0; row < 2; row++)
      rows[row] = (known[address][16*row +: 16] == 16'hffff) && (memory[address][16*row +: 16] != 16'h0);
    return rows;
  endfunction

  function automatic void retire_follow(input logic [7:0] address);
    bit [1:0] rows;
    rows = counted_rows(address);
    for (int row = 0; row < 2; row++)
      rml_tb_pkg::retire_count(retire_part, int'(address), row, retire_rows[address][row], rows[row],
                               $realtime);
    retire_rows[address] = rows;
  endfunction

  // After each write of a partition's bank
  function automatic void retire_watch(input logic [7:0] address, input logic [31:0] old_word,
                                       input logic [31:0] old_known);
    bit [1:0] empty;
    bit       saturated;
    if (retire_part < 0)
      return;
    rml_tb_pkg::retire_expire($realtime, 1'b0);
    if ($isunknown(address)) begin
      for (int word = 0; word < WORDS; word++)
        retire_follow(8'(word));
      return;
    end
    retire_follow(address);
    if (retire_epoch != rml_tb_pkg::reset_epoch) begin
      retire_epoch = rml_tb_pkg::reset_epoch;
      retire_writes = 0;
    end
    retire_writes++;
    // the clear sweep after each reset writes every word once
    if (retire_writes <= WORDS)
      return;
    if (old_known != '1 || known[address] != '1 || memory[address] !== old_word)
      return;
    saturated = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      saturated = saturated || (old_word[8*lane +: 8] == 8'hff);
    if (saturated)
      return;
    empty = {old_word[31:16] == 16'h0, old_word[15:0] == 16'h0};
    if (empty == 2'b00) begin
      rml_tb_pkg::retire_misses++;
      $error("retire check: %s wrote address %0d back unchanged at %0t with counts in both rows",
             retire_where, address, $realtime);
      return;
    end
    rml_tb_pkg::retire_unchanged(retire_part, int'(address), empty, $realtime, retire_where);
  endfunction

  final
    if (retire_part >= 0)
      rml_tb_pkg::retire_expire($realtime, 1'b1);
`endif

  function automatic void spoil_word(input logic [7:0] address);
    if (!$isunknown(address)) begin
      memory[address] = 'x;
      known[address] = '0;
`ifdef VERILATOR
      if (retire_part >= 0)
        retire_follow(address);
`endif
    end
  endfunction

  // Drop reads whose writes a core reset cut off
  function automatic void follow_resets();
    if (epoch != rml_tb_pkg::reset_epoch) begin
      epoch = rml_tb_pkg::reset_epoch;
      for (int word = 0; word < WORDS; word++)
        read_times[word].delete();
    end
  endfunction

  // Pair a write on port B with the oldest unanswered read of its word on
  // port A. The count is the number of clock periods from the edge at which
  // port A takes the read address to the edge at which port B takes the write.
  // The bench adds one cycle, in which the bank registers the address, to give
  // the count from the vote leaving its queue.
  function automatic void measure_loop(input logic [7:0] address);
    realtime read_time;
    int unsigned cycles;
    if ($isunknown(address) || read_times[address].size() == 0 || rml_tb_pkg::clock_period_ns == 0.0)
      return;
    read_time = read_times[address].pop_front();
    cycles = int'(($realtime - read_time) / rml_tb_pkg::clock_period_ns);
    rml_tb_pkg::vote_loop_writes++;
    if (cycles > rml_tb_pkg::vote_loop_pin_max)
      rml_tb_pkg::vote_loop_pin_max = cycles;
  endfunction

  // Port A
  always @(posedge a_clk) begin
    bit reads;
    bit writes;
    bit unknown_control;
    follow_resets();
    unknown_control = $isunknown(a_men) || (a_men === 1'b1 && $isunknown({a_wen, a_ren}));
    reads = a_men === 1'b1 && a_ren === 1'b1;
    writes = a_men === 1'b1 && a_wen === 1'b1;
    if (unknown_control) begin
      a_data <= 'x;
      if (a_men !== 1'b0 && a_wen !== 1'b0)
        spoil_word(a_addr);
    end else if (writes) begin
      if (reads)
        a_data <= (stored(a_addr) & ~a_bm) | (a_din & a_bm);
      write_word(a_addr, a_din, a_bm);
    end else if (reads) begin
      a_data <= stored(a_addr);
      if (!$isunknown(a_addr))
        read_times[a_addr].push_back($realtime);
    end
    if (b_time == $realtime && b_last_addr === a_addr) begin
      if (reads && b_last_write)
        a_data <= unknown_word();
      if (writes && b_last_read)
        b_data <= unknown_word();
      if (writes && b_last_write)
        spoil_word(a_addr);
    end
    a_time = $realtime;
    a_last_addr = a_addr;
    a_last_read = reads;
    a_last_write = writes;
  end

  // Port B
  always @(posedge b_clk) begin
    bit reads;
    bit writes;
    bit unknown_control;
    follow_resets();
    unknown_control = $isunknown(b_men) || (b_men === 1'b1 && $isunknown({b_wen, b_ren}));
    reads = b_men === 1'b1 && b_ren === 1'b1;
    writes = b_men === 1'b1 && b_wen === 1'b1;
    if (unknown_control) begin
      b_data <= 'x;
      if (b_men !== 1'b0 && b_wen !== 1'b0)
        spoil_word(b_addr);
    end else if (writes) begin
      if (reads)
        b_data <= (stored(b_addr) & ~b_bm) | (b_din & b_bm);
      write_word(b_addr, b_din, b_bm);
      measure_loop(b_addr);
    end else if (reads) begin
      b_data <= stored(b_addr);
    end
    if (a_time == $realtime && a_last_addr === b_addr) begin
      if (reads && a_last_write)
        b_data <= unknown_word();
      if (writes && a_last_read)
        a_data <= unknown_word();
      if (writes && a_last_write)
        spoil_word(b_addr);
    end
    b_time = $realtime;
    b_last_addr = b_addr;
    b_last_read = reads;
    b_last_write = writes;
  end

endmodule
