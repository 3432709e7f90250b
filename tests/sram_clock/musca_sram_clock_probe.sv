`timescale 1ns/1ps
// Per clk cycle, each SRAM macro's chip enable and the pulses at its clock pin, one line a cycle.
module musca_sram_clock_probe #(
  parameter int MACROS = 1
) (
  input logic              clk,
  input logic [MACROS-1:0] macro_clk,
  input logic [MACROS-1:0] macro_ce
);

  int log_file = 0;
  realtime edge_time = 0.0;
  logic [MACROS-1:0] ce_at_edge = '0;
  int pulses [MACROS] = '{default: 0};
  int unknown [MACROS] = '{default: 0};

  initial begin
    string path;
    if (!$value$plusargs("sram_clock_log=%s", path)) path = "sram_clock.txt";
    log_file = $fopen(path, "w");
    if (log_file == 0) $fatal(1, "cannot write %s", path);
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    ce_at_edge = macro_ce;
  end

  // A pulse is a change from 0 to 1 at the macro's own pin. A change into or out of X or Z is
  // counted apart, so that an unknown clock is never taken for a clean one.
  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    logic previous = 1'bx;
    always @(macro_clk[i]) begin
      if (previous === 1'b0 && macro_clk[i] === 1'b1) pulses[i]++;
      else if ($isunknown(previous) || $isunknown(macro_clk[i])) unknown[i]++;
      previous = macro_clk[i];
    end
  end

  // Logged at the falling edge, after every pulse that the rising edge sent through the tree.
  always @(negedge clk) begin
    string line;
    line = $sformatf("%0.3f", edge_time);
    for (int i = 0; i < MACROS; i++) begin
      line = {line, $sformatf(" %s/%0d/%0d", ce_text(ce_at_edge[i]), pulses[i], unknown[i])};
      pulses[i] = 0;
      unknown[i] = 0;
    end
    $fdisplay(log_file, "%s", line);
  end

  final if (log_file != 0) $fclose(log_file);

  function automatic string ce_text(logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x";
  endfunction

endmodule
