`timescale 1ns/1ps
// Estimate source: plays beats.hex, never reset, optional random gaps.
module musca_est_source (
  input  logic        clk,
  input  logic        est_ready,
  output logic        est_valid,
  output logic [95:0] est_data,
  output logic        est_last,
  input  logic        run,
  input  int          gap_percent,
  input  int          pause_at,
  input  int          count,
  output int          sent
);

  logic [96:0] beats [0:8191];
  string test;

  initial begin
    est_valid = 1'b0;
    est_data = '0;
    est_last = 1'b0;
    sent = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh({"tests/cases/", test, "/beats.hex"}, beats);
  end

  // offer the next beat once the current one is taken; valid never drops early
  always @(posedge clk) begin
    int next;
    next = sent;
    if (est_valid && est_ready) next = sent + 1;
    sent <= next;
    if (!est_valid || est_ready) begin
      if (run && next < count && next < pause_at && $urandom_range(99) >= gap_percent) begin
        est_valid <= 1'b1;
        {est_last, est_data} <= beats[next];
      end else begin
        est_valid <= 1'b0;
        est_last <= 1'b0;
      end
    end
  end

endmodule
