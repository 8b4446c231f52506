// ----------------------------------------------------------------------------
// port_phy_rx.sv                              PHY input register, stage 0
// ----------------------------------------------------------------------------
module port_phy_rx (
  input  logic         pclk,
  input  logic         rst,
  input  logic         phy_rx_valid,
  input  logic [255:0] phy_rx_data,
  output logic         flit_valid,
  output logic [255:0] flit_data
);

  always_ff @(posedge pclk) begin
    if (rst)
      flit_valid <= 1'b0;
    else
      flit_valid <= phy_rx_valid;
  end

  always_ff @(posedge pclk) begin
    flit_data <= phy_rx_data;
  end

endmodule
