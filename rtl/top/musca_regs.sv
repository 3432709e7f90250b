// Register port. The request is registered in clk_cfg and synchronized into
// clk, where the access is sampled and performed. The acknowledge returns
// through a second synchronizer, and cfg_ack and cfg_rdata come from clk_cfg
// registers only. The clk side of the handshake ignores rst_n, so an access
// survives a reset of clk alone and is acknowledged exactly once.
module musca_regs
  import musca_pkg::*;
(
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   drop_count,
  input  logic [7:0]   sent_count,
  input  logic [1:0]   bank_full,
  input  logic         report_busy,
  input  logic         curve_phase,

  output logic [47:0]  noise,
  output logic [63:0]  mask,
  output logic [119:0] thresholds,
  output logic         curve_write,
  output logic [7:0]   curve_addr,
  output logic [63:0]  curve_data
);

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_NOISE_QPSK = 4'h2;
  localparam logic [3:0] ADDR_NOISE_16QAM = 4'h3;
  localparam logic [3:0] ADDR_NOISE_64QAM = 4'h4;
  localparam logic [3:0] ADDR_MASK_LO = 4'h5;
  localparam logic [3:0] ADDR_MASK_HI = 4'h6;
  localparam logic [3:0] ADDR_CQI_THR0 = 4'h8;
  localparam logic [3:0] ADDR_CQI_THR1 = 4'h9;
  localparam logic [3:0] ADDR_CQI_THR2 = 4'hA;
  localparam logic [3:0] ADDR_CQI_THR3 = 4'hB;
  localparam logic [3:0] ADDR_CURVE_ADDR = 4'hC;
  localparam logic [3:0] ADDR_CURVE_LO = 4'hD;
  localparam logic [3:0] ADDR_CURVE_HI = 4'hE;

  logic        request_sync;
  logic        ack;
  logic        pending;
  logic        dropped;
  logic        access_start;
  logic        access_done;
  logic        access_we;
  logic [3:0]  access_addr;
  logic [15:0] access_select;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic [31:0] read_value;

  // clk_cfg side
  logic request;
  logic ack_sync;
  logic ack_was_low;
  logic ack_rise;

  musca_sync u_ack_sync (
    .clk(clk_cfg),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_sync)
  );

  // an acknowledge counts only after it was seen low, so a stale one from
  // before rst_cfg_n can never answer a new request
  assign ack_rise = request & ack_sync & ack_was_low & ~cfg_ack;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      request <= 1'b0;
      ack_was_low <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request <= cfg_req;
      ack_was_low <= ~ack_sync;
      cfg_ack <= ack_sync & (cfg_ack | ack_rise);
      if (ack_rise) begin
        cfg_rdata <= read_data;
      end
    end
  end

  // clk side of the handshake, kept through rst_n
  musca_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  assign access_start = rst_n & request_sync & ~ack & ~pending;
  assign access_done = rst_n & pending & ~(access_we & access_select[ADDR_CURVE_HI] & curve_phase);

  always_ff @(posedge clk) begin
    if (!rst_n && !request_sync) begin
      pending <= 1'b0;
    end else if (access_start) begin
      pending <= 1'b1;
    end else if (access_done) begin
      pending <= 1'b0;
    end
    if (access_start) begin
      dropped <= 1'b0;
    end else if (pending && !request_sync) begin
      dropped <= 1'b1;
    end
    ack <= request_sync & (ack | (access_done & ~dropped));
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_we <= cfg_we;
      access_addr <= cfg_addr;
      access_select <= 16'b1 << cfg_addr;
      access_data <= cfg_wdata;
    end
    if (access_done) begin
      read_data <= read_value;
    end
  end

  // registers
  logic        write;
  logic        register_clk;
  logic [31:0] curve_low;

  assign write = access_done & access_we;
  assign curve_write = write & access_select[ADDR_CURVE_HI];
  assign curve_data = {access_data, curve_low};

  // The registers are clocked for the whole access, and written only in its
  // last cycle, so the gate's enable comes straight from a register.
  musca_clock_gate u_gate (
    .clk(clk),
    .enable(pending | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      noise <= {3{16'h0100}};
      mask <= '1;
      thresholds <= 120'h686058_50484038_30282018_100800F8;
      curve_addr <= '0;
      curve_low <= '0;
    end else if (write) begin
      if (access_select[ADDR_NOISE_QPSK]) begin
        noise[15:0] <= access_data[15:0];
      end
      if (access_select[ADDR_NOISE_16QAM]) begin
        noise[31:16] <= access_data[15:0];
      end
      if (access_select[ADDR_NOISE_64QAM]) begin
        noise[47:32] <= access_data[15:0];
      end
      if (access_select[ADDR_MASK_LO]) begin
        mask[31:0] <= access_data;
      end
      if (access_select[ADDR_MASK_HI]) begin
        mask[63:32] <= access_data;
      end
      if (access_select[ADDR_CQI_THR0]) begin
        thresholds[31:0] <= access_data;
      end
      if (access_select[ADDR_CQI_THR1]) begin
        thresholds[63:32] <= access_data;
      end
      if (access_select[ADDR_CQI_THR2]) begin
        thresholds[95:64] <= access_data;
      end
      if (access_select[ADDR_CQI_THR3]) begin
        thresholds[119:96] <= access_data[23:0];
      end
      if (access_select[ADDR_CURVE_ADDR]) begin
        curve_addr <= access_data[7:0];
      end
      if (access_select[ADDR_CURVE_LO]) begin
        curve_low <= access_data;
      end
      if (access_select[ADDR_CURVE_HI]) begin
        curve_addr <= curve_addr + 8'd1;
      end
    end
  end

  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = 32'h4D435100 | 32'(LANES);
      ADDR_STATUS: read_value = {13'd0, report_busy, bank_full, sent_count, drop_count};
      ADDR_NOISE_QPSK: read_value = {16'd0, noise[15:0]};
      ADDR_NOISE_16QAM: read_value = {16'd0, noise[31:16]};
      ADDR_NOISE_64QAM: read_value = {16'd0, noise[47:32]};
      ADDR_MASK_LO: read_value = mask[31:0];
      ADDR_MASK_HI: read_value = mask[63:32];
      ADDR_CQI_THR0: read_value = thresholds[31:0];
      ADDR_CQI_THR1: read_value = thresholds[63:32];
      ADDR_CQI_THR2: read_value = thresholds[95:64];
      ADDR_CQI_THR3: read_value = {8'd0, thresholds[119:96]};
      ADDR_CURVE_ADDR: read_value = {24'd0, curve_addr};
      ADDR_CURVE_LO: read_value = curve_low;
      default: read_value = '0;
    endcase
  end

endmodule
