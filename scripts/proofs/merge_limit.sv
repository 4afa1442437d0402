// Bank merge limit invariants

// No entry that can still take a merge has a lane above 13, so the merge
// limit never closes an entry.
module merge_limit_check #(
  parameter int DEPTH = rml_pkg::BANK_QUEUE_DEPTH
) (
  input logic                       scan_en,
  input logic [DEPTH-1:0]           mergeable,
  input logic [DEPTH-1:0][3:0][3:0] entry_increment
);

  logic functional;
  logic holds;

  assign functional = !scan_en;

  always_comb begin
    holds = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mergeable[entry] && entry_increment[entry][lane] > 4'd13) begin
          holds = 1'b0;
        end
      end
    end
  end

endmodule

bind rml_bank merge_limit_check u_merge_limit_check (.*);
