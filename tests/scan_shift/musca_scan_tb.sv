`timescale 1ns/1ps
// Scan shift through every chain of a stitched netlist, at 10 ns with scan_en high.
module musca_scan_tb;

  localparam int CHAINS = `CHAINS;
  localparam int EXTRA = 200;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int errors = 0;

  always #5 clk = ~clk;

  `DUT dut (
    .clk(clk),
    .rst_n(1'b1),
`ifdef CFG_CLOCK
    .clk_cfg(clk),
    .rst_cfg_n(1'b1),
`endif
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern bits, one LFSR a chain so that no two chains carry the same word
  logic [15:0] lfsr [CHAINS];
  logic history [CHAINS][$];
  logic seen [CHAINS][$];

  // the shortest lag at which the last EXTRA / 2 outputs repeat the input, either polarity
  function automatic int measured(int k, output int polarity);
    int last;
    last = seen[k].size() - 1;
    for (int lag = 1; lag <= last - EXTRA / 2; lag++) begin
      for (polarity = 0; polarity < 2; polarity++) begin
        bit same;
        same = 1'b1;
        for (int cycle = last - EXTRA / 2 + 1; cycle <= last && same; cycle++)
          same = seen[k][cycle] === (history[k][cycle - lag] ^ polarity[0]);
        if (same) return lag;
      end
    end
    polarity = 0;
    return -1;
  endfunction

  initial begin
    string name;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length[k])) $fatal(1, "no expected length for chain %0d", k);
      name = $sformatf("invert%0d=%%d", k);
      if (!$value$plusargs(name, invert[k])) $fatal(1, "no expected polarity for chain %0d", k);
      if (length[k] == 0) begin
        errors++;
        $display("chain %0d: not traced in the netlist", k);
      end
      if (length[k] > longest) longest = length[k];
      lfsr[k] = 16'hACE1 ^ (16'h1F3 * (k + 1));
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        // compare before the new bit goes in: the bit of cycle c shows after length edges
        if (length[k] > 0 && cycle >= length[k] && cycle < length[k] + EXTRA) begin
          if (scan_out[k] !== (history[k][cycle - length[k]] ^ invert[k][0])) begin
            errors++;
            if (errors < 10) $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], history[k][cycle - length[k]] ^ invert[k][0]);
          end
        end
        seen[k].push_back(scan_out[k]);
        lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
        scan_in[k] = lfsr[k][0];
        history[k].push_back(lfsr[k][0]);
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      int lag;
      int polarity;
      lag = measured(k, polarity);
      $display("chain %0d: %0d flops %s in the netlist, shifts with a lag of %0d %s", k, length[k],
               invert[k] ? "inverting" : "not inverting", lag, polarity ? "inverted" : "not inverted");
    end
    $display("%s, %0d mismatches", errors ? "SCAN SHIFT FAIL" : "SCAN SHIFT PASS", errors);
    $finish;
  end

endmodule
