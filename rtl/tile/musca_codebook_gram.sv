// Codebook Gram unit. It forms G = W^H R W for the tile's precoder over eight cycles,
// taking two values of R a cycle from a shift register. Each element of U is kept as
// 256 A + 181 D, where A collects the terms of even rotations and D those of odd ones,
// so the sums stay exact and only four constant products remain. A shared back end
// turns them into G11, G22, G12r and G12i, and the lanes get the four base values of the
// quadratic form from them.
module musca_codebook_gram
  import musca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              capture,
  input  logic [GRAM_W-1:0] gram,
  input  logic [5:0]        hypothesis,
  input  logic              lane_load,
  output logic              ready,
  output logic [75:0]       base
);

  // exponent k of column entry p, or of the second column when column is set
  function automatic logic [2:0] exponent(input logic [5:0] hyp, input logic column,
                                          input logic [1:0] port);
    logic [2:0] l;
    logic [2:0] n2;
    logic [2:0] l2;
    l = hyp[4:2];
    if (hyp[5]) begin
      n2 = {1'b0, hyp[0], 1'b0};
      l2 = l + {hyp[1], 2'b00};
    end else begin
      n2 = {hyp[1:0], 1'b0};
      l2 = l;
    end
    if (column && hyp[5]) begin
      case (port)
        2'd0: exponent = 3'd0;
        2'd1: exponent = l2;
        2'd2: exponent = n2 + 3'd4;
        default: exponent = n2 + 3'd4 + l2;
      endcase
    end else begin
      case (port)
        2'd0: exponent = 3'd0;
        2'd1: exponent = l;
        2'd2: exponent = n2;
        default: exponent = n2 + l;
      endcase
    end
  endfunction

  // Control of one operand {enable, second value, negate} for the real (or imaginary)
  // part of j^a x, with x = (first or second value) + j second value. conj negates
  // the imaginary part, and on the diagonal the imaginary part is zero.
  function automatic logic [2:0] part(input logic [1:0] a, input logic imaginary,
                                      input logic real_second, input logic conj,
                                      input logic diag);
    logic from_imaginary;
    logic negate;
    if (imaginary) begin
      from_imaginary = !a[0];
      negate = a[1];
    end else begin
      from_imaginary = a[0];
      negate = a == 2'd1 || a == 2'd2;
    end
    if (from_imaginary) begin
      part = {!diag, 1'b1, negate ^ conj};
    end else begin
      part = {1'b1, real_second, negate};
    end
  endfunction

  function automatic logic [2:0] only(input logic keep, input logic [2:0] control);
    only = keep ? control : 3'b000;
  endfunction

  function automatic logic [2:0] minus(input logic [2:0] control);
    minus = {control[2:1], !control[0]};
  endfunction

  // R shift register, two values a cycle
  logic [35:0] slot [8];
  logic        summing;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (capture) begin
        slot[j] <= gram[36 * j +: 36];
      end else if (summing && j < 7) begin
        slot[j] <= slot[(j + 1) % 8];
      end
    end
  end

  // step count
  logic       planning;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planning <= 1'b0;
    end else if (capture) begin
      planning <= 1'b1;
    end else if (step == 3'd7) begin
      planning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      step <= '0;
    end else if (planning) begin
      step <= step + 3'd1;
    end
  end

  // Ports of the step. Steps 0 and 1 take two diagonal values, steps 2 to 7 one
  // off-diagonal entry R[p][q] with p < q, used also as conj(R) for (q, p).
  logic       diagonal;
  logic [1:0] p;
  logic [1:0] q;

  always_comb begin
    diagonal = 1'b0;
    case (step)
      3'd0: begin
        diagonal = 1'b1;
        p = 2'd0;
        q = 2'd1;
      end
      3'd1: begin
        diagonal = 1'b1;
        p = 2'd2;
        q = 2'd3;
      end
      3'd2: begin
        p = 2'd0;
        q = 2'd1;
      end
      3'd3: begin
        p = 2'd0;
        q = 2'd2;
      end
      3'd4: begin
        p = 2'd0;
        q = 2'd3;
      end
      3'd5: begin
        p = 2'd1;
        q = 2'd2;
      end
      3'd6: begin
        p = 2'd1;
        q = 2'd3;
      end
      default: begin
        p = 2'd2;
        q = 2'd3;
      end
    endcase
  end

  // rotations of the step
  logic [2:0] k1_p;
  logic [2:0] k1_q;
  logic [2:0] k2_p;
  logic [2:0] k2_q;
  logic [2:0] turn11;
  logic [2:0] turn22;
  logic [2:0] turn_a;
  logic [2:0] turn_b;

  assign k1_p = exponent(hypothesis, 1'b0, p);
  assign k1_q = exponent(hypothesis, 1'b0, q);
  assign k2_p = exponent(hypothesis, 1'b1, p);
  assign k2_q = exponent(hypothesis, 1'b1, q);
  assign turn11 = k1_q - k1_p;
  assign turn22 = k2_q - k2_p;
  assign turn_a = (diagonal ? k2_p : k2_q) - k1_p;
  assign turn_b = (diagonal ? k2_q : k2_p) - k1_q;

  // Operand controls, a cycle ahead of the sums. U11 and U22 are Hermitian forms, so
  // an off-diagonal pair adds twice the real part of one term, and a diagonal value
  // always turns by 0. Their odd sums take Re((1 + j) y) = Re y - Im y at once.
  // U12 takes the term (p, q) as a and (q, p) as b.
  logic [5:0]  plan11_even;
  logic [5:0]  plan11_odd;
  logic [5:0]  plan22_even;
  logic [5:0]  plan22_odd;
  logic [5:0]  plan12 [4];

  always_comb begin
    if (diagonal) begin
      plan11_even = {3'b100, 3'b110};
      plan11_odd = '0;
      plan22_even = {3'b100, 3'b110};
      plan22_odd = '0;
    end else begin
      plan11_even = {only(!turn11[0], part(turn11[2:1], 1'b0, 1'b0, 1'b0, 1'b0)), 3'b000};
      plan11_odd = {only(turn11[0], part(turn11[2:1], 1'b0, 1'b0, 1'b0, 1'b0)),
                    only(turn11[0], minus(part(turn11[2:1], 1'b1, 1'b0, 1'b0, 1'b0)))};
      plan22_even = {only(!turn22[0], part(turn22[2:1], 1'b0, 1'b0, 1'b0, 1'b0)), 3'b000};
      plan22_odd = {only(turn22[0], part(turn22[2:1], 1'b0, 1'b0, 1'b0, 1'b0)),
                    only(turn22[0], minus(part(turn22[2:1], 1'b1, 1'b0, 1'b0, 1'b0)))};
    end
    plan12[0] = {only(!turn_a[0], part(turn_a[2:1], 1'b0, 1'b0, 1'b0, diagonal)),
                 only(!turn_b[0], part(turn_b[2:1], 1'b0, diagonal, 1'b1, diagonal))};
    plan12[1] = {only(!turn_a[0], part(turn_a[2:1], 1'b1, 1'b0, 1'b0, diagonal)),
                 only(!turn_b[0], part(turn_b[2:1], 1'b1, diagonal, 1'b1, diagonal))};
    plan12[2] = {only(turn_a[0], part(turn_a[2:1], 1'b0, 1'b0, 1'b0, diagonal)),
                 only(turn_b[0], part(turn_b[2:1], 1'b0, diagonal, 1'b1, diagonal))};
    plan12[3] = {only(turn_a[0], part(turn_a[2:1], 1'b1, 1'b0, 1'b0, diagonal)),
                 only(turn_b[0], part(turn_b[2:1], 1'b1, diagonal, 1'b1, diagonal))};
  end

  logic       start;
  logic       double;
  logic [5:0] use11_even;
  logic [5:0] use11_odd;
  logic [5:0] use22_even;
  logic [5:0] use22_odd;
  logic [5:0] use12 [4];
  logic       last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summing <= 1'b0;
    end else begin
      summing <= planning;
    end
  end

  always_ff @(posedge clk) begin
    start <= step == 3'd0;
    last <= step == 3'd7;
    double <= !diagonal;
    use11_even <= plan11_even;
    use11_odd <= plan11_odd;
    use22_even <= plan22_even;
    use22_odd <= plan22_odd;
    for (int k = 0; k < 4; k++) begin
      use12[k] <= plan12[k];
    end
  end

  // Sums. A negated operand is inverted here and its +1 goes in as a carry.
  function automatic logic [23:0] operand(input logic [2:0] control, input logic twice,
                                          input logic [35:0] values);
    logic [23:0] value;
    value = control[1] ? 24'($signed(values[35:18])) : 24'($signed(values[17:0]));
    if (twice) begin
      value = value << 1;
    end
    operand = control[2] ? value ^ {24{control[0]}} : 24'd0;
  endfunction

  function automatic logic [23:0] carries(input logic [5:0] plan);
    carries = {22'd0, plan[5] && plan[3] && plan[2] && plan[0],
               (plan[5] && plan[3]) ^ (plan[2] && plan[0])};
  endfunction

  function automatic logic [23:0] accumulate(input logic begin_sum, input logic [23:0] sum,
                                             input logic [5:0] plan, input logic twice,
                                             input logic [35:0] values);
    accumulate = (begin_sum ? 24'd0 : sum)
                 + operand(plan[5:3], twice, values)
                 + operand(plan[2:0], twice, values)
                 + carries(plan);
  endfunction

  logic [23:0] sum11_even;
  logic [23:0] sum11_odd;
  logic [23:0] sum22_even;
  logic [23:0] sum22_odd;
  logic [23:0] sum12 [4];

  always_ff @(posedge clk) begin
    if (summing) begin
      sum11_even <= accumulate(start, sum11_even, use11_even, double, slot[0]);
      sum11_odd <= accumulate(start, sum11_odd, use11_odd, 1'b1, slot[0]);
      sum22_even <= accumulate(start, sum22_even, use22_even, double, slot[0]);
      sum22_odd <= accumulate(start, sum22_odd, use22_odd, 1'b1, slot[0]);
      for (int k = 0; k < 4; k++) begin
        sum12[k] <= accumulate(start, sum12[k], use12[k], 1'b0, slot[0]);
      end
    end
  end

  // back end, one element of G a cycle
  logic       select_valid;
  logic [1:0] select_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (summing && last) begin
      select_valid <= 1'b1;
    end else if (select_index == 2'd3) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (summing && last) begin
      select_index <= '0;
    end else if (select_valid) begin
      select_index <= select_index + 2'd1;
    end
  end

  logic signed [23:0] even;
  logic signed [24:0] odd;
  logic               pick_valid;
  logic [1:0]         pick_index;
  logic signed [23:0] pick_even;
  logic signed [24:0] pick_odd;

  // odd rotations of U12 carry the factor (1 + j)
  always_comb begin
    case (select_index)
      2'd0: begin
        even = sum11_even;
        odd = 25'($signed(sum11_odd));
      end
      2'd1: begin
        even = sum22_even;
        odd = 25'($signed(sum22_odd));
      end
      2'd2: begin
        even = sum12[0];
        odd = 25'($signed(sum12[2])) - 25'($signed(sum12[3]));
      end
      default: begin
        even = sum12[1];
        odd = 25'($signed(sum12[2])) + 25'($signed(sum12[3]));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= select_index;
    pick_even <= even;
    pick_odd <= odd;
  end

  // 256 even + 181 odd, as (256 even + 5 odd + round) + 16 (11 odd)
  logic               rank_two;
  logic signed [31:0] round_half;
  logic               part_valid;
  logic [1:0]         part_index;
  logic signed [31:0] part_low;
  logic signed [31:0] part_high;

  assign rank_two = hypothesis[5];
  assign round_half = rank_two ? 32'sd1024 : 32'sd512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_index <= pick_index;
    part_low <= (32'(pick_even) <<< 8) + (32'(pick_odd) <<< 2) + 32'(pick_odd) + round_half;
    part_high <= (32'(pick_odd) <<< 3) + (32'(pick_odd) <<< 1) + 32'(pick_odd);
  end

  logic               whole_valid;
  logic [1:0]         whole_index;
  logic signed [31:0] total;
  logic signed [21:0] whole;

  assign total = part_low + (part_high <<< 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole_valid <= 1'b0;
    end else begin
      whole_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    whole_index <= part_index;
    whole <= total[31:10];
  end

  // rounding shift and saturation to 18 bits
  logic signed [21:0] shifted;
  logic signed [17:0] rounded;
  logic signed [17:0] element [4];

  assign shifted = rank_two ? whole >>> 1 : whole;

  always_comb begin
    if (shifted > 22'sd131071) begin
      rounded = 18'sd131071;
    end else if (shifted < -22'sd131072) begin
      rounded = -18'sd131072;
    end else begin
      rounded = shifted[17:0];
    end
  end

  // rank 1 has no cross term
  always_ff @(posedge clk) begin
    if (whole_valid) begin
      element[whole_index] <= (!rank_two && whole_index[1]) ? 18'sd0 : rounded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= whole_valid && whole_index == 2'd3;
    end
  end

  // Base values of the quadratic form for the four kinds of pair: G11, G22,
  // G11 + G22 + 2 G12r and G11 + G22 - 2 G12i. A negative value gives q = 0 for every
  // squared distance, so it is stored as zero.
  logic signed [19:0] both;
  logic signed [19:0] form [4];

  assign both = 20'(element[0]) + 20'(element[1]);
  assign form[0] = 20'(element[0]);
  assign form[1] = 20'(element[1]);
  assign form[2] = both + (20'(element[2]) <<< 1);
  assign form[3] = both - (20'(element[3]) <<< 1);

  always_ff @(posedge clk) begin
    if (lane_load) begin
      for (int z = 0; z < 4; z++) begin
        base[19 * z +: 19] <= form[z][19] ? 19'd0 : form[z][18:0];
      end
    end
  end

endmodule
