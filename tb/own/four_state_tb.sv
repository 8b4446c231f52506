// ----------------------------------------------------------------------------
// tb/own/four_state_tb.sv                    Four-state reset bench of sfl_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  // Reset held, then run after release (ns)
  localparam real RESET_NS = 200.0;
  localparam real RUN_NS   = 1000.0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic       fclk     = 1'b0;
  logic [7:0] lclk     = '0;
  logic       apb_clk  = 1'b0;
  logic       scan_clk = 1'b0;

  always #0.5 fclk = ~fclk;
  always #5.0 apb_clk = ~apb_clk;

  // Each PHY clock starts at its own phase, so that no two lclk edges meet.
  for (genvar i = 0; i < 8; i++) begin : g_lclk
    initial begin
      #(0.07 * i + 0.03);
      forever #0.64 lclk[i] = ~lclk[i];
    end
  end

  logic       fabric_rst_n = 1'b0;
  logic [7:0] link_rst_n   = '0;
  logic       apb_rst_n    = 1'b0;

  // --------------------------------------------------------------------------
  // Inputs held at zero
  // --------------------------------------------------------------------------
  logic [7:0]   phy_rx_valid = '0;
  logic [255:0] phy_rx_data  = '0;
  logic [7:0]   phy_tx_valid;
  logic [255:0] phy_tx_data [8];

  logic          ring_cmd_valid = '0;
  logic          ring_cmd_ready;
  logic [7:0]    ring_cmd_tag = '0;
  logic [2:0]    ring_cmd_op = '0;
  logic [35:0]   ring_cmd_addr = '0;
  logic          ring_snp_valid;
  logic          ring_snp_ready = '0;
  logic [7:0]    ring_snp_tag;
  logic          ring_snp_gen;
  logic [2:0]    ring_snp_op;
  logic [35:0]   ring_snp_addr;
  logic          ring_lresp_valid = '0;
  logic          ring_lresp_ready;
  logic [7:0]    ring_lresp_tag = '0;
  logic          ring_lresp_gen = '0;
  logic [2:0]    ring_lresp_resp = '0;
  logic          ring_cresp_valid;
  logic          ring_cresp_ready = '0;
  logic [7:0]    ring_cresp_tag;
  logic [2:0]    ring_cresp_resp;
  logic          ring_rdata_valid;
  logic          ring_rdata_ready = '0;
  logic [7:0]    ring_rdata_tag;
  logic [2:0]    ring_rdata_beat;
  logic [127:0]  ring_rdata_data;
  logic          ring_wdata_valid = '0;
  logic          ring_wdata_ready;
  logic [7:0]    ring_wdata_tag = '0;
  logic [2:0]    ring_wdata_beat = '0;
  logic [127:0]  ring_wdata_data = '0;
  logic          apb_psel = '0;
  logic          apb_penable = '0;
  logic          apb_pwrite = '0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [2:0]    apb_pprot = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;
  logic [511:0]  mc_in_data = '0;
  logic [31:0]   mc_in_side = '0;
  logic [511:0]  mc_out_data;
  logic [31:0]   mc_out_side;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;
  logic          scan_en = '0;
  logic          scan_mode = '0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  sfl_top dut (
    .fclk             (fclk),
    .lclk0            (lclk[0]),
    .lclk1            (lclk[1]),
    .lclk2            (lclk[2]),
    .lclk3            (lclk[3]),
    .lclk4            (lclk[4]),
    .lclk5            (lclk[5]),
    .lclk6            (lclk[6]),
    .lclk7            (lclk[7]),
    .apb_clk          (apb_clk),
    .scan_clk         (scan_clk),
    .fabric_rst_n     (fabric_rst_n),
    .link_rst_n0      (link_rst_n[0]),
    .link_rst_n1      (link_rst_n[1]),
    .link_rst_n2      (link_rst_n[2]),
    .link_rst_n3      (link_rst_n[3]),
    .link_rst_n4      (link_rst_n[4]),
    .link_rst_n5      (link_rst_n[5]),
    .link_rst_n6      (link_rst_n[6]),
    .link_rst_n7      (link_rst_n[7]),
    .apb_rst_n        (apb_rst_n),
    .phy0_rx_valid    (phy_rx_valid[0]),
    .phy0_rx_data     (phy_rx_data),
    .phy0_tx_valid    (phy_tx_valid[0]),
    .phy0_tx_data     (phy_tx_data[0]),
    .phy1_rx_valid    (phy_rx_valid[1]),
    .phy1_rx_data     (phy_rx_data),
    .phy1_tx_valid    (phy_tx_valid[1]),
    .phy1_tx_data     (phy_tx_data[1]),
    .phy2_rx_valid    (phy_rx_valid[2]),
    .phy2_rx_data     (phy_rx_data),
    .phy2_tx_valid    (phy_tx_valid[2]),
    .phy2_tx_data     (phy_tx_data[2]),
    .phy3_rx_valid    (phy_rx_valid[3]),
    .phy3_rx_data     (phy_rx_data),
    .phy3_tx_valid    (phy_tx_valid[3]),
    .phy3_tx_data     (phy_tx_data[3]),
    .phy4_rx_valid    (phy_rx_valid[4]),
    .phy4_rx_data     (phy_rx_data),
    .phy4_tx_valid    (phy_tx_valid[4]),
    .phy4_tx_data     (phy_tx_data[4]),
    .phy5_rx_valid    (phy_rx_valid[5]),
    .phy5_rx_data     (phy_rx_data),
    .phy5_tx_valid    (phy_tx_valid[5]),
    .phy5_tx_data     (phy_tx_data[5]),
    .phy6_rx_valid    (phy_rx_valid[6]),
    .phy6_rx_data     (phy_rx_data),
    .phy6_tx_valid    (phy_tx_valid[6]),
    .phy6_tx_data     (phy_tx_data[6]),
    .phy7_rx_valid    (phy_rx_valid[7]),
    .phy7_rx_data     (phy_rx_data),
    .phy7_tx_valid    (phy_tx_valid[7]),
    .phy7_tx_data     (phy_tx_data[7]),
    .ring_cmd_valid   (ring_cmd_valid),
    .ring_cmd_ready   (ring_cmd_ready),
    .ring_cmd_tag     (ring_cmd_tag),
    .ring_cmd_op      (ring_cmd_op),
    .ring_cmd_addr    (ring_cmd_addr),
    .ring_snp_valid   (ring_snp_valid),
    .ring_snp_ready   (ring_snp_ready),
    .ring_snp_tag     (ring_snp_tag),
    .ring_snp_gen     (ring_snp_gen),
    .ring_snp_op      (ring_snp_op),
    .ring_snp_addr    (ring_snp_addr),
    .ring_lresp_valid (ring_lresp_valid),
    .ring_lresp_ready (ring_lresp_ready),
    .ring_lresp_tag   (ring_lresp_tag),
    .ring_lresp_gen   (ring_lresp_gen),
    .ring_lresp_resp  (ring_lresp_resp),
    .ring_cresp_valid (ring_cresp_valid),
    .ring_cresp_ready (ring_cresp_ready),
    .ring_cresp_tag   (ring_cresp_tag),
    .ring_cresp_resp  (ring_cresp_resp),
    .ring_rdata_valid (ring_rdata_valid),
    .ring_rdata_ready (ring_rdata_ready),
    .ring_rdata_tag   (ring_rdata_tag),
    .ring_rdata_beat  (ring_rdata_beat),
    .ring_rdata_data  (ring_rdata_data),
    .ring_wdata_valid (ring_wdata_valid),
    .ring_wdata_ready (ring_wdata_ready),
    .ring_wdata_tag   (ring_wdata_tag),
    .ring_wdata_beat  (ring_wdata_beat),
    .ring_wdata_data  (ring_wdata_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .mc_in_data       (mc_in_data),
    .mc_in_side       (mc_in_side),
    .mc_out_data      (mc_out_data),
    .mc_out_side      (mc_out_side),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode)
  );

  // --------------------------------------------------------------------------
  // Watched outputs
  // --------------------------------------------------------------------------
  // Payload that a valid qualifies (data, tags, addresses, the line-buffer
  // write's first flag, read data, the pass-through and scan_out) may stay
  // unknown. The top's payload outputs are listed when unknown, and only the
  // control outputs count.
  localparam int WATCHED = 73;
  localparam int PAYLOAD = 21;

  logic [WATCHED-1:0] unknown         = '0;
  logic [PAYLOAD-1:0] payload_unknown = '0;
  int                 found           = 0;

  `define WATCH(index, label, value) \
    if ((^(value)) === 1'bx && !unknown[index]) begin \
      unknown[index] = 1'b1; \
      found++; \
      $display("FOUR-STATE UNKNOWN %s %b at %0.1f ns", label, value, $realtime); \
    end

  `define NOTE(index, label, value) \
    if ((^(value)) === 1'bx && !payload_unknown[index]) begin \
      payload_unknown[index] = 1'b1; \
      $display("FOUR-STATE PAYLOAD %s unknown at %0.1f ns", label, $realtime); \
    end

  task automatic watch_outputs;
    `WATCH(0, "phy0_tx_valid", phy_tx_valid[0])
    `WATCH(1, "phy1_tx_valid", phy_tx_valid[1])
    `WATCH(2, "phy2_tx_valid", phy_tx_valid[2])
    `WATCH(3, "phy3_tx_valid", phy_tx_valid[3])
    `WATCH(4, "phy4_tx_valid", phy_tx_valid[4])
    `WATCH(5, "phy5_tx_valid", phy_tx_valid[5])
    `WATCH(6, "phy6_tx_valid", phy_tx_valid[6])
    `WATCH(7, "phy7_tx_valid", phy_tx_valid[7])
    `WATCH(8, "ring_cmd_ready", ring_cmd_ready)
    `WATCH(9, "ring_snp_valid", ring_snp_valid)
    `WATCH(10, "ring_lresp_ready", ring_lresp_ready)
    `WATCH(11, "ring_cresp_valid", ring_cresp_valid)
    `WATCH(12, "ring_rdata_valid", ring_rdata_valid)
    `WATCH(13, "ring_wdata_ready", ring_wdata_ready)
    `WATCH(14, "apb_pready", apb_pready)
    `WATCH(15, "apb_pslverr", apb_pslverr)
    `WATCH(16, "apb_irq", apb_irq)
    `WATCH(17, "u_port0.phy_tx_valid", dut.u_port0.phy_tx_valid)
    `WATCH(18, "u_port0.fab_status", dut.u_port0.fab_status)
    `WATCH(19, "u_port0.fab_rx_cmd[0]", dut.u_port0.fab_rx_cmd[0])
    `WATCH(20, "u_port0.fab_rx_presp[0]", dut.u_port0.fab_rx_presp[0])
    `WATCH(21, "u_port0.fab_rx_cresp[0]", dut.u_port0.fab_rx_cresp[0])
    `WATCH(22, "u_port0.fab_lbw_valid", dut.u_port0.fab_lbw_valid)
    `WATCH(23, "u_port0.fab_tx_data_credit", dut.u_port0.fab_tx_data_credit)
    `WATCH(24, "u_port1.phy_tx_valid", dut.u_port1.phy_tx_valid)
    `WATCH(25, "u_port1.fab_status", dut.u_port1.fab_status)
    `WATCH(26, "u_port1.fab_rx_cmd[0]", dut.u_port1.fab_rx_cmd[0])
    `WATCH(27, "u_port1.fab_rx_presp[0]", dut.u_port1.fab_rx_presp[0])
    `WATCH(28, "u_port1.fab_rx_cresp[0]", dut.u_port1.fab_rx_cresp[0])
    `WATCH(29, "u_port1.fab_lbw_valid", dut.u_port1.fab_lbw_valid)
    `WATCH(30, "u_port1.fab_tx_data_credit", dut.u_port1.fab_tx_data_credit)
    `WATCH(31, "u_port2.phy_tx_valid", dut.u_port2.phy_tx_valid)
    `WATCH(32, "u_port2.fab_status", dut.u_port2.fab_status)
    `WATCH(33, "u_port2.fab_rx_cmd[0]", dut.u_port2.fab_rx_cmd[0])
    `WATCH(34, "u_port2.fab_rx_presp[0]", dut.u_port2.fab_rx_presp[0])
    `WATCH(35, "u_port2.fab_rx_cresp[0]", dut.u_port2.fab_rx_cresp[0])
    `WATCH(36, "u_port2.fab_lbw_valid", dut.u_port2.fab_lbw_valid)
    `WATCH(37, "u_port2.fab_tx_data_credit", dut.u_port2.fab_tx_data_credit)
    `WATCH(38, "u_port3.phy_tx_valid", dut.u_port3.phy_tx_valid)
    `WATCH(39, "u_port3.fab_status", dut.u_port3.fab_status)
    `WATCH(40, "u_port3.fab_rx_cmd[0]", dut.u_port3.fab_rx_cmd[0])
    `WATCH(41, "u_port3.fab_rx_presp[0]", dut.u_port3.fab_rx_presp[0])
    `WATCH(42, "u_port3.fab_rx_cresp[0]", dut.u_port3.fab_rx_cresp[0])
    `WATCH(43, "u_port3.fab_lbw_valid", dut.u_port3.fab_lbw_valid)
    `WATCH(44, "u_port3.fab_tx_data_credit", dut.u_port3.fab_tx_data_credit)
    `WATCH(45, "u_port4.phy_tx_valid", dut.u_port4.phy_tx_valid)
    `WATCH(46, "u_port4.fab_status", dut.u_port4.fab_status)
    `WATCH(47, "u_port4.fab_rx_cmd[0]", dut.u_port4.fab_rx_cmd[0])
    `WATCH(48, "u_port4.fab_rx_presp[0]", dut.u_port4.fab_rx_presp[0])
    `WATCH(49, "u_port4.fab_rx_cresp[0]", dut.u_port4.fab_rx_cresp[0])
    `WATCH(50, "u_port4.fab_lbw_valid", dut.u_port4.fab_lbw_valid)
    `WATCH(51, "u_port4.fab_tx_data_credit", dut.u_port4.fab_tx_data_credit)
    `WATCH(52, "u_port5.phy_tx_valid", dut.u_port5.phy_tx_valid)
    `WATCH(53, "u_port5.fab_status", dut.u_port5.fab_status)
    `WATCH(54, "u_port5.fab_rx_cmd[0]", dut.u_port5.fab_rx_cmd[0])
    `WATCH(55, "u_port5.fab_rx_presp[0]", dut.u_port5.fab_rx_presp[0])
    `WATCH(56, "u_port5.fab_rx_cresp[0]", dut.u_port5.fab_rx_cresp[0])
    `WATCH(57, "u_port5.fab_lbw_valid", dut.u_port5.fab_lbw_valid)
    `WATCH(58, "u_port5.fab_tx_data_credit", dut.u_port5.fab_tx_data_credit)
    `WATCH(59, "u_port6.phy_tx_valid", dut.u_port6.phy_tx_valid)
    `WATCH(60, "u_port6.fab_status", dut.u_port6.fab_status)
    `WATCH(61, "u_port6.fab_rx_cmd[0]", dut.u_port6.fab_rx_cmd[0])
    `WATCH(62, "u_port6.fab_rx_presp[0]", dut.u_port6.fab_rx_presp[0])
    `WATCH(63, "u_port6.fab_rx_cresp[0]", dut.u_port6.fab_rx_cresp[0])
    `WATCH(64, "u_port6.fab_lbw_valid", dut.u_port6.fab_lbw_valid)
    `WATCH(65, "u_port6.fab_tx_data_credit", dut.u_port6.fab_tx_data_credit)
    `WATCH(66, "u_port7.phy_tx_valid", dut.u_port7.phy_tx_valid)
    `WATCH(67, "u_port7.fab_status", dut.u_port7.fab_status)
    `WATCH(68, "u_port7.fab_rx_cmd[0]", dut.u_port7.fab_rx_cmd[0])
    `WATCH(69, "u_port7.fab_rx_presp[0]", dut.u_port7.fab_rx_presp[0])
    `WATCH(70, "u_port7.fab_rx_cresp[0]", dut.u_port7.fab_rx_cresp[0])
    `WATCH(71, "u_port7.fab_lbw_valid", dut.u_port7.fab_lbw_valid)
    `WATCH(72, "u_port7.fab_tx_data_credit", dut.u_port7.fab_tx_data_credit)
    `NOTE(0, "phy0_tx_data", phy_tx_data[0])
    `NOTE(1, "phy1_tx_data", phy_tx_data[1])
    `NOTE(2, "phy2_tx_data", phy_tx_data[2])
    `NOTE(3, "phy3_tx_data", phy_tx_data[3])
    `NOTE(4, "phy4_tx_data", phy_tx_data[4])
    `NOTE(5, "phy5_tx_data", phy_tx_data[5])
    `NOTE(6, "phy6_tx_data", phy_tx_data[6])
    `NOTE(7, "phy7_tx_data", phy_tx_data[7])
    `NOTE(8, "ring_snp_tag", ring_snp_tag)
    `NOTE(9, "ring_snp_gen", ring_snp_gen)
    `NOTE(10, "ring_snp_op", ring_snp_op)
    `NOTE(11, "ring_snp_addr", ring_snp_addr)
    `NOTE(12, "ring_cresp_tag", ring_cresp_tag)
    `NOTE(13, "ring_cresp_resp", ring_cresp_resp)
    `NOTE(14, "ring_rdata_tag", ring_rdata_tag)
    `NOTE(15, "ring_rdata_beat", ring_rdata_beat)
    `NOTE(16, "ring_rdata_data", ring_rdata_data)
    `NOTE(17, "apb_prdata", apb_prdata)
    `NOTE(18, "mc_out_data", mc_out_data)
    `NOTE(19, "mc_out_side", mc_out_side)
    `NOTE(20, "scan_out", scan_out)
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  // Outputs are sampled at every falling fclk edge from the release of all
  // resets, between the rising edges that move them.
  initial begin
    #(RESET_NS);
    fabric_rst_n = 1'b1;
    link_rst_n   = '1;
    apb_rst_n    = 1'b1;
    @(negedge fclk);
    repeat (int'(RUN_NS)) begin
      watch_outputs();
      @(negedge fclk);
    end
    $display("FOUR-STATE DONE %0d outputs watched, %0d unknown, from %0.1f to %0.1f ns",
             WATCHED, found, RESET_NS, $realtime);
    $finish;
  end

endmodule
