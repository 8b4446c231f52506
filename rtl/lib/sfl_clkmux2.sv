// ----------------------------------------------------------------------------
// sfl_clkmux2.sv                              DFT clock mux at a clock entry
// ----------------------------------------------------------------------------
module sfl_clkmux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // The kit has no two-input mux cell, so an AO22 with an inverted select
  // stands in for one. The select is static in every mode.
  INVx1_ASAP7_75t_R u_select (
    .A (sel),
    .Y (sel_n)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk)
  );

endmodule
