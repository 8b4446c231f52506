// ----------------------------------------------------------------------------
// sfl_clkgate.sv                              Integrated clock gate wrapper
// ----------------------------------------------------------------------------
module sfl_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
