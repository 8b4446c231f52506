// ----------------------------------------------------------------------------
// tb/own/scan_shift_tb.sv                    Scan shift through every chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SHIFT_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int                seed;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------
  // Functional clocks stay low and every reset stays released, as the
  // tester holds them. Unlisted inputs are tied low.
`ifdef SHIFT_TOP
  sfl_top dut (
    .fclk         (1'b0),
    .lclk0        (1'b0),
    .lclk1        (1'b0),
    .lclk2        (1'b0),
    .lclk3        (1'b0),
    .lclk4        (1'b0),
    .lclk5        (1'b0),
    .lclk6        (1'b0),
    .lclk7        (1'b0),
    .apb_clk      (1'b0),
    .scan_clk     (scan_clk),
    .fabric_rst_n (1'b1),
    .link_rst_n0  (1'b1),
    .link_rst_n1  (1'b1),
    .link_rst_n2  (1'b1),
    .link_rst_n3  (1'b1),
    .link_rst_n4  (1'b1),
    .link_rst_n5  (1'b1),
    .link_rst_n6  (1'b1),
    .link_rst_n7  (1'b1),
    .apb_rst_n    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (1'b1),
    .scan_mode    (1'b1)
  );
`else
  sfl_port dut (
    .fclk       (1'b0),
    .lclk       (1'b0),
    .scan_clk   (scan_clk),
    .fab_rst_n  (1'b1),
    .link_rst_n (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .scan_mode  (1'b1)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // The bits for a rising edge are set at the falling edge before it, and
  // scan_out is printed shortly before the next falling edge, as
  // "SHIFT cycle scan_in scan_out" with bit 0 last.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $display("SHIFT FAIL +cycles and +seed are required");
      $finish;
    end
    void'($urandom(seed));
    #5.0;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      #5.0 scan_clk = 1'b1;
      #4.0 $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1.0 scan_clk = 1'b0;
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
