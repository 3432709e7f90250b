// Link register at the east turnaround, between tiles 7 and 8.
module musca_link_turn
  import musca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [LINK_W-1:0] link_in,
  output logic [LINK_W-1:0] link_out
);

  // Wake is clocked always, so it reaches tiles 8 to 15 while they sleep.
  // The rest is gated by the registered wake, like a tile's link register,
  // because the words before and after wake are idle with empty slots.
  logic wake;
  logic word_clk;

  always_ff @(posedge clk) begin
    wake <= link_in[WAKE_BIT];
  end

  musca_clock_gate u_gate (
    .clk(clk),
    .enable(wake | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  logic [295:0] gram_tone;
  logic [2:0]   kind;
  logic [3:0]   position;
  logic         res_valid;
  logic [45:0]  result;

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      kind <= KIND_IDLE;
      res_valid <= 1'b0;
    end else begin
      kind <= link_in[KIND_LO +: 3];
      res_valid <= link_in[RES_VALID_BIT];
    end
  end

  always_ff @(posedge word_clk) begin
    gram_tone <= link_in[GRAM_LO +: 296];
    position <= link_in[POS_LO +: 4];
    result <= link_in[RES_OWNER_LO +: 46];
  end

  assign link_out = {result, res_valid, wake, position, kind, gram_tone};

endmodule
