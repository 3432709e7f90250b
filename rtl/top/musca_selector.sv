// Once the collector has written a pass, the selector reads its 64 words
// group by group (four positions, sixteen subbands each), sums W[m](h) for
// the four hypotheses of a group and folds each into the running best. When
// the pass has a new best, its sixteen words are read again to keep the
// winner's subband values. After the last pass, the curve store and the
// thresholds turn those values and the wideband value into CQIs for the
// formatter. Read data are registered before any sum is taken.
module musca_selector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_done,
  input  logic [1:0]   pass_done_number,
  input  logic         result_write,
  output logic         result_read,
  output logic [7:0]   result_addr,
  input  logic [127:0] result_data,

  output logic         curve_phase,
  output logic         curve_read,
  output logic [7:0]   curve_addr,
  input  logic [63:0]  curve_data,

  input  logic [63:0]  report_mask,
  input  logic [119:0] report_thresholds,

  input  logic         formatter_empty,
  output logic         cqi_valid,
  output logic [3:0]   cqi,
  output logic         report_load,
  output logic         report_none,
  output logic [5:0]   report_hypothesis,
  output logic [1:0]   report_modulation,
  output logic [15:0]  report_rate,
  output logic [31:0]  report_digest
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SETTLE,
    EVALUATE,
    DECIDE,
    REREAD,
    FINISH,
    CURVE,
    DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  pass;
  logic [1:0]  group;
  logic [4:0]  count;
  logic        scan_data;
  logic        scan_first;
  logic        reread_data;
  logic        scan_word;
  logic        word_first;
  logic        reread_word;
  logic        shadow_take;
  logic        pick_valid;
  logic        candidate_valid;
  logic        entry_valid;
  logic        sinr_valid;
  logic        above_valid;
  logic        digest_busy;
  logic        busy;
  logic        running;
  logic        select_clk;

  // The clock runs one cycle past the last busy cycle, so the gate's enable
  // is a register or pass_done, which wakes the selector from idle.
  assign busy = (state != IDLE) | pass_done | scan_data | reread_data | scan_word | reread_word
              | pick_valid | candidate_valid | entry_valid | sinr_valid | above_valid
              | digest_busy | report_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= busy;
    end
  end

  musca_clock_gate u_gate (
    .clk(clk),
    .enable(running | pass_done | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  // best so far in the report
  logic        best_valid;
  logic        best_new;
  logic [15:0] best_rate;
  logic [5:0]  best_hypothesis;
  logic [1:0]  best_modulation;
  logic [10:0] best_wideband;
  logic [3:0]  best_position;
  logic        better;

  // read requests, after any collector write in the same cycle
  logic wants_read;

  assign wants_read = (state == SCAN) | (state == REREAD);
  assign result_read = wants_read & ~result_write;

  always_comb begin
    if (state == REREAD) begin
      result_addr = {pass, count[3:0], best_position[3:2]};
    end else begin
      result_addr = {pass, count[3:0], group};
    end
  end

  // control
  logic report_begin;
  logic report_end;

  assign report_begin = (state == IDLE) & pass_done & (pass_done_number == 2'd0);

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      group <= '0;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pass_done) begin
            state <= SCAN;
            pass <= pass_done_number;
            group <= '0;
            count <= '0;
          end
        end
        SCAN: begin
          if (result_read) begin
            count <= count + 5'd1;
            if (count == 5'd15) begin
              state <= SETTLE;
            end
          end
        end
        SETTLE: begin
          if (!scan_data && !scan_word) begin
            state <= EVALUATE;
            count <= '0;
          end
        end
        EVALUATE: begin
          count <= count + 5'd1;
          if (count == 5'd3) begin
            group <= group + 2'd1;
            count <= '0;
            state <= (group == 2'd3) ? DECIDE : SCAN;
          end
        end
        DECIDE: begin
          if (!pick_valid && !candidate_valid) begin
            if (best_new) begin
              state <= REREAD;
            end else begin
              state <= (pass == 2'd3) ? FINISH : IDLE;
            end
          end
        end
        REREAD: begin
          if (result_read) begin
            count <= count + 5'd1;
            if (count == 5'd15) begin
              state <= (pass == 2'd3) ? FINISH : IDLE;
            end
          end
        end
        FINISH: begin
          if (formatter_empty && !reread_data && !reread_word) begin
            state <= best_valid ? CURVE : IDLE;
            count <= '0;
          end
        end
        CURVE: begin
          count <= count + 5'd1;
          if (count == 5'd16) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!entry_valid && !sinr_valid && !above_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign report_end = ((state == DRAIN) & ~entry_valid & ~sinr_valid & ~above_valid)
                    | ((state == FINISH) & formatter_empty & ~reread_data & ~reread_word & ~best_valid);

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      report_load <= 1'b0;
    end else begin
      report_load <= report_end;
    end
  end

  // Second configuration copy, taken the cycle after the report's selection
  // begins. The first copy stays put until the next report's first pass word.
  logic [63:0]  mask;
  logic [119:0] thresholds;
  logic         shadow_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_take <= 1'b0;
    end else begin
      shadow_take <= report_begin;
    end
  end

  musca_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    mask <= report_mask;
    thresholds <= report_thresholds;
  end

  // read data, registered before use
  logic [127:0] read_word;

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      scan_data <= 1'b0;
      reread_data <= 1'b0;
      scan_word <= 1'b0;
      reread_word <= 1'b0;
    end else begin
      scan_data <= result_read & (state == SCAN);
      reread_data <= result_read & (state == REREAD);
      scan_word <= scan_data;
      reread_word <= reread_data;
    end
    scan_first <= count == 5'd0;
    word_first <= scan_first;
    if (scan_data || reread_data) begin
      read_word <= result_data;
    end
  end

  // W[m](h) for the four hypotheses of a group
  logic [14:0] totals [4][3];

  always_ff @(posedge select_clk) begin
    if (scan_word) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (word_first) begin
          totals[lane][0] <= 15'(read_word[32*lane +: 10]);
          totals[lane][1] <= 15'(read_word[32*lane + 10 +: 11]);
          totals[lane][2] <= 15'(read_word[32*lane + 21 +: 11]);
        end else begin
          totals[lane][0] <= totals[lane][0] + 15'(read_word[32*lane +: 10]);
          totals[lane][1] <= totals[lane][1] + 15'(read_word[32*lane + 10 +: 11]);
          totals[lane][2] <= totals[lane][2] + 15'(read_word[32*lane + 21 +: 11]);
        end
      end
    end
  end

  // Digest of every result read in the first pass over the store. It is kept
  // as four bytes whose carries move up one byte a cycle, because a full
  // 32-bit sum of five words does not fit a cycle; the carries settle three
  // cycles after the last word.
  logic [7:0]  digest_byte [4];
  logic [2:0]  digest_carry [3];
  logic [10:0] byte_sum [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      byte_sum[part] = 11'(digest_byte[part]);
      if (part > 0) begin
        byte_sum[part] = byte_sum[part] + 11'(digest_carry[part - 1]);
      end
      if (scan_word) begin
        for (int lane = 0; lane < 4; lane++) begin
          byte_sum[part] = byte_sum[part] + 11'(read_word[32*lane + 8*part +: 8]);
        end
      end
    end
  end

  always_ff @(posedge select_clk) begin
    for (int part = 0; part < 4; part++) begin
      if (!rst_n || report_begin) begin
        digest_byte[part] <= '0;
      end else begin
        digest_byte[part] <= byte_sum[part][7:0];
      end
    end
    for (int part = 0; part < 3; part++) begin
      if (!rst_n || report_begin) begin
        digest_carry[part] <= '0;
      end else begin
        digest_carry[part] <= byte_sum[part][10:8];
      end
    end
  end

  assign digest_busy = (digest_carry[0] != 3'd0) | (digest_carry[1] != 3'd0) | (digest_carry[2] != 3'd0);
  assign report_digest = {digest_byte[3], digest_byte[2], digest_byte[1], digest_byte[0]};

  // candidate of one lane, picked then compared
  logic [1:0]  lane;
  logic [3:0]  position;
  logic [14:0] pick_totals [3];
  logic [3:0]  pick_position;
  logic [5:0]  pick_hypothesis;

  assign lane = count[1:0];
  assign position = {group, lane};

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= state == EVALUATE;
    end
    pick_totals[0] <= totals[lane][0];
    pick_totals[1] <= totals[lane][1];
    pick_totals[2] <= totals[lane][2];
    pick_position <= position;
    pick_hypothesis <= {position[0] ^ pass[0], pass, position[3:1]};
  end

  logic [1:0]  modulation;
  logic [14:0] total;

  always_comb begin
    modulation = 2'd0;
    total = pick_totals[0];
    if (pick_totals[1] > total) begin
      modulation = 2'd1;
      total = pick_totals[1];
    end
    if (pick_totals[2] > total) begin
      modulation = 2'd2;
      total = pick_totals[2];
    end
  end

  logic        candidate_enabled;
  logic [15:0] candidate_rate;
  logic [5:0]  candidate_hypothesis;
  logic [1:0]  candidate_modulation;
  logic [10:0] candidate_wideband;
  logic [3:0]  candidate_position;

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pick_valid;
    end
    candidate_enabled <= mask[pick_hypothesis];
    candidate_rate <= pick_hypothesis[5] ? {total, 1'b0} : {1'b0, total};
    candidate_hypothesis <= pick_hypothesis;
    candidate_modulation <= modulation;
    candidate_wideband <= total[14:4];
    candidate_position <= pick_position;
  end

  // running best, lowest hypothesis on a tie
  assign better = candidate_valid & candidate_enabled
                & (~best_valid
                   | (candidate_rate > best_rate)
                   | ((candidate_rate == best_rate) & (candidate_hypothesis < best_hypothesis)));

  always_ff @(posedge select_clk) begin
    if (!rst_n || report_begin) begin
      best_valid <= 1'b0;
    end else if (better) begin
      best_valid <= 1'b1;
    end
    if (state == IDLE) begin
      best_new <= 1'b0;
    end else if (better) begin
      best_new <= 1'b1;
    end
    if (better) begin
      best_rate <= candidate_rate;
      best_hypothesis <= candidate_hypothesis;
      best_modulation <= candidate_modulation;
      best_wideband <= candidate_wideband;
      best_position <= candidate_position;
    end
  end

  // winner's subband values, subband 0 at the bottom
  logic [10:0] field;
  logic [31:0] result;
  logic [10:0] subband_values [16];
  logic        curve_shift;

  assign curve_shift = (state == CURVE) & (count != 5'd16);

  always_comb begin
    case (best_position[1:0])
      2'd0: result = read_word[31:0];
      2'd1: result = read_word[63:32];
      2'd2: result = read_word[95:64];
      default: result = read_word[127:96];
    endcase
    case (best_modulation)
      2'd0: field = {1'b0, result[9:0]};
      2'd1: field = result[20:10];
      default: field = result[31:21];
    endcase
  end

  always_ff @(posedge select_clk) begin
    if (reread_word || curve_shift) begin
      for (int subband = 0; subband < 15; subband++) begin
        subband_values[subband] <= subband_values[subband + 1];
      end
      subband_values[15] <= field;
    end
  end

  // curve lookup, subbands 0 to 15 then wideband
  logic [10:0] value;
  logic [10:0] scaled;
  logic [8:0]  index;
  logic [2:0]  entry;

  assign value = (count == 5'd16) ? best_wideband : subband_values[0];
  assign scaled = value >> best_modulation;
  assign index = (scaled > 11'd511) ? 9'd511 : scaled[8:0];
  assign curve_phase = state == CURVE;
  assign curve_read = curve_phase;
  assign curve_addr = {best_modulation, index[8:3]};

  logic signed [7:0] sinr;

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      sinr_valid <= 1'b0;
    end else begin
      entry_valid <= curve_read;
      sinr_valid <= entry_valid;
    end
    entry <= index[2:0];
    if (entry_valid) begin
      sinr <= curve_data[8*entry +: 8];
    end
  end

  // thresholds met, then counted a cycle later
  logic [14:0] above;

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      above_valid <= 1'b0;
    end else begin
      above_valid <= sinr_valid;
    end
    for (int step = 0; step < 15; step++) begin
      above[step] <= sinr >= $signed(thresholds[8*step +: 8]);
    end
  end

  always_comb begin
    cqi = '0;
    for (int step = 0; step < 15; step++) begin
      cqi = cqi + 4'(above[step]);
    end
  end

  assign cqi_valid = above_valid;

  // hand-off
  assign report_none = ~best_valid;
  assign report_hypothesis = best_valid ? best_hypothesis : 6'd0;
  assign report_modulation = best_valid ? best_modulation : 2'd0;
  assign report_rate = best_valid ? best_rate : 16'd0;

endmodule
