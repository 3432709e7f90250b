// Testbench of one tile, driven as the previous tile on the link would drive it.
module musca_tile_tb;
  import musca_pkg::*;

  localparam int MAX_PASSES = 4;

  // Tone period from the lane count, worked out here rather than taken from
  // the package, so that a wrong period in the design shows up as a failure.
  localparam int TONE_PERIOD = (112 + LANES - 1) / LANES;

  // clock
  logic clk = 1'b0;
  real  period_ns = 0.9042;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tile
  logic              rst_n = 1'b0;
  logic [LINK_W-1:0] link_in = '0;
  logic [LINK_W-1:0] link_out;
  logic [1:0]        scan_out;

  musca_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .link_in  (link_in),
    .link_out (link_out),
    .scan_en  (1'b0),
    .scan_in  (2'b00),
    .scan_out (scan_out)
  );

  // run data
  string        test = "workload";
  int           seed = 1;
  logic [31:0]  plan [0:6];
  logic [287:0] pass_fields [0:MAX_PASSES-1];
  logic [287:0] tone_fields [0:256*MAX_PASSES-1];
  logic [41:0]  expected [0:16*MAX_PASSES-1];

  int position;
  int pass_count;
  int cut_tone;
  int wake_lead;
  int gap;

  // link state seen by the checker
  logic [LINK_W-1:0] last_in;
  logic [LINK_W-1:0] last_out;
  logic [3:0]        owner;
  logic              rst_sampled;
  logic              checking = 1'b0;
  logic              upstream = 1'b0;
  int                cycle = 0;
  int                errors = 0;
  int                result_head = 0;
  int                result_tail = 0;
  int                inserted = 0;

  function automatic logic [LINK_W-1:0] link_word(logic [287:0] gram, logic [7:0] tone, logic [2:0] kind,
                                                  logic wake);
    logic [LINK_W-1:0] word;
    word = '0;
    word[GRAM_LO +: GRAM_W] = gram;
    word[TONE_LO +: 8] = tone;
    word[KIND_LO +: 3] = kind;
    word[POS_LO +: 4] = 4'(position);
    word[WAKE_BIT] = wake;
    return word;
  endfunction

  function automatic logic [287:0] random_gram();
    logic [287:0] gram;
    for (int i = 0; i < 9; i++) begin
      gram[32 * i +: 32] = $urandom;
    end
    return gram;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $error("cycle %0d: %s", cycle, text);
    end
  endtask

  // One link word a cycle. Inputs change on the falling edge, and link_out is
  // checked there against the word that the rising edge before it took.
  task automatic step(logic [LINK_W-1:0] word);
    @(negedge clk);
    cycle++;
    check_out();
    last_out = link_out;

    // slots as the head register and the tiles before this one leave them
    word[RES_OWNER_LO +: 4] = owner;
    word[RES_VALID_BIT] = 1'b0;
    word[RES_HYP_LO +: 42] = {$urandom, 10'($urandom)};
    if (upstream && owner != 4'(position) && $urandom_range(0, 2) == 0) begin
      word[RES_VALID_BIT] = 1'b1;
    end
    owner = owner + 4'd1;

    rst_sampled = rst_n;
    link_in = word;
    last_in = word;
  endtask

  task automatic check_out();
    logic gate_open;
    logic reset_acts;

    // the tile registers rst_n once, and its root gate follows the registered wake
    reset_acts = !rst_sampled;
    gate_open = last_out[WAKE_BIT] || reset_acts;
    if (!checking) begin
      return;
    end

    if (link_out[WAKE_BIT] !== last_in[WAKE_BIT]) begin
      fail("wake not forwarded");
    end

    // sleeping tile holds its link register
    if (!gate_open) begin
      if (link_out[WAKE_BIT - 1:0] !== last_out[WAKE_BIT - 1:0]
          || link_out[LINK_W - 1:WAKE_BIT + 1] !== last_out[LINK_W - 1:WAKE_BIT + 1]) begin
        fail("link register changed while asleep");
      end
      if (link_out[KIND_LO +: 3] !== KIND_IDLE || link_out[RES_VALID_BIT] !== 1'b0) begin
        fail("asleep on a word that is not idle");
      end
      return;
    end

    // forwarded fields
    if (link_out[GRAM_LO +: GRAM_W] !== last_in[GRAM_LO +: GRAM_W]) begin
      fail("gram not forwarded");
    end
    if (link_out[TONE_LO +: 8] !== last_in[TONE_LO +: 8]) begin
      fail("tone not forwarded");
    end
    if (link_out[POS_LO +: 4] !== last_in[POS_LO +: 4] + 4'd1) begin
      fail($sformatf("position %0d out for %0d in", link_out[POS_LO +: 4], last_in[POS_LO +: 4]));
    end
    if (link_out[RES_OWNER_LO +: 4] !== last_in[RES_OWNER_LO +: 4]) begin
      fail("slot owner not forwarded");
    end

    // kind and slot under reset
    if (reset_acts) begin
      if (link_out[KIND_LO +: 3] !== KIND_IDLE || link_out[RES_VALID_BIT] !== 1'b0) begin
        fail($sformatf("kind %0d, res_valid %b under reset", link_out[KIND_LO +: 3], link_out[RES_VALID_BIT]));
      end
      return;
    end

    if (link_out[KIND_LO +: 3] !== last_in[KIND_LO +: 3]) begin
      fail("kind not forwarded");
    end

    // result slot
    if (last_in[RES_VALID_BIT]) begin
      if (link_out[RES_VALID_BIT] !== 1'b1 || link_out[RES_HYP_LO +: 42] !== last_in[RES_HYP_LO +: 42]) begin
        fail("full slot not forwarded");
      end
    end else if (link_out[RES_VALID_BIT] === 1'b1) begin
      inserted++;
      if (last_in[RES_OWNER_LO +: 4] != 4'(position)) begin
        fail($sformatf("result in a slot of owner %0d", last_in[RES_OWNER_LO +: 4]));
      end else if (result_head >= result_tail) begin
        fail("result with none expected");
      end else begin
        if (link_out[RES_HYP_LO +: 42] !== expected[result_head]) begin
          fail($sformatf("result %0d: hyp %0d sub %0d sums %08x, expected hyp %0d sub %0d sums %08x",
                         result_head, link_out[RES_HYP_LO +: 6], link_out[RES_SUB_LO +: 4],
                         link_out[RES_SUMS_LO +: 32], expected[result_head][5:0],
                         expected[result_head][9:6], expected[result_head][41:10]));
        end
        result_head++;
      end
    end else if (link_out[RES_VALID_BIT] !== 1'b0 || link_out[RES_HYP_LO +: 42] !== last_in[RES_HYP_LO +: 42]) begin
      fail("empty slot not forwarded");
    end
  endtask

  // idle words between link words
  task automatic idle(int count, logic wake);
    for (int i = 0; i < count; i++) begin
      step(link_word(random_gram(), 8'd0, KIND_IDLE, wake));
    end
  endtask

  // One pass as the sequencer sends it: the pass word TONE_PERIOD / 2 cycles
  // ahead of tone 0, then a tone word every TONE_PERIOD cycles. Stops after
  // tone `stop` - 1.
  task automatic send_pass(int index, int stop);
    result_tail = 16 * (index + 1);
    upstream = 1'b1;
    step(link_word(pass_fields[index], 8'd0, KIND_PASS, 1'b1));
    idle(TONE_PERIOD / 2 - 1, 1'b1);
    for (int tone = 0; tone < stop; tone++) begin
      step(link_word(tone_fields[256 * index + tone], 8'(tone), tone == 255 ? KIND_LAST : KIND_TONE, 1'b1));
      idle(TONE_PERIOD - 1, 1'b1);
    end
  endtask

  // idle words until every expected result has gone out
  task automatic drain();
    int waited;
    waited = 0;
    while (result_head < result_tail && waited < 400) begin
      idle(1, 1'b1);
      waited++;
    end
    if (result_head < result_tail) begin
      fail($sformatf("%0d of %0d results after %0d cycles", result_head, result_tail, waited));
    end

    // the tiles before this one are done too, so the slots run empty before wake falls
    upstream = 1'b0;
  endtask

  task automatic reset_tile(int count, logic wake);
    rst_n = 1'b0;
    idle(count, wake);
    rst_n = 1'b1;
  endtask

  // Three tones of pass 0 with rst_n falling `phase` cycles after the third,
  // then the first two subbands of pass 1 from the first cycle after reset.
  // Phase 12 leaves the Gram unit's element count at 3 through the reset.
  task automatic reset_at_phase(int phase);
    result_head = 0;
    result_tail = 0;
    upstream = 1'b1;
    step(link_word(pass_fields[0], 8'd0, KIND_PASS, 1'b1));
    idle(TONE_PERIOD / 2 - 1, 1'b1);
    for (int tone = 0; tone < 3; tone++) begin
      step(link_word(tone_fields[tone], 8'(tone), KIND_TONE, 1'b1));
      idle(tone < 2 ? TONE_PERIOD - 1 : phase, 1'b1);
    end

    rst_n = 1'b0;
    idle(3, 1'b0);
    idle(3, 1'b1);
    rst_n = 1'b1;
    upstream = 1'b0;

    result_head = 16;
    send_pass(1, 32);
    result_tail = 18;
    drain();
  endtask

  // watchdog
  initial begin
    #(period_ns * 60000.0);
    $error("watchdog after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({"tests/cases/tile/", test, "/plan.hex"}, plan);
    $readmemh({"tests/cases/tile/", test, "/passes.hex"}, pass_fields);
    $readmemh({"tests/cases/tile/", test, "/tones.hex"}, tone_fields);
    $readmemh({"tests/cases/tile/", test, "/expect.hex"}, expected);
    position = plan[1];
    pass_count = plan[2];
    owner = plan[3][3:0];
    cut_tone = plan[4];
    wake_lead = plan[5];
    gap = plan[6];
    rst_sampled = 1'b0;
    last_in = '0;
    last_out = '0;
    $display("run %s, seed %0d, position %0d, clk %0.4f ns", test, seed, position, period_ns);
    if (plan[0] != LANES) begin
      $error("data for %0d lanes, tile has %0d", plan[0], LANES);
      $display("BENCH FAIL");
      $finish;
    end

    // power-up reset with wake low; nothing is judged before it has acted
    reset_tile(8, 1'b0);
    idle(2, 1'b0);
    checking = 1'b1;
    idle(20, 1'b0);

    case (test)
      "workload": begin
        realtime load_start;
        idle(wake_lead, 1'b1);
        load_start = $realtime;
        for (int index = 0; index < pass_count; index++) begin
          send_pass(index, 256);
        end
        drain();
        $display("FIGURE lanes %0d", LANES);
        $display("FIGURE pass_cycles %0d", 256 * TONE_PERIOD);
        $display("FIGURE load_start_ns %0.1f", load_start);
        $display("FIGURE load_end_ns %0.1f", $realtime);
        idle(8, 1'b1);
        idle(4, 1'b0);
        $display("FIGURE idle_start_ns %0.1f", $realtime);
        idle(400, 1'b0);
        $display("FIGURE idle_end_ns %0.1f", $realtime);
      end

      "rst_mid": begin
        // Tone words keep arriving with wake low while rst_n acts, so the reset
        // must open the gate and hold kind and res_valid at 0 on its own.
        idle(wake_lead, 1'b1);
        send_pass(0, cut_tone);
        idle(60, 1'b1);
        if (result_head != cut_tone / 16) begin
          fail($sformatf("%0d results before the reset", result_head));
        end
        rst_n = 1'b0;
        for (int tone = cut_tone; tone < cut_tone + 3; tone++) begin
          step(link_word(tone_fields[tone], 8'(tone), KIND_TONE, 1'b0));
          idle(1, 1'b0);
        end
        idle(3, 1'b1);

        // The tile registers rst_n once, so its reset still acts at the edge that
        // first samples rst_n high. The pass word comes at the edge after that.
        rst_n = 1'b1;
        upstream = 1'b0;
        result_head = 16;
        send_pass(1, 256);
        drain();

        // rst_n at every phase of the tone period
        for (int phase = 0; phase < TONE_PERIOD; phase++) begin
          reset_at_phase(phase);
        end
        idle(8, 1'b1);
        idle(20, 1'b0);
      end

      default: begin
        idle(wake_lead, 1'b1);
        for (int index = 0; index < pass_count; index++) begin
          send_pass(index, 256);
          if (index < pass_count - 1) begin
            idle(gap, 1'b1);
          end
        end
        drain();
        idle(8, 1'b1);
        idle(20, 1'b0);
      end
    endcase

    $display("results %0d of %0d, %0d inserted, %0d cycles", result_head, result_tail, inserted, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
