// Marker output FIFO

module rml_mark_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        mark_valid,
  output logic [63:0] mark_data,
  input  logic        mark_ready,
  output logic        sent
);

  // The output register is the first of the four places, and three more
  // wait behind it.
  localparam int SPARE = 3;

  logic [63:0]      spare_data [SPARE];
  logic [SPARE-1:0] spare_clk;
  logic [1:0]       spare_write;
  logic [1:0]       spare_read;
  logic [1:0]       spare_count;
  logic             take;
  logic             output_free;
  logic             from_spare;
  logic             to_output;
  logic             to_spare;
  logic             spare_pop;
  logic             output_clk;
  logic [63:0]      spare_head;

  assign take = mark_valid & mark_ready;
  assign output_free = ~mark_valid | take;
  assign in_ready = spare_count != 2'(SPARE);
  assign from_spare = output_free & (spare_count != 2'd0);
  assign to_output = output_free & (spare_count == 2'd0) & in_valid;
  assign to_spare = in_valid & in_ready & ~to_output;
  assign spare_pop = from_spare;

  // spare places
  for (genvar index = 0; index < SPARE; index++) begin : g_spare
    localparam logic [1:0] INDEX = index;
    logic [63:0] data_q;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_spare & (spare_write == INDEX)),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[index])
    );

    always_ff @(posedge spare_clk[index]) begin
      data_q <= in_data;
    end

    assign spare_data[index] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_write <= 2'd0;
      spare_read <= 2'd0;
      spare_count <= 2'd0;
    end else begin
      if (to_spare) begin
        spare_write <= (spare_write == 2'(SPARE - 1)) ? 2'd0 : spare_write + 2'd1;
      end
      if (spare_pop) begin
        spare_read <= (spare_read == 2'(SPARE - 1)) ? 2'd0 : spare_read + 2'd1;
      end
      spare_count <= spare_count + {1'b0, to_spare} - {1'b0, spare_pop};
    end
  end

  // oldest spare place
  always_comb begin
    case (spare_read)
      2'd1: begin
        spare_head = spare_data[1];
      end
      2'd2: begin
        spare_head = spare_data[2];
      end
      default: begin
        spare_head = spare_data[0];
      end
    endcase
  end

  // output register
  rml_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (from_spare | to_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mark_data <= from_spare ? spare_head : in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      mark_valid <= ~output_free | from_spare | to_output;
      sent <= take;
    end
  end

endmodule
