// Pair-metric lane. Every cycle of a tone it takes term LANES * cycle + LANE, scales
// one of the tone's four base values by the term's squared distance and multiplies the
// result by the modulation's noise scale. The product is split over two register stages
// and saturated to the 12-bit scaled distance.
module musca_pair_lane
  import musca_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cycle_valid,
  input  logic [5:0]   cycle,
  input  logic [75:0]  base,
  input  logic [47:0]  noise,
  output logic         term_valid,
  output logic [1:0]   term_mod,
  output logic         term_first,
  output logic         term_last,
  output logic [11:0]  distance
);

  logic [6:0]  term;
  logic [5:0]  offset;
  logic [1:0]  mod;
  logic [3:0]  magnitude;
  logic [1:0]  quadrant;
  logic [1:0]  shift;
  logic        add_once;
  logic        add_twice;
  logic        first;
  logic        last;

  logic        decode_valid;
  logic [1:0]  decode_mod;
  logic [1:0]  decode_quadrant;
  logic [1:0]  decode_shift;
  logic        decode_add_once;
  logic        decode_add_twice;
  logic        decode_first;
  logic        decode_last;

  logic [18:0] chosen;
  logic [22:0] scaled;
  logic        form_valid;
  logic [1:0]  form_mod;
  logic        form_first;
  logic        form_last;
  logic [22:0] form;
  logic [15:0] form_noise;
  logic [15:0] noise_pick;

  logic        product_valid;
  logic [1:0]  product_mod;
  logic        product_first;
  logic        product_last;
  logic [30:0] low;
  logic [22:0] product_low;
  logic [30:0] product_high;
  logic [30:0] product;

  // term decode
  assign term = 7'(LANES) * {1'b0, cycle} + 7'(LANE);

  always_comb begin
    if (term < 7'd16) begin
      mod = 2'd0;
      offset = term[5:0];
      magnitude = {2'b00, offset[1:0]};
      quadrant = offset[3:2];
      first = term < 7'(LANES);
      last = term >= 7'(16 - LANES);
    end else if (term < 7'd48) begin
      mod = 2'd1;
      offset = 6'(term - 7'd16);
      magnitude = {1'b0, offset[2:0]};
      quadrant = offset[4:3];
      first = term < 7'(16 + LANES);
      last = term >= 7'(48 - LANES);
    end else begin
      mod = 2'd2;
      offset = 6'(term - 7'd48);
      magnitude = offset[3:0];
      quadrant = offset[5:4];
      first = term < 7'(48 + LANES);
      last = term >= 7'(112 - LANES);
    end
  end

  // squared distances 1 1 2 2 4 4 5 5 5 5 8 8 9 9 10 10 as shift and add
  always_comb begin
    add_once = 1'b0;
    add_twice = 1'b0;
    case (magnitude)
      4'd0, 4'd1: shift = 2'd0;
      4'd2, 4'd3: shift = 2'd1;
      4'd4, 4'd5: shift = 2'd2;
      4'd6, 4'd7, 4'd8, 4'd9: begin
        shift = 2'd2;
        add_once = 1'b1;
      end
      4'd10, 4'd11: shift = 2'd3;
      4'd12, 4'd13: begin
        shift = 2'd3;
        add_once = 1'b1;
      end
      default: begin
        shift = 2'd3;
        add_twice = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= cycle_valid && term < 7'd112;
    end
  end

  always_ff @(posedge clk) begin
    decode_mod <= mod;
    decode_quadrant <= quadrant;
    decode_shift <= shift;
    decode_add_once <= add_once;
    decode_add_twice <= add_twice;
    decode_first <= first;
    decode_last <= last;
  end

  // quadratic form, already clamped at zero through the base values
  assign chosen = base[19 * decode_quadrant +: 19];
  assign scaled = ({4'd0, chosen} << decode_shift)
                  + (decode_add_once ? {4'd0, chosen} : 23'd0)
                  + (decode_add_twice ? {3'd0, chosen, 1'b0} : 23'd0);

  always_comb begin
    case (decode_mod)
      2'd0: noise_pick = noise[15:0];
      2'd1: noise_pick = noise[31:16];
      default: noise_pick = noise[47:32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
    end else begin
      form_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    form_mod <= decode_mod;
    form_first <= decode_first;
    form_last <= decode_last;
    form <= scaled;
    form_noise <= noise_pick;
  end

  // Noise product, low and high byte of the scale. The low byte of the first
  // product lies below every kept bit and can never carry into one, so it is not stored.
  assign low = {8'd0, form} * {23'd0, form_noise[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= form_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_mod <= form_mod;
    product_first <= form_first;
    product_last <= form_last;
    product_low <= low[30:8];
    product_high <= {8'd0, form} * {23'd0, form_noise[15:8]};
  end

  // scaled distance, bits 20 and up of the full product
  assign product = {8'd0, product_low} + product_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_mod <= product_mod;
    term_first <= product_first;
    term_last <= product_last;
    distance <= (|product[30:24]) ? 12'hfff : product[23:12];
  end

endmodule
