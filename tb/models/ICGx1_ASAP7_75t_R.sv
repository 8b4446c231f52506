// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv                        Model of the kit clock gate
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic latched;

  always_latch begin
    if (!CLK)
      latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
