// ----------------------------------------------------------------------------
// clkmux_unsafe.sv                       Unsafe clock mux for the phase check
// ----------------------------------------------------------------------------
// A plain select between the two clocks, acknowledged at once. It stands in
// for sfl_clkmux in make bench-phase-selftest, which must then report a
// clock-mux phase under 450 ps.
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
  output logic lclk_on,
  output logic lclk_stopped,
  output logic lclk_forced_off
);

  assign pclk            = select_link ? lclk : fclk;
  assign fclk_core       = fclk;
  assign fclk_on         = ~select_link;
  assign lclk_on         = select_link;
  assign lclk_stopped    = 1'b0;
  assign lclk_forced_off = 1'b0;

endmodule
