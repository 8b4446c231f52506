// ----------------------------------------------------------------------------
// fakeram_256x64.sv                           Model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];

  // A write also returns the old word, as the macro does. Read data holds
  // while ce_in is low rather than going unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
