package musca_pkg;

  // lanes and tone period
  localparam int LANES = 6;
  localparam int TERMS = 112;
  localparam int TP = (TERMS + LANES - 1) / LANES;

  // link layout
  localparam int LINK_W = 351;
  localparam int GRAM_LO = 0;
  localparam int GRAM_W = 288;
  localparam int TONE_LO = 288;
  localparam int KIND_LO = 296;
  localparam int POS_LO = 299;
  localparam int WAKE_BIT = 303;
  localparam int RES_VALID_BIT = 304;
  localparam int RES_OWNER_LO = 305;
  localparam int RES_HYP_LO = 309;
  localparam int RES_SUB_LO = 315;
  localparam int RES_SUMS_LO = 319;

  // link word kinds
  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_PASS = 3'd1;
  localparam logic [2:0] KIND_TONE = 3'd2;
  localparam logic [2:0] KIND_LAST = 3'd3;

  // pass word fields inside gram
  localparam int PW_NOISE0_LO = 96;
  localparam int PW_NOISE1_LO = 112;
  localparam int PW_NOISE2_LO = 128;
  localparam int PW_PASS_LO = 144;

  localparam int SCAN_CHAINS_TILE = 2;
  localparam int SCAN_CHAINS_TOP = 17;

endpackage
