// ----------------------------------------------------------------------------
// sfl_tb.sv                                   Self-checking sfl_top testbench
// ----------------------------------------------------------------------------
module sfl_tb;

  import sfl_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real LCLK_PERIOD_NS = 1.28;
  localparam real APB_PERIOD_NS  = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  real         fclk_period_ns;
  real         lclk_period_ns [8];
  logic        fclk;
  logic [7:0]  lclk;
  logic [7:0]  lclk_run;
  logic        apb_clk;
  logic        scan_clk;
  logic        fabric_rst_n;
  logic [7:0]  link_rst_n;
  logic        apb_rst_n;

  initial begin
    fclk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", fclk_period_ns));
    fclk = 1'b0;
    forever #(fclk_period_ns / 2.0) fclk = ~fclk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // Each link clock is a little off 1.28 ns and starts at its own phase, so
  // that the eight ports drift against fclk and against each other.
  function automatic real lclk_nominal_ns(int port);
    return LCLK_PERIOD_NS * (1.0 + 0.0007 * (port - 3.5));
  endfunction

  // Every link clock gives one pulse inside the power-on reset, even where
  // the script has stopped it. The RTL clears a flop on the falling edge of
  // its asynchronous clear, and a clear that is already low from a random
  // start reaches an lclk flop only at an lclk edge.
  for (genvar i = 0; i < 8; i++) begin : g_lclk
    initial begin
      lclk[i] = 1'b0;
      lclk_period_ns[i] = lclk_nominal_ns(i);
      #(0.137 * (i + 1));
      lclk[i] = 1'b1;
      forever begin
        #(lclk_period_ns[i] / 2.0);
        if (lclk_run[i] || lclk[i])
          lclk[i] = ~lclk[i];
      end
    end
  end

  always @(posedge fclk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic         phy_rx_valid [8];
  logic [255:0] phy_rx_data  [8];
  logic         phy_tx_valid [8];
  logic [255:0] phy_tx_data  [8];

  logic         ring_cmd_valid;
  logic         ring_cmd_ready;
  logic [7:0]   ring_cmd_tag;
  logic [2:0]   ring_cmd_op;
  logic [35:0]  ring_cmd_addr;
  logic         ring_snp_valid;
  logic         ring_snp_ready;
  logic [7:0]   ring_snp_tag;
  logic         ring_snp_gen;
  logic [2:0]   ring_snp_op;
  logic [35:0]  ring_snp_addr;
  logic         ring_lresp_valid;
  logic         ring_lresp_ready;
  logic [7:0]   ring_lresp_tag;
  logic         ring_lresp_gen;
  logic [2:0]   ring_lresp_resp;
  logic         ring_cresp_valid;
  logic         ring_cresp_ready;
  logic [7:0]   ring_cresp_tag;
  logic [2:0]   ring_cresp_resp;
  logic         ring_rdata_valid;
  logic         ring_rdata_ready;
  logic [7:0]   ring_rdata_tag;
  logic [2:0]   ring_rdata_beat;
  logic [127:0] ring_rdata_data;
  logic         ring_wdata_valid;
  logic         ring_wdata_ready;
  logic [7:0]   ring_wdata_tag;
  logic [2:0]   ring_wdata_beat;
  logic [127:0] ring_wdata_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic [511:0] mc_in_data;
  logic [31:0]  mc_in_side;
  logic [511:0] mc_out_data;
  logic [31:0]  mc_out_side;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;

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
    .phy0_rx_data     (phy_rx_data[0]),
    .phy0_tx_valid    (phy_tx_valid[0]),
    .phy0_tx_data     (phy_tx_data[0]),
    .phy1_rx_valid    (phy_rx_valid[1]),
    .phy1_rx_data     (phy_rx_data[1]),
    .phy1_tx_valid    (phy_tx_valid[1]),
    .phy1_tx_data     (phy_tx_data[1]),
    .phy2_rx_valid    (phy_rx_valid[2]),
    .phy2_rx_data     (phy_rx_data[2]),
    .phy2_tx_valid    (phy_tx_valid[2]),
    .phy2_tx_data     (phy_tx_data[2]),
    .phy3_rx_valid    (phy_rx_valid[3]),
    .phy3_rx_data     (phy_rx_data[3]),
    .phy3_tx_valid    (phy_tx_valid[3]),
    .phy3_tx_data     (phy_tx_data[3]),
    .phy4_rx_valid    (phy_rx_valid[4]),
    .phy4_rx_data     (phy_rx_data[4]),
    .phy4_tx_valid    (phy_tx_valid[4]),
    .phy4_tx_data     (phy_tx_data[4]),
    .phy5_rx_valid    (phy_rx_valid[5]),
    .phy5_rx_data     (phy_rx_data[5]),
    .phy5_tx_valid    (phy_tx_valid[5]),
    .phy5_tx_data     (phy_tx_data[5]),
    .phy6_rx_valid    (phy_rx_valid[6]),
    .phy6_rx_data     (phy_rx_data[6]),
    .phy6_tx_valid    (phy_tx_valid[6]),
    .phy6_tx_data     (phy_tx_data[6]),
    .phy7_rx_valid    (phy_rx_valid[7]),
    .phy7_rx_data     (phy_rx_data[7]),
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

  // ==========================================================================
  // Link partners and ring-stop
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : g_link
    sfl_tb_partner #(.PORT(i)) u_partner (
      .fclk     (fclk),
      .lclk     (lclk[i]),
      .rx_valid (phy_rx_valid[i]),
      .rx_data  (phy_rx_data[i]),
      .tx_valid (phy_tx_valid[i]),
      .tx_data  (phy_tx_data[i])
    );
  end

  sfl_tb_ring u_ring (
    .fclk        (fclk),
    .cmd_valid   (ring_cmd_valid),
    .cmd_ready   (ring_cmd_ready),
    .cmd_tag     (ring_cmd_tag),
    .cmd_op      (ring_cmd_op),
    .cmd_addr    (ring_cmd_addr),
    .snp_valid   (ring_snp_valid),
    .snp_ready   (ring_snp_ready),
    .snp_tag     (ring_snp_tag),
    .snp_gen     (ring_snp_gen),
    .snp_op      (ring_snp_op),
    .snp_addr    (ring_snp_addr),
    .lresp_valid (ring_lresp_valid),
    .lresp_ready (ring_lresp_ready),
    .lresp_tag   (ring_lresp_tag),
    .lresp_gen   (ring_lresp_gen),
    .lresp_resp  (ring_lresp_resp),
    .cresp_valid (ring_cresp_valid),
    .cresp_ready (ring_cresp_ready),
    .cresp_tag   (ring_cresp_tag),
    .cresp_resp  (ring_cresp_resp),
    .rdata_valid (ring_rdata_valid),
    .rdata_ready (ring_rdata_ready),
    .rdata_tag   (ring_rdata_tag),
    .rdata_beat  (ring_rdata_beat),
    .rdata_data  (ring_rdata_data),
    .wdata_valid (ring_wdata_valid),
    .wdata_ready (ring_wdata_ready),
    .wdata_tag   (ring_wdata_tag),
    .wdata_beat  (ring_wdata_beat),
    .wdata_data  (ring_wdata_data)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  logic [543:0] mc_history [2];
  logic [543:0] mc_next;
  int           mc_filled;

  initial begin
    mc_in_data = '0;
    mc_in_side = '0;
    mc_filled  = 0;
    scan_in    = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
  end

  // Two stages exactly, whatever else the unit is doing. The stages run on
  // scan_clk in scan mode, so the history restarts at every mode change.
  task automatic mc_step(bit scan);
    if (scan != scan_mode) begin
      mc_filled = 0;
      return;
    end
    if (mc_filled >= 2 && {mc_out_side, mc_out_data} !== mc_history[1])
      fail($sformatf("pass-through bus is not two %s stages behind its input", scan ? "scan_clk" : "fclk"));
    for (int k = 0; k < 17; k++)
      mc_next[32*k +: 32] = mix32(32'(cycle * 17 + k));
    mc_history[1] = mc_history[0];
    mc_history[0] = mc_next;
    {mc_in_side, mc_in_data} = mc_next;
    mc_filled++;
  endtask

  always @(negedge fclk)
    mc_step(1'b0);

  always @(negedge scan_clk)
    mc_step(1'b1);

  // ==========================================================================
  // Nothing is accepted or sent from reset
  // ==========================================================================

  // Reset counts stay at zero in scan mode, which bypasses every reset.

  int fabric_low_cycles = 0;
  int apb_low_cycles = 0;
  int link_low_cycles [8] = '{default: 0};

  always @(negedge fclk) begin
    fabric_low_cycles = (fabric_rst_n || scan_mode) ? 0 : fabric_low_cycles + 1;
    for (int i = 0; i < 8; i++)
      link_low_cycles[i] = (link_rst_n[i] || scan_mode) ? 0 : link_low_cycles[i] + 1;
    #0.001;
    if (fabric_low_cycles > 3) begin
      if (ring_cmd_ready || ring_lresp_ready || ring_wdata_ready)
        fail("a ring-stop ready is high in fabric reset");
      if (ring_snp_valid || ring_cresp_valid || ring_rdata_valid)
        fail("a ring-stop valid is high in fabric reset");
    end
    for (int i = 0; i < 8; i++)
      if ((fabric_low_cycles > 6 || link_low_cycles[i] > 6) && phy_tx_valid[i])
        fail($sformatf("port %0d sends a valid flit in reset", i));
  end

  always @(negedge apb_clk) begin
    apb_low_cycles = ((apb_rst_n && fabric_rst_n) || scan_mode) ? 0 : apb_low_cycles + 1;
    if (apb_low_cycles > 3 && apb_pready)
      fail("apb_pready is high in reset");
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_resume = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited;
    bit port_write;
    port_write = write && addr >= 12'h020 && addr < 12'h040;
    if (port_write)
      port_writing[addr[4:2]] = 1'b1;
    if (!apb_resume)
      @(negedge apb_clk);
    apb_resume  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = 4'hF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited      = 0;
    forever begin
      #0.001;
      if (apb_pready)
        break;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("apb: no pready for address %03x", addr));
        break;
      end
      @(negedge apb_clk);
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (write)
      shadow_write(addr, wdata);
    if (port_write)
      port_writing[addr[4:2]] = 1'b0;
  endtask

  // A write whose access phase is cut off by apb_rst_n after wait_cycles.
  // The master abandons it, and the next access starts its setup phase in
  // the apb_clk cycle of the release. The write may or may not be made.
  task automatic apb_abandon(logic [11:0] addr, logic [31:0] wdata, int wait_cycles, int hold_cycles);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = 4'hF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    repeat (wait_cycles) begin
      #0.001;
      if (apb_pready)
        fail($sformatf("apb: write of %03x completed before the reset that should cut it off", addr));
      @(negedge apb_clk);
    end
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (hold_cycles) @(negedge apb_clk);
    apb_rst_n   = 1'b1;
    apb_resume  = 1'b1;
  endtask

  // The checkers need the own tag range, hop counts and modes as written.
  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    if (addr == 12'h004) begin
      own_base  = data[7:0];
      own_limit = data[15:8];
    end
    if (addr >= 12'h020 && addr < 12'h040) begin
      port_enable[addr[4:2]] = data[0];
      port_mode[addr[4:2]]   = data[1];
      port_hops[addr[4:2]]   = data[6:4];
    end
  endfunction

  function automatic void shadow_reset();
    own_base     = 8'h00;
    own_limit    = 8'h00;
    port_enable  = 8'h00;
    port_mode    = 8'h00;
    port_writing = 8'h00;
    for (int i = 0; i < 8; i++)
      port_hops[i] = 3'd0;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  string test_name;
  int    script_end;

  string case_files [9] = '{"script", "own", "exp_own", "remote", "exp_fwd", "exp_snp", "exp_cresp", "exp_rdata",
                            "exp_txline"};

  // $readmemh only warns about a missing file in Verilator and leaves the
  // memory as it was, which can read as an empty script. Each file is
  // opened first and must hold an entry below its banner.
  function automatic bit case_file_filled(string path);
    int           handle;
    string        line;
    logic [191:0] entry;
    bit           filled;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    filled = 1'b0;
    while (!filled && $fgets(line, handle) > 0)
      filled = $sscanf(line, "%h", entry) == 1;
    $fclose(handle);
    return filled;
  endfunction

  // A table continues in part files of CASE_PART_ROWS entries each, as
  // many as its count needs, and every one of them must be there.
  localparam int CASE_PART_ROWS = 32768;

`define LOAD_PARTS(TABLE, MEMORY) \
    for (int part = 1; part * CASE_PART_ROWS <= int'(MEMORY[0]); part++) begin \
      string part_path; \
      part_path = $sformatf("%s.%s.part%0d.hex", prefix, TABLE, part); \
      if (case_file_filled(part_path)) \
        $readmemh(part_path, MEMORY); \
      else \
        fail($sformatf("case file %s is missing or empty", part_path)); \
    end

  task automatic load_cases();
    string prefix;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME");
      return;
    end
    prefix = {"tests/cases/", test_name};

    foreach (case_files[i])
      if (!case_file_filled({prefix, ".", case_files[i], ".hex"}))
        fail($sformatf("case file %s.%s.hex is missing or empty", prefix, case_files[i]));
    if (errors > 0)
      return;

    $readmemh({prefix, ".script.hex"}, script_mem);
    $readmemh({prefix, ".own.hex"}, own_mem);
    $readmemh({prefix, ".exp_own.hex"}, exp_own_mem);
    $readmemh({prefix, ".remote.hex"}, remote_mem);
    $readmemh({prefix, ".exp_fwd.hex"}, exp_fwd_mem);
    $readmemh({prefix, ".exp_snp.hex"}, exp_snp_mem);
    $readmemh({prefix, ".exp_cresp.hex"}, exp_cresp_mem);
    $readmemh({prefix, ".exp_rdata.hex"}, exp_rdata_mem);
    $readmemh({prefix, ".exp_txline.hex"}, exp_txline_mem);
    `LOAD_PARTS("script", script_mem)
    `LOAD_PARTS("own", own_mem)
    `LOAD_PARTS("exp_own", exp_own_mem)
    `LOAD_PARTS("remote", remote_mem)
    `LOAD_PARTS("exp_fwd", exp_fwd_mem)
    `LOAD_PARTS("exp_snp", exp_snp_mem)
    `LOAD_PARTS("exp_cresp", exp_cresp_mem)
    `LOAD_PARTS("exp_rdata", exp_rdata_mem)
    `LOAD_PARTS("exp_txline", exp_txline_mem)
    if (errors > 0)
      return;
    own_count    = int'(own_mem[0]);
    remote_count = int'(remote_mem[0]);

    listed["own"]        = own_count;
    listed["exp_own"]    = int'(exp_own_mem[0]);
    listed["remote"]     = remote_count;
    listed["exp_fwd"]    = int'(exp_fwd_mem[0]);
    listed["exp_snp"]    = int'(exp_snp_mem[0]);
    listed["exp_cresp"]  = int'(exp_cresp_mem[0]);
    listed["exp_rdata"]  = int'(exp_rdata_mem[0]);
    listed["exp_txline"] = int'(exp_txline_mem[0]);
    foreach (listed[name])
      used[name] = 0;
  endtask

  // A run with no errors has still checked nothing if it stopped short of
  // its script's end or used none of the entries of a case file.
  function automatic void check_used();
    if (script_end != int'(script_mem[0]))
      fail($sformatf("the script ended at step %0d of %0d", script_end, int'(script_mem[0])));
    foreach (listed[name])
      if (listed[name] > 0 && used[name] == 0)
        fail($sformatf("none of the %0d entries of %s.%s.hex was used", listed[name], test_name, name));
  endfunction

  // ==========================================================================
  // Run state and figures
  // ==========================================================================

  task automatic clear_state();
    loaded     = 1'b0;
    reset_done = 1'b0;
    script_end = 0;
    cycle      = 0;
    phase      = 0;
    errors     = 0;
    tolerate   = 1'b0;
    window     = 1'b0;
    own_issued       = 0;
    own_ring_next    = 1;
    own_sent_checked = 0;
    for (int i = 0; i < 8; i++)
      port_resets[i] = 0;
    for (int p = 0; p < 256; p++)
      phase_start[p] = 0;
    for (int t = 0; t < 256; t++) begin
      own_index[t]    = -1;
      remote_index[t] = 0;
      tag_used[t]     = 1'b0;
      tag_last_seq[t] = 2'd0;
    end
    for (int n = 0; n < MAX_OWN; n++) begin
      own_sent_mask[n]   = 8'h00;
      own_cresp_mask[n]  = 8'h00;
      own_loose[n]       = 1'b0;
      own_seq_known[n]   = 1'b0;
      own_skipped[n]     = 1'b0;
      own_last_answer[n] = -1;
    end
    snoop_wait_max  = 0;
    set_loads       = 0;
    set_misses      = 0;
    phase_monitors  = 0;
    min_phase_ps    = 1.0e9;
    phase_armed     = 1'b0;
    min_phase_where = "";
    shadow_reset();
  endtask

  always @(negedge fclk)
    if (window)
      window_cycles++;

  task automatic window_open();
    window_cycles   = 0;
    window_cmds     = 0;
    window_lb_beats = 0;
    for (int i = 0; i < 8; i++) begin
      window_rx_flits[i] = 0;
      window_tx_flits[i] = 0;
      window_lclk[i]     = 0;
    end
    window = 1'b1;
  endtask

  // Seeded loads of one kind are collected into a set, whose lowest
  // line-buffer figure is printed at its end.
  int  set_loads;
  int  set_misses;
  int  set_first_phase;
  real set_lowest;

  task automatic window_close(logic [15:0] figures, int seed);
    real least;
    real rate;
    window = 1'b0;
    if (window_cycles == 0) begin
      fail("empty figure window");
      return;
    end
    if (figures[0]) begin
      least = 1.0e9;
      for (int i = 0; i < 8; i++) begin
        rate = real'(window_rx_flits[i]) / real'(window_cycles);
        least = rate < least ? rate : least;
        rate = real'(window_tx_flits[i]) / real'(window_cycles);
        least = rate < least ? rate : least;
      end
      $display("FIGURE port_flits_per_cycle %0.4f", least);
      $display("FIGURE cmds_per_cycle %0.4f", real'(window_cmds) / real'(window_cycles));
      $display("FIGURE lb_beats_per_cycle %0.4f", real'(window_lb_beats) / real'(window_cycles));
      $display("window of %0d cycles: %0d commands, %0d line-buffer beats", window_cycles, window_cmds, window_lb_beats);
    end
    if (figures[2]) begin
      if (figures[3])
        $display("line-buffer load of phase %0d, seed %0d", phase, seed);
      else
        $display("line-buffer load of phase %0d", phase);
      $display("FIGURE lb_beats_per_cycle %0.4f", real'(window_lb_beats) / real'(window_cycles));
      $display("window of %0d cycles: %0d commands, %0d line-buffer beats", window_cycles, window_cmds, window_lb_beats);
    end
    if (figures[3]) begin
      rate = real'(window_lb_beats) / real'(window_cycles);
      if (set_loads == 0 || rate < set_lowest)
        set_lowest = rate;
      if (set_loads == 0)
        set_first_phase = phase;
      set_loads++;
      set_misses += int'(rate < 8.0);
    end
    if (figures[1]) begin
      least = 1.0e9;
      for (int i = 0; i < 8; i++) begin
        if (window_lclk[i] == 0) begin
          fail($sformatf("port %0d saw no link clock in the window", i));
          continue;
        end
        rate = real'(window_rx_flits[i]) / real'(window_lclk[i]);
        least = rate < least ? rate : least;
        rate = real'(window_tx_flits[i]) / real'(window_lclk[i]);
        least = rate < least ? rate : least;
        $display("port %0d: %0d flits in, %0d out, %0d lclk cycles", i, window_rx_flits[i], window_tx_flits[i],
                 window_lclk[i]);
      end
      $display("FIGURE link_flits_per_cycle %0.4f", least);
    end
  endtask

  // A figure under the target is reported here and kept as an open goal,
  // so it does not fail the run.
  task automatic set_close();
    if (set_loads == 0) begin
      fail("no seeded line-buffer load to report");
      return;
    end
    $display("lowest of %0d line-buffer loads, phases %0d to %0d", set_loads, set_first_phase, phase);
    $display("FIGURE lb_beats_per_cycle %0.4f", set_lowest);
    if (set_misses > 0)
      $display("lb_beats_per_cycle misses the target of 8.0 in %0d of %0d loads, lowest %0.4f", set_misses, set_loads,
               set_lowest);
    set_loads  = 0;
    set_misses = 0;
  endtask

  // narrowest phases by port and switch direction, written by the monitors
  string switch_names   [2]    = '{"fabric_to_link", "link_to_fabric"};
  real   switch_high_ps [8][2] = '{default: '{default: 1.0e9}};
  real   switch_low_ps  [8][2] = '{default: '{default: 1.0e9}};
  int    switch_count   [8][2] = '{default: '{default: 0}};

  // The monitor sits inside the unit, which the sign-off bench may not reach,
  // so it is bound only in the phase build and its absence is reported. The
  // run that prints the figure must switch every port both ways.
  task automatic mux_figure(bit print);
    if (phase_monitors == 0) begin
      $display("clock-mux phase not measured: no phase monitor is bound in this build");
      return;
    end
    if (min_phase_ps > 1.0e8) begin
      fail("no clock-mux phase was measured");
      return;
    end
    if (print)
      $display("FIGURE min_mux_phase_ps %0.1f", min_phase_ps);
    else
      $display("narrowest clock-mux phase %0.1f ps", min_phase_ps);
    $display("narrowest phase at %s", min_phase_where);
    if (min_phase_ps < 450.0)
      fail($sformatf("clock-mux phase of %0.1f ps is under 450 ps", min_phase_ps));

    for (int port = 0; port < 8; port++) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (switch_count[port][direction] == 0) begin
          $display("PHASE port %0d %s not seen", port, switch_names[direction]);
          if (print)
            fail($sformatf("port %0d never switched %s", port, switch_names[direction]));
          continue;
        end
        $display("PHASE port %0d %s high %0.1f low %0.1f switches %0d", port, switch_names[direction],
                 switch_high_ps[port][direction], switch_low_ps[port][direction], switch_count[port][direction]);
        if (switch_high_ps[port][direction] < 450.0 || switch_low_ps[port][direction] < 450.0)
          fail($sformatf("port %0d %s phase under 450 ps", port, switch_names[direction]));
      end
    end
  endtask

  // ==========================================================================
  // Back-to-back streams
  // ==========================================================================

  // Counts the next beats on a port or on ring_rdata, or the next snoops
  // taken, from the first one, and fails if they need more cycles than
  // there are beats or snoops.
  int    stream_target = -1;
  int    stream_wanted;
  int    stream_seen;
  int    stream_first;
  string stream_cycles;

  function automatic string stream_name(int target);
    if (target == STREAM_RDATA)
      return "ring_rdata";
    if (target == STREAM_SNOOP)
      return "ring_snp";
    return $sformatf("port %0d", target);
  endfunction

  function automatic bit stream_event(int target);
    if (target == STREAM_RDATA)
      return ring_rdata_valid && ring_rdata_ready;
    if (target == STREAM_SNOOP)
      return ring_snp_valid && ring_snp_ready;
    return phy_tx_valid[target] && phy_tx_data[target][DATA_VALID];
  endfunction

  always @(negedge fclk) begin
    #0.002;
    if (stream_target >= 0 && stream_seen < stream_wanted && stream_event(stream_target)) begin
      if (stream_seen == 0)
        stream_first = cycle;
      stream_cycles = {stream_cycles, stream_seen == 0 ? "" : " ", $sformatf("%0d", cycle - stream_first)};
      stream_seen++;
      if (stream_seen == stream_wanted && cycle - stream_first + 1 > stream_wanted)
        fail($sformatf("%s: %0d back-to-back transfers took %0d cycles, expected one a cycle (relative cycles %s)",
                       stream_name(stream_target), stream_wanted, cycle - stream_first + 1, stream_cycles));
    end
  end

  function automatic void stream_arm(int target, int wanted);
    stream_target = target;
    stream_wanted = wanted;
    stream_seen   = 0;
    stream_cycles = "";
  endfunction

  function automatic void stream_done();
    if (stream_target >= 0 && stream_seen < stream_wanted)
      fail($sformatf("%s: %0d of %0d expected transfers seen", stream_name(stream_target), stream_seen,
                     stream_wanted));
    stream_target = -1;
  endfunction

  // ==========================================================================
  // Drain and idle
  // ==========================================================================

  function automatic int pending_all();
    int total;
    total = u_ring.pending();
    total += g_link[0].u_partner.pending() + g_link[1].u_partner.pending();
    total += g_link[2].u_partner.pending() + g_link[3].u_partner.pending();
    total += g_link[4].u_partner.pending() + g_link[5].u_partner.pending();
    total += g_link[6].u_partner.pending() + g_link[7].u_partner.pending();
    total += u_ring.cresps_missing();
    return total;
  endfunction

  task automatic report_pending();
    $display("phase %0d, own commands issued %0d of %0d, next combined response %0d, flits to port 0 %0d, from port 0 %0d",
             phase, own_issued, own_count, own_ring_next, g_link[0].u_partner.flits_sent, g_link[0].u_partner.flits_seen);
    $display("pending: ring %0d, ports %0d %0d %0d %0d %0d %0d %0d %0d", u_ring.pending(),
             g_link[0].u_partner.pending(), g_link[1].u_partner.pending(), g_link[2].u_partner.pending(),
             g_link[3].u_partner.pending(), g_link[4].u_partner.pending(), g_link[5].u_partner.pending(),
             g_link[6].u_partner.pending(), g_link[7].u_partner.pending());
    u_ring.report_owed();
    for (int n = own_sent_checked + 1; n < own_ring_next; n++)
      if (cresp_checked(n) && (cresp_ports(n) & ~own_cresp_mask[n]) != 8'h00)
        $display("combined response %0d tag %02x owed on ports %08b, seen on %08b", n, exp_own_mem[n][7:0],
                 cresp_ports(n), own_cresp_mask[n]);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (pending_all() > 0 && waited < limit) begin
      @(negedge fclk);
      waited++;
    end
    if (pending_all() > 0) begin
      fail($sformatf("traffic not drained after %0d cycles", limit));
      report_pending();
    end
    check_own_sent();
    stream_done();
  endtask

  // Every own command that has merged went out on exactly the ports that
  // could await it when it was issued, and its combined response on exactly
  // the ports that were sent it and up at the merge.
  function automatic void check_own_sent();
    for (int n = own_sent_checked + 1; n < own_ring_next; n++) begin
      if (exp_own_mem[n][28] || own_skipped[n])
        continue;
      if (own_sent_mask[n] != exp_own_mem[n][19:12])
        fail($sformatf("own command %0d tag %02x went out on ports %08b, expected %08b", n, exp_own_mem[n][7:0],
                       own_sent_mask[n], exp_own_mem[n][19:12]));
      if (cresp_checked(n) && own_cresp_mask[n] != cresp_ports(n))
        fail($sformatf("own combined response %0d tag %02x left on ports %08b, expected %08b", n,
                       exp_own_mem[n][7:0], own_cresp_mask[n], cresp_ports(n)));
    end
    if (own_ring_next - 1 > own_sent_checked)
      own_sent_checked = own_ring_next - 1;
  endfunction

  function automatic int line_work(int port);
    case (port)
      0: return g_link[0].u_partner.line_work();
      1: return g_link[1].u_partner.line_work();
      2: return g_link[2].u_partner.line_work();
      3: return g_link[3].u_partner.line_work();
      4: return g_link[4].u_partner.line_work();
      5: return g_link[5].u_partner.line_work();
      6: return g_link[6].u_partner.line_work();
      default: return g_link[7].u_partner.line_work();
    endcase
  endfunction

  // A port may report IDLE only once every line on it has fully moved.
  task automatic idle_drained(int port, int limit);
    logic [31:0] rdata;
    logic        slverr;
    int          start;
    int          polls;
    string       mode_name;
    mode_name = "fabric";
    if (port_mode[port])
      mode_name = "link";
    start = cycle;
    polls = 0;
    forever begin
      apb_access(1'b0, 12'h040 + 12'(4 * port), 32'd0, rdata, slverr);
      polls++;
      if (rdata[0]) begin
        if (line_work(port) > 0)
          fail($sformatf("port %0d reports IDLE with %0d line beats still to move", port, line_work(port)));
        for (int n = own_sent_checked + 1; n < own_ring_next; n++)
          if (cresp_checked(n) && cresp_ports(n)[port] && !own_cresp_mask[n][port])
            fail($sformatf("port %0d reports IDLE before combined response %0d has left it", port, n));
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("port %0d never reports IDLE in %0d polls over %0d cycles (%s mode, lclk %0.3f ns, last PORT_STATUS %08x)",
                       port, polls, cycle - start, mode_name, lclk_period_ns[port], rdata));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Short link reset
  // ==========================================================================

  realtime fclk_rise;

  always @(posedge fclk)
    fclk_rise = $realtime;

  // The pulse straddles a rising edge of lclk and no rising edge of fclk,
  // so that only the pclk synchronizers of a port in link mode catch it.
  task automatic link_pulse(int port, real width_ns);
    real edge_ns;
    real offset_ns;
    forever begin
      wait (lclk[port] == 1'b0);
      wait (lclk[port] == 1'b1);
      edge_ns   = $realtime + lclk_period_ns[port];
      offset_ns = edge_ns - fclk_rise;
      offset_ns = offset_ns - fclk_period_ns * $floor(offset_ns / fclk_period_ns);
      if (offset_ns > width_ns && offset_ns < fclk_period_ns - width_ns)
        break;
    end
    #(lclk_period_ns[port] - width_ns / 2.0);
    link_rst_n[port] = 1'b0;
    #(width_ns);
    link_rst_n[port] = 1'b1;
  endtask

  // ==========================================================================
  // Partner controls
  // ==========================================================================

  task automatic set_partners(logic [7:0] port, int what, bit value);
    for (int i = 0; i < 8; i++) begin
      if (port != 8'hFF && int'(port) != i)
        continue;
      case (i)
        0: if (what == 0) g_link[0].u_partner.link_mode = value; else g_link[0].u_partner.traffic = value;
        1: if (what == 0) g_link[1].u_partner.link_mode = value; else g_link[1].u_partner.traffic = value;
        2: if (what == 0) g_link[2].u_partner.link_mode = value; else g_link[2].u_partner.traffic = value;
        3: if (what == 0) g_link[3].u_partner.link_mode = value; else g_link[3].u_partner.traffic = value;
        4: if (what == 0) g_link[4].u_partner.link_mode = value; else g_link[4].u_partner.traffic = value;
        5: if (what == 0) g_link[5].u_partner.link_mode = value; else g_link[5].u_partner.traffic = value;
        6: if (what == 0) g_link[6].u_partner.link_mode = value; else g_link[6].u_partner.traffic = value;
        default: if (what == 0) g_link[7].u_partner.link_mode = value; else g_link[7].u_partner.traffic = value;
      endcase
    end
  endtask

  task automatic flood_partners(int cycles);
    g_link[0].u_partner.flood_left = cycles;
    g_link[1].u_partner.flood_left = cycles;
    g_link[2].u_partner.flood_left = cycles;
    g_link[3].u_partner.flood_left = cycles;
    g_link[4].u_partner.flood_left = cycles;
    g_link[5].u_partner.flood_left = cycles;
    g_link[6].u_partner.flood_left = cycles;
    g_link[7].u_partner.flood_left = cycles;
  endtask

  task automatic forget_all();
    own_sent_checked = own_issued;
    u_ring.forget();
    g_link[0].u_partner.forget();
    g_link[1].u_partner.forget();
    g_link[2].u_partner.forget();
    g_link[3].u_partner.forget();
    g_link[4].u_partner.forget();
    g_link[5].u_partner.forget();
    g_link[6].u_partner.forget();
    g_link[7].u_partner.forget();
  endtask

  // ==========================================================================
  // First reset
  // ==========================================================================

  // Outputs and the unit's own assertions are judged only once every reset
  // pin has been held and then released. A random start can leave any value
  // in the unit until its reset has acted.
  function automatic void note_release();
    if (reset_done || !fabric_rst_n || !apb_rst_n || link_rst_n != 8'hFF)
      return;
    reset_done = 1'b1;
    $asserton;
  endfunction

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic run_script();
    logic [95:0] step;
    logic [7:0]  op;
    logic [7:0]  port;
    logic [15:0] arg;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    logic        slverr;
    int          start;

    for (int pc = 1; pc < MAX_SCRIPT; pc++) begin
      step = script_mem[pc];
      op   = step[95:88];
      port = step[87:80];
      arg  = step[79:64];
      data = step[63:32];
      mask = step[31:0];
      case (op)
        OP_END: begin
          script_end = pc;
          return;
        end
        OP_WAIT:
          repeat (int'(arg)) @(negedge fclk);
        OP_APB_WRITE:
          apb_access(1'b1, arg[11:0], data, rdata, slverr);
        OP_APB_READ: begin
          apb_access(1'b0, arg[11:0], 32'd0, rdata, slverr);
          if ((rdata & mask) !== (data & mask) || slverr !== 1'b0)
            fail($sformatf("apb: read %03x gave %08x (slverr %0b), expected %08x under mask %08x",
                           arg[11:0], rdata, slverr, data, mask));
        end
        OP_APB_POLL: begin
          start = cycle;
          forever begin
            apb_access(1'b0, arg[11:0], 32'd0, rdata, slverr);
            if ((rdata & mask) == (data & mask))
              break;
            if (cycle - start > 40000) begin
              fail($sformatf("apb: %03x never reached %08x under mask %08x (last %08x)", arg[11:0], data, mask, rdata));
              break;
            end
          end
        end
        OP_APB_SLVERR: begin
          apb_access(data[1], arg[11:0], 32'd0, rdata, slverr);
          if (slverr !== data[0])
            fail($sformatf("apb: access to %03x gave pslverr %0b, expected %0b", arg[11:0], slverr, data[0]));
        end
        OP_PHASE: begin
          phase = int'(arg);
          phase_start[phase] = cycle;
        end
        OP_FABRIC_RESET: begin
          @(negedge fclk);
          fabric_rst_n = data[0];
          fabric_reset_held = !data[0];
          note_release();
          u_ring.clear_generations = !data[0];
          if (!data[0]) begin
            for (int i = 0; i < 8; i++)
              port_resets[i]++;
            shadow_reset();
          end

          // Issue numbers restart with the reset. Flits already on their way
          // out when the pin falls still show the old ones, so the record is
          // cleared again at the release.
          for (int t = 0; t < 256; t++)
            tag_used[t] = 1'b0;
        end
        // a width in arg gives a pulse of that many ps
        OP_LINK_RESET: begin
          if (arg != 16'd0) begin
            link_pulse(int'(port[2:0]), real'(arg) / 1000.0);
            port_resets[port[2:0]]++;
          end else begin
            @(negedge fclk);
            link_rst_n[port[2:0]] = data[0];
            link_reset_held[port[2:0]] = !data[0];
            note_release();
            if (!data[0])
              port_resets[port[2:0]]++;
          end
        end
        OP_APB_RESET: begin
          @(negedge apb_clk);
          apb_rst_n = data[0];
          note_release();
        end
        OP_LCLK:
          lclk_run[port[2:0]] = data[0];
        // period in ps, 0 for the nominal one
        OP_LCLK_PERIOD:
          lclk_period_ns[port[2:0]] = data == 32'd0 ? lclk_nominal_ns(int'(port[2:0])) : real'(data) / 1000.0;
        OP_PARTNER_MODE:
          set_partners(port, 0, data[0]);
        OP_TRAFFIC:
          set_partners(port, 1, data[0]);
        OP_WINDOW:
          if (data[0])
            window_open();
          else
            window_close(arg, int'(port));
        OP_DRAIN:
          drain(int'(arg) * 16);
        OP_RING_STALL:
          u_ring.stall_pct = int'(data);
        OP_MUX_FIGURE:
          mux_figure(data[0]);
        OP_IRQ: begin
          repeat (int'(arg)) @(negedge fclk);
          if (apb_irq !== data[0])
            fail($sformatf("apb_irq is %0b, expected %0b", apb_irq, data[0]));
        end
        OP_PHASE_ARM: begin
          min_phase_ps = 1.0e9;
          phase_armed  = 1'b1;
        end
        OP_TOLERATE:
          tolerate = data[0];
        OP_FORGET:
          forget_all();
        OP_IDLE_DRAINED:
          idle_drained(int'(port), int'(arg) * 16);
        OP_SNOOPS_DROPPED:
          u_ring.snoops_dropped(int'(data));
        OP_FLOOD:
          flood_partners(int'(arg));
        OP_APB_ABANDON:
          apb_abandon(arg[11:0], data, int'(port), int'(mask));
        OP_STREAM:
          stream_arm(int'(port), int'(arg));
        OP_SNOOP_HOLD:
          u_ring.snoop_hold = data[0];
        OP_ISSUE_CHECK:
          u_ring.arm_issue_check(int'(arg), int'(data));
        OP_WDATA_CHECK:
          u_ring.arm_wdata_check(data[0]);
        // the latency in arg, 0 to disarm, and the order check in data
        OP_SNOOP_CHECK:
          u_ring.arm_snoop_check(int'(arg), data[0]);
        OP_LB_LOWEST:
          set_close();
        OP_SCAN_MODE: begin
          @(negedge fclk);
          scan_mode = data[0];
        end
        default:
          fail($sformatf("script step %0d has unknown op %02x", pc, op));
      endcase
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // The check waits for one edge. Without it Verilator read the values
  // that the script writes (phase, own_sent_checked) as they were before
  // the script ran, and the check counted nothing after phase 0.
  task automatic check_end();
    @(negedge fclk);
    if (errors == 0 && pending_all() > 0) begin
      fail("the run ended with traffic outstanding");
      report_pending();
    end
  endtask

  int watchdog_cycles;

  // Unit assertions stay off until every reset has been released once
  initial begin
    $assertoff;
    fabric_rst_n = 1'b0;
    link_rst_n   = 8'h00;
    apb_rst_n    = 1'b0;
    fabric_reset_held = 1'b1;
    link_reset_held   = 8'hFF;
    lclk_run     = 8'hFF;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    apb_pstrb    = '0;
    apb_pprot    = '0;
    clear_state();
    load_cases();

    // Run only with all case files
    if (errors == 0) begin
      loaded = 1'b1;
      run_script();
      check_end();
      check_used();
    end
    $display("run %s ended at cycle %0d with %0d errors, longest snoop wait %0d cycles", test_name, cycle, errors,
             snoop_wait_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    watchdog_cycles = 200000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("watchdog: run %s still going at cycle %0d", test_name, cycle);
    report_pending();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
