// Reset synchronizer

module rml_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic release_n;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // hand the raw reset to the scan tester
  assign rst_sync_n = test_mode ? rst_n : release_n;

endmodule
