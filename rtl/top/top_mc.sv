// ----------------------------------------------------------------------------
// top_mc.sv                                   Memory-controller pass-through
// ----------------------------------------------------------------------------
module top_mc (
  input  logic         fclk,
  input  logic [511:0] mc_in_data,
  input  logic [31:0]  mc_in_side,
  output logic [511:0] mc_out_data,
  output logic [31:0]  mc_out_side
);

  logic [511:0] stage1_data;
  logic [31:0]  stage1_side;
  logic [511:0] stage2_data;
  logic [31:0]  stage2_side;

  // Stage 1 and stage 2 sit in separate channels of the floorplan, so keep
  // both register names as they are. Stage 2 holds the bus inverted: the
  // kit's flops have only an inverted output, and this way neither stage
  // needs an inverter behind it.
  always_ff @(posedge fclk) begin
    stage1_data <= mc_in_data;
    stage1_side <= mc_in_side;
    stage2_data <= ~stage1_data;
    stage2_side <= ~stage1_side;
  end

  assign mc_out_data = ~stage2_data;
  assign mc_out_side = ~stage2_side;

endmodule
