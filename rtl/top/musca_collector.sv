// Results come back from the tail of the link in slot order, so each of the
// four words of a subband is staged with a flag per lane. The cycle after its
// fourth lane arrives, the word is written to the result store from the
// staging registers, so the store and the selector see only registered
// controls.
module musca_collector
  import musca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [LINK_W-1:0] link_tail,

  output logic              write_valid,
  output logic [7:0]        write_addr,
  output logic [127:0]      write_data,
  output logic              pass_done,
  output logic [1:0]        pass_done_number
);

  // tail register
  logic        result_valid;
  logic [3:0]  owner;
  logic [1:0]  pass;
  logic [3:0]  subband;
  logic [31:0] sums;

  logic [15:0] lane_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      lane_take <= '0;
    end else begin
      result_valid <= link_tail[RES_VALID_BIT];
      lane_take <= {15'd0, link_tail[RES_VALID_BIT]} << link_tail[RES_OWNER_LO +: 4];
    end
  end

  always_ff @(posedge clk) begin
    owner <= link_tail[RES_OWNER_LO +: 4];
    pass <= link_tail[RES_HYP_LO + 3 +: 2];
    subband <= link_tail[RES_SUB_LO +: 4];
    sums <= link_tail[RES_SUMS_LO +: 32];
  end

  // staging, one gate per lane, enabled by the decoded tail register
  logic [511:0] staged;

  for (genvar slot = 0; slot < 16; slot++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_data;

    musca_clock_gate u_gate (
      .clk(clk),
      .enable(lane_take[slot] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= sums;
    end

    assign staged[32*slot +: 32] = lane_data;
  end

  // lane flags, written word by word with constant selects
  logic [3:0] arrived [4];
  logic [3:0] lane;
  logic [3:0] complete;

  assign lane = 4'b0001 << owner[1:0];

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic hit;

    assign hit = result_valid & (owner[3:2] == word);
    assign complete[word] = hit & ((arrived[word] | lane) == 4'hF);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived[word] <= '0;
      end else if (complete[word]) begin
        arrived[word] <= '0;
      end else if (hit) begin
        arrived[word] <= arrived[word] | lane;
      end
    end
  end

  // store write, a cycle after the last lane
  logic [1:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |complete;
    end
    write_word <= owner[3:2];
    write_addr <= {pass, subband, owner[3:2]};
  end

  always_comb begin
    case (write_word)
      2'd0: write_data = staged[127:0];
      2'd1: write_data = staged[255:128];
      2'd2: write_data = staged[383:256];
      default: write_data = staged[511:384];
    endcase
  end

  // pass completion, 64 words a pass in write order
  logic [5:0] pass_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_words <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= write_valid & (&pass_words);
      if (write_valid) begin
        pass_words <= pass_words + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pass_done_number <= write_addr[7:6];
    end
  end

endmodule
