// Report formatter, which holds one report and sends it as five words.
module musca_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         cqi_valid,
  input  logic [3:0]   cqi,
  input  logic         report_load,
  input  logic         report_none,
  input  logic [5:0]   report_hypothesis,
  input  logic [1:0]   report_modulation,
  input  logic [15:0]  report_rate,
  input  logic [31:0]  report_digest,
  output logic         empty,
  output logic [7:0]   sent_count,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [31:0]  rpt_data,
  output logic         rpt_last
);

  logic [4:0]  word;
  logic        word_taken;
  logic        data_clk;

  assign empty = ~rpt_valid;
  assign word_taken = rpt_valid & rpt_ready;

  // The gate stays open while a word is offered, because rpt_ready comes
  // too late in the cycle for a clock gate's enable.
  musca_clock_gate u_gate (
    .clk(clk),
    .enable(cqi_valid | report_load | rpt_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // report fields, wideband CQI shifted in last
  logic [67:0] cqis;
  logic [15:0] rate;
  logic [31:0] digest;

  always_ff @(posedge data_clk) begin
    if (report_load) begin
      if (report_none) begin
        cqis <= '0;
      end
      rate <= report_rate;
      digest <= report_digest;
    end else if (cqi_valid) begin
      cqis <= {cqi, cqis[67:4]};
    end
  end

  // output word register, so the port sees a flop; rpt_last is reset so that no control output is
  // unknown after reset, the data are not
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      rpt_last <= 1'b0;
    end else if (report_load) begin
      rpt_last <= 1'b0;
    end else if (word_taken) begin
      rpt_last <= word[3];
    end
  end

  always_ff @(posedge data_clk) begin
    if (report_load) begin
      rpt_data <= {sent_count, 11'd0, report_none, report_hypothesis, report_modulation,
                   report_none ? 4'd0 : cqis[67:64]};
    end else if (word_taken) begin
      rpt_data <= ({32{word[0]}} & cqis[31:0])
                | ({32{word[1]}} & cqis[63:32])
                | ({32{word[2]}} & {16'd0, rate})
                | ({32{word[3]}} & digest);
    end
  end

  // Word sequence, one-hot. rpt_valid also takes the raw rst_n as its reset,
  // so it is low from the first edge at which rst_n is sampled low.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      rpt_valid <= 1'b0;
    end else if (report_load) begin
      rpt_valid <= 1'b1;
    end else if (word_taken && word[4]) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      sent_count <= '0;
    end else if (report_load) begin
      word <= 5'b00001;
    end else if (word_taken) begin
      word <= word << 1;
      if (word[4]) begin
        sent_count <= sent_count + 8'd1;
      end
    end
  end

endmodule
