// The channel Gram unit forms R = H^H H for one tone held from the estimate
// store, with two complex multiply-accumulates a cycle. A diagonal term is
// real and uses only half a unit, so unit A forms the four diagonal terms as
// two pairs and then R01 and R13, while unit B forms the other four
// off-diagonal terms. Each term sums four antennas over four cycles, so a
// tone takes 16 cycles. A multiply takes two stages (partial products, then
// the product) and the sum a third, so a tone's values are complete five
// cycles after its last operand cycle.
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
  logic [3:0] slot_write;
  logic       busy;
  logic       running;
  logic       busy_clk;

  assign busy = start | active | valid1 | valid2 | valid3 | valid4 | (|slot_write) | done;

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
  logic [3:0] cycle;
  logic [9:0] tag;

  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      active <= 1'b1;
      cycle <= '0;
    end else if (active) begin
      active <= cycle != 4'd15;
      cycle <= cycle + 4'd1;
    end
  end

  always_ff @(posedge busy_clk) begin
    if (start) begin
      tag <= start_tag;
    end
    if (active && cycle == 4'd15) begin
      done_tag <= tag;
    end
  end

  // Operand select. In slots 0 and 1 unit A forms two diagonal terms at
  // once, because a diagonal term is real and needs only two of the four
  // multipliers: R00 and R11, then R22 and R33. Slots 2 and 3 take R01 and
  // R13 on unit A, and unit B forms R02, R03, R12 and R23 in slots 0 to 3.
  logic [1:0]  antenna;
  logic [1:0]  slot;
  logic [95:0] beat;
  logic [1:0]  a_p;
  logic [1:0]  a_q;
  logic [1:0]  b_p;
  logic [1:0]  b_q;
  logic        diagonal;

  assign antenna = cycle[1:0];
  assign slot = cycle[3:2];
  assign beat = tone_word[96*antenna +: 96];
  assign diagonal = ~slot[1];

  always_comb begin
    case (slot)
      2'd0: {a_p, a_q, b_p, b_q} = {2'd0, 2'd1, 2'd0, 2'd2};
      2'd1: {a_p, a_q, b_p, b_q} = {2'd2, 2'd3, 2'd0, 2'd3};
      2'd2: {a_p, a_q, b_p, b_q} = {2'd0, 2'd1, 2'd1, 2'd2};
      default: {a_p, a_q, b_p, b_q} = {2'd1, 2'd3, 2'd2, 2'd3};
    endcase
  end

  // Multiplier operands, left and right of each of the four real products.
  // A complex term takes conj(p) * q as Ip*Iq, Qp*Qq, Ip*Qq and Qp*Iq. The
  // diagonal pair takes Ip*Ip and Qp*Qp for the first term and Iq*Iq and
  // Qq*Qq for the second.
  logic [23:0] a_p_sample;
  logic [23:0] a_q_sample;
  logic [23:0] b_p_sample;
  logic [23:0] b_q_sample;
  logic [11:0] a_left [4];
  logic [11:0] a_right [4];
  logic [11:0] b_left [4];
  logic [11:0] b_right [4];
  logic [1:0]  antenna1;
  logic [1:0]  slot1;
  logic        diagonal1;

  assign a_p_sample = beat[24*a_p +: 24];
  assign a_q_sample = beat[24*a_q +: 24];
  assign b_p_sample = beat[24*b_p +: 24];
  assign b_q_sample = beat[24*b_q +: 24];

  always_ff @(posedge busy_clk) begin
    a_left[0] <= a_p_sample[11:0];
    a_right[0] <= diagonal ? a_p_sample[11:0] : a_q_sample[11:0];
    a_left[1] <= a_p_sample[23:12];
    a_right[1] <= diagonal ? a_p_sample[23:12] : a_q_sample[23:12];
    a_left[2] <= diagonal ? a_q_sample[11:0] : a_p_sample[11:0];
    a_right[2] <= diagonal ? a_q_sample[11:0] : a_q_sample[23:12];
    a_left[3] <= diagonal ? a_q_sample[23:12] : a_p_sample[23:12];
    a_right[3] <= diagonal ? a_q_sample[23:12] : a_q_sample[11:0];
    b_left[0] <= b_p_sample[11:0];
    b_right[0] <= b_q_sample[11:0];
    b_left[1] <= b_p_sample[23:12];
    b_right[1] <= b_q_sample[23:12];
    b_left[2] <= b_p_sample[11:0];
    b_right[2] <= b_q_sample[23:12];
    b_left[3] <= b_p_sample[23:12];
    b_right[3] <= b_q_sample[11:0];
    antenna1 <= antenna;
    slot1 <= slot;
    diagonal1 <= diagonal;
  end

  // Partial products of left * right, by the two low nibbles (unsigned)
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
  logic [1:0]  slot2;
  logic        diagonal2;

  always_ff @(posedge busy_clk) begin
    for (int index = 0; index < 4; index++) begin
      a_parts[index] <= partials(a_left[index], a_right[index]);
      b_parts[index] <= partials(b_left[index], b_right[index]);
    end
    antenna2 <= antenna1;
    slot2 <= slot1;
    diagonal2 <= diagonal1;
  end

  // products
  function automatic logic signed [23:0] product(input logic [47:0] parts);
    return (24'($signed(parts[47:32])) <<< 8) + (24'($signed(parts[31:16])) <<< 4)
         + 24'($signed(parts[15:0]));
  endfunction

  logic signed [23:0] a_products [4];
  logic signed [23:0] b_products [4];
  logic [1:0]         antenna3;
  logic [1:0]         slot3;
  logic               diagonal3;

  always_ff @(posedge busy_clk) begin
    for (int index = 0; index < 4; index++) begin
      a_products[index] <= product(a_parts[index]);
      b_products[index] <= product(b_parts[index]);
    end
    antenna3 <= antenna2;
    slot3 <= slot2;
    diagonal3 <= diagonal2;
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
    a_im_sum <= diagonal3 ? a_im_base + 27'(a_products[2]) + 27'(a_products[3])
                          : a_im_base + 27'(a_products[2]) - 27'(a_products[3]);
    b_re_sum <= b_re_base + 27'(b_products[0]) + 27'(b_products[1]);
    b_im_sum <= b_im_base + 27'(b_products[2]) - 27'(b_products[3]);
  end

  // The slot writes are decoded a stage early, so the value gates below
  // take their enables from registers.
  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      slot_write <= '0;
      done <= 1'b0;
    end else begin
      valid1 <= active;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      for (int index = 0; index < 4; index++) begin
        slot_write[index] <= valid3 && antenna3 == 2'd3 && slot3 == 2'(index);
      end
      done <= slot_write[3];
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

  // value registers, one gate per slot
  logic [3:0] slot_clk;

  for (genvar index = 0; index < 4; index++) begin : g_slot
    musca_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[index] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk[index])
    );
  end

  // slots 0 and 1: two diagonal terms on unit A
  logic [17:0] r00;
  logic [17:0] r11;
  logic [17:0] r22;
  logic [17:0] r33;

  always_ff @(posedge slot_clk[0]) begin
    r00 <= a_re_round;
    r11 <= a_im_round;
  end

  always_ff @(posedge slot_clk[1]) begin
    r22 <= a_re_round;
    r33 <= a_im_round;
  end

  // complex terms, Im above Re
  logic [35:0] r01;
  logic [35:0] r02;
  logic [35:0] r03;
  logic [35:0] r12;
  logic [35:0] r13;
  logic [35:0] r23;

  always_ff @(posedge slot_clk[0]) begin
    r02 <= {b_im_round, b_re_round};
  end

  always_ff @(posedge slot_clk[1]) begin
    r03 <= {b_im_round, b_re_round};
  end

  always_ff @(posedge slot_clk[2]) begin
    r01 <= {a_im_round, a_re_round};
    r12 <= {b_im_round, b_re_round};
  end

  always_ff @(posedge slot_clk[3]) begin
    r13 <= {a_im_round, a_re_round};
    r23 <= {b_im_round, b_re_round};
  end

  assign gram = {r23, r13, r12, r03, r02, r01, r33, r22, r11, r00};

endmodule
