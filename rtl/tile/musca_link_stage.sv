// Link register of the tile, with result insertion into owned slots.
module musca_link_stage
  import musca_pkg::*;
(
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic [LINK_W-1:0] link_in,
  output logic [LINK_W-1:0] link_out,
  input  logic [3:0]        position,
  input  logic              result_valid,
  input  logic [41:0]       result,
  output logic              result_taken
);

  logic [GRAM_W-1:0] gram;
  logic [7:0]        tone;
  logic [2:0]        kind;
  logic [3:0]        next_position;
  logic              wake;
  logic              res_valid;
  logic [3:0]        res_owner;
  logic [41:0]       res_payload;

  // Slot claim. The queue pops a cycle later to keep link_in off its path, so the
  // result is not offered again in that cycle. The next owned slot is 16 cycles away.
  logic claim;

  assign claim = result_valid
                 && !result_taken
                 && !link_in[RES_VALID_BIT]
                 && link_in[RES_OWNER_LO +: 4] == position;

  // wake passes through a sleeping tile
  always_ff @(posedge clk) begin
    wake <= link_in[WAKE_BIT];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      kind <= KIND_IDLE;
      res_valid <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      kind <= link_in[KIND_LO +: 3];
      res_valid <= link_in[RES_VALID_BIT] || claim;
      result_taken <= claim;
    end
  end

  always_ff @(posedge gated_clk) begin
    gram <= link_in[GRAM_LO +: GRAM_W];
    tone <= link_in[TONE_LO +: 8];
    next_position <= link_in[POS_LO +: 4] + 4'd1;
    res_owner <= link_in[RES_OWNER_LO +: 4];
    res_payload <= claim ? result : link_in[RES_HYP_LO +: 42];
  end

  assign link_out = {res_payload, res_owner, res_valid, wake, next_position, kind, tone, gram};

endmodule
