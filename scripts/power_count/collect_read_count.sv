// Edge store reads used by the collector

module collect_read_count #(
  parameter int SLOTS = 1
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   pop,
  input logic [SLOTS-1:0]       rd_valid,
  input logic [SLOTS-1:0]       data_valid,
  input logic [SLOTS-1:0][63:0] data_word,
  input logic [SLOTS-1:0][1:0]  half_ok,
  input logic [27:0]            active_candidate
);

  // A supporting record lies within 66 pixels of the centre (rml_collect_lane).
  localparam int REACH = 66;

  longint scans = 0;
  longint issued = 0;
  longint returned = 0;
  longint in_range = 0;
  longint in_band = 0;
  longint records_in_range = 0;
  longint records_in_band = 0;

  int center_y;
  int record_y;
  bit range_hit;
  bit band_hit;

  assign center_y = {active_candidate[18:9], 2'b10};

  always @(posedge clk) begin
    if (rst_n) begin
      if (pop) begin
        scans <= scans + 1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rd_valid[slot]) begin
          issued <= issued + 1;
        end
      end
    end
  end

  // words returned, with the records of the range and of the centre's rows
  always @(posedge clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (data_valid[slot]) begin
          range_hit = 1'b0;
          band_hit = 1'b0;
          for (int half = 0; half < 2; half++) begin
            record_y = int'(data_word[slot][32*half+11 +: 12]);
            if (half_ok[slot][half]) begin
              range_hit = 1'b1;
              records_in_range++;
              if (record_y >= center_y - REACH && record_y <= center_y + REACH) begin
                band_hit = 1'b1;
                records_in_band++;
              end
            end
          end
          returned++;
          in_range += longint'(range_hit);
          in_band += longint'(band_hit);
        end
      end
    end
  end

  final begin
    $display("POWER_COUNT collect %m scans=%0d issued=%0d returned=%0d in_range=%0d in_band=%0d records_in_range=%0d records_in_band=%0d",
             scans, issued, returned, in_range, in_band, records_in_range, records_in_band);
  end

endmodule

bind rml_collect collect_read_count #(
  .SLOTS (SLOTS)
) u_read_count (
  .clk              (clk),
  .rst_n            (rst_n),
  .pop              (pop),
  .rd_valid         (rd_valid),
  .data_valid       (data_valid),
  .data_word        (data_word),
  .half_ok          (half_ok_delay[2]),
  .active_candidate (active_candidate)
);
