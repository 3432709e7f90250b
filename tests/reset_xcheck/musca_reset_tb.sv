`timescale 1ns/1ps
// Four-state start: no control output may be unknown once both resets have acted.
module musca_reset_tb;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic est_ready;
  logic rpt_valid;
  logic rpt_last;
  logic cfg_ack;
  logic [31:0] rpt_data;
  logic [31:0] cfg_rdata;
  logic [16:0] scan_out;
  int errors = 0;

  always #0.4521 clk = ~clk;
  initial begin
    #1.337;
    forever #2.0358 clk_cfg = ~clk_cfg;
  end

  musca_top dut (
    .clk(clk), .clk_cfg(clk_cfg), .rst_n(rst_n), .rst_cfg_n(rst_cfg_n),
    .est_valid(1'b0), .est_ready(est_ready), .est_data(96'b0), .est_last(1'b0),
    .rpt_valid(rpt_valid), .rpt_ready(1'b1), .rpt_data(rpt_data), .rpt_last(rpt_last),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(4'b0), .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(1'b0), .scan_in(17'b0), .scan_out(scan_out)
  );

  // resets held for the stated minimum: six clk and two clk_cfg cycles
  initial begin
    repeat (2) @(posedge clk_cfg);
    @(negedge clk_cfg) rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      // idle engine, empty banks: ready once the registered reset has left, no report
      if (est_ready !== 1'b1 && (cycle >= 4 || est_ready !== 1'b0)) begin errors++; $error("est_ready is %b", est_ready); end
      if (rpt_valid !== 1'b0) begin errors++; $error("rpt_valid is %b", rpt_valid); end
      if (rpt_last !== 1'b0 && rpt_last !== 1'b1) begin errors++; $error("rpt_last is %b", rpt_last); end
      if (cfg_ack !== 1'b0) begin errors++; $error("cfg_ack is %b", cfg_ack); end
    end
    $display("%s after 400 cycles, %0d errors", errors ? "RESET XCHECK FAIL" : "RESET XCHECK PASS", errors);
    $finish;
  end

endmodule
