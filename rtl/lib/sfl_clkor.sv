// ----------------------------------------------------------------------------
// sfl_clkor.sv                                OR of two gated clocks
// ----------------------------------------------------------------------------
module sfl_clkor (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk
);

  OR2x2_ASAP7_75t_R u_cell (
    .A (clk_a),
    .B (clk_b),
    .Y (clk)
  );

endmodule
