// Tile control: position and hypothesis from the pass word, tone timing for the Gram
// unit and the lanes, and the fold schedule of the accumulators.
module musca_tile_ctrl
  import musca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LINK_W-1:0] link_word,
  output logic [3:0]        position,
  output logic              tone_capture,
  output logic [5:0]        gram_hyp,
  input  logic              gram_ready,
  output logic              lane_load,
  output logic              cycle_valid,
  output logic [5:0]        cycle,
  output logic [47:0]       noise,
  output logic              fold_start,
  output logic [1:0]        fold_mod,
  output logic [13:0]       fold_context
);

  // Fold start cycles. A modulation is folded once every lane has taken its last term,
  // and the QPSK fold waits LANES cycles so that it never meets the previous tone's 64QAM fold.
  localparam int FOLD_QPSK = (15 / LANES + 1 > LANES) ? 15 / LANES + 1 : LANES;
  localparam int FOLD_16QAM = (47 / LANES + 1 > FOLD_QPSK + LANES) ? 47 / LANES + 1 : FOLD_QPSK + LANES;
  localparam int FOLD_64QAM = TP;

  logic [2:0]  kind;
  logic        pass_word;
  logic [3:0]  sender;
  logic        pass_pending;
  logic [5:0]  next_hyp;
  logic [47:0] next_noise;
  logic [7:0]  gram_tone;
  logic        gram_new_pass;
  logic [5:0]  lane_hyp;
  logic [7:0]  lane_tone;
  logic [4:1]  stage_valid;
  logic [5:0]  stage_cycle [4:1];
  logic        acc_valid;
  logic [5:0]  acc_cycle;
  logic [13:0] acc_context;

  // link word decode
  assign kind = link_word[KIND_LO +: 3];
  assign pass_word = kind == KIND_PASS;
  assign tone_capture = kind == KIND_TONE || kind == KIND_LAST;
  assign sender = link_word[POS_LO +: 4] - 4'd1;

  // pass word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
    end else if (pass_word) begin
      pass_pending <= 1'b1;
    end else if (tone_capture) begin
      pass_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_word) begin
      position <= sender;
      next_hyp <= link_word[GRAM_LO + 6 * sender +: 6];
      next_noise <= link_word[GRAM_LO + PW_NOISE0_LO +: 48];
    end
  end

  // tone into the Gram unit
  always_ff @(posedge clk) begin
    if (tone_capture) begin
      if (pass_pending) begin
        gram_hyp <= next_hyp;
      end
      gram_tone <= link_word[TONE_LO +: 8];
      gram_new_pass <= pass_pending;
    end
  end

  // lane cycle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_valid <= 1'b0;
    end else if (gram_ready) begin
      cycle_valid <= 1'b1;
    end else if (cycle == 6'(TP - 1)) begin
      cycle_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gram_ready) begin
      cycle <= '0;
    end else if (cycle_valid) begin
      cycle <= cycle + 6'd1;
    end
  end

  assign lane_load = cycle_valid && cycle == '0;

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_hyp <= gram_hyp;
      lane_tone <= gram_tone;
      if (gram_new_pass) begin
        noise <= next_noise;
      end
    end
  end

  // cycle count at the accumulators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], cycle_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_cycle[1] <= cycle;
    stage_cycle[2] <= stage_cycle[1];
    stage_cycle[3] <= stage_cycle[2];
    stage_cycle[4] <= stage_cycle[3];
  end

  assign acc_valid = stage_valid[4];
  assign acc_cycle = stage_cycle[4];

  always_ff @(posedge clk) begin
    if (acc_valid && acc_cycle == '0) begin
      acc_context <= {lane_hyp, lane_tone};
    end
  end

  // fold schedule
  always_comb begin
    fold_start = 1'b0;
    fold_mod = 2'd0;
    if (acc_valid) begin
      if (acc_cycle == 6'(FOLD_QPSK - 1)) begin
        fold_start = 1'b1;
        fold_mod = 2'd0;
      end else if (acc_cycle == 6'(FOLD_16QAM - 1)) begin
        fold_start = 1'b1;
        fold_mod = 2'd1;
      end else if (acc_cycle == 6'(FOLD_64QAM - 1)) begin
        fold_start = 1'b1;
        fold_mod = 2'd2;
      end
    end
  end

  assign fold_context = acc_context;

endmodule
