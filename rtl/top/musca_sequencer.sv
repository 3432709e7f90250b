// The sequencer reads one tone from the full bank every TP cycles, four passes
// of 256, and runs straight on into the next report when its bank is full and
// the formatter is empty, so tone words stay exactly TP cycles apart across a
// report boundary. A tone is read two cycles before the Gram unit starts on
// it and goes onto the link when the Gram unit is done. The pass word goes
// out TP/2 cycles before a pass's first tone word.
module musca_sequencer
  import musca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [1:0]          bank_full,
  input  logic                formatter_empty,
  input  logic                results_done,
  output logic                busy,

  output logic                read_valid,
  output logic                read_bank,
  output logic [7:0]          read_addr,
  output logic                release_valid,

  output logic                gram_load,
  output logic                gram_start,
  output logic [9:0]          gram_tag,
  input  logic                gram_done,
  input  logic [9:0]          gram_done_tag,
  input  logic [287:0]        gram,

  input  logic [47:0]         noise,
  input  logic [63:0]         mask,
  input  logic [119:0]        thresholds,
  output logic [63:0]         report_mask,
  output logic [119:0]        report_thresholds,

  output logic [LINK_W-1:0]   link_head
);

  // the Gram unit reports a tone done GRAM_LATENCY cycles after its start
  localparam int GRAM_LATENCY = 21;
  localparam int PASS_PHASE = GRAM_LATENCY - TP / 2;

  logic       start_ok;
  logic       read_next;
  logic       report_start;
  logic [5:0] phase;
  logic       reading;
  logic [9:0] read_tone;
  logic [9:0] ready_tone;
  logic       pass_first;
  logic [1:0] pass;
  logic [1:0] outstanding;

  assign start_ok = bank_full[read_bank] & formatter_empty;
  assign read_next = (phase == 6'(TP - 3)) & (reading | start_ok);
  assign report_start = read_valid & ~reading;
  assign read_addr = read_tone[7:0];
  assign release_valid = read_valid & (&read_tone);
  assign gram_tag = ready_tone;

  // Tone reads, TP cycles apart while running. A new report's first read
  // takes the slot right after the last read of the report before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      reading <= 1'b0;
      read_valid <= 1'b0;
      read_tone <= '0;
      read_bank <= 1'b0;
      gram_load <= 1'b0;
      gram_start <= 1'b0;
    end else begin
      gram_load <= read_valid;
      gram_start <= gram_load;
      if (!busy) begin
        read_valid <= start_ok;
        if (start_ok) begin
          busy <= 1'b1;
          phase <= 6'(TP - 2);
        end
      end else begin
        read_valid <= read_next;
        phase <= (phase == 6'(TP - 1)) ? 6'd0 : phase + 6'd1;
        if (gram_done && &gram_done_tag && !reading && !read_valid && !read_next) begin
          busy <= 1'b0;
        end
      end
      if (read_valid) begin
        read_tone <= read_tone + 10'd1;
        reading <= ~&read_tone;
        if (&read_tone) begin
          read_bank <= ~read_bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      ready_tone <= read_tone;
    end
    if (gram_start) begin
      pass_first <= ready_tone[7:0] == 8'd0;
      pass <= ready_tone[9:8];
    end
  end

  // reports with results still on the way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (report_start && !results_done) begin
      outstanding <= outstanding + 2'd1;
    end else if (!report_start && results_done) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // Words onto the link. The pass word's send and shadow flags are decoded
  // a cycle ahead, so the clock gates below take their enables from registers.
  logic send_pass;
  logic send_tone;
  logic take_shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pass <= 1'b0;
      take_shadow <= 1'b0;
    end else begin
      send_pass <= busy & pass_first & (phase == 6'(PASS_PHASE - 1));
      take_shadow <= busy & pass_first & (phase == 6'(PASS_PHASE - 1)) & (pass == 2'd0);
    end
  end

  assign send_tone = gram_done;

  // first configuration copy, taken with the first pass word
  logic [47:0] report_noise;
  logic        shadow_clk;

  musca_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(take_shadow | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    report_noise <= noise;
    report_mask <= mask;
    report_thresholds <= thresholds;
  end

  logic [287:0] pass_word;
  logic [47:0]  pass_noise;

  assign pass_noise = (pass == 2'd0) ? noise : report_noise;

  always_comb begin
    pass_word = '0;
    for (int position = 0; position < 16; position++) begin
      pass_word[6*position +: 6] = {position[0] ^ pass[0], pass, position[3:1]};
    end
    pass_word[PW_NOISE0_LO +: 16] = pass_noise[15:0];
    pass_word[PW_NOISE1_LO +: 16] = pass_noise[31:16];
    pass_word[PW_NOISE2_LO +: 16] = pass_noise[47:32];
    pass_word[PW_PASS_LO +: 2] = pass;
  end

  // head register
  logic [287:0] head_gram;
  logic [7:0]   head_tone;
  logic [1:0]   head_kind;
  logic         head_wake;
  logic [3:0]   head_owner;
  logic         head_clk;

  musca_clock_gate u_head_gate (
    .clk(clk),
    .enable(send_pass | send_tone | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (send_tone) begin
      head_gram <= gram;
      head_tone <= gram_done_tag[7:0];
    end else begin
      head_gram <= pass_word;
      head_tone <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_kind <= KIND_IDLE[1:0];
      head_owner <= '0;
    end else begin
      head_owner <= head_owner + 4'd1;
      if (send_tone) begin
        head_kind <= (&gram_done_tag[7:0]) ? KIND_LAST[1:0] : KIND_TONE[1:0];
      end else if (send_pass) begin
        head_kind <= KIND_PASS[1:0];
      end else begin
        head_kind <= KIND_IDLE[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_wake <= busy | read_valid | (outstanding != 2'd0);
  end

  always_comb begin
    link_head = '0;
    link_head[GRAM_LO +: GRAM_W] = head_gram;
    link_head[TONE_LO +: 8] = head_tone;
    // kinds 4 to 7 are never sent, so the top kind bit is tied low
    link_head[KIND_LO +: 3] = {1'b0, head_kind};
    link_head[POS_LO +: 4] = 4'd0;
    link_head[WAKE_BIT] = head_wake;
    link_head[RES_OWNER_LO +: 4] = head_owner;
  end

endmodule
