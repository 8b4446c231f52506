// ----------------------------------------------------------------------------
// sfl_rst_sync.sv                             Reset synchronizer, active-high out
// ----------------------------------------------------------------------------
module sfl_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  sfl_sync u_sync (
    .clk (clk),
    .d   (arst_n),
    .q   (released)
  );

  assign rst = ~released & ~scan_mode;

endmodule
