// Retire unit with free outputs

// Its outputs are left undriven and become free inputs of the proof, so the
// proof holds for any behaviour of the retire unit.
module rml_retire (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       part_id,
  input  logic [7:0]       cfg_threshold,
  input  logic             win_req,
  input  logic [9:0]       win_row,
  input  logic             win_flush,
  output logic             win_ack,
  input  logic             mark_valid,
  input  logic [3:0]       mark_group,
  input  logic [31:0]      mark_rows_lo,
  input  logic [31:0]      mark_rows_hi,
  input  logic [3:0]       old_pending,
  output logic [3:0]       retire_busy,
  output logic             retire_idle,
  output logic [3:0]       op_valid,
  output logic [3:0][7:0]  op_addr,
  output logic [3:0][3:0]  op_mask,
  input  logic [3:0]       op_ready,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][7:0]  rd_addr,
  input  logic [3:0][31:0] rd_word,
  input  logic [31:0]      guard_lo,
  input  logic [31:0]      guard_hi,
  output logic             cand_push,
  output logic             cand_eof,
  output logic [27:0]      cand_word,
  input  logic             cand_full
);
endmodule
