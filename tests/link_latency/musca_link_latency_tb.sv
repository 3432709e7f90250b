`timescale 1ns/1ps
// Link latency of musca_top in cycles, head register to tile 15 and each tile to the tail register.
module musca_link_latency_tb;

  import musca_pkg::*;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic est_valid;
  logic est_ready;
  logic [95:0] est_data;
  logic est_last;
  logic rpt_valid;
  logic rpt_last;
  logic cfg_ack;
  logic [31:0] rpt_data;
  logic [31:0] cfg_rdata;
  logic [16:0] scan_out;

  always #0.4521 clk = ~clk;
  initial begin
    #1.337;
    forever #2.0358 clk_cfg = ~clk_cfg;
  end

  musca_top dut (
    .clk(clk), .clk_cfg(clk_cfg), .rst_n(rst_n), .rst_cfg_n(rst_cfg_n),
    .est_valid(est_valid), .est_ready(est_ready), .est_data(est_data), .est_last(est_last),
    .rpt_valid(rpt_valid), .rpt_ready(1'b1), .rpt_data(rpt_data), .rpt_last(rpt_last),
    .cfg_req(cfg_req), .cfg_we(1'b1), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(1'b0), .scan_in(17'b0), .scan_out(scan_out)
  );

  // register writes, four-phase
  task automatic cfg_write(input logic [3:0] addr, input logic [31:0] data);
    @(negedge clk_cfg);
    cfg_addr <= addr;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b1);
    @(negedge clk_cfg);
    cfg_req <= 1'b0;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b0);
  endtask

  // two reports of the workload's estimates, back to back
  localparam int REPORTS = 2;
  localparam int RESULTS = REPORTS * 1024;

  logic source_run = 1'b0;
  int   sent;

  musca_est_source u_source (
    .clk(clk),
    .est_ready(est_ready),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_last(est_last),
    .run(source_run),
    .gap_percent(0),
    .pause_at(1 << 30),
    .count(REPORTS * 1024),
    .sent(sent)
  );

  // probes
  logic [LINK_W-1:0] tile_link [16];
  logic [15:0]       tile_taken;
  int                tile_ticks [16];

  for (genvar tile = 0; tile < 16; tile++) begin : g_probe
    assign tile_link[tile] = dut.link_out[tile];
    assign tile_taken[tile] = dut.u_tile[tile].u_tile.u_link.result_taken;

    initial tile_ticks[tile] = 0;
    always @(posedge dut.u_tile[tile].u_tile.gated_clk) tile_ticks[tile]++;
  end

  logic [LINK_W-1:0] head;
  logic              last_wake;
  logic              tail_valid;
  logic [3:0]        tail_owner;
  logic [1:0]        tail_pass;
  logic [3:0]        tail_subband;
  logic [31:0]       tail_sums;

  assign head = dut.link_head;
  assign last_wake = dut.u_tile[15].u_tile.u_link.wake;
  assign tail_valid = dut.u_collector.result_valid;
  assign tail_owner = dut.u_collector.owner;
  assign tail_pass = dut.u_collector.pass;
  assign tail_subband = dut.u_collector.subband;
  assign tail_sums = dut.u_collector.sums;

  // records in flight
  typedef struct {
    longint            cycle;
    logic [LINK_W-1:0] word;
  } sent_t;

  sent_t words [$];
  sent_t wakes [$];
  sent_t results [16][$];

  longint cycle = 0;
  bit     watching = 1'b0;
  int     limit = 18;
  int     errors = 0;
  int     words_sent = 0;
  int     words_seen = 0;
  int     results_put = 0;
  int     results_seen = 0;
  int     down_most = 0;
  int     wake_most = 0;
  int     up_most [16];
  int     up_least [16];
  int     up_count [16];
  int     seen_ticks [16];
  logic   head_wake_before;
  logic   last_wake_before;

  always @(posedge clk) cycle <= cycle + 1;

  // Everything is sampled at the falling edge, where the registers of the
  // rising edge have settled. A gated link register counts as captured only
  // if its clock ticked since the last sample, because a closed gate holds
  // the old word.
  always @(negedge clk) begin
    if (watching) begin
      sent_t record;
      int latency;

      // words from the head register
      if (head[KIND_LO +: 3] != KIND_IDLE) begin
        words.push_back('{cycle, head});
        words_sent++;
      end
      if (head[WAKE_BIT] !== head_wake_before) wakes.push_back('{cycle, head});
      head_wake_before = head[WAKE_BIT];

      // words at tile 15
      if (tile_ticks[15] != seen_ticks[15] && tile_link[15][KIND_LO +: 3] != KIND_IDLE) begin
        if (words.size() == 0) begin
          errors++;
          $display("FAIL word of kind %0d, tone %0d at tile 15 in cycle %0d was never sent",
                   tile_link[15][KIND_LO +: 3], tile_link[15][TONE_LO +: 8], cycle);
        end else begin
          record = words.pop_front();
          latency = int'(cycle - record.cycle);
          if (tile_link[15][KIND_LO +: 3] !== record.word[KIND_LO +: 3]
              || tile_link[15][TONE_LO +: 8] !== record.word[TONE_LO +: 8]
              || tile_link[15][GRAM_LO +: GRAM_W] !== record.word[GRAM_LO +: GRAM_W]) begin
            errors++;
            $display("FAIL tile 15 in cycle %0d holds kind %0d, tone %0d, the word sent in cycle %0d was kind %0d, tone %0d",
                     cycle, tile_link[15][KIND_LO +: 3], tile_link[15][TONE_LO +: 8],
                     record.cycle, record.word[KIND_LO +: 3], record.word[TONE_LO +: 8]);
          end
          if (latency > down_most) down_most = latency;
          words_seen++;
        end
      end

      // wake at tile 15
      if (last_wake !== last_wake_before) begin
        if (wakes.size() == 0) begin
          errors++;
          $display("FAIL wake changed to %b at tile 15 in cycle %0d without a change at the head", last_wake, cycle);
        end else begin
          record = wakes.pop_front();
          latency = int'(cycle - record.cycle);
          if (last_wake !== record.word[WAKE_BIT]) begin
            errors++;
            $display("FAIL wake at tile 15 is %b in cycle %0d, the head sent %b", last_wake, cycle, record.word[WAKE_BIT]);
          end
          if (latency > wake_most) wake_most = latency;
        end
      end
      last_wake_before = last_wake;

      // results put onto the link
      for (int tile = 0; tile < 16; tile++) begin
        if (tile_ticks[tile] != seen_ticks[tile] && tile_taken[tile]) begin
          results[tile].push_back('{cycle, tile_link[tile]});
          results_put++;
        end
      end

      // results at the tail register
      if (tail_valid) begin
        if (results[tail_owner].size() == 0) begin
          errors++;
          $display("FAIL result of owner %0d at the tail register in cycle %0d was never put on the link", tail_owner, cycle);
        end else begin
          record = results[tail_owner].pop_front();
          latency = int'(cycle - record.cycle);
          if (tail_owner !== record.word[RES_OWNER_LO +: 4]
              || tail_pass !== record.word[RES_HYP_LO + 3 +: 2]
              || tail_subband !== record.word[RES_SUB_LO +: 4]
              || tail_sums !== record.word[RES_SUMS_LO +: 32]) begin
            errors++;
            $display("FAIL tail register in cycle %0d holds owner %0d, subband %0d, sums %08h, tile %0d put subband %0d, sums %08h in cycle %0d",
                     cycle, tail_owner, tail_subband, tail_sums, tail_owner,
                     record.word[RES_SUB_LO +: 4], record.word[RES_SUMS_LO +: 32], record.cycle);
          end
          if (latency > up_most[tail_owner]) up_most[tail_owner] = latency;
          if (latency < up_least[tail_owner]) up_least[tail_owner] = latency;
          up_count[tail_owner]++;
          results_seen++;
        end
      end
    end
    seen_ticks = tile_ticks;
  end

  // resets held for the stated minimum: six clk and two clk_cfg cycles
  initial begin
    logic [31:0] plan [0:15];
    logic [47:0] config_lines [0:1023];
    longint start;
    int up_all;
    bit quiet;

    void'($value$plusargs("limit=%d", limit));
    foreach (up_most[tile]) begin
      up_most[tile] = 0;
      up_least[tile] = 1 << 30;
      up_count[tile] = 0;
      seen_ticks[tile] = 0;
    end

    repeat (2) @(posedge clk_cfg);
    @(negedge clk_cfg) rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // workload settings and curves before traffic
    $readmemh("tests/cases/workload/plan.hex", plan);
    $readmemh("tests/cases/workload/config.hex", config_lines);
    for (int line = 0; line < plan[3]; line++)
      if (config_lines[line][47:36] == 12'd0) cfg_write(config_lines[line][35:32], config_lines[line][31:0]);

    // start from a quiet link, wake low at both ends
    @(negedge clk);
    head_wake_before = head[WAKE_BIT];
    last_wake_before = last_wake;
    watching = 1'b1;
    source_run = 1'b1;
    start = cycle;

    // Run until every result is in and wake has fallen at tile 15, with a
    // watchdog well past two report periods.
    quiet = 1'b0;
    while (!quiet && cycle < start + 60000) begin
      @(posedge clk);
      quiet = results_seen >= RESULTS && last_wake === 1'b0 && wakes.size() == 0;
    end
    repeat (50) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;

    // results by tile
    up_all = 0;
    for (int tile = 0; tile < 16; tile++) begin
      if (up_count[tile] == 0) begin
        errors++;
        $display("FAIL no result from tile %0d reached the tail register", tile);
      end else begin
        $display("tile %2d: %0d results, %0d to %0d cycles to the tail register", tile, up_count[tile], up_least[tile], up_most[tile]);
      end
      if (up_most[tile] > up_all) up_all = up_most[tile];
      if (results[tile].size() != 0) begin
        errors++;
        $display("FAIL %0d results of tile %0d never reached the tail register", results[tile].size(), tile);
      end
    end
    $display("%0d words sent, %0d captured at tile 15; %0d results put on the link, %0d at the tail register",
             words_sent, words_seen, results_put, results_seen);

    // figures against the bound
    if (words_seen == 0) begin
      errors++;
      $display("FAIL no word reached tile 15");
    end
    if (words.size() != 0) begin
      errors++;
      $display("FAIL %0d words never reached tile 15", words.size());
    end
    if (wakes.size() != 0) begin
      errors++;
      $display("FAIL %0d wake changes never reached tile 15", wakes.size());
    end
    $display("FIGURE link_down_cycles %0d", down_most);
    $display("FIGURE link_wake_cycles %0d", wake_most);
    $display("FIGURE link_up_cycles %0d", up_all);
    $display("FIGURE link_up_tile0_cycles %0d", up_most[0]);
    if (down_most > limit) begin
      errors++;
      $display("FAIL link_down_cycles %0d is above %0d", down_most, limit);
    end
    if (wake_most > limit) begin
      errors++;
      $display("FAIL link_wake_cycles %0d is above %0d", wake_most, limit);
    end
    if (up_all > limit) begin
      errors++;
      $display("FAIL link_up_cycles %0d is above %0d", up_all, limit);
    end

    if (errors) $error("link_latency: fail, %0d errors", errors);
    else $display("link_latency: pass");
    $finish;
  end

endmodule
