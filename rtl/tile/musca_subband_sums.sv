// Subband MI sums and the queue of finished results.
module musca_subband_sums
  import musca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mi_valid,
  input  logic [1:0]  mi_mod,
  input  logic [8:0]  mi,
  input  logic [13:0] mi_context,
  output logic        result_valid,
  output logic [41:0] result,
  input  logic        result_taken
);

  logic [5:0]  hyp;
  logic [7:0]  tone;
  logic [12:0] sum [3];
  logic [12:0] running;
  logic [12:0] updated;
  logic        push;
  logic [41:0] finished;

  assign hyp = mi_context[13:8];
  assign tone = mi_context[7:0];

  // running sums
  always_comb begin
    case (mi_mod)
      2'd0: running = sum[0];
      2'd1: running = sum[1];
      default: running = sum[2];
    endcase
  end

  assign updated = (tone[3:0] == 4'd0 ? 13'd0 : running) + {4'd0, mi};

  always_ff @(posedge clk) begin
    if (mi_valid) begin
      sum[mi_mod] <= updated;
    end
  end

  // result word, 64QAM last
  assign push = mi_valid && mi_mod == 2'd2 && tone[3:0] == 4'd15;
  assign finished = {updated[12:2], sum[1][12:2], sum[0][11:2], tone[7:4], hyp};

  // two-entry queue, oldest at the head
  logic        held_valid [2];
  logic [41:0] held [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
    end else if (result_taken) begin
      held_valid[0] <= held_valid[1] || push;
      held_valid[1] <= held_valid[1] && push;
    end else if (push) begin
      held_valid[0] <= 1'b1;
      held_valid[1] <= held_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_taken) begin
      held[0] <= held_valid[1] ? held[1] : finished;
      held[1] <= finished;
    end else if (push) begin
      if (held_valid[0]) begin
        held[1] <= finished;
      end else begin
        held[0] <= finished;
      end
    end
  end

  assign result_valid = held_valid[0];
  assign result = held[0];

endmodule
