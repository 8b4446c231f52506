// ----------------------------------------------------------------------------
// port_phy_tx.sv                              PHY output register, stage 8
// ----------------------------------------------------------------------------
module port_phy_tx (
  input  logic         pclk,
  input  logic         rst,
  input  logic         flit_valid,
  input  logic [255:0] flit_data,
  output logic         phy_tx_valid,
  output logic [255:0] phy_tx_data
);

  always_ff @(posedge pclk) begin
    if (rst)
      phy_tx_valid <= 1'b0;
    else
      phy_tx_valid <= flit_valid;
  end

  always_ff @(posedge pclk) begin
    phy_tx_data <= flit_data;
  end

endmodule
