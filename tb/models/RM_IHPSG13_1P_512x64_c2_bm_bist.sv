// Single-port 512x64 SRAM model
`timescale 1ns/1ps
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WORDS = 512;

  logic [63:0] memory [WORDS];
  logic [63:0] known [WORDS];
  logic [63:0] data;
  logic [63:0] noise;
  logic        probe;
  bit          two_state;

  // BIST multiplexers
  wire        clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;

  assign A_DOUT = data;

  // Start with every word unwritten. A two-state simulator has no X, so
  // unknown bits are then read as noise, which the design must not use.
  initial begin
    probe = 1'bx;
    two_state = !$isunknown(probe);
    noise = 64'h0123_4567_89AB_CDEF;
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = 'x;
      known[word] = '0;
    end
  end

  function automatic logic [63:0] unknown_word();
    noise = {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    return two_state ? noise : 'x;
  endfunction

  function automatic logic [63:0] stored(input logic [8:0] address);
    logic [63:0] fill;
    fill = unknown_word();
    if ($isunknown(address))
      return fill;
    return (memory[address] & known[address]) | (fill & ~known[address]);
  endfunction

  // Read, write or both, with the bit mask
  always @(posedge clk) begin
    if ($isunknown(men) || (men === 1'b1 && $isunknown({wen, ren}))) begin
      data <= 'x;
      if (men !== 1'b0 && wen !== 1'b0 && !$isunknown(addr)) begin
        memory[addr] = 'x;
        known[addr] = '0;
      end
    end else if (men === 1'b1 && wen === 1'b1) begin
      if (ren === 1'b1)
        data <= (stored(addr) & ~bm) | (din & bm);
      if ($isunknown(addr)) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] = 'x;
          known[word] = '0;
        end
      end else if (two_state) begin
        memory[addr] = (memory[addr] & ~bm) | (din & bm);
        known[addr] = known[addr] | bm;
      end else begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (bm[bit_index] === 1'b1) begin
            memory[addr][bit_index] = din[bit_index];
            known[addr][bit_index] = !$isunknown(din[bit_index]);
          end else if (bm[bit_index] !== 1'b0) begin
            memory[addr][bit_index] = 1'bx;
            known[addr][bit_index] = 1'b0;
          end
        end
      end
    end else if (men === 1'b1 && ren === 1'b1) begin
      data <= stored(addr);
    end
  end

endmodule
