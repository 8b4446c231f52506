// ----------------------------------------------------------------------------
// sfl_clkmux.sv                               Glitch-free fclk/lclk port clock mux
// ----------------------------------------------------------------------------
module sfl_clkmux (
  input  logic fclk,
  input  logic lclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic clear_n,
  input  logic select_link,
  output logic fclk_core,
  output logic pclk,
  output logic fclk_on,
  output logic lclk_on
);

  logic fclk_entry;
  logic lclk_entry;
  logic fclk_enable;
  logic lclk_enable;
  logic lclk_enable_seen;
  logic fclk_enable_seen;
  logic select_seen;
  logic fclk_gated;
  logic lclk_gated;
  logic core_gated;

  // --------------------------------------------------------------------------
  // DFT muxes at the clock entries
  // --------------------------------------------------------------------------
  sfl_clkmux2 u_fclk_entry (
    .clk0 (fclk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (fclk_entry)
  );

  sfl_clkmux2 u_lclk_entry (
    .clk0 (lclk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (lclk_entry)
  );

  // --------------------------------------------------------------------------
  // fclk half
  // --------------------------------------------------------------------------
  sfl_sync u_lclk_enable_sync (
    .clk (fclk_entry),
    .d   (lclk_enable),
    .q   (lclk_enable_seen)
  );

  // Both halves clear only while both raw resets are low, so that either
  // reset alone leaves the port clock running. These flops stay off the
  // scan chains.
  always_ff @(posedge fclk_entry or negedge clear_n) begin
    if (!clear_n)
      fclk_enable <= 1'b1;
    else
      fclk_enable <= ~select_link & ~lclk_enable_seen;
  end

  sfl_clkgate u_fclk_gate (
    .clk         (fclk_entry),
    .enable      (fclk_enable),
    .test_enable (scan_en),
    .gclk        (fclk_gated)
  );

  // --------------------------------------------------------------------------
  // lclk half
  // --------------------------------------------------------------------------
  sfl_sync u_select_sync (
    .clk (lclk_entry),
    .d   (select_link),
    .q   (select_seen)
  );

  sfl_sync u_fclk_enable_sync (
    .clk (lclk_entry),
    .d   (fclk_enable),
    .q   (fclk_enable_seen)
  );

  always_ff @(posedge lclk_entry or negedge clear_n) begin
    if (!clear_n)
      lclk_enable <= 1'b0;
    else
      lclk_enable <= select_seen & ~fclk_enable_seen;
  end

  sfl_clkgate u_lclk_gate (
    .clk         (lclk_entry),
    .enable      (lclk_enable),
    .test_enable (scan_en),
    .gclk        (lclk_gated)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  sfl_clkor u_pclk_or (
    .clk_a (fclk_gated),
    .clk_b (lclk_gated),
    .clk   (pclk)
  );

  // The core fclk passes an always-open gate and an OR so that fclk and
  // pclk sinks sit at the same depth.
  sfl_clkgate u_core_gate (
    .clk         (fclk_entry),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (core_gated)
  );

  sfl_clkor u_core_or (
    .clk_a (core_gated),
    .clk_b (1'b0),
    .clk   (fclk_core)
  );

  assign fclk_on = fclk_enable;
  assign lclk_on = lclk_enable_seen & ~fclk_enable;

endmodule
