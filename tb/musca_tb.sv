`timescale 1ns/1ps
// Top-level testbench of musca_top; +test=NAME picks the run and its data in tests/cases/NAME.
module musca_tb;

  // clocks: clk_cfg runs slightly off 4.5 clk periods so that its phase sweeps
  real  period_ns = 0.9042;
  real  cfg_period_ns = 4.0717;
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.337;
    forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
  end

  // ports
  logic        rst_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        est_valid;
  logic        est_ready;
  logic [95:0] est_data;
  logic        est_last;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [16:0] scan_out;

  musca_top dut (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .rst_cfg_n(rst_cfg_n),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(17'b0),
    .scan_out(scan_out)
  );

  // run data
  string       test;
  logic [31:0] plan [0:15];
  logic [47:0] config_lines [0:1023];
  int          lanes;
  int          report_period;

  // estimate source
  logic source_run = 1'b0;
  int   gap_percent = 0;
  int   pause_at = 1 << 30;
  int   sent;

  musca_est_source u_source (
    .clk(clk),
    .est_ready(est_ready),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_last(est_last),
    .run(source_run),
    .gap_percent(gap_percent),
    .pause_at(pause_at),
    .count(plan[1]),
    .sent(sent)
  );

  // report checker
  int          done;
  int          word;
  int          since_reset;
  logic [31:0] drops_expected;

  musca_report_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .total(plan[2]),
    .done(done),
    .word(word),
    .since_reset(since_reset),
    .drops_expected(drops_expected)
  );

  musca_port_checker u_ports (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .rst_cfg_n(rst_cfg_n),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // cycle count and report start times
  longint cycle = 0;
  longint start_cycle [0:63];
  realtime start_time [0:63];
  longint blocked = 0;
  longint blocked_most = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && rpt_valid && rpt_ready && word == 0 && done < 64) begin
      start_cycle[done] <= cycle;
      start_time[done] <= $realtime;
    end
    if (est_valid && !est_ready) begin
      blocked <= blocked + 1;
      if (blocked + 1 > blocked_most) blocked_most <= blocked + 1;
    end else begin
      blocked <= 0;
    end
  end

  // report stream ready: 0 always, 1 held, 2 random, 3 stop after word 1 of report cut_report
  int ready_mode = 0;
  int cut_report = -1;

  always @(posedge clk) begin
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= 1'b0;
      2: rpt_ready <= $urandom_range(99) < 75;
      default: if (rpt_valid && rpt_ready && done == cut_report && word == 1) rpt_ready <= 1'b0;
    endcase
  end

  // register port master, four-phase
  bit cfg_busy = 1'b0;
  int latency_min = 1000;
  int latency_max = 0;
  int last_latency = 0;

  // curve writes made outside the window before a report's first word
  bit in_window = 1'b0;
  int curve_latency_max = 0;

  task automatic cfg_start(input logic we, input logic [3:0] addr, input logic [31:0] data);
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1'b1;
    while (cfg_ack === 1'b1) @(posedge clk_cfg);
    if (clk_cfg) @(negedge clk_cfg);
    cfg_we <= we;
    cfg_addr <= addr;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
  endtask

  task automatic cfg_finish(input int latency);
    @(negedge clk_cfg);
    cfg_req <= 1'b0;
    last_latency = latency;
    if (!(cfg_we && cfg_addr == 4'hE)) begin
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end else if (!in_window && latency > curve_latency_max) begin
      curve_latency_max = latency;
    end
    do @(posedge clk_cfg); while (cfg_ack === 1'b1);
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_access(input logic we, input logic [3:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int latency;
    cfg_start(we, addr, data);
    latency = 0;
    do begin
      @(posedge clk_cfg);
      latency++;
      if (latency > 2000) begin
        $error("register access to %h got no acknowledge", addr);
        break;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_finish(latency);
  endtask

  task automatic cfg_write(input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_check(input logic [3:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    cfg_access(1'b0, addr, 32'h0, data);
    if ((data & mask) !== (expected & mask))
      $error("register %h reads %08h, expected %08h under mask %08h", addr, data, expected, mask);
  endtask

  // A write that is cut by rst_cfg_n if no acknowledge has come after cut_at
  // cycles, then a read in the first cycle after the reset. The master is
  // reset with the port, so the request falls with the reset.
  task automatic cfg_cut(input logic [3:0] addr, input logic [31:0] data, input int cut_at,
                         input logic [3:0] read_addr, output bit cut, output logic [31:0] read_data);
    int latency;
    cfg_start(1'b1, addr, data);
    latency = 0;
    cut = 1'b1;
    read_data = 'x;
    while (latency < cut_at) begin
      @(posedge clk_cfg);
      latency++;
      if (cfg_ack === 1'b1) begin
        cut = 1'b0;
        break;
      end
    end
    if (!cut) begin
      cfg_finish(latency);
    end else begin
      if (clk_cfg) @(negedge clk_cfg);
      rst_cfg_n <= 1'b0;
      cfg_req <= 1'b0;
      repeat (3) @(posedge clk_cfg);
      if (clk_cfg) @(negedge clk_cfg);
      rst_cfg_n <= 1'b1;
      cfg_busy = 1'b0;
      cfg_access(1'b0, read_addr, 32'h0, read_data);
    end
  endtask

  // config lines at one point; curve words are written only when curves is set
  task automatic apply_point(input int point, input bit curves, input bit others);
    for (int i = 0; i < plan[3]; i++) begin
      logic [3:0] addr;
      addr = config_lines[i][35:32];
      if (config_lines[i][43:36] != point[7:0]) continue;
      if ((addr >= 4'hC) ? !curves : !others) continue;
      if (config_lines[i][44]) begin
        bit cut;
        logic [31:0] data;
        cfg_cut(addr, config_lines[i][31:0], latency_min - 1, addr, cut, data);
        if (!cut) $error("write to %h was acknowledged ahead of the cut", addr);
        else if (data !== config_lines[i][31:0]) $error("write to %h cut by rst_cfg_n did not take effect: reads %08h", addr, data);
        $display("rst_cfg_n cut a write to %h after %0d cycles; it reads back %08h", addr, latency_min - 1, data);
      end else begin
        cfg_write(addr, config_lines[i][31:0]);
      end
    end
  endtask

  task automatic status_check();
    logic [31:0] data;
    int sent_before;
    sent_before = since_reset;
    cfg_access(1'b0, 4'h1, 32'h0, data);
    if (data[7:0] !== drops_expected[7:0])
      $error("STATUS shows %0d dropped reports, expected %0d", data[7:0], drops_expected[7:0]);
    if (data[15:8] < sent_before[7:0] || data[15:8] > since_reset[7:0])
      $error("STATUS shows %0d reports sent, the stream carried %0d to %0d", data[15:8], sent_before, since_reset);
  endtask

  task automatic power_up();
    repeat (3) @(posedge clk_cfg);
    if (clk_cfg) @(negedge clk_cfg);
    rst_cfg_n <= 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic read_id();
    logic [31:0] id;
    cfg_access(1'b0, 4'h0, 32'h0, id);
    lanes = id[3:0];
    if (id[31:4] !== 28'h4D43510) $error("ID reads %08h", id);
    if (lanes != plan[0]) $error("ID gives %0d lanes, the test data were made for %0d", lanes, plan[0]);
    report_period = 1024 * ((112 + lanes - 1) / lanes);
  endtask

  // after each report: STATUS, then the writes of the next point
  int point_from = 1;

  initial begin
    int seen;
    seen = 0;
    wait (source_run);
    forever begin
      @(posedge clk);
      if (done > seen) begin
        seen = done;
        if (rst_n) status_check();
        if (seen >= point_from) apply_point(seen, 1'b1, 1'b1);
      end
    end
  end

  // watchdog
  initial begin
    longint limit;
    #1;
    limit = 60000 + 40000 * longint'(plan[2]);
    wait (cycle > limit);
    $error("watchdog: %0d of %0d reports after %0d cycles", done, plan[2], cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_reports(input int count);
    while (done < count) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    wait_reports(plan[2]);
    wait_cycles(2000);
    status_check();
    if (rpt_valid) $error("a report word is offered after the last expected report");
    $display("run %s: %0d reports in %0d cycles", test, plan[2], cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh({"tests/cases/", test, "/plan.hex"}, plan);
    $readmemh({"tests/cases/", test, "/config.hex"}, config_lines);
    $display("run %s, seed %0d, clk %0.4f ns, clk_cfg %0.4f ns", test, seed, period_ns, cfg_period_ns);

    case (test)
      "workload": run_workload();
      "held": run_held();
      "config": run_config();
      "rst_clk": run_rst_clk();
      "rst_cfg": run_rst_cfg();
      "first_cycle": run_first_cycle();
      "framing": run_framing();
      default: begin
        $error("unknown run %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // registers and curves written first, then back-to-back reports
  task automatic run_workload();
    power_up();
    read_id();
    apply_point(0, 1'b0, 1'b1);
    apply_point(0, 1'b1, 1'b0);
    source_run = 1'b1;
    wait_reports(plan[2]);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE report_cycles %0d", start_cycle[3] - start_cycle[2]);
    $display("report starts at cycles %0d %0d %0d %0d", start_cycle[0], start_cycle[1], start_cycle[2], start_cycle[3]);
    if (start_cycle[2] - start_cycle[1] != start_cycle[3] - start_cycle[2])
      $display("note: report intervals differ, %0d and %0d cycles", start_cycle[2] - start_cycle[1], start_cycle[3] - start_cycle[2]);
    $display("FIGURE load_start_ns %0.1f", start_time[1]);
    $display("FIGURE load_end_ns %0.1f", start_time[2]);
    wait_cycles(1000);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    finish_run();
  endtask

  // report stream held for more than two reports while throttled estimates keep coming
  task automatic run_held();
    longint hold_end;
    power_up();
    read_id();
    apply_point(0, 1'b0, 1'b1);
    ready_mode = 1;
    gap_percent = 30;
    source_run = 1'b1;
    apply_point(0, 1'b1, 1'b0);
    while (sent < 1024) @(posedge clk);
    hold_end = cycle + 2 * report_period + 3000;
    while (cycle < hold_end) @(posedge clk);
    if (blocked < 1000) $error("est_ready was not held low with both banks full (blocked %0d cycles)", blocked);
    cfg_check(4'h1, 32'h0003_FF00, 32'h0003_0000);
    $display("report stream held %0d cycles; est_ready low for the last %0d", 2 * report_period + 3000, blocked);
    ready_mode = 2;
    finish_run();
  endtask

  // configuration and curves written while reports run
  task automatic run_config();
    power_up();
    read_id();
    apply_point(0, 1'b0, 1'b1);
    source_run = 1'b1;
    apply_point(0, 1'b1, 1'b0);
    finish_run();
  endtask

  // rst_n alone: mid-report and during a read, then during a report on the stream
  task automatic run_rst_clk();
    logic [31:0] data;
    point_from = 1 << 20;
    power_up();
    read_id();
    apply_point(0, 1'b0, 1'b1);
    apply_point(0, 1'b1, 1'b0);
    pause_at = plan[8];
    ready_mode = 3;
    cut_report = plan[9];
    source_run = 1'b1;

    // a read in flight when rst_n falls gets one acknowledge and old or reset data
    while (sent < plan[4] - 10) @(posedge clk);
    fork
      begin
        cfg_access(1'b0, 4'h2, 32'h0, data);
        if (data !== plan[5] && data !== 32'h0100) $error("read across rst_n gave %08h", data);
        $display("read across rst_n gave %08h", data);
      end
      begin
        while (sent < plan[4]) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b0;
        wait_cycles(40);
        @(negedge clk);
        rst_n <= 1'b1;
      end
    join

    // the resumed report ends early and is dropped
    while (sent < plan[6]) @(posedge clk);
    wait_cycles(30);
    cfg_check(4'h1, 32'h0000_00FF, plan[7]);
    cfg_write(4'hD, 32'h5A5A_1234);

    // second reset after word 1 of a report; a read made under it sees reset values
    while (!(done == cut_report && word == 2)) @(posedge clk);
    wait_cycles(20);
    @(negedge clk);
    rst_n <= 1'b0;
    fork
      begin
        wait_cycles(10);
        cfg_check(4'hD, 32'hFFFF_FFFF, 32'h0);
      end
      begin
        wait_cycles(200);
        @(negedge clk);
        rst_n <= 1'b1;
        ready_mode = 0;
        pause_at = 1 << 30;
      end
    join
    finish_run();
  endtask

  // rst_cfg_n alone: a write cut at point 1, then curve writes back to back
  // through the window before each report's first word, until one of them
  // waits for the selector's curve read phase and is cut
  task automatic run_rst_cfg();
    logic [31:0] data;
    bit cut;
    longint predicted;
    longint issued;
    int waits;
    int writes;
    logic [7:0] address;
    power_up();
    read_id();
    apply_point(0, 1'b0, 1'b1);
    source_run = 1'b1;
    apply_point(0, 1'b1, 1'b0);
    if (curve_latency_max == 0) $error("no curve write was made before the reports");
    $display("curve writes before the first report took at most %0d clk_cfg cycles", curve_latency_max);

    // curve words 192 and up are never read, so they can be written at any time
    cut = 1'b0;
    waits = 0;
    writes = 0;
    for (int k = 1; k < plan[2] && !cut; k++) begin
      wait_reports(k);
      predicted = start_cycle[k - 1] + report_period;
      // the writes are about 50 cycles apart, so each window starts 12 cycles
      // later than the one before to sweep their phase against the read phase
      while (cycle < predicted - 600 + 12 * (k - 1)) @(posedge clk);
      address = 8'd192;
      cfg_write(4'hC, {24'h0, address});
      cfg_write(4'hD, 32'h0);
      in_window = 1'b1;
      while (cycle < predicted + 200 && done == k && !cut) begin
        issued = cycle;
        cfg_cut(4'hE, 32'h0, curve_latency_max + 1, 4'hC, cut, data);
        address++;
        writes++;
        if (cut) begin
          $display("curve write at cycle %0d (%0d before report %0d) waited past %0d clk_cfg cycles and was cut; CURVE_ADDR reads %0d",
                   issued, predicted - issued, k, curve_latency_max + 1, data);
          if (data !== {24'h0, address}) $error("curve write cut while waiting did not take effect: CURVE_ADDR %08h, expected %02h", data, address);
          if (last_latency < latency_min) $error("the read after the cut took %0d clk_cfg cycles, less than any access before", last_latency);
        end else if (last_latency > curve_latency_max) begin
          waits++;
          $display("curve write at cycle %0d (%0d before report %0d) waited, %0d clk_cfg cycles", issued, predicted - issued, k, last_latency);
        end
      end
      in_window = 1'b0;
      $display("window before report %0d: curve writes up to word %0d", k, address);
    end
    if (!cut) $error("no curve write met a selector read phase: %0d writes in the windows, %0d waited briefly", writes, waits);

    // the port still works and every later access gets its own acknowledge
    cfg_write(4'hE, 32'h0);
    address++;
    cfg_check(4'hC, 32'hFF, {24'h0, address});
    finish_run();
  endtask

  // an access on every port in the first cycle after each reset
  task automatic run_first_cycle();
    logic [31:0] data;
    logic [31:0] reset_values [0:15];
    logic [3:0] read_only [0:3];
    point_from = 1 << 20;
    read_only = '{4'h0, 4'h1, 4'h7, 4'hF};
    reset_values = '{32'h0, 32'h0, 32'h100, 32'h100, 32'h100, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0,
                     32'h1008_00F8, 32'h3028_2018, 32'h5048_4038, 32'h0068_6058, 32'h0, 32'h0, 32'h0, 32'h0};
    pause_at = plan[4];
    ready_mode = 0;
    source_run = 1'b1;

    // rst_cfg_n ends first, with a read in its first cycle that waits for rst_n
    repeat (3) @(posedge clk_cfg);
    if (clk_cfg) @(negedge clk_cfg);
    rst_cfg_n <= 1'b1;
    fork
      begin
        read_id();
      end
      begin
        wait_cycles(16);
        @(negedge clk);
        rst_n <= 1'b1;
      end
    join
    for (int addr = 1; addr < 16; addr++) cfg_check(addr[3:0], addr == 1 ? 32'h0000_FFFF : 32'hFFFF_FFFF, reset_values[addr]);

    // writes to read-only and unused addresses are ignored
    foreach (read_only[i]) cfg_write(read_only[i], 32'hFFFF_FFFF);
    cfg_check(4'h0, 32'hFFFF_FFFF, {28'h4D43510, lanes[3:0]});
    foreach (read_only[i]) if (read_only[i] != 4'h0) cfg_check(read_only[i], 32'hFFFF_FFFF, reset_values[read_only[i]]);
    apply_point(0, 1'b1, 1'b0);

    // rst_cfg_n alone, with a write and a read back from its first cycle
    wait_reports(1);
    wait_cycles(300);
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1'b1;
    if (clk_cfg) @(negedge clk_cfg);
    rst_cfg_n <= 1'b0;
    repeat (2) @(posedge clk_cfg);
    if (clk_cfg) @(negedge clk_cfg);
    rst_cfg_n <= 1'b1;
    cfg_busy = 1'b0;
    cfg_write(4'h2, plan[5]);
    cfg_check(4'h2, 32'hFFFF_FFFF, plan[5]);

    // rst_n alone in mid-report, then a beat, a ready and a request in its first cycle
    wait_cycles(2000);
    @(negedge clk);
    rst_n <= 1'b0;
    pause_at = 1 << 30;
    wait_cycles(10);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk_cfg);
    cfg_check(4'h2, 32'hFFFF_FFFF, 32'h100);
    finish_run();
  endtask

  // a short and an overlong report between good ones, then a run of lone est_last beats
  task automatic run_framing();
    power_up();
    read_id();
    apply_point(0, 1'b0, 1'b1);
    apply_point(0, 1'b1, 1'b0);
    source_run = 1'b1;
    while (sent < plan[4]) @(posedge clk);
    wait_cycles(30);
    cfg_check(4'h1, 32'hFF, 32'd1);
    pause_at = plan[5];
    while (sent < plan[5]) @(posedge clk);
    wait_cycles(30);
    cfg_check(4'h1, 32'hFF, 32'd2);
    pause_at = 1 << 30;

    // lone beats with est_last push the drop count into saturation
    while (sent < plan[6]) @(posedge clk);
    wait_cycles(30);
    cfg_check(4'h1, 32'hFF, 32'd255);
    finish_run();
  endtask

endmodule
