// ----------------------------------------------------------------------------
// xcheck_case.sv                               Reset check case, good and bad
// ----------------------------------------------------------------------------
module xcheck_case (
  input  logic        fclk,
  input  logic        fabric_rst_n,
  input  logic        ring_cmd_valid,
  input  logic [35:0] ring_cmd_addr,
  output logic        ring_cmd_ready,
  output logic        ring_snp_valid,
  output logic [35:0] ring_snp_addr,
  output wire         ring_cresp_valid,
  output logic [31:0] mc_out_side
);

  logic [1:0] rst_sync;
  logic       rst;

  always_ff @(posedge fclk) begin
    rst_sync <= {rst_sync[0], fabric_rst_n};
  end

  assign rst = ~rst_sync[1];

  // Control outputs
  always_ff @(posedge fclk) begin
    if (rst)
      ring_cmd_ready <= 1'b0;
    else
      ring_cmd_ready <= 1'b1;
  end

  // The bad case leaves ring_snp_valid unreset and ring_cresp_valid undriven
`ifdef XCHECK_BAD
  always_ff @(posedge fclk) begin
    ring_snp_valid <= ring_snp_valid | ring_cmd_valid;
  end
`else
  always_ff @(posedge fclk) begin
    if (rst)
      ring_snp_valid <= 1'b0;
    else
      ring_snp_valid <= ring_cmd_valid;
  end

  assign ring_cresp_valid = 1'b0;
`endif

  // Data outputs, left unknown on purpose
  always_ff @(posedge fclk) begin
    if (ring_snp_valid)
      ring_snp_addr <= ring_cmd_addr;
  end

  always_ff @(posedge fclk) begin
    mc_out_side <= mc_out_side;
  end

endmodule
