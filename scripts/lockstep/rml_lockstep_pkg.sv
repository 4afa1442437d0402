// Lockstep trace
`timescale 1ns/1ps
package rml_lockstep_pkg;

  int     file = 0;
  bit     tracing = 1'b0;
  longint cycle = 0;
  string  lines [$];

  // Open the trace named by +lockstep_trace, once for the whole bench
  function automatic void open();
    string path;
    if (file != 0)
      return;
    if (!$value$plusargs("lockstep_trace=%s", path)) begin
      $display("LOCKSTEP no +lockstep_trace given");
      $fatal(1, "no trace file");
    end
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", path);
  endfunction

  // Note one line of the current cycle
  function automatic void note(input string scope, input string text);
    if (tracing)
      lines.push_back($sformatf("%0d %s %s", cycle, scope, text));
  endfunction

  // Write the cycle's lines in a fixed order, since the samplers run in any order
  function automatic void flush();
    if (!tracing)
      return;
    lines.sort();
    foreach (lines[index])
      $fdisplay(file, "%s", lines[index]);
    lines.delete();
    cycle++;
  endfunction

  function automatic void close();
    if (file == 0)
      return;
    flush();
    $fdisplay(file, "end %0d", cycle);
    $fclose(file);
    file = 0;
  endfunction

endpackage
