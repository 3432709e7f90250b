// Edge probe beside the top-level testbench: prints, by clk edge number, the
// events that the report timing figures are taken from. It drives nothing.
module musca_report_timing_probe;
  longint edge_count = 0;
  logic [3:0] selector_state = '0;

  always @(posedge musca_tb.clk) begin
    edge_count <= edge_count + 1;
    selector_state <= musca_tb.dut.u_selector.state;
    if (musca_tb.dut.rst_n) begin
      if (musca_tb.dut.est_valid && musca_tb.dut.est_ready && musca_tb.dut.est_last)
        $display("EDGE %0d est_last", edge_count);
      if (musca_tb.dut.u_sequencer.take_shadow)
        $display("EDGE %0d first_pass_word", edge_count);
      if (musca_tb.dut.u_formatter.report_load)
        $display("EDGE %0d word0_offered", edge_count);
      if (musca_tb.dut.rpt_valid && musca_tb.rpt_ready && musca_tb.dut.rpt_last)
        $display("EDGE %0d last_word_taken", edge_count);
      if (musca_tb.dut.u_selector.curve_phase)
        $display("EDGE %0d curve_read", edge_count);
    end
  end
endmodule
