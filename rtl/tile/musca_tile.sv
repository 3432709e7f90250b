// Compute tile of the CQI engine, one hypothesis a pass.
module musca_tile
  import musca_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LINK_W-1:0]           link_in,
  output logic [LINK_W-1:0]           link_out,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_TILE-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_TILE-1:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset and root clock gate
  logic tile_rst_n;
  logic gated_clk;
  logic root_enable;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  assign root_enable = link_out[WAKE_BIT] || !tile_rst_n;

  musca_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // link
  logic [3:0]  position;
  logic        result_valid;
  logic [41:0] result;
  logic        result_taken;

  musca_link_stage u_link (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (tile_rst_n),
    .link_in      (link_in),
    .link_out     (link_out),
    .position     (position),
    .result_valid (result_valid),
    .result       (result),
    .result_taken (result_taken)
  );

  // control
  logic        tone_capture;
  logic [5:0]  gram_hyp;
  logic        gram_ready;
  logic        lane_load;
  logic        cycle_valid;
  logic [5:0]  cycle;
  logic [47:0] noise;
  logic        fold_start;
  logic [1:0]  fold_mod;
  logic [13:0] fold_context;

  musca_tile_ctrl u_ctrl (
    .clk          (gated_clk),
    .rst_n        (tile_rst_n),
    .link_word    (link_out),
    .position     (position),
    .tone_capture (tone_capture),
    .gram_hyp     (gram_hyp),
    .gram_ready   (gram_ready),
    .lane_load    (lane_load),
    .cycle_valid  (cycle_valid),
    .cycle        (cycle),
    .noise        (noise),
    .fold_start   (fold_start),
    .fold_mod     (fold_mod),
    .fold_context (fold_context)
  );

  // codebook Gram unit
  logic [75:0] base;

  musca_codebook_gram u_gram (
    .clk        (gated_clk),
    .rst_n      (tile_rst_n),
    .capture    (tone_capture),
    .gram       (link_out[GRAM_LO +: GRAM_W]),
    .hypothesis (gram_hyp),
    .lane_load  (lane_load),
    .ready      (gram_ready),
    .base       (base)
  );

  // pair-metric lanes
  logic [LANES-1:0]    term_valid;
  logic [2*LANES-1:0]  term_mod;
  logic [LANES-1:0]    term_first;
  logic [LANES-1:0]    term_last;
  logic [12*LANES-1:0] distance;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    musca_pair_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (gated_clk),
      .rst_n       (tile_rst_n),
      .cycle_valid (cycle_valid),
      .cycle       (cycle),
      .base        (base),
      .noise       (noise),
      .term_valid  (term_valid[lane]),
      .term_mod    (term_mod[2 * lane +: 2]),
      .term_first  (term_first[lane]),
      .term_last   (term_last[lane]),
      .distance    (distance[12 * lane +: 12])
    );
  end

  // accumulators and per-tone MI
  logic        mi_valid;
  logic [1:0]  mi_mod;
  logic [8:0]  mi;
  logic [13:0] mi_context;

  musca_jacobian_acc u_acc (
    .clk          (gated_clk),
    .rst_n        (tile_rst_n),
    .term_valid   (term_valid),
    .term_mod     (term_mod),
    .term_first   (term_first),
    .term_last    (term_last),
    .distance     (distance),
    .fold_start   (fold_start),
    .fold_mod     (fold_mod),
    .fold_context (fold_context),
    .mi_valid     (mi_valid),
    .mi_mod       (mi_mod),
    .mi           (mi),
    .mi_context   (mi_context)
  );

  // subband sums and result queue
  musca_subband_sums u_sums (
    .clk          (gated_clk),
    .rst_n        (tile_rst_n),
    .mi_valid     (mi_valid),
    .mi_mod       (mi_mod),
    .mi           (mi),
    .mi_context   (mi_context),
    .result_valid (result_valid),
    .result       (result),
    .result_taken (result_taken)
  );

endmodule
