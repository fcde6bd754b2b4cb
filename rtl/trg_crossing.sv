// Crossing of the ADC vectors into the core clock through two holding banks and a toggle.
module trg_crossing (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cg_test_enable,

  input  logic [35:0] sample_high,       // PMT p at [12p +: 12]
  input  logic [35:0] sample_low,

  output logic        s0_valid,
  output logic [35:0] s0_high,
  output logic [35:0] s0_low,
  output logic        s0_gap,
  output logic        vectors_accepted
);

  // ADC DOMAIN
  logic        sample_valid;             // sample register holds a vector assembled after reset
  logic        toggle;                   // bank written next, flips after each write
  logic        bank0_enable;
  logic        bank1_enable;
  logic        bank0_clk;
  logic        bank1_clk;
  logic [71:0] bank0;
  logic [71:0] bank1;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
    end
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      toggle <= 1'b0;
    end else if (sample_valid) begin
      toggle <= ~toggle;
    end
  end

  assign bank0_enable = sample_valid & ~toggle;
  assign bank1_enable = sample_valid & toggle;

  trg_clock_gate u_bank0_gate (
    .clk         (adc_clk),
    .enable      (bank0_enable),
    .test_enable (cg_test_enable),
    .gated_clk   (bank0_clk)
  );

  trg_clock_gate u_bank1_gate (
    .clk         (adc_clk),
    .enable      (bank1_enable),
    .test_enable (cg_test_enable),
    .gated_clk   (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0 <= {sample_high, sample_low};
  end

  always_ff @(posedge bank1_clk) begin
    bank1 <= {sample_high, sample_low};
  end

  // CORE DOMAIN
  logic        adc_released;
  logic        toggle_sync;
  logic        toggle_last;
  logic        load;
  logic        s0_clk;
  logic        vector_seen;              // at least one vector reached S0
  logic [2:0]  cycles_since;             // saturates at 4
  logic [71:0] bank_selected;

  // The ADC domain is seen running one ADC cycle before its first toggle, so the first vector
  // is never missed.
  trg_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_release_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (sample_valid),
    .sync_out (adc_released)
  );

  // The toggle and its synchronizer reset to the same value, so a reset shows no change.
  trg_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  assign load = adc_released & (toggle_sync != toggle_last);

  // The synchronized toggle names the bank written last, which then holds for two ADC cycles.
  assign bank_selected = toggle_sync ? bank0 : bank1;

  // SAMPLE REGISTER S0
  trg_clock_gate u_s0_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (cg_test_enable),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_high <= bank_selected[71:36];
    s0_low <= bank_selected[35:0];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= load;
    end
  end

  // GAP FLAG
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vector_seen <= 1'b0;
      cycles_since <= 3'd0;
      s0_gap <= 1'b0;
    end else if (load) begin
      vector_seen <= 1'b1;
      cycles_since <= 3'd1;
      s0_gap <= vector_seen & (cycles_since > 3'd3);
    end else if (cycles_since != 3'd4) begin
      cycles_since <= cycles_since + 3'd1;
    end
  end

  assign vectors_accepted = adc_released;

  // SPACING
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    s0_valid |=> !s0_valid)
    else $error("two vectors reached S0 in consecutive cycles");

endmodule
