// Jacobian-log accumulators. Each lane folds its scaled distances into a running
// -64 log2 sum with minstar, one term a cycle, and parks the value of each modulation
// after its last term. After a modulation's last term the parked values of all lanes
// are folded into the self term 0 in lane order, and the tone's MI is formed from the result.
module musca_jacobian_acc
  import musca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     term_valid,
  input  logic [2*LANES-1:0]   term_mod,
  input  logic [LANES-1:0]     term_first,
  input  logic [LANES-1:0]     term_last,
  input  logic [12*LANES-1:0]  distance,
  input  logic                 fold_start,
  input  logic [1:0]           fold_mod,
  input  logic [13:0]          fold_context,
  output logic                 mi_valid,
  output logic [1:0]           mi_mod,
  output logic [8:0]           mi,
  output logic [13:0]          mi_context
);

  function automatic logic [5:0] correction(input logic [5:0] index);
    case (index)
      6'd0: correction = 6'd62;
      6'd1: correction = 6'd58;
      6'd2: correction = 6'd55;
      6'd3: correction = 6'd51;
      6'd4: correction = 6'd48;
      6'd5: correction = 6'd45;
      6'd6: correction = 6'd42;
      6'd7: correction = 6'd39;
      6'd8: correction = 6'd36;
      6'd9: correction = 6'd34;
      6'd10: correction = 6'd31;
      6'd11: correction = 6'd29;
      6'd12: correction = 6'd27;
      6'd13: correction = 6'd25;
      6'd14: correction = 6'd23;
      6'd15: correction = 6'd21;
      6'd16: correction = 6'd20;
      6'd17: correction = 6'd18;
      6'd18: correction = 6'd17;
      6'd19: correction = 6'd16;
      6'd20: correction = 6'd14;
      6'd21: correction = 6'd13;
      6'd22: correction = 6'd12;
      6'd23: correction = 6'd11;
      6'd24, 6'd25: correction = 6'd10;
      6'd26: correction = 6'd9;
      6'd27, 6'd28: correction = 6'd8;
      6'd29: correction = 6'd7;
      6'd30, 6'd31: correction = 6'd6;
      6'd32, 6'd33, 6'd34: correction = 6'd5;
      6'd35, 6'd36, 6'd37: correction = 6'd4;
      6'd38, 6'd39, 6'd40: correction = 6'd3;
      6'd41, 6'd42, 6'd43, 6'd44, 6'd45, 6'd46: correction = 6'd2;
      6'd60, 6'd61, 6'd62, 6'd63: correction = 6'd0;
      default: correction = 6'd1;
    endcase
  endfunction

  // Both differences are formed at once so that the table lookup starts from either
  // without waiting for the sign. This is the single-cycle accumulation loop.
  function automatic logic signed [13:0] minstar(input logic signed [13:0] x,
                                                 input logic signed [13:0] y);
    logic signed [14:0] x_minus_y;
    logic signed [14:0] y_minus_x;
    logic        [14:0] magnitude;
    logic        [11:0] coarse;
    logic signed [13:0] smaller;
    logic        [5:0]  step;
    x_minus_y = 15'(x) - 15'(y);
    y_minus_x = 15'(y) - 15'(x);
    if (x_minus_y[14]) begin
      magnitude = y_minus_x;
      smaller = x;
    end else begin
      magnitude = x_minus_y;
      smaller = y;
    end
    coarse = magnitude[14:3];
    step = coarse[11:6] == '0 ? correction(coarse[5:0]) : 6'd0;
    minstar = smaller - 14'(step);
  endfunction

  logic signed [13:0] work [LANES];
  logic signed [13:0] merged [LANES];
  logic signed [13:0] park [LANES][3];

  // lane accumulators
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merged[lane] = term_first[lane]
                     ? {2'b00, distance[12 * lane +: 12]}
                     : minstar(work[lane], {2'b00, distance[12 * lane +: 12]});
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (term_valid[lane]) begin
        work[lane] <= merged[lane];
        if (term_last[lane]) begin
          park[lane][term_mod[2 * lane +: 2]] <= merged[lane];
        end
      end
    end
  end

  // fold read
  logic               reading;
  logic [2:0]         read_lane;
  logic [1:0]         read_mod;
  logic [13:0]        read_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (fold_start) begin
      reading <= 1'b1;
    end else if (read_lane == 3'(LANES - 1)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_start) begin
      read_lane <= '0;
      read_mod <= fold_mod;
      read_context <= fold_context;
    end else if (reading) begin
      read_lane <= read_lane + 3'd1;
    end
  end

  logic               fold_valid;
  logic               fold_first;
  logic               fold_last;
  logic [1:0]         fold_in_mod;
  logic [13:0]        fold_in_context;
  logic signed [13:0] fold_in;
  logic signed [13:0] picked;

  always_comb begin
    picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane == 3'(lane)) begin
        case (read_mod)
          2'd0: picked = park[lane][0];
          2'd1: picked = park[lane][1];
          default: picked = park[lane][2];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    fold_first <= read_lane == '0;
    fold_last <= read_lane == 3'(LANES - 1);
    fold_in_mod <= read_mod;
    fold_in_context <= read_context;
    fold_in <= picked;
  end

  // fold into the self term
  logic               total_done;
  logic [1:0]         total_mod;
  logic [13:0]        total_context;
  logic signed [13:0] total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_done <= 1'b0;
    end else begin
      total_done <= fold_valid && fold_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      total <= minstar(fold_first ? 14'sd0 : total, fold_in);
      total_mod <= fold_in_mod;
      total_context <= fold_in_context;
    end
  end

  // Per-tone MI. The total never rises above 0, so only the lower clamp is built.
  logic [8:0]         ceiling;
  logic signed [14:0] level;

  always_comb begin
    case (total_mod)
      2'd0: ceiling = 9'd128;
      2'd1: ceiling = 9'd256;
      default: ceiling = 9'd384;
    endcase
  end
  assign level = $signed({6'd0, ceiling}) + 15'(total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mi_valid <= 1'b0;
    end else begin
      mi_valid <= total_done;
    end
  end

  always_ff @(posedge clk) begin
    if (total_done) begin
      mi_mod <= total_mod;
      mi_context <= total_context;
      if (level < 0) begin
        mi <= '0;
      end else begin
        mi <= level[8:0];
      end
    end
  end

endmodule
