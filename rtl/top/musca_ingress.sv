// Estimate ingress, which gathers four beats into a tone word for the fill bank.
module musca_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [95:0]  est_data,
  input  logic         est_last,

  input  logic         release_valid,
  input  logic         release_bank,
  output logic [1:0]   bank_full,
  output logic [7:0]   drop_count,

  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [383:0] write_data
);

  logic [9:0] beat;
  logic       ready;
  logic       fill_bank;
  logic       fill_next;
  logic [1:0] full_next;
  logic       discard;
  logic       write_full;
  logic       accept;
  logic       beat_final;
  logic [1:0] beat_next;
  logic       ready_next;

  assign est_ready = ready;
  assign accept = est_valid & ready;

  always_comb begin
    if (!accept || discard) begin
      beat_next = beat[1:0];
    end else if (est_last || beat_final) begin
      beat_next = 2'd0;
    end else begin
      beat_next = beat[1:0] + 2'd1;
    end
  end

  // Beat slots, one clock gate each. est_valid arrives too late for a gate's
  // enable, so the slot of the next beat is clocked whenever est_ready is
  // high. It takes est_data in every such cycle, and holds the beat once it
  // is accepted, because the slot then moves on.
  logic [3:0] slot_open;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      slot_open <= '0;
    end else if (!rst_n) begin
      slot_open <= 4'b0001;
    end else begin
      slot_open <= {4{ready_next}} & (4'b0001 << beat_next[1:0]);
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [95:0] slot_data;

    musca_clock_gate u_gate (
      .clk(clk),
      .enable(slot_open[slot] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= est_data;
    end

    assign write_data[96*slot +: 96] = slot_data;
  end

  // framing, with beat 1,023 flagged a beat ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      beat_final <= 1'b0;
      discard <= 1'b0;
      drop_count <= '0;
    end else if (accept) begin
      if (discard) begin
        if (est_last) begin
          discard <= 1'b0;
        end
      end else if (est_last) begin
        beat <= '0;
        beat_final <= 1'b0;
        if (!beat_final && !(&drop_count)) begin
          drop_count <= drop_count + 8'd1;
        end
      end else if (beat_final) begin
        beat <= '0;
        beat_final <= 1'b0;
        discard <= 1'b1;
        if (~&drop_count) begin
          drop_count <= drop_count + 8'd1;
        end
      end else begin
        beat <= beat + 10'd1;
        beat_final <= beat == 10'd1022;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else begin
      fill_bank <= fill_next;
    end
  end

  // tone write, one cycle after the fourth beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_full <= 1'b0;
    end else begin
      write_valid <= accept & ~discard & (&beat[1:0]);
      write_full <= accept & ~discard & est_last & beat_final;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_bank <= fill_bank;
      write_addr <= beat[9:2];
    end
  end

  // Bank state. est_ready is registered from the next state and takes the
  // raw rst_n as its own reset, so it is low from the first edge at which
  // rst_n is sampled low. The edge that ends the reset leaves both banks
  // empty, so the port opens there.
  assign fill_next = (accept & ~discard & est_last & beat_final) ^ fill_bank;
  assign ready_next = ~full_next[fill_next];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_full && write_bank == 1'(bank)) begin
        full_next[bank] = 1'b1;
      end else if (release_valid && release_bank == 1'(bank)) begin
        full_next[bank] = 1'b0;
      end else begin
        full_next[bank] = bank_full[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
    end else begin
      bank_full <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready <= 1'b0;
    end else if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

endmodule
