// The channel Gram unit forms R = H^H H for one tone held from the estimate
// store, with two complex multiply-accumulates a cycle. Unit A walks the
// diagonal and R01, and unit B the other five off-diagonal terms. Each term
// sums four antennas over four cycles, so a tone takes 20 cycles. A multiply
// takes two stages (partial products, then the product) and the sum a third,
// so a tone's values are complete five cycles after its last operand cycle.
module musca_gram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [383:0] load_data,
  input  logic         start,
  input  logic [9:0]   start_tag,

  output logic         done,
  output logic [9:0]   done_tag,
  output logic [287:0] gram
);

  // held tone
  logic [383:0] tone_word;
  logic         hold_clk;

  musca_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    tone_word <= load_data;
  end

  // Datapath clock. It runs one cycle past the last busy cycle, so the
  // gate's enable is a register or start and not the whole valid chain.
  logic       active;
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic [4:0] term_write;
  logic       busy;
  logic       running;
  logic       busy_clk;

  assign busy = start | active | valid1 | valid2 | valid3 | valid4 | (|term_write) | done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= busy;
    end
  end

  musca_clock_gate u_busy_gate (
    .clk(clk),
    .enable(running | start | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(busy_clk)
  );

  // operand cycle count
  logic [4:0] cycle;
  logic [9:0] tag;

  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      active <= 1'b1;
      cycle <= '0;
    end else if (active) begin
      active <= cycle != 5'd19;
      cycle <= cycle + 5'd1;
    end
  end

  always_ff @(posedge busy_clk) begin
    if (start) begin
      tag <= start_tag;
    end
    if (active && cycle == 5'd19) begin
      done_tag <= tag;
    end
  end

  // operand select, unit A on R00 to R33 and R01, unit B on the rest
  logic [1:0]  antenna;
  logic [2:0]  pair;
  logic [95:0] beat;
  logic [1:0]  a_p;
  logic [1:0]  a_q;
  logic [1:0]  b_p;
  logic [1:0]  b_q;

  assign antenna = cycle[1:0];
  assign pair = cycle[4:2];
  assign beat = tone_word[96*antenna +: 96];

  always_comb begin
    case (pair)
      3'd0: {a_p, a_q, b_p, b_q} = {2'd0, 2'd0, 2'd0, 2'd2};
      3'd1: {a_p, a_q, b_p, b_q} = {2'd1, 2'd1, 2'd0, 2'd3};
      3'd2: {a_p, a_q, b_p, b_q} = {2'd2, 2'd2, 2'd1, 2'd2};
      3'd3: {a_p, a_q, b_p, b_q} = {2'd3, 2'd3, 2'd1, 2'd3};
      default: {a_p, a_q, b_p, b_q} = {2'd0, 2'd1, 2'd2, 2'd3};
    endcase
  end

  logic [23:0] a_left;
  logic [23:0] a_right;
  logic [23:0] b_left;
  logic [23:0] b_right;
  logic [1:0]  antenna1;
  logic [2:0]  pair1;

  always_ff @(posedge busy_clk) begin
    a_left <= beat[24*a_p +: 24];
    a_right <= beat[24*a_q +: 24];
    b_left <= beat[24*b_p +: 24];
    b_right <= beat[24*b_q +: 24];
    antenna1 <= antenna;
    pair1 <= pair;
  end

  // Partial products of conj(left) * right, by the two low nibbles (unsigned)
  // and the high nibble (signed) of each right operand, because a whole
  // 12 x 12 product does not fit one cycle.
  function automatic logic [47:0] partials(input logic [11:0] left, input logic [11:0] right);
    logic signed [15:0] low;
    logic signed [15:0] middle;
    logic signed [15:0] high;
    low = 16'($signed(left) * $signed({1'b0, right[3:0]}));
    middle = 16'($signed(left) * $signed({1'b0, right[7:4]}));
    high = 16'($signed(left) * $signed(right[11:8]));
    return {high, middle, low};
  endfunction

  logic [47:0] a_parts [4];
  logic [47:0] b_parts [4];
  logic [1:0]  antenna2;
  logic [2:0]  pair2;

  always_ff @(posedge busy_clk) begin
    a_parts[0] <= partials(a_left[11:0], a_right[11:0]);
    a_parts[1] <= partials(a_left[23:12], a_right[23:12]);
    a_parts[2] <= partials(a_left[11:0], a_right[23:12]);
    a_parts[3] <= partials(a_left[23:12], a_right[11:0]);
    b_parts[0] <= partials(b_left[11:0], b_right[11:0]);
    b_parts[1] <= partials(b_left[23:12], b_right[23:12]);
    b_parts[2] <= partials(b_left[11:0], b_right[23:12]);
    b_parts[3] <= partials(b_left[23:12], b_right[11:0]);
    antenna2 <= antenna1;
    pair2 <= pair1;
  end

  // products
  function automatic logic signed [23:0] product(input logic [47:0] parts);
    return (24'($signed(parts[47:32])) <<< 8) + (24'($signed(parts[31:16])) <<< 4)
         + 24'($signed(parts[15:0]));
  endfunction

  logic signed [23:0] a_products [4];
  logic signed [23:0] b_products [4];
  logic [1:0]         antenna3;
  logic [2:0]         pair3;

  always_ff @(posedge busy_clk) begin
    for (int index = 0; index < 4; index++) begin
      a_products[index] <= product(a_parts[index]);
      b_products[index] <= product(b_parts[index]);
    end
    antenna3 <= antenna2;
    pair3 <= pair2;
  end

  // Sum over antennas. The first antenna starts from 128, the rounding
  // constant of the 18-bit result, so rounding needs no adder of its own.
  logic signed [26:0] a_re_sum;
  logic signed [26:0] a_im_sum;
  logic signed [26:0] b_re_sum;
  logic signed [26:0] b_im_sum;
  logic signed [26:0] a_re_base;
  logic signed [26:0] a_im_base;
  logic signed [26:0] b_re_base;
  logic signed [26:0] b_im_base;

  assign a_re_base = (antenna3 == 2'd0) ? 27'sd128 : a_re_sum;
  assign a_im_base = (antenna3 == 2'd0) ? 27'sd128 : a_im_sum;
  assign b_re_base = (antenna3 == 2'd0) ? 27'sd128 : b_re_sum;
  assign b_im_base = (antenna3 == 2'd0) ? 27'sd128 : b_im_sum;

  always_ff @(posedge busy_clk) begin
    a_re_sum <= a_re_base + 27'(a_products[0]) + 27'(a_products[1]);
    a_im_sum <= a_im_base + 27'(a_products[2]) - 27'(a_products[3]);
    b_re_sum <= b_re_base + 27'(b_products[0]) + 27'(b_products[1]);
    b_im_sum <= b_im_base + 27'(b_products[2]) - 27'(b_products[3]);
  end

  // The term writes are decoded a stage early, so the value gates below
  // take their enables from registers.
  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      term_write <= '0;
      done <= 1'b0;
    end else begin
      valid1 <= active;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      for (int term = 0; term < 5; term++) begin
        term_write[term] <= valid3 && antenna3 == 2'd3 && pair3 == 3'(term);
      end
      done <= term_write[4];
    end
  end

  // rounding to 18 bits, the constant already in the sum
  function automatic logic [17:0] round18(input logic signed [26:0] value);
    if (value[26] != value[25]) begin
      return value[26] ? 18'h20000 : 18'h1FFFF;
    end else begin
      return value[25:8];
    end
  endfunction

  logic [17:0] a_re_round;
  logic [17:0] a_im_round;
  logic [17:0] b_re_round;
  logic [17:0] b_im_round;

  assign a_re_round = round18(a_re_sum);
  assign a_im_round = round18(a_im_sum);
  assign b_re_round = round18(b_re_sum);
  assign b_im_round = round18(b_im_sum);

  // value registers, one gate per term
  for (genvar term = 0; term < 5; term++) begin : g_term
    logic term_clk;

    musca_clock_gate u_gate (
      .clk(clk),
      .enable(term_write[term] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(term_clk)
    );

    logic [35:0] b_values;

    always_ff @(posedge term_clk) begin
      b_values <= {b_im_round, b_re_round};
    end

    assign gram[18*(6 + 2*term) +: 36] = b_values;

    if (term < 4) begin : g_diagonal
      logic [17:0] a_value;

      always_ff @(posedge term_clk) begin
        a_value <= a_re_round;
      end

      assign gram[18*term +: 18] = a_value;
    end else begin : g_r01
      logic [35:0] a_values;

      always_ff @(posedge term_clk) begin
        a_values <= {a_im_round, a_re_round};
      end

      assign gram[18*4 +: 36] = a_values;
    end
  end

endmodule
