// Accumulator bank access count

module bank_access_count (
  input logic        clk,
  input logic        rst_n,
  input logic        clear_done,
  input logic        pop,
  input logic [7:0]  head_addr,
  input logic        s2_valid,
  input logic        s2_report,
  input logic        s2_take_read,
  input logic [7:0]  s2_addr,
  input logic        s3_valid,
  input logic [7:0]  s3_addr,
  input logic [31:0] s3_word
);

  longint cycles = 0;
  longint reset_cycles = 0;
  longint reads = 0;
  longint reads_used = 0;
  longint reads_forwarded = 0;
  longint writes = 0;
  longint writes_overwritten = 0;
  longint writes_unchanged = 0;
  longint retire_writes = 0;
  longint retire_unchanged = 0;
  longint sweep_writes = 0;
  longint sweeps = 0;
  longint idle = 0;
  longint read_only = 0;
  longint write_only = 0;
  longint both = 0;
  longint exposed = 0;
  longint exposure_reads = 0;

  // tag each operation as a read or a sweep step on its way to port B
  logic sweep1 = 1'b0;
  logic sweep2 = 1'b0;
  logic sweep3 = 1'b0;
  logic read1 = 1'b0;
  logic read2 = 1'b0;
  logic retire3 = 1'b0;
  logic done_before = 1'b0;

  // a read at the edge of an overwritten write, or at the edge after it, to the same word
  logic       overwrite_before = 1'b0;
  logic [7:0] overwrite_addr;
  logic       overwrite_now;
  logic       exposed1 = 1'b0;
  logic       exposed2 = 1'b0;

  // the write of the cycle before, kept here since the bank keeps no copy
  logic       last_write_valid = 1'b0;
  logic [7:0] last_write_addr;

  assign overwrite_now = s3_valid && !sweep3 && s2_valid && s2_addr == s3_addr;

  logic [31:0]  shadow [256];
  logic [255:0] known = '0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      sweep1 <= 1'b0;
      sweep2 <= 1'b0;
      sweep3 <= 1'b0;
      read1 <= 1'b0;
      read2 <= 1'b0;
      retire3 <= 1'b0;
      done_before <= 1'b0;
      overwrite_before <= 1'b0;
      exposed1 <= 1'b0;
      exposed2 <= 1'b0;
      last_write_valid <= 1'b0;
    end else begin
      sweep1 <= !clear_done;
      sweep2 <= sweep1;
      sweep3 <= sweep2;
      read1 <= pop;
      read2 <= read1;
      retire3 <= s2_valid && s2_report;
      done_before <= clear_done;
      overwrite_before <= overwrite_now;
      overwrite_addr <= s3_addr;
      exposed1 <= pop && ((overwrite_now && head_addr == s3_addr) ||
                          (overwrite_before && head_addr == overwrite_addr));
      exposed2 <= exposed1;
      last_write_valid <= s3_valid;
      last_write_addr <= s3_addr;
      if (clear_done && !done_before) begin
        sweeps <= sweeps + 1;
      end

      // port activity of this cycle
      if (pop) begin
        reads <= reads + 1;
      end
      if (!pop && !s3_valid) begin
        idle <= idle + 1;
      end
      if (pop && !s3_valid) begin
        read_only <= read_only + 1;
      end
      if (!pop && s3_valid) begin
        write_only <= write_only + 1;
      end
      if (pop && s3_valid) begin
        both <= both + 1;
      end

      // read word taken at the select stage, or a newer copy forwarded
      if (s2_valid && read2) begin
        if (exposed2) begin
          exposure_reads <= exposure_reads + 1;
        end
        if (s2_take_read) begin
          reads_used <= reads_used + 1;
          if (exposed2) begin
            exposed <= exposed + 1;
          end
        end else begin
          reads_forwarded <= reads_forwarded + 1;
        end
      end

      // writes, with those that the next operation overwrites or that change nothing
      if (s3_valid && sweep3) begin
        sweep_writes <= sweep_writes + 1;
      end else if (s3_valid) begin
        writes <= writes + 1;
        if (retire3) begin
          retire_writes <= retire_writes + 1;
        end
        if (overwrite_now) begin
          writes_overwritten <= writes_overwritten + 1;
        end else if (known[s3_addr] && shadow[s3_addr] == s3_word && !(last_write_valid && last_write_addr == s3_addr)) begin
          writes_unchanged <= writes_unchanged + 1;
          if (retire3) begin
            retire_unchanged <= retire_unchanged + 1;
          end
        end
      end
      if (s3_valid) begin
        shadow[s3_addr] <= s3_word;
        known[s3_addr] <= 1'b1;
      end
    end
  end

  final begin
    $display("POWER_COUNT bank %m cycles=%0d reset=%0d reads=%0d used=%0d forwarded=%0d writes=%0d overwritten=%0d unchanged=%0d retire_writes=%0d retire_unchanged=%0d sweep_writes=%0d sweeps=%0d idle=%0d read_only=%0d write_only=%0d both=%0d exposure_reads=%0d exposed=%0d",
             cycles, reset_cycles, reads, reads_used, reads_forwarded, writes, writes_overwritten,
             writes_unchanged, retire_writes, retire_unchanged, sweep_writes, sweeps, idle, read_only, write_only, both, exposure_reads, exposed);
  end

endmodule

bind rml_bank bank_access_count u_access_count (
  .clk          (clk),
  .rst_n        (rst_n),
  .clear_done   (clear_done),
  .pop          (pop),
  .head_addr    (head_addr),
  .s2_valid     (s2_valid),
  .s2_report    (s2_report),
  .s2_take_read (s2_take_read),
  .s2_addr      (s2_addr),
  .s3_valid     (s3_valid),
  .s3_addr      (s3_addr),
  .s3_word      (s3_word)
);
