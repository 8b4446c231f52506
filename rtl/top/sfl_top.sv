// ----------------------------------------------------------------------------
// sfl_top.sv                                  Snoop fabric link unit, top level
// ----------------------------------------------------------------------------
module sfl_top (
  input  logic          fclk,
  input  logic          lclk0,
  input  logic          lclk1,
  input  logic          lclk2,
  input  logic          lclk3,
  input  logic          lclk4,
  input  logic          lclk5,
  input  logic          lclk6,
  input  logic          lclk7,
  input  logic          apb_clk,
  input  logic          scan_clk,
  input  logic          fabric_rst_n,
  input  logic          link_rst_n0,
  input  logic          link_rst_n1,
  input  logic          link_rst_n2,
  input  logic          link_rst_n3,
  input  logic          link_rst_n4,
  input  logic          link_rst_n5,
  input  logic          link_rst_n6,
  input  logic          link_rst_n7,
  input  logic          apb_rst_n,

  input  logic          phy0_rx_valid,
  input  logic [255:0]  phy0_rx_data,
  output logic          phy0_tx_valid,
  output logic [255:0]  phy0_tx_data,

  input  logic          phy1_rx_valid,
  input  logic [255:0]  phy1_rx_data,
  output logic          phy1_tx_valid,
  output logic [255:0]  phy1_tx_data,

  input  logic          phy2_rx_valid,
  input  logic [255:0]  phy2_rx_data,
  output logic          phy2_tx_valid,
  output logic [255:0]  phy2_tx_data,

  input  logic          phy3_rx_valid,
  input  logic [255:0]  phy3_rx_data,
  output logic          phy3_tx_valid,
  output logic [255:0]  phy3_tx_data,

  input  logic          phy4_rx_valid,
  input  logic [255:0]  phy4_rx_data,
  output logic          phy4_tx_valid,
  output logic [255:0]  phy4_tx_data,

  input  logic          phy5_rx_valid,
  input  logic [255:0]  phy5_rx_data,
  output logic          phy5_tx_valid,
  output logic [255:0]  phy5_tx_data,

  input  logic          phy6_rx_valid,
  input  logic [255:0]  phy6_rx_data,
  output logic          phy6_tx_valid,
  output logic [255:0]  phy6_tx_data,

  input  logic          phy7_rx_valid,
  input  logic [255:0]  phy7_rx_data,
  output logic          phy7_tx_valid,
  output logic [255:0]  phy7_tx_data,

  input  logic          ring_cmd_valid,
  output logic          ring_cmd_ready,
  input  logic [7:0]    ring_cmd_tag,
  input  logic [2:0]    ring_cmd_op,
  input  logic [35:0]   ring_cmd_addr,

  output logic          ring_snp_valid,
  input  logic          ring_snp_ready,
  output logic [7:0]    ring_snp_tag,
  output logic          ring_snp_gen,
  output logic [2:0]    ring_snp_op,
  output logic [35:0]   ring_snp_addr,

  input  logic          ring_lresp_valid,
  output logic          ring_lresp_ready,
  input  logic [7:0]    ring_lresp_tag,
  input  logic          ring_lresp_gen,
  input  logic [2:0]    ring_lresp_resp,

  output logic          ring_cresp_valid,
  input  logic          ring_cresp_ready,
  output logic [7:0]    ring_cresp_tag,
  output logic [2:0]    ring_cresp_resp,

  output logic          ring_rdata_valid,
  input  logic          ring_rdata_ready,
  output logic [7:0]    ring_rdata_tag,
  output logic [2:0]    ring_rdata_beat,
  output logic [127:0]  ring_rdata_data,

  input  logic          ring_wdata_valid,
  output logic          ring_wdata_ready,
  input  logic [7:0]    ring_wdata_tag,
  input  logic [2:0]    ring_wdata_beat,
  input  logic [127:0]  ring_wdata_data,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  input  logic [511:0]  mc_in_data,
  input  logic [31:0]   mc_in_side,
  output logic [511:0]  mc_out_data,
  output logic [31:0]   mc_out_side,

  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,
  input  logic          scan_en,
  input  logic          scan_mode
);

  // --- Clock entries and resets ---------------------------------------------

  logic clk;
  logic apb_clock;
  logic rst;

  sfl_clkmux2 u_fclk_mux (
    .clk0 (fclk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk)
  );

  sfl_clkmux2 u_apb_clk_mux (
    .clk0 (apb_clk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (apb_clock)
  );

  sfl_rst_sync u_fabric_rst_sync (
    .clk       (clk),
    .arst_n    (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // --- Reset tree -----------------------------------------------------------

  // Every unit, and the scheduler beside each port, takes its own copy of
  // the synchronized reset one cycle later, so no reset net crosses the die
  // within a cycle. All copies are one stage deep and leave reset together.
  // The ring-stop handshakes take a copy of their own, apart from the
  // queues of top_ring. The copies are kept, because synthesis would merge
  // equal registers.
  logic       rst_sched;
  logic       rst_crl;
  logic       rst_pct;
  logic       rst_rt;
  logic [7:0] rst_rt_table;
  logic       rst_lb;
  logic       rst_ring;
  logic       rst_ring_io;
  logic       rst_apb;
  logic       rst_checks;
  logic [7:0] rst_region;

  (* keep *) always_ff @(posedge clk) rst_sched   <= rst;
  (* keep *) always_ff @(posedge clk) rst_crl     <= rst;
  (* keep *) always_ff @(posedge clk) rst_pct     <= rst;
  (* keep *) always_ff @(posedge clk) rst_rt      <= rst;
  (* keep *) always_ff @(posedge clk) rst_lb      <= rst;
  (* keep *) always_ff @(posedge clk) rst_ring    <= rst;
  (* keep *) always_ff @(posedge clk) rst_ring_io <= rst;
  (* keep *) always_ff @(posedge clk) rst_apb     <= rst;
  (* keep *) always_ff @(posedge clk) rst_checks  <= rst;

  for (genvar i = 0; i < 8; i++) begin : g_region_rst
    (* keep *) always_ff @(posedge clk) rst_region[i] <= rst;
  end

  // The tag tables of top_rt take eight more copies, one for each 32
  // entries, because rst_rt alone reached their 512 flops through ten
  // BUFx16 (run T39: rst_rt at -89.4 ps into u_rt/gen_q).
  for (genvar i = 0; i < 8; i++) begin : g_table_rst
    (* keep *) always_ff @(posedge clk) rst_rt_table[i] <= rst;
  end

  // The top's own chains are stitched by the flow.
  assign scan_out[35:32] = 4'h0;

  // --- Partitions -----------------------------------------------------------

  logic [7:0]    port_enable;
  logic [7:0]    port_mode;
  logic [7:0]    port_flushed;
  logic [23:0]   port_hops;
  logic [7:0]    port_err_clear;
  logic [63:0]   port_status;
  logic [423:0]  port_rx_cmd;
  logic [111:0]  port_rx_presp;
  logic [135:0]  port_rx_cresp;
  logic [7:0]    port_lbw_valid;
  logic [63:0]   port_lbw_tag;
  logic [23:0]   port_lbw_beat;
  logic [1023:0] port_lbw_data;
  logic [7:0]    port_lbw_first;
  logic [23:0]   port_lb_bank;
  logic [423:0]  port_tx_cmd;
  logic [111:0]  port_tx_presp;
  logic [31:0]   port_tx_lresp;
  logic [135:0]  port_tx_cresp;
  logic [7:0]    port_tx_data_valid;
  logic [63:0]   port_tx_data_tag;
  logic [23:0]   port_tx_data_beat;
  logic [1023:0] port_tx_data;
  logic [7:0]    port_tx_data_credit;

  sfl_port u_port0 (
    .fclk               (fclk),
    .lclk               (lclk0),
    .scan_clk           (scan_clk),
    .fab_rst_n          (fabric_rst_n),
    .link_rst_n         (link_rst_n0),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .phy_rx_valid       (phy0_rx_valid),
    .phy_rx_data        (phy0_rx_data),
    .phy_tx_valid       (phy0_tx_valid),
    .phy_tx_data        (phy0_tx_data),
    .fab_mode           (port_mode[0]),
    .fab_enable         (port_enable[0]),
    .fab_err_clear      (port_err_clear[0]),
    .fab_status         (port_status[7:0]),
    .fab_rx_cmd         (port_rx_cmd[52:0]),
    .fab_rx_presp       (port_rx_presp[13:0]),
    .fab_rx_cresp       (port_rx_cresp[16:0]),
    .fab_lbw_valid      (port_lbw_valid[0]),
    .fab_lbw_tag        (port_lbw_tag[7:0]),
    .fab_lbw_beat       (port_lbw_beat[2:0]),
    .fab_lbw_data       (port_lbw_data[127:0]),
    .fab_lbw_first      (port_lbw_first[0]),
    .fab_lb_bank        (port_lb_bank[2:0]),
    .fab_tx_cmd         (port_tx_cmd[52:0]),
    .fab_tx_presp       (port_tx_presp[13:0]),
    .fab_tx_lresp       (port_tx_lresp[3:0]),
    .fab_tx_cresp       (port_tx_cresp[16:0]),
    .fab_tx_data_valid  (port_tx_data_valid[0]),
    .fab_tx_data_tag    (port_tx_data_tag[7:0]),
    .fab_tx_data_beat   (port_tx_data_beat[2:0]),
    .fab_tx_data        (port_tx_data[127:0]),
    .fab_tx_data_credit (port_tx_data_credit[0])
  );

  sfl_port u_port1 (
    .fclk               (fclk),
    .lclk               (lclk1),
    .scan_clk           (scan_clk),
    .fab_rst_n          (fabric_rst_n),
    .link_rst_n         (link_rst_n1),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .phy_rx_valid       (phy1_rx_valid),
    .phy_rx_data        (phy1_rx_data),
    .phy_tx_valid       (phy1_tx_valid),
    .phy_tx_data        (phy1_tx_data),
    .fab_mode           (port_mode[1]),
    .fab_enable         (port_enable[1]),
    .fab_err_clear      (port_err_clear[1]),
    .fab_status         (port_status[15:8]),
    .fab_rx_cmd         (port_rx_cmd[105:53]),
    .fab_rx_presp       (port_rx_presp[27:14]),
    .fab_rx_cresp       (port_rx_cresp[33:17]),
    .fab_lbw_valid      (port_lbw_valid[1]),
    .fab_lbw_tag        (port_lbw_tag[15:8]),
    .fab_lbw_beat       (port_lbw_beat[5:3]),
    .fab_lbw_data       (port_lbw_data[255:128]),
    .fab_lbw_first      (port_lbw_first[1]),
    .fab_lb_bank        (port_lb_bank[5:3]),
    .fab_tx_cmd         (port_tx_cmd[105:53]),
    .fab_tx_presp       (port_tx_presp[27:14]),
    .fab_tx_lresp       (port_tx_lresp[7:4]),
    .fab_tx_cresp       (port_tx_cresp[33:17]),
    .fab_tx_data_valid  (port_tx_data_valid[1]),
    .fab_tx_data_tag    (port_tx_data_tag[15:8]),
    .fab_tx_data_beat   (port_tx_data_beat[5:3]),
    .fab_tx_data        (port_tx_data[255:128]),
    .fab_tx_data_credit (port_tx_data_credit[1])
  );

  sfl_port u_port2 (
    .fclk               (fclk),
    .lclk               (lclk2),
    .scan_clk           (scan_clk),
    .fab_rst_n          (fabric_rst_n),
    .link_rst_n         (link_rst_n2),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .phy_rx_valid       (phy2_rx_valid),
    .phy_rx_data        (phy2_rx_data),
    .phy_tx_valid       (phy2_tx_valid),
    .phy_tx_data        (phy2_tx_data),
    .fab_mode           (port_mode[2]),
    .fab_enable         (port_enable[2]),
    .fab_err_clear      (port_err_clear[2]),
    .fab_status         (port_status[23:16]),
    .fab_rx_cmd         (port_rx_cmd[158:106]),
    .fab_rx_presp       (port_rx_presp[41:28]),
    .fab_rx_cresp       (port_rx_cresp[50:34]),
    .fab_lbw_valid      (port_lbw_valid[2]),
    .fab_lbw_tag        (port_lbw_tag[23:16]),
    .fab_lbw_beat       (port_lbw_beat[8:6]),
    .fab_lbw_data       (port_lbw_data[383:256]),
    .fab_lbw_first      (port_lbw_first[2]),
    .fab_lb_bank        (port_lb_bank[8:6]),
    .fab_tx_cmd         (port_tx_cmd[158:106]),
    .fab_tx_presp       (port_tx_presp[41:28]),
    .fab_tx_lresp       (port_tx_lresp[11:8]),
    .fab_tx_cresp       (port_tx_cresp[50:34]),
    .fab_tx_data_valid  (port_tx_data_valid[2]),
    .fab_tx_data_tag    (port_tx_data_tag[23:16]),
    .fab_tx_data_beat   (port_tx_data_beat[8:6]),
    .fab_tx_data        (port_tx_data[383:256]),
    .fab_tx_data_credit (port_tx_data_credit[2])
  );

  sfl_port u_port3 (
    .fclk               (fclk),
    .lclk               (lclk3),
    .scan_clk           (scan_clk),
    .fab_rst_n          (fabric_rst_n),
    .link_rst_n         (link_rst_n3),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .phy_rx_valid       (phy3_rx_valid),
    .phy_rx_data        (phy3_rx_data),
    .phy_tx_valid       (phy3_tx_valid),
    .phy_tx_data        (phy3_tx_data),
    .fab_mode           (port_mode[3]),
    .fab_enable         (port_enable[3]),
    .fab_err_clear      (port_err_clear[3]),
    .fab_status         (port_status[31:24]),
    .fab_rx_cmd         (port_rx_cmd[211:159]),
    .fab_rx_presp       (port_rx_presp[55:42]),
    .fab_rx_cresp       (port_rx_cresp[67:51]),
    .fab_lbw_valid      (port_lbw_valid[3]),
    .fab_lbw_tag        (port_lbw_tag[31:24]),
    .fab_lbw_beat       (port_lbw_beat[11:9]),
    .fab_lbw_data       (port_lbw_data[511:384]),
    .fab_lbw_first      (port_lbw_first[3]),
    .fab_lb_bank        (port_lb_bank[11:9]),
    .fab_tx_cmd         (port_tx_cmd[211:159]),
    .fab_tx_presp       (port_tx_presp[55:42]),
    .fab_tx_lresp       (port_tx_lresp[15:12]),
    .fab_tx_cresp       (port_tx_cresp[67:51]),
    .fab_tx_data_valid  (port_tx_data_valid[3]),
    .fab_tx_data_tag    (port_tx_data_tag[31:24]),
    .fab_tx_data_beat   (port_tx_data_beat[11:9]),
    .fab_tx_data        (port_tx_data[511:384]),
    .fab_tx_data_credit (port_tx_data_credit[3])
  );

  sfl_port u_port4 (
    .fclk               (fclk),
    .lclk               (lclk4),
    .scan_clk           (scan_clk),
    .fab_rst_n          (fabric_rst_n),
    .link_rst_n         (link_rst_n4),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .phy_rx_valid       (phy4_rx_valid),
    .phy_rx_data        (phy4_rx_data),
    .phy_tx_valid       (phy4_tx_valid),
    .phy_tx_data        (phy4_tx_data),
    .fab_mode           (port_mode[4]),
    .fab_enable         (port_enable[4]),
    .fab_err_clear      (port_err_clear[4]),
    .fab_status         (port_status[39:32]),
    .fab_rx_cmd         (port_rx_cmd[264:212]),
    .fab_rx_presp       (port_rx_presp[69:56]),
    .fab_rx_cresp       (port_rx_cresp[84:68]),
    .fab_lbw_valid      (port_lbw_valid[4]),
    .fab_lbw_tag        (port_lbw_tag[39:32]),
    .fab_lbw_beat       (port_lbw_beat[14:12]),
    .fab_lbw_data       (port_lbw_data[639:512]),
    .fab_lbw_first      (port_lbw_first[4]),
    .fab_lb_bank        (port_lb_bank[14:12]),
    .fab_tx_cmd         (port_tx_cmd[264:212]),
    .fab_tx_presp       (port_tx_presp[69:56]),
    .fab_tx_lresp       (port_tx_lresp[19:16]),
    .fab_tx_cresp       (port_tx_cresp[84:68]),
    .fab_tx_data_valid  (port_tx_data_valid[4]),
    .fab_tx_data_tag    (port_tx_data_tag[39:32]),
    .fab_tx_data_beat   (port_tx_data_beat[14:12]),
    .fab_tx_data        (port_tx_data[639:512]),
    .fab_tx_data_credit (port_tx_data_credit[4])
  );

  sfl_port u_port5 (
    .fclk               (fclk),
    .lclk               (lclk5),
    .scan_clk           (scan_clk),
    .fab_rst_n          (fabric_rst_n),
    .link_rst_n         (link_rst_n5),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .phy_rx_valid       (phy5_rx_valid),
    .phy_rx_data        (phy5_rx_data),
    .phy_tx_valid       (phy5_tx_valid),
    .phy_tx_data        (phy5_tx_data),
    .fab_mode           (port_mode[5]),
    .fab_enable         (port_enable[5]),
    .fab_err_clear      (port_err_clear[5]),
    .fab_status         (port_status[47:40]),
    .fab_rx_cmd         (port_rx_cmd[317:265]),
    .fab_rx_presp       (port_rx_presp[83:70]),
    .fab_rx_cresp       (port_rx_cresp[101:85]),
    .fab_lbw_valid      (port_lbw_valid[5]),
    .fab_lbw_tag        (port_lbw_tag[47:40]),
    .fab_lbw_beat       (port_lbw_beat[17:15]),
    .fab_lbw_data       (port_lbw_data[767:640]),
    .fab_lbw_first      (port_lbw_first[5]),
    .fab_lb_bank        (port_lb_bank[17:15]),
    .fab_tx_cmd         (port_tx_cmd[317:265]),
    .fab_tx_presp       (port_tx_presp[83:70]),
    .fab_tx_lresp       (port_tx_lresp[23:20]),
    .fab_tx_cresp       (port_tx_cresp[101:85]),
    .fab_tx_data_valid  (port_tx_data_valid[5]),
    .fab_tx_data_tag    (port_tx_data_tag[47:40]),
    .fab_tx_data_beat   (port_tx_data_beat[17:15]),
    .fab_tx_data        (port_tx_data[767:640]),
    .fab_tx_data_credit (port_tx_data_credit[5])
  );

  sfl_port u_port6 (
    .fclk               (fclk),
    .lclk               (lclk6),
    .scan_clk           (scan_clk),
    .fab_rst_n          (fabric_rst_n),
    .link_rst_n         (link_rst_n6),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .phy_rx_valid       (phy6_rx_valid),
    .phy_rx_data        (phy6_rx_data),
    .phy_tx_valid       (phy6_tx_valid),
    .phy_tx_data        (phy6_tx_data),
    .fab_mode           (port_mode[6]),
    .fab_enable         (port_enable[6]),
    .fab_err_clear      (port_err_clear[6]),
    .fab_status         (port_status[55:48]),
    .fab_rx_cmd         (port_rx_cmd[370:318]),
    .fab_rx_presp       (port_rx_presp[97:84]),
    .fab_rx_cresp       (port_rx_cresp[118:102]),
    .fab_lbw_valid      (port_lbw_valid[6]),
    .fab_lbw_tag        (port_lbw_tag[55:48]),
    .fab_lbw_beat       (port_lbw_beat[20:18]),
    .fab_lbw_data       (port_lbw_data[895:768]),
    .fab_lbw_first      (port_lbw_first[6]),
    .fab_lb_bank        (port_lb_bank[20:18]),
    .fab_tx_cmd         (port_tx_cmd[370:318]),
    .fab_tx_presp       (port_tx_presp[97:84]),
    .fab_tx_lresp       (port_tx_lresp[27:24]),
    .fab_tx_cresp       (port_tx_cresp[118:102]),
    .fab_tx_data_valid  (port_tx_data_valid[6]),
    .fab_tx_data_tag    (port_tx_data_tag[55:48]),
    .fab_tx_data_beat   (port_tx_data_beat[20:18]),
    .fab_tx_data        (port_tx_data[895:768]),
    .fab_tx_data_credit (port_tx_data_credit[6])
  );

  sfl_port u_port7 (
    .fclk               (fclk),
    .lclk               (lclk7),
    .scan_clk           (scan_clk),
    .fab_rst_n          (fabric_rst_n),
    .link_rst_n         (link_rst_n7),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .phy_rx_valid       (phy7_rx_valid),
    .phy_rx_data        (phy7_rx_data),
    .phy_tx_valid       (phy7_tx_valid),
    .phy_tx_data        (phy7_tx_data),
    .fab_mode           (port_mode[7]),
    .fab_enable         (port_enable[7]),
    .fab_err_clear      (port_err_clear[7]),
    .fab_status         (port_status[63:56]),
    .fab_rx_cmd         (port_rx_cmd[423:371]),
    .fab_rx_presp       (port_rx_presp[111:98]),
    .fab_rx_cresp       (port_rx_cresp[135:119]),
    .fab_lbw_valid      (port_lbw_valid[7]),
    .fab_lbw_tag        (port_lbw_tag[63:56]),
    .fab_lbw_beat       (port_lbw_beat[23:21]),
    .fab_lbw_data       (port_lbw_data[1023:896]),
    .fab_lbw_first      (port_lbw_first[7]),
    .fab_lb_bank        (port_lb_bank[23:21]),
    .fab_tx_cmd         (port_tx_cmd[423:371]),
    .fab_tx_presp       (port_tx_presp[111:98]),
    .fab_tx_lresp       (port_tx_lresp[31:28]),
    .fab_tx_cresp       (port_tx_cresp[135:119]),
    .fab_tx_data_valid  (port_tx_data_valid[7]),
    .fab_tx_data_tag    (port_tx_data_tag[63:56]),
    .fab_tx_data_beat   (port_tx_data_beat[23:21]),
    .fab_tx_data        (port_tx_data[1023:896]),
    .fab_tx_data_credit (port_tx_data_credit[7])
  );


  // --- Units ----------------------------------------------------------------

  logic [7:0]   own_tag_base;
  logic [7:0]   own_tag_limit;
  logic         own_tags_load;
  logic [15:0]  own_tags_value;
  logic [15:0]  timeout_cycles;
  logic [7:0]   issue_gap;
  logic [2:0]   issue_burst;
  logic [7:0]   port_up;
  logic [7:0]   port_flush;
  logic [7:0]   port_idle;
  logic [7:0]   port_error;
  logic [7:0]   port_link_mode;
  logic [7:0]   port_switching;
  logic [7:0]   port_in_reset;
  logic [63:0]  port_awaited;
  logic [12:0]  irq_event;
  logic [4:0]   stray_add;
  logic         late_event;

  logic         cmd_accept;
  logic [1:0]   accept_seq;
  logic         accept_gen;
  logic         local_busy;
  logic         local_valid;
  logic [7:0]   local_tag;
  logic [2:0]   local_op;
  logic [35:0]  local_addr;
  logic [1:0]   local_seq;
  logic         local_send;
  logic         issue_full;

  logic         merge_valid;
  logic [7:0]   merge_valid_port;
  logic [7:0]   merge_tag;
  logic [1:0]   merge_seq;
  logic [2:0]   merge_resp;
  logic         lresp_valid;
  logic [7:0]   lresp_valid_copy;
  logic [7:0]   lresp_tag;
  logic [63:0]  lresp_tag_copy;
  logic         lresp_gen;
  logic [7:0]   lresp_gen_copy;
  logic [2:0]   lresp_resp;
  logic         lresp_own;
  logic [111:0] rx_presp;
  logic [7:0]   rx_presp_own;

  logic [7:0]   remote_alloc_push;
  logic [447:0] remote_alloc_data;
  logic [3:0]   alloc_count;
  logic         alloc_overflow;
  logic         alloc_pop;
  logic         alloc_room;
  logic [2:0]   alloc_index;
  logic         alloc_own;
  logic [2:0]   alloc_port;
  logic [7:0]   alloc_tag;
  logic         alloc_epoch;
  logic         alloc_gen;
  logic         alloc_next_kept;
  logic [7:0]   alloc_behind_tag;

  logic         snoop_push;
  logic [8:0]   snoop_data;
  logic         snoop_full;
  logic         snoop_valid;
  logic [47:0]  snoop_head;
  logic         snoop_taken;
  logic         snoop_taken_copy;

  logic [7:0]   remote_cresp_push;
  logic [87:0]  remote_cresp_data;
  logic         cresp_overflow;
  logic         forward_overflow;
  logic         forward_overflow_raw;
  logic [4:0]   sched_stray;
  logic [3:0]   sched_late;
  logic [7:0]   slots_empty;

  logic         rdata_push;
  logic [138:0] rdata_data;
  logic [2:0]   rdata_count;
  logic [2:0]   rdata_next_count;
  logic         wdata_valid;
  logic [138:0] wdata_data;
  logic         wdata_pop;
  logic         wdata_own;

  logic [8:0]   line_push;
  logic [107:0] line_data;
  logic         line_overflow;
  logic         lookup_idle;
  logic         dest_valid;
  logic [7:0]   dest_tag;
  logic [2:0]   dest_rotation;
  logic [3:0]   dest_port;
  logic [8:0]   line_want;
  logic [8:0]   line_grant;
  logic [71:0]  line_tag;
  logic [26:0]  line_rotation;
  logic [8:0]   list_empty;
  logic [7:0]   own_line_done;
  logic [7:0]   lines_idle;

  logic         cmd_load;
  logic [7:0]   alloc_first_tag;

  // --- Queue overflow flags -------------------------------------------------

  // Overflow flags are registered on their way to top_crl, which keeps the
  // queues' count logic off the long wires. The IRQ event follows the loss
  // by two cycles.
  logic alloc_lost_q;
  logic cresp_lost_q;

  always_ff @(posedge clk) begin
    alloc_lost_q <= !rst_checks && (alloc_overflow || line_overflow);
    cresp_lost_q <= !rst_checks && cresp_overflow;
  end

  // --- Unit instances -------------------------------------------------------

  top_sched u_sched (
    .clk              (clk),
    .rst              (rst_sched),
    .region_rst       (rst_region),
    .port_rx_cmd      (port_rx_cmd),
    .port_rx_presp    (port_rx_presp),
    .port_rx_cresp    (port_rx_cresp),
    .port_tx_cmd      (port_tx_cmd),
    .port_tx_presp    (port_tx_presp),
    .port_tx_lresp    (port_tx_lresp),
    .port_tx_cresp    (port_tx_cresp),
    .own_tag_base     (own_tag_base),
    .own_tag_limit    (own_tag_limit),
    .port_hops        (port_hops),
    .port_up          (port_up),
    .port_flush       (port_flush),
    .local_valid      (local_valid),
    .local_tag        (local_tag),
    .local_op         (local_op),
    .local_addr       (local_addr),
    .local_seq        (local_seq),
    .local_send       (local_send),
    .merge_valid      (merge_valid_port),
    .merge_tag        (merge_tag),
    .merge_seq        (merge_seq),
    .merge_resp       (merge_resp),
    .lresp_valid      (lresp_valid),
    .lresp_valid_copy (lresp_valid_copy),
    .lresp_tag_copy   (lresp_tag_copy),
    .lresp_gen_copy   (lresp_gen_copy),
    .lresp_resp       (lresp_resp),
    .lresp_own        (lresp_own),
    .alloc_pop        (alloc_pop),
    .alloc_room       (alloc_room),
    .alloc_index      (alloc_index),
    .alloc_own        (alloc_own),
    .alloc_port       (alloc_port),
    .alloc_tag        (alloc_tag),
    .alloc_epoch      (alloc_epoch),
    .alloc_gen        (alloc_gen),
    .snoop_full       (snoop_full),
    .snoop_push       (snoop_push),
    .snoop_data       (snoop_data),
    .rx_presp         (rx_presp),
    .rx_presp_own     (rx_presp_own),
    .alloc_push       (remote_alloc_push),
    .alloc_data       (remote_alloc_data),
    .alloc_first_tag  (alloc_first_tag),
    .cresp_push       (remote_cresp_push),
    .cresp_data       (remote_cresp_data),
    .stray_count      (sched_stray),
    .late_count       (sched_late),
    .forward_overflow (forward_overflow),
    .forward_raw      (forward_overflow_raw),
    .slots_empty      (slots_empty)
  );

  top_crl u_crl (
    .clk              (clk),
    .rst              (rst_crl),
    .own_tag_base     (own_tag_base),
    .own_tag_limit    (own_tag_limit),
    .timeout_cycles   (timeout_cycles),
    .port_enable      (port_enable),
    .port_flushed     (port_flushed),
    .port_err_clear   (port_err_clear),
    .port_status      (port_status),
    .cmd_accept       (cmd_accept),
    .cmd_load         (cmd_load),
    .cmd_tag          (ring_cmd_tag),
    .cmd_op           (ring_cmd_op),
    .cmd_addr         (ring_cmd_addr),
    .accept_seq       (accept_seq),
    .accept_gen       (accept_gen),
    .local_busy       (local_busy),
    .local_valid      (local_valid),
    .local_tag        (local_tag),
    .local_op         (local_op),
    .local_addr       (local_addr),
    .local_seq        (local_seq),
    .local_send       (local_send),
    .issue_full       (issue_full),
    .rx_presp         (rx_presp),
    .rx_presp_own     (rx_presp_own),
    .lresp_valid      (lresp_valid),
    .lresp_tag        (lresp_tag),
    .lresp_gen        (lresp_gen),
    .lresp_resp       (lresp_resp),
    .lresp_own        (lresp_own),
    .merge_valid      (merge_valid),
    .merge_valid_port (merge_valid_port),
    .merge_tag        (merge_tag),
    .merge_seq        (merge_seq),
    .merge_resp       (merge_resp),
    .own_line_done    (own_line_done),
    .slots_empty      (slots_empty),
    .lines_idle       (lines_idle),
    .port_up          (port_up),
    .port_flush       (port_flush),
    .port_idle        (port_idle),
    .port_error       (port_error),
    .port_link_mode   (port_link_mode),
    .port_switching   (port_switching),
    .port_in_reset    (port_in_reset),
    .port_awaited     (port_awaited),
    .sched_stray      (sched_stray),
    .sched_late       (sched_late),
    .alloc_overflow   (alloc_lost_q),
    .forward_overflow (forward_overflow || cresp_lost_q),
    .wdata_own        (wdata_own),
    .irq_event        (irq_event),
    .stray_add        (stray_add),
    .late_event       (late_event)
  );

  // Local command at write 0 of the allocation queue, ahead of the ports.
  // Its request carries the own flag alone: an own allocation writes no
  // table and offers no snoop.
  top_pct u_pct (
    .clk              (clk),
    .rst              (rst_pct),
    .alloc_push       ({remote_alloc_push, local_send}),
    .alloc_data       ({remote_alloc_data, 5'd0, 1'b1, 50'd0}),
    .alloc_first_tag  (alloc_first_tag),
    .alloc_count      (alloc_count),
    .alloc_overflow   (alloc_overflow),
    .alloc_pop        (alloc_pop),
    .alloc_room       (alloc_room),
    .alloc_index      (alloc_index),
    .alloc_own        (alloc_own),
    .alloc_port       (alloc_port),
    .alloc_tag        (alloc_tag),
    .alloc_epoch      (alloc_epoch),
    .alloc_next_kept  (alloc_next_kept),
    .alloc_behind_tag (alloc_behind_tag),
    .snoop_push       (snoop_push),
    .snoop_data       (snoop_data),
    .snoop_full       (snoop_full),
    .snoop_valid      (snoop_valid),
    .snoop_head       (snoop_head),
    .snoop_taken      (snoop_taken),
    .snoop_taken_copy (snoop_taken_copy),
    .line_push        (line_push),
    .line_data        (line_data),
    .line_overflow    (line_overflow),
    .lookup_idle      (lookup_idle),
    .dest_valid       (dest_valid),
    .dest_tag         (dest_tag),
    .dest_rotation    (dest_rotation),
    .dest_port        (dest_port)
  );

  top_rt u_rt (
    .clk              (clk),
    .rst              (rst_rt),
    .table_rst        (rst_rt_table),
    .cmd_load         (cmd_load),
    .cmd_tag          (ring_cmd_tag),
    .accept_seq       (accept_seq),
    .accept_gen       (accept_gen),
    .issue_valid      (local_send),
    .issue_tag        (local_tag),
    .alloc_remote     (alloc_pop && !alloc_own),
    .alloc_tag        (alloc_tag),
    .alloc_gen        (alloc_gen),
    .alloc_next_kept  (alloc_next_kept),
    .alloc_behind_tag (alloc_behind_tag),
    .alloc_first_tag  (alloc_first_tag),
    .push_valid       (dest_valid),
    .push_tag         (dest_tag),
    .push_rotation    (dest_rotation),
    .push_dest        (dest_port),
    .want             (line_want),
    .grant            (line_grant),
    .line_tag         (line_tag),
    .line_rotation    (line_rotation),
    .list_empty       (list_empty)
  );

  top_lb u_lb (
    .clk                 (clk),
    .rst                 (rst_lb),
    .own_tags_load       (own_tags_load),
    .own_tags_value      (own_tags_value),
    .port_in_reset       (port_in_reset),
    .port_lbw_valid      (port_lbw_valid),
    .port_lbw_tag        (port_lbw_tag),
    .port_lbw_beat       (port_lbw_beat),
    .port_lbw_data       (port_lbw_data),
    .port_lbw_first      (port_lbw_first),
    .port_lb_bank        (port_lb_bank),
    .port_tx_data_valid  (port_tx_data_valid),
    .port_tx_data_tag    (port_tx_data_tag),
    .port_tx_data_beat   (port_tx_data_beat),
    .port_tx_data        (port_tx_data),
    .port_tx_data_credit (port_tx_data_credit),
    .wdata_valid         (wdata_valid),
    .wdata_data          (wdata_data),
    .wdata_pop           (wdata_pop),
    .wdata_own           (wdata_own),
    .rdata_count         (rdata_count),
    .rdata_next_count    (rdata_next_count),
    .rdata_push          (rdata_push),
    .rdata_data          (rdata_data),
    .want                (line_want),
    .grant               (line_grant),
    .line_tag            (line_tag),
    .line_rotation       (line_rotation),
    .list_empty          (list_empty),
    .lookup_idle         (lookup_idle),
    .line_push           (line_push),
    .line_data           (line_data),
    .own_line_done       (own_line_done),
    .lines_idle          (lines_idle)
  );

  // Own combined response at write 0 of the ring-stop queue
  top_ring u_ring (
    .clk              (clk),
    .rst              (rst_ring),
    .rst_io           (rst_ring_io),
    .rst_io_next      (rst),
    .own_tag_base     (own_tag_base),
    .own_tag_limit    (own_tag_limit),
    .ring_cmd_valid   (ring_cmd_valid),
    .ring_cmd_ready   (ring_cmd_ready),
    .cmd_accept       (cmd_accept),
    .cmd_load         (cmd_load),
    .local_busy       (local_busy),
    .issue_full       (issue_full),
    .alloc_count      (alloc_count),
    .issue_gap        (issue_gap),
    .issue_burst      (issue_burst),
    .snoop_valid      (snoop_valid),
    .snoop_head       (snoop_head),
    .snoop_taken      (snoop_taken),
    .snoop_taken_copy (snoop_taken_copy),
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
    .lresp_valid      (lresp_valid),
    .lresp_valid_copy (lresp_valid_copy),
    .lresp_tag        (lresp_tag),
    .lresp_tag_copy   (lresp_tag_copy),
    .lresp_gen        (lresp_gen),
    .lresp_gen_copy   (lresp_gen_copy),
    .lresp_resp       (lresp_resp),
    .lresp_own        (lresp_own),
    .cresp_push       ({remote_cresp_push, merge_valid}),
    .cresp_data       ({remote_cresp_data, merge_resp, merge_tag}),
    .cresp_overflow   (cresp_overflow),
    .ring_cresp_valid (ring_cresp_valid),
    .ring_cresp_ready (ring_cresp_ready),
    .ring_cresp_tag   (ring_cresp_tag),
    .ring_cresp_resp  (ring_cresp_resp),
    .rdata_push       (rdata_push),
    .rdata_data       (rdata_data),
    .rdata_count      (rdata_count),
    .rdata_next_count (rdata_next_count),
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
    .wdata_valid      (wdata_valid),
    .wdata_data       (wdata_data),
    .wdata_pop        (wdata_pop)
  );

  // --- Registers ------------------------------------------------------------

  top_apb u_apb (
    .apb_clk        (apb_clock),
    .apb_rst_n      (apb_rst_n),
    .fclk           (clk),
    .fabric_rst     (rst_apb),
    .scan_mode      (scan_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .port_enable    (port_enable),
    .port_mode      (port_mode),
    .port_flushed   (port_flushed),
    .port_hops      (port_hops),
    .port_err_clear (port_err_clear),
    .own_tag_base   (own_tag_base),
    .own_tag_limit  (own_tag_limit),
    .own_tags_load  (own_tags_load),
    .own_tags_value (own_tags_value),
    .timeout_cycles (timeout_cycles),
    .issue_gap      (issue_gap),
    .issue_burst    (issue_burst),
    .port_idle      (port_idle),
    .port_error     (port_error),
    .port_link_mode (port_link_mode),
    .port_switching (port_switching),
    .port_in_reset  (port_in_reset),
    .port_awaited   (port_awaited),
    .irq_event      (irq_event),
    .stray_add      (stray_add),
    .late_event     (late_event)
  );

  // --- Memory-controller pass-through ---------------------------------------

  top_mc u_mc (
    .fclk        (clk),
    .mc_in_data  (mc_in_data),
    .mc_in_side  (mc_in_side),
    .mc_out_data (mc_out_data),
    .mc_out_side (mc_out_side)
  );

  // --- Checks ---------------------------------------------------------------

  // A queue that loses an entry reports it in IRQ_STATUS two cycles later.
  logic [1:0] alloc_lost_delay_q;
  logic [1:0] forward_lost_delay_q;

  always_ff @(posedge clk) begin
    alloc_lost_delay_q   <= {alloc_lost_delay_q[0], !rst_checks && (alloc_overflow || line_overflow)};
    forward_lost_delay_q <= {forward_lost_delay_q[0], !rst_checks && (forward_overflow_raw || cresp_overflow)};
    if (!rst_checks) begin
      assert (!alloc_lost_delay_q[1] || irq_event[8]);
      assert (!forward_lost_delay_q[1] || irq_event[12]);
    end
  end

endmodule
