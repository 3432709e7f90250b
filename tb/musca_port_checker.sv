`timescale 1ns/1ps
// Transfer rules of the three ports and their resets.
module musca_port_checker (
  input logic        clk,
  input logic        clk_cfg,
  input logic        rst_n,
  input logic        rst_cfg_n,
  input logic        est_valid,
  input logic        est_ready,
  input logic [95:0] est_data,
  input logic        est_last,
  input logic        rpt_valid,
  input logic        rpt_ready,
  input logic [31:0] rpt_data,
  input logic        rpt_last,
  input logic        cfg_req,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata
);

  // clk side, values at the previous edge; the first edge counts as the first one with rst_n low
  logic        rst_n_q = 1'b1;
  logic        est_valid_q = 1'b0;
  logic        est_ready_q = 1'b0;
  logic [96:0] est_word_q;
  logic        rpt_valid_q = 1'b0;
  logic        rpt_ready_q = 1'b0;
  logic [32:0] rpt_word_q;

  // At the first edge with rst_n low the two handshake registers still show
  // their old value, so one transfer may complete there, and rpt_valid may fall
  // at any edge with rst_n low. From the next edge until rst_n has been sampled
  // high both must be low.
  always @(posedge clk) begin
    if (!rst_n_q) begin
      assert (est_ready === 1'b0) else $error("est_ready is %b one edge after rst_n was sampled low", est_ready);
      assert (rpt_valid === 1'b0) else $error("rpt_valid is %b one edge after rst_n was sampled low", rpt_valid);
      assert (!(est_valid && est_ready)) else $error("estimate beat taken while the clk domain is in reset");
      assert (!(rpt_valid && rpt_ready)) else $error("report word taken while the clk domain is in reset");
    end else begin
      if (rst_n) assert (!$isunknown(est_ready) && !$isunknown(rpt_valid)) else $error("est_ready or rpt_valid unknown");
      if (rst_n && rpt_valid_q && !rpt_ready_q) begin
        assert (rpt_valid) else $error("rpt_valid fell before its word was taken");
        assert ({rpt_last, rpt_data} === rpt_word_q) else $error("report word changed while waiting");
      end
      if (est_valid_q && !est_ready_q) begin
        assert (est_valid && {est_last, est_data} === est_word_q) else $error("estimate beat changed while waiting");
      end
    end
    rst_n_q <= rst_n;
    est_valid_q <= est_valid;
    est_ready_q <= est_ready;
    est_word_q <= {est_last, est_data};
    rpt_valid_q <= rpt_valid;
    rpt_ready_q <= rpt_ready;
    rpt_word_q <= {rpt_last, rpt_data};
  end

  // register port, four-phase, one acknowledge a request; the first edge counts as one with rst_cfg_n low
  logic rst_cfg_n_q = 1'b1;
  logic req_q = 1'b0;
  logic ack_q = 1'b0;
  logic acked = 1'b0;
  int   age = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n_q) begin
      assert (cfg_ack === 1'b0 && cfg_rdata === 32'h0) else $error("cfg_ack %b cfg_rdata %08h after a rst_cfg_n edge", cfg_ack, cfg_rdata);
    end else begin
      if (rst_cfg_n) assert (!$isunknown(cfg_ack)) else $error("cfg_ack unknown");
      // At an edge with rst_cfg_n low, cfg_ack still shows the value from before the reset acts.
      if (rst_cfg_n && cfg_ack && !ack_q) begin
        assert (req_q) else $error("cfg_ack rose without a request");
        assert (!acked) else $error("second cfg_ack for one request");
        assert (age >= 3) else $error("cfg_ack rose %0d cycles after the request, too soon for a real access", age);
      end
      if (rst_cfg_n && !cfg_ack && ack_q) begin
        assert (!req_q) else $error("cfg_ack fell while cfg_req was high");
      end
    end
    if (!rst_cfg_n || (cfg_req && !req_q)) begin
      acked <= 1'b0;
      age <= 1;
    end else begin
      if (cfg_ack && !ack_q) acked <= 1'b1;
      age <= age + 1;
    end
    rst_cfg_n_q <= rst_cfg_n;
    req_q <= cfg_req;
    ack_q <= cfg_ack;
  end

endmodule
