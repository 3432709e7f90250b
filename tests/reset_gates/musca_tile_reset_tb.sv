`timescale 1ns/1ps
// The tile held in reset from an unknown start: after eight clocks of reset, every register's value
// is printed (probes.svh, written by probes.py for the RTL or for a netlist), so that the registers
// that the RTL's reset sets can be compared with the netlist's.
module musca_tile_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [350:0] link_out;
  logic [1:0] scan_out;

  always #0.4521 clk = ~clk;

  musca_tile dut (
    .clk(clk), .rst_n(rst_n), .link_in(351'b0), .link_out(link_out),
    .scan_en(1'b0), .scan_in(2'b0), .scan_out(scan_out)
  );

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    `include "probes.svh"
    $display("RESET GATES DONE");
    $finish;
  end

endmodule
