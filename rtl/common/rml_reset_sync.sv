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

  // Bypass with a kept mux cell. A mux built of gates can pulse when its
  // select and an input change together, which would glitch every clear.
  sg13g2_mux2_1 u_bypass (
    .A0 (release_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
