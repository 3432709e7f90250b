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

  // Bank releases, seen as est_ready rising. While full banks wait, passes
  // run back to back, so releases come exactly one report period apart.
  longint release_cycle [0:15];
  int     releases = 0;
  logic   est_ready_q = 1'b0;

  always @(posedge clk) begin
    est_ready_q <= est_ready;
    if (rst_n && est_ready && !est_ready_q && releases < 16) begin
      release_cycle[releases] <= cycle;
      releases <= releases + 1;
    end
  end

  // report stream ready: 0 always, 1 held, 2 random, 3 stop after word 1 of
  // report cut_report, 4 driven by the run itself
  int ready_mode = 0;
  int cut_report = -1;

  always @(posedge clk) begin
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= 1'b0;
      2: rpt_ready <= $urandom_range(99) < 75;
      3: if (rpt_valid && rpt_ready && done == cut_report && word == 1) rpt_ready <= 1'b0;
      default: ;
    endcase
  end

  // register port master, four-phase
  bit cfg_busy = 1'b0;
  int latency_min = 1000;
  int latency_max = 0;
  int last_latency = 0;
  longint last_ack_cycle = 0;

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
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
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
    last_ack_cycle = cycle;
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

  // config lines at one point; curve words are written only when curves is
  // set, and writes timed into a curve read phase are left to their run
  task automatic apply_point(input int point, input bit curves, input bit others);
    for (int i = 0; i < plan[3]; i++) begin
      logic [3:0] addr;
      addr = config_lines[i][35:32];
      if (config_lines[i][43:36] != point[7:0] || config_lines[i][45]) continue;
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
  bit status_each = 1'b1;
  bit busy_after_point = 1'b0;

  function automatic int point_writes(input int point);
    int count;
    count = 0;
    for (int i = 0; i < plan[3]; i++)
      if (config_lines[i][43:36] == point[7:0]) count++;
    return count;
  endfunction

  initial begin
    int seen;
    seen = 0;
    wait (source_run);
    forever begin
      @(posedge clk);
      if (done > seen) begin
        seen = done;
        if (rst_n && status_each) status_check();
        if (seen >= point_from) apply_point(seen, 1'b1, 1'b1);
        if (busy_after_point && seen < plan[2] && point_writes(seen) > 0)
          cfg_check(4'h1, 32'h0004_0000, 32'h0004_0000);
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
      "overlap": run_overlap();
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

    // the first rise ends reset, the later ones release the banks of reports 0 to 2
    if (releases < 4) $error("est_ready rose %0d times, expected a bank release after each of reports 0 to 2", releases);
    for (int k = 2; k < releases; k++)
      if (release_cycle[k] - release_cycle[k - 1] != report_period)
        $error("banks released %0d cycles apart, expected %0d", release_cycle[k] - release_cycle[k - 1], report_period);
    $display("banks released at cycles %0d %0d %0d", release_cycle[1], release_cycle[2], release_cycle[3]);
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

  // Configuration and curves written while reports run. STATUS shows a
  // report in progress once a point's writes are done, so every write met
  // the passes of the report that must not see it.
  task automatic run_config();
    busy_after_point = 1'b1;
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
    longint rise_cycle;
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

    // Second reset after word 1 of a report. A read raised under it is
    // performed only after rst_n rises, so it sees reset values and its
    // acknowledge comes after the rise, far later than an access takes.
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
        rise_cycle = cycle;
        ready_mode = 0;
        pause_at = 1 << 30;
      end
    join
    if (last_ack_cycle <= rise_cycle)
      $error("a read raised under rst_n was acknowledged at cycle %0d, before rst_n rose at %0d", last_ack_cycle, rise_cycle);
    finish_run();
  endtask

  // Report words are taken one at a time by the run, up to the given count
  // of the report now offered, so that its last word can be held.
  task automatic take_words(input int count);
    while (word < count) begin
      @(negedge clk);
      rpt_ready = rpt_valid && word < count;
      @(posedge clk);
    end
    @(negedge clk);
    rpt_ready = 1'b0;
  endtask

  // A curve write raised on a clk_cfg falling edge. With take_last set, the
  // held last word of a report is taken at the next clk edge, so the next
  // report's curve reads start behind the write, which the clk side samples
  // two clk_cfg edges later at the earliest. With cut set, rst_cfg_n is
  // sampled low at the third clk_cfg edge, 10 to 11 clk cycles after the
  // word was taken. Returns the latency in clk_cfg cycles, 0 if cut, and
  // the clk cycles from the word's edge to the cut.
  task automatic phase_write(input logic [31:0] data, input bit take_last, input bit cut,
                             output int latency, output int cut_after);
    longint taken;
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1'b1;
    while (cfg_ack === 1'b1) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_we <= 1'b1;
    cfg_addr <= 4'hE;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    taken = cycle;
    if (take_last) begin
      if (!(rpt_valid && rpt_last)) $error("no last report word is held when the curve write is raised");
      @(negedge clk);
      rpt_ready = 1'b1;
      @(posedge clk);
      taken = cycle;
      @(negedge clk);
      rpt_ready = 1'b0;
    end

    latency = 0;
    cut_after = 0;
    do begin
      @(posedge clk_cfg);
      latency++;
      if (cut && latency == 2) begin
        if (cfg_ack === 1'b1) begin
          $error("the curve write was acknowledged before the cut");
          break;
        end
        @(negedge clk_cfg);
        rst_cfg_n <= 1'b0;
        cfg_req <= 1'b0;
        @(posedge clk_cfg);
        cut_after = cycle - taken;
        latency = 0;
        @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n <= 1'b1;
        cfg_busy = 1'b0;
        return;
      end
      if (latency > 2000) begin
        $error("curve write got no acknowledge");
        break;
      end
    end while (cfg_ack !== 1'b1);
    cfg_finish(latency);
  endtask

  // lines of a point that are not timed into a read phase, and the data of the one that is
  task automatic point_lines(input int point, output logic [31:0] phase_data);
    phase_data = 'x;
    for (int i = 0; i < plan[3]; i++) begin
      if (config_lines[i][43:36] != point[7:0]) continue;
      if (config_lines[i][45]) phase_data = config_lines[i][31:0];
      else cfg_write(config_lines[i][35:32], config_lines[i][31:0]);
    end
  endtask

  // rst_cfg_n alone. The report stream is held so that report 1's selection
  // waits behind report 0's last word, and the edge that takes that word
  // starts report 1's curve reads. A curve write timed there waits. The same
  // is done again for report 2, and this time the waiting write is cut and
  // the register is read in the first clk_cfg cycle after the reset.
  task automatic run_rst_cfg();
    logic [31:0] data;
    logic [31:0] phase_data;
    logic [7:0] address;
    longint offered;
    int reference;
    int latency;
    int cut_after;
    point_from = 1 << 20;
    status_each = 1'b0;
    power_up();
    read_id();
    apply_point(0, 1'b0, 1'b1);
    apply_point(0, 1'b1, 1'b0);
    ready_mode = 4;
    @(negedge clk);
    rpt_ready = 1'b0;
    source_run = 1'b1;

    // a register write cut before its acknowledge has taken effect
    while (!rpt_valid) @(posedge clk);
    offered = cycle;
    apply_point(1, 1'b0, 1'b1);
    take_words(4);

    // the same curve write with no read phase pending, to an unused word
    while (cycle < offered + report_period + 3000) @(posedge clk);
    cfg_write(4'hC, 32'd200);
    phase_write(32'h0, 1'b0, 1'b0, reference, cut_after);
    $display("curve write outside a read phase: %0d clk_cfg cycles", reference);

    // report 1's read phase: the write waits, at most 17 clk cycles
    point_lines(2, phase_data);
    phase_write(phase_data, 1'b1, 1'b0, latency, cut_after);
    $display("curve write in report 1's read phase: %0d clk_cfg cycles", latency);
    if (latency <= reference) $error("curve write in a read phase did not wait (%0d clk_cfg cycles, %0d without)", latency, reference);
    if (latency > reference + 5) $error("curve write waited %0d clk_cfg cycles more than without a read phase", latency - reference);
    while (done < 1) @(posedge clk);
    status_check();

    // report 2's read phase: the write is cut while it waits
    while (!(rpt_valid && word == 0)) @(posedge clk);
    offered = cycle;
    take_words(4);
    while (cycle < offered + report_period + 3000) @(posedge clk);
    point_lines(3, phase_data);
    cfg_check(4'hC, 32'hFF, config_lines[plan[3] - 3][31:0]);
    address = config_lines[plan[3] - 3][7:0] + 8'd1;
    phase_write(phase_data, 1'b1, 1'b1, latency, cut_after);
    if (cut_after < 1 || cut_after > 17) $error("the cut came %0d clk cycles after the read phase began", cut_after);
    cfg_access(1'b0, 4'hC, 32'h0, data);
    $display("rst_cfg_n cut a waiting curve write %0d clk cycles into the read phase; CURVE_ADDR reads %0d after %0d clk_cfg cycles",
             cut_after, data, last_latency);
    if (data !== {24'h0, address}) $error("curve write cut while waiting did not take effect: CURVE_ADDR %08h, expected %02h", data, address);
    if (last_latency < latency_min) $error("the read after the cut took %0d clk_cfg cycles, less than any access before", last_latency);

    // reports 2 and 3 show both curve words
    status_each = 1'b1;
    ready_mode = 0;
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
    fork
      begin
        @(posedge clk_cfg);
        cfg_check(4'h2, 32'hFFFF_FFFF, 32'h100);
      end
      begin
        int beats;
        @(posedge clk);
        @(negedge clk);
        beats = sent;
        if (!(est_valid && est_ready))
          $error("est_valid %b est_ready %b in the first cycle after rst_n", est_valid, est_ready);
        @(negedge clk);
        if (sent != beats + 1) $error("the beat offered in the first cycle after rst_n was not taken");
      end
    join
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

  // est_ready must stay high while the fill bank is free
  bit ready_watch = 1'b0;

  always @(posedge clk) begin
    if (ready_watch && est_ready !== 1'b1) $error("est_ready fell with the fill bank free");
  end

  // drop count that STATUS must show: one for every lone est_last beat taken, up to 255
  function automatic int drops_now();
    int lone;
    lone = sent - int'(plan[5]);
    if (lone < 0) return 0;
    return lone > 255 ? 255 : lone;
  endfunction

  // A STATUS read, with the drop count at the request and at the acknowledge.
  task automatic status_window(output logic [31:0] data, output int low, output int high);
    int latency;
    cfg_start(1'b0, 4'h1, 32'h0);
    low = drops_now();
    latency = 0;
    do begin
      @(posedge clk_cfg);
      latency++;
    end while (cfg_ack !== 1'b1 && latency < 2000);
    high = drops_now();
    data = cfg_rdata;
    cfg_finish(latency);
  endtask

  // Requests that meet, in the order they come: register requests under
  // rst_cfg_n, report 1's beats stalled in mid-tone while report 0 runs its
  // passes behind a held report stream, rst_cfg_n alone in mid-traffic with a
  // transfer on every port in its first cycle, and STATUS read while its drop
  // count changes in every cycle.
  task automatic run_overlap();
    logic [31:0] data;
    longint stall_from;
    int low;
    int high;
    int last;
    int meets;
    point_from = 1 << 20;
    status_each = 1'b0;
    power_up();
    read_id();
    apply_point(0, 1'b0, 1'b1);

    // A request under rst_cfg_n gets no acknowledge. Dropped before the
    // reset ends it has no effect, and held across the end it is one access.
    for (int held = 0; held < 2; held++) begin
      while (cfg_busy) @(posedge clk_cfg);
      cfg_busy = 1'b1;
      @(negedge clk_cfg);
      rst_cfg_n <= 1'b0;
      @(negedge clk_cfg);
      cfg_we <= 1'b1;
      cfg_addr <= 4'hD;
      cfg_wdata <= 32'h5EED_0000 | held;
      cfg_req <= 1'b1;
      repeat (40) begin
        @(negedge clk_cfg);
        if (cfg_ack !== 1'b0) $error("cfg_ack is %b under rst_cfg_n", cfg_ack);
      end
      if (!held) cfg_req <= 1'b0;
      @(negedge clk_cfg);
      rst_cfg_n <= 1'b1;
      if (held) begin
        int latency;
        latency = 0;
        do begin
          @(posedge clk_cfg);
          latency++;
        end while (cfg_ack !== 1'b1 && latency < 2000);
        cfg_finish(latency);
        $display("a write held across the end of rst_cfg_n was acknowledged after %0d clk_cfg cycles", latency);
      end else begin
        cfg_busy = 1'b0;
      end
      cfg_check(4'hD, 32'hFFFF_FFFF, held ? 32'h5EED_0001 : 32'h0);
    end

    // report 1 stalls at plan[4], in mid-tone, while report 0 runs behind a held stream
    ready_mode = 4;
    @(negedge clk);
    rpt_ready = 1'b0;
    pause_at = plan[4];
    source_run = 1'b1;
    fork
      apply_point(0, 1'b1, 1'b0);
      begin
        while (sent < plan[4]) @(posedge clk);
        stall_from = cycle;
        ready_watch = 1'b1;
      end
    join
    while (!rpt_valid) @(posedge clk);
    $display("estimate stream stalled for %0d cycles before report 0 was offered", cycle - stall_from);
    if (cycle - stall_from < report_period / 2)
      $error("the stall spans %0d cycles, less than two passes", cycle - stall_from);
    cfg_check(4'h1, 32'h0003_FFFF, 32'h0);

    // beats flow again, and rst_cfg_n cuts a read in flight
    pause_at = 1 << 30;
    wait_cycles(20);
    cfg_start(1'b0, 4'h0, 32'h0);
    repeat (2) @(posedge clk_cfg);
    if (cfg_ack === 1'b1) $error("the read was acknowledged before the cut");
    @(negedge clk_cfg);
    rst_cfg_n <= 1'b0;
    cfg_req <= 1'b0;
    repeat (3) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n <= 1'b1;
    @(posedge clk_cfg);

    // first cycle after the reset: a report word, a beat and a register read
    rpt_ready = 1'b1;
    cfg_busy = 1'b0;
    fork
      begin
        cfg_check(4'h2, 32'hFFFF_FFFF, plan[6]);
      end
      begin
        int beats;
        int words;
        if (!(est_valid && est_ready && rpt_valid))
          $error("est_valid %b est_ready %b rpt_valid %b in the first cycle after rst_cfg_n", est_valid, est_ready, rpt_valid);
        beats = sent;
        words = word;
        @(posedge clk);
        @(negedge clk);
        if (sent != beats + 1 || word != words + 1)
          $error("%0d beats and %0d report words taken in the first cycle after rst_cfg_n", sent - beats, word - words);
        ready_mode = 0;
      end
    join

    // STATUS reads while lone est_last beats change the drop count every cycle
    last = 0;
    meets = 0;
    while (sent < plan[1]) begin
      status_window(data, low, high);
      if (data[7:0] < low || data[7:0] > high)
        $error("STATUS shows %0d dropped reports, the count was %0d to %0d during the read", data[7:0], low, high);
      if (data[7:0] < last) $error("STATUS drop count went back from %0d to %0d", last, data[7:0]);
      if (data[15:8] !== 8'd1) $error("STATUS shows %0d reports sent, expected 1", data[15:8]);
      if (low < high) meets++;
      last = data[7:0];
    end
    $display("%0d STATUS reads met a change of the drop count", meets);
    if (meets < 3) $error("only %0d STATUS reads met a change of the drop count", meets);
    ready_watch = 1'b0;
    finish_run();
  endtask

endmodule
