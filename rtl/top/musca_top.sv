// Musca-CQI control top with its sixteen tiles.
module musca_top
  import musca_pkg::*;
(
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_cfg_n,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic [95:0] est_data,
  input  logic        est_last,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,
  output logic        rpt_last,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  // chain 16 holds only top flops and is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  // reset pipeline, port register then three stages to the tiles
  logic       run_n;
  logic [2:0] tile_rst_n;

  always_ff @(posedge clk) begin
    run_n <= rst_n;
    tile_rst_n <= {tile_rst_n[1:0], run_n};
  end

  // estimate ingress
  logic [1:0]   bank_full;
  logic [7:0]   drop_count;
  logic         est_write;
  logic         est_write_bank;
  logic [7:0]   est_write_addr;
  logic [383:0] est_write_data;
  logic         release_valid;
  logic         est_read;
  logic         est_read_bank;
  logic [7:0]   est_read_addr;
  logic [767:0] est_read_data;

  musca_ingress u_ingress (
    .clk(clk),
    .rst_n(run_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .release_valid(release_valid),
    .release_bank(est_read_bank),
    .bank_full(bank_full),
    .drop_count(drop_count),
    .write_valid(est_write),
    .write_bank(est_write_bank),
    .write_addr(est_write_addr),
    .write_data(est_write_data)
  );

  // estimate store, bank 0 in SRAMs 0 to 2 and bank 1 in 3 to 5

  for (genvar sram = 0; sram < 6; sram++) begin : u_est_ram
    logic write_here;
    logic read_here;

    assign write_here = est_write & (est_write_bank == 1'(sram / 3));
    assign read_here = est_read & (est_read_bank == 1'(sram / 3));

    musca_sram_256x128 u_sram (
      .clk(clk),
      .ce(write_here | read_here),
      .we(write_here),
      .addr(write_here ? est_write_addr : est_read_addr),
      .wdata(est_write_data[128*(sram % 3) +: 128]),
      .rdata(est_read_data[128*sram +: 128])
    );
  end

  logic load_bank;

  always_ff @(posedge clk) begin
    if (est_read) begin
      load_bank <= est_read_bank;
    end
  end

  // channel Gram unit
  logic         gram_load;
  logic         gram_start;
  logic [9:0]   gram_tag;
  logic         gram_done;
  logic [9:0]   gram_done_tag;
  logic [287:0] gram;

  musca_gram u_gram (
    .clk(clk),
    .rst_n(run_n),
    .scan_en(scan_en),
    .load(gram_load),
    .load_data(est_read_data[384*load_bank +: 384]),
    .start(gram_start),
    .start_tag(gram_tag),
    .done(gram_done),
    .done_tag(gram_done_tag),
    .gram(gram)
  );

  // sequencer and link head
  logic              report_busy;
  logic              formatter_empty;
  logic              pass_done;
  logic [1:0]        pass_done_number;
  logic [47:0]       noise;
  logic [63:0]       mask;
  logic [119:0]      thresholds;
  logic [63:0]       report_mask;
  logic [119:0]      report_thresholds;
  logic [LINK_W-1:0] link_head;

  musca_sequencer u_sequencer (
    .clk(clk),
    .rst_n(run_n),
    .scan_en(scan_en),
    .bank_full(bank_full),
    .formatter_empty(formatter_empty),
    .results_done(pass_done & (pass_done_number == 2'd3)),
    .busy(report_busy),
    .read_valid(est_read),
    .read_bank(est_read_bank),
    .read_addr(est_read_addr),
    .release_valid(release_valid),
    .gram_load(gram_load),
    .gram_start(gram_start),
    .gram_tag(gram_tag),
    .gram_done(gram_done),
    .gram_done_tag(gram_done_tag),
    .gram(gram),
    .noise(noise),
    .mask(mask),
    .thresholds(thresholds),
    .report_mask(report_mask),
    .report_thresholds(report_thresholds),
    .link_head(link_head)
  );

  // Tiles, chained on the link, with one register at the east turnaround
  // between tiles 7 and 8. Row B starts at tile 8.
  logic [LINK_W-1:0]           link_in [16];
  logic [LINK_W-1:0]           link_out [16];
  logic [SCAN_CHAINS_TILE-1:0] tile_scan_out [16];

  for (genvar tile = 0; tile < 16; tile++) begin : u_tile
    if (tile == 0) begin : g_head
      assign link_in[tile] = link_head;
    end else if (tile != 8) begin : g_hop
      assign link_in[tile] = link_out[tile - 1];
    end

    musca_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n[2]),
      .link_in(link_in[tile]),
      .link_out(link_out[tile]),
      .scan_en(scan_en),
      .scan_in({tile_scan_out[tile][0], scan_in[tile]}),
      .scan_out(tile_scan_out[tile])
    );

    assign scan_out[tile] = tile_scan_out[tile][1];
  end

  musca_link_turn u_turn (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .link_in(link_out[7]),
    .link_out(link_in[8])
  );

  assign scan_out[SCAN_CHAINS_TOP-1] = 1'b0;

  // result collector and store
  logic         result_write;
  logic [7:0]   result_write_addr;
  logic [127:0] result_write_data;
  logic         result_read;
  logic [7:0]   result_read_addr;
  logic [127:0] result_read_data;

  musca_collector u_collector (
    .clk(clk),
    .rst_n(run_n),
    .scan_en(scan_en),
    .link_tail(link_out[15]),
    .write_valid(result_write),
    .write_addr(result_write_addr),
    .write_data(result_write_data),
    .pass_done(pass_done),
    .pass_done_number(pass_done_number)
  );

  musca_sram_256x128 u_result_ram (
    .clk(clk),
    .ce(result_write | result_read),
    .we(result_write),
    .addr(result_write ? result_write_addr : result_read_addr),
    .wdata(result_write_data),
    .rdata(result_read_data)
  );

  // selector and curve store
  logic        curve_phase;
  logic        curve_read;
  logic [7:0]  curve_read_addr;
  logic [63:0] curve_read_data;
  logic        curve_write;
  logic [7:0]  curve_write_addr;
  logic [63:0] curve_write_data;
  logic        cqi_valid;
  logic [3:0]  cqi;
  logic        report_load;
  logic        report_none;
  logic [5:0]  report_hypothesis;
  logic [1:0]  report_modulation;
  logic [15:0] report_rate;
  logic [31:0] report_digest;

  musca_selector u_selector (
    .clk(clk),
    .rst_n(run_n),
    .scan_en(scan_en),
    .pass_done(pass_done),
    .pass_done_number(pass_done_number),
    .result_write(result_write),
    .result_read(result_read),
    .result_addr(result_read_addr),
    .result_data(result_read_data),
    .curve_phase(curve_phase),
    .curve_read(curve_read),
    .curve_addr(curve_read_addr),
    .curve_data(curve_read_data),
    .report_mask(report_mask),
    .report_thresholds(report_thresholds),
    .formatter_empty(formatter_empty),
    .cqi_valid(cqi_valid),
    .cqi(cqi),
    .report_load(report_load),
    .report_none(report_none),
    .report_hypothesis(report_hypothesis),
    .report_modulation(report_modulation),
    .report_rate(report_rate),
    .report_digest(report_digest)
  );

  musca_sram_256x64 u_curve_ram (
    .clk(clk),
    .ce(curve_write | curve_read),
    .we(curve_write),
    .addr(curve_write ? curve_write_addr : curve_read_addr),
    .wdata(curve_write_data),
    .rdata(curve_read_data)
  );

  // report formatter
  logic [7:0] sent_count;

  musca_formatter u_formatter (
    .clk(clk),
    .rst_n(run_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .cqi_valid(cqi_valid),
    .cqi(cqi),
    .report_load(report_load),
    .report_none(report_none),
    .report_hypothesis(report_hypothesis),
    .report_modulation(report_modulation),
    .report_rate(report_rate),
    .report_digest(report_digest),
    .empty(formatter_empty),
    .sent_count(sent_count),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last)
  );

  // register block
  musca_regs u_regs (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .rst_n(run_n),
    .scan_en(scan_en),
    .drop_count(drop_count),
    .sent_count(sent_count),
    .bank_full(bank_full),
    .report_busy(report_busy),
    .curve_phase(curve_phase),
    .noise(noise),
    .mask(mask),
    .thresholds(thresholds),
    .curve_write(curve_write),
    .curve_addr(curve_write_addr),
    .curve_data(curve_write_data)
  );

endmodule
