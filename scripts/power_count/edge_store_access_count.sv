// Edge store access count

module edge_store_access_count #(
  parameter int MACROS = 4
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [MACROS-1:0]           macro_enable,
  input logic [MACROS-1:0]           macro_write,
  input logic [MACROS-1:0]           macro_half,
  input logic [MACROS-1:0][8:0]      macro_addr
);

  longint cycles = 0;
  longint reset_cycles = 0;
  longint reads [MACROS];
  longint writes [MACROS];
  longint upper_writes [MACROS];
  longint pairs [MACROS];
  longint idle [MACROS];

  // last write of each macro, to find two halves written one after the other
  logic [MACROS-1:0]      last_lower;
  logic [MACROS-1:0][8:0] last_addr;

  initial begin
    for (int macro = 0; macro < MACROS; macro++) begin
      reads[macro] = 0;
      writes[macro] = 0;
      upper_writes[macro] = 0;
      pairs[macro] = 0;
      idle[macro] = 0;
    end
    last_lower = '0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!macro_enable[macro]) begin
        idle[macro] <= idle[macro] + 1;
      end else if (!macro_write[macro]) begin
        reads[macro] <= reads[macro] + 1;
      end else begin
        writes[macro] <= writes[macro] + 1;
        if (macro_half[macro]) begin
          upper_writes[macro] <= upper_writes[macro] + 1;
          if (last_lower[macro] && last_addr[macro] == macro_addr[macro]) begin
            pairs[macro] <= pairs[macro] + 1;
          end
        end
        last_lower[macro] <= !macro_half[macro];
        last_addr[macro] <= macro_addr[macro];
      end
    end
  end

  final begin
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("POWER_COUNT store %m.macro%0d cycles=%0d reset=%0d reads=%0d writes=%0d upper_writes=%0d pairs=%0d idle=%0d",
               macro, cycles, reset_cycles, reads[macro], writes[macro], upper_writes[macro], pairs[macro],
               idle[macro]);
    end
  end

endmodule

bind rml_edge_store edge_store_access_count u_access_count (
  .clk          (clk),
  .rst_n        (rst_n),
  .macro_enable (macro_enable),
  .macro_write  (macro_write),
  .macro_half   (macro_half),
  .macro_addr   (macro_addr)
);
