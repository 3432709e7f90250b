`timescale 1ns/1ps
// Report checker: every word against the model, in order, none extra.
module musca_report_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic [31:0] rpt_data,
  input  logic        rpt_last,
  input  int          total,
  output int          done,
  output int          word,
  output int          since_reset,
  output logic [31:0] drops_expected
);

  logic [31:0] expected [0:6*64-1];
  string test;

  initial begin
    done = 0;
    word = 0;
    since_reset = 0;
    drops_expected = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh({"tests/cases/", test, "/expect.hex"}, expected);
  end

  // A word may still be taken at the first edge with rst_n low, before the
  // reset acts, so it is checked before the cut is applied.
  logic rst_n_q = 1'b1;

  always @(posedge clk) begin
    int next_word;
    int next_done;
    int next_sent;
    next_word = word;
    next_done = done;
    next_sent = since_reset;
    if (rst_n_q && rpt_valid && rpt_ready) begin
      if (done >= total) begin
        $error("unexpected report word %08h after %0d reports", rpt_data, total);
      end else begin
        if (rpt_data !== expected[6*done + word])
          $error("report %0d word %0d: got %08h, expected %08h", done, word, rpt_data, expected[6*done + word]);
        if (rpt_last !== (word == 4))
          $error("report %0d word %0d: rpt_last is %b", done, word, rpt_last);
      end
      if (word == 4) begin
        $display("checker: report %0d taken", done);
        drops_expected <= expected[6*done + 5];
        next_done = done + 1;
        next_sent = since_reset + 1;
        next_word = 0;
      end else begin
        next_word = word + 1;
      end
    end

    // a report cut by rst_n is abandoned and the next one starts at word 0
    if (!rst_n) begin
      if (next_word != 0) begin
        $display("checker: report %0d cut by rst_n after %0d words", next_done, next_word);
        next_done = next_done + 1;
      end
      next_word = 0;
      next_sent = 0;
    end

    word <= next_word;
    done <= next_done;
    since_reset <= next_sent;
    rst_n_q <= rst_n;
  end

endmodule
