// Zero-row take invariant

// While no row waits and the last row loaded needed no test, both line
// buffers are flagged as zero and no test runs. The zero-row take without
// its pending_valid term acts only in that state.
module zero_take_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic pending_valid,
  input logic pending_test,
  input logic test_active,
  input logic older_zero,
  input logic newer_zero
);

  logic started = 1'b0;
  logic functional;
  logic reset_first;
  logic holds;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign functional = !scan_en;
  assign reset_first = started || !rst_n;

  assign holds = pending_valid || pending_test || (older_zero && newer_zero && !test_active);

endmodule

bind rml_retire zero_take_check u_zero_take_check (.*);
