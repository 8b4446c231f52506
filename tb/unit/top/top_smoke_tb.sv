// ----------------------------------------------------------------------------
// top_smoke_tb.sv                             Top-level latency smoke bench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_smoke_tb;

  localparam logic [2:0] RESP_NULL   = 3'd0;
  localparam logic [2:0] RESP_SHARED = 3'd1;

  // --- Clocks and resets ----------------------------------------------------

  logic fclk     = 1'b0;
  logic apb_clk  = 1'b0;
  logic scan_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic apb_rst_n    = 1'b0;
  logic link_rst_n   = 1'b0;

  always #0.5 fclk    = !fclk;
  always #5.0 apb_clk = !apb_clk;

  // --- Stimulus nets --------------------------------------------------------

  logic         rx_valid [8];
  logic [255:0] rx_data  [8];
  logic         tx_valid [8];
  logic [255:0] tx_data  [8];

  logic         ring_cmd_valid = 1'b0;
  logic         ring_cmd_ready;
  logic [7:0]   ring_cmd_tag   = '0;
  logic [2:0]   ring_cmd_op    = '0;
  logic [35:0]  ring_cmd_addr  = '0;
  logic         ring_snp_valid;
  logic [7:0]   ring_snp_tag;
  logic         ring_snp_gen;
  logic [2:0]   ring_snp_op;
  logic [35:0]  ring_snp_addr;
  logic         ring_lresp_valid = 1'b0;
  logic         ring_lresp_ready;
  logic [7:0]   ring_lresp_tag   = '0;
  logic         ring_lresp_gen   = 1'b0;
  logic [2:0]   ring_lresp_resp  = '0;
  logic         ring_cresp_valid;
  logic [7:0]   ring_cresp_tag;
  logic [2:0]   ring_cresp_resp;
  logic         ring_rdata_valid;
  logic [7:0]   ring_rdata_tag;
  logic [2:0]   ring_rdata_beat;
  logic [127:0] ring_rdata_data;
  logic         ring_wdata_valid = 1'b0;
  logic         ring_wdata_ready;
  logic [7:0]   ring_wdata_tag   = '0;
  logic [2:0]   ring_wdata_beat  = '0;
  logic [127:0] ring_wdata_data  = '0;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [511:0] mc_out_data;
  logic [31:0]  mc_out_side;
  logic [35:0]  scan_out;

  initial begin
    for (int i = 0; i < 8; i++) begin
      rx_valid[i] = 1'b0;
      rx_data[i]  = '0;
    end
  end

  sfl_top dut (
    .fclk (fclk), .lclk0 (fclk), .lclk1 (fclk), .lclk2 (fclk), .lclk3 (fclk),
    .lclk4 (fclk), .lclk5 (fclk), .lclk6 (fclk), .lclk7 (fclk),
    .apb_clk (apb_clk), .scan_clk (scan_clk), .fabric_rst_n (fabric_rst_n),
    .link_rst_n0 (link_rst_n), .link_rst_n1 (link_rst_n), .link_rst_n2 (link_rst_n), .link_rst_n3 (link_rst_n),
    .link_rst_n4 (link_rst_n), .link_rst_n5 (link_rst_n), .link_rst_n6 (link_rst_n), .link_rst_n7 (link_rst_n),
    .apb_rst_n (apb_rst_n),
    .phy0_rx_valid (rx_valid[0]), .phy0_rx_data (rx_data[0]), .phy0_tx_valid (tx_valid[0]), .phy0_tx_data (tx_data[0]),
    .phy1_rx_valid (rx_valid[1]), .phy1_rx_data (rx_data[1]), .phy1_tx_valid (tx_valid[1]), .phy1_tx_data (tx_data[1]),
    .phy2_rx_valid (rx_valid[2]), .phy2_rx_data (rx_data[2]), .phy2_tx_valid (tx_valid[2]), .phy2_tx_data (tx_data[2]),
    .phy3_rx_valid (rx_valid[3]), .phy3_rx_data (rx_data[3]), .phy3_tx_valid (tx_valid[3]), .phy3_tx_data (tx_data[3]),
    .phy4_rx_valid (rx_valid[4]), .phy4_rx_data (rx_data[4]), .phy4_tx_valid (tx_valid[4]), .phy4_tx_data (tx_data[4]),
    .phy5_rx_valid (rx_valid[5]), .phy5_rx_data (rx_data[5]), .phy5_tx_valid (tx_valid[5]), .phy5_tx_data (tx_data[5]),
    .phy6_rx_valid (rx_valid[6]), .phy6_rx_data (rx_data[6]), .phy6_tx_valid (tx_valid[6]), .phy6_tx_data (tx_data[6]),
    .phy7_rx_valid (rx_valid[7]), .phy7_rx_data (rx_data[7]), .phy7_tx_valid (tx_valid[7]), .phy7_tx_data (tx_data[7]),
    .ring_cmd_valid (ring_cmd_valid), .ring_cmd_ready (ring_cmd_ready), .ring_cmd_tag (ring_cmd_tag),
    .ring_cmd_op (ring_cmd_op), .ring_cmd_addr (ring_cmd_addr),
    .ring_snp_valid (ring_snp_valid), .ring_snp_ready (1'b1), .ring_snp_tag (ring_snp_tag),
    .ring_snp_gen (ring_snp_gen), .ring_snp_op (ring_snp_op), .ring_snp_addr (ring_snp_addr),
    .ring_lresp_valid (ring_lresp_valid), .ring_lresp_ready (ring_lresp_ready), .ring_lresp_tag (ring_lresp_tag),
    .ring_lresp_gen (ring_lresp_gen), .ring_lresp_resp (ring_lresp_resp),
    .ring_cresp_valid (ring_cresp_valid), .ring_cresp_ready (1'b1), .ring_cresp_tag (ring_cresp_tag),
    .ring_cresp_resp (ring_cresp_resp),
    .ring_rdata_valid (ring_rdata_valid), .ring_rdata_ready (1'b1), .ring_rdata_tag (ring_rdata_tag),
    .ring_rdata_beat (ring_rdata_beat), .ring_rdata_data (ring_rdata_data),
    .ring_wdata_valid (ring_wdata_valid), .ring_wdata_ready (ring_wdata_ready), .ring_wdata_tag (ring_wdata_tag),
    .ring_wdata_beat (ring_wdata_beat), .ring_wdata_data (ring_wdata_data),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_pstrb (4'hF), .apb_pprot (3'd0), .apb_prdata (apb_prdata),
    .apb_pready (apb_pready), .apb_pslverr (apb_pslverr), .apb_irq (apb_irq),
    .mc_in_data (512'd0), .mc_in_side (32'd0), .mc_out_data (mc_out_data), .mc_out_side (mc_out_side),
    .scan_in (36'd0), .scan_out (scan_out), .scan_en (1'b0), .scan_mode (1'b0)
  );

  // --- Helpers --------------------------------------------------------------

  int cycle = 0;
  int errors = 0;

  always @(posedge fclk)
    cycle <= cycle + 1;

  function automatic logic [31:0] crc32(input logic [223:0] body);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int b = 223; b >= 0; b--) begin
      if (crc[31] ^ body[b])
        crc = (crc << 1) ^ 32'h04C11DB7;
      else
        crc = crc << 1;
    end
    return crc ^ 32'hFFFFFFFF;
  endfunction

  function automatic logic [255:0] flit(input logic [223:0] body);
    return {crc32(body), body};
  endfunction

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel   <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr  <= addr;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (!apb_pready);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // One local snoop response from the ring-stop, first generation
  task automatic local_response(input logic [7:0] tag, input logic [2:0] resp);
    @(negedge fclk);
    ring_lresp_valid = 1'b1;
    ring_lresp_tag   = tag;
    ring_lresp_gen   = 1'b1;
    ring_lresp_resp  = resp;
    @(negedge fclk);
    ring_lresp_valid = 1'b0;
  endtask

  // Flit body holding one partial response
  function automatic logic [223:0] partial(input logic [7:0] tag, input logic [1:0] seq,
                                           input logic [2:0] resp);
    logic [223:0] word;
    word        = '0;
    word[53]    = 1'b1;
    word[61:54] = tag;
    word[63:62] = seq;
    word[66:64] = resp;
    return word;
  endfunction

  // Drives one received flit so that the PHY input register takes it at the
  // next rising edge, which is stage 0 of the latency count.
  task automatic receive(input int port, input logic [223:0] body, output int stage0);
    @(negedge fclk);
    rx_valid[port] = 1'b1;
    rx_data[port]  = flit(body);
    @(posedge fclk);
    stage0 = cycle + 1;
    @(negedge fclk);
    rx_valid[port] = 1'b0;
  endtask

  // Waits for the PHY output register of a port to carry a slot
  task automatic wait_tx(input int port, input int lsb, input int valid_bit_only, input logic [7:0] tag,
                         output int seen, output logic [255:0] word);
    int limit;
    limit = cycle + 200;
    seen  = -1;
    while (cycle < limit && seen < 0) begin
      @(posedge fclk);
      #0.1;
      if (tx_valid[port] && tx_data[port][lsb] && (valid_bit_only != 0 || tx_data[port][lsb+1 +: 8] == tag)) begin
        seen = cycle;
        word = tx_data[port];
      end
    end
  endtask

  // --- Monitors -------------------------------------------------------------

  logic [47:0] snoop_seen = '0;
  logic [10:0] cresp_seen = '0;

  int         beats_out = 0;
  logic [7:0] beats_mask = '0;

  // Beats of one line may leave in any order, each once.
  always @(posedge fclk) begin
    #0.1;
    if (tx_valid[0] && tx_data[0][84]) begin
      if (tx_data[0][92:85] != 8'h40 || beats_mask[tx_data[0][95:93]]
          || tx_data[0][223:96] != {120'h5A, 5'd0, tx_data[0][95:93]})
        fail("line beat on port 0");
      beats_mask[tx_data[0][95:93]] = 1'b1;
      beats_out++;
    end
  end

  int ring_beats = 0;

  always @(posedge fclk) begin
    if (ring_rdata_valid && ring_rdata_tag == 8'h14)
      ring_beats <= ring_beats + 1;
  end

  always @(posedge fclk) begin
    if (ring_snp_valid)
      snoop_seen <= {ring_snp_addr, ring_snp_op, ring_snp_gen, ring_snp_tag};
    if (ring_cresp_valid)
      cresp_seen <= {ring_cresp_resp, ring_cresp_tag};
  end

  // --- Sequence -------------------------------------------------------------

  logic [223:0] body;
  logic [255:0] word0;
  logic [255:0] word1;
  int           stage0;
  int           seen0;
  int           seen1;
  logic [1:0]   own_seq;

  // The expected latencies can be changed by plusarg, to see the checks fail.
  int expect_cmd   = 8;
  int expect_cresp = 10;

  // The unit's assertions stay off until every reset has been held and
  // released, because its registers start at arbitrary values and the
  // reset copies of the top reach the units one cycle after the
  // synchronizer. The resets are held together for four apb_clk cycles.
  initial begin
    $assertoff;
    void'($value$plusargs("expect_cmd=%d", expect_cmd));
    void'($value$plusargs("expect_cresp=%d", expect_cresp));
    repeat (4) @(posedge apb_clk);
    @(negedge fclk);
    link_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    apb_rst_n    = 1'b1;
    $asserton;
    repeat (10) @(posedge fclk);

    // own tags 0x10 to 0x1F, ports 0 and 1 up, the rest flushed
    apb_write(12'h004, 32'h0000_1F10);
    apb_write(12'h020, 32'h0000_0011);
    apb_write(12'h024, 32'h0000_0011);
    for (int i = 2; i < 8; i++)
      apb_write(12'h020 + 12'(4*i), 32'h0000_0004);
    repeat (10) @(posedge fclk);

    // Own command on both ports
    @(negedge fclk);
    ring_cmd_valid = 1'b1;
    ring_cmd_tag   = 8'h12;
    ring_cmd_op    = 3'd0;
    ring_cmd_addr  = 36'h0_1234_5678;
    do @(posedge fclk); while (!ring_cmd_ready);
    @(negedge fclk);
    ring_cmd_valid = 1'b0;

    fork
      wait_tx(0, 0, 0, 8'h12, seen0, word0);
      wait_tx(1, 0, 0, 8'h12, seen1, word1);
    join
    if (seen0 < 0 || seen1 < 0)
      fail("own command not sent on ports 0 and 1");
    else if (word0[16:14] != 3'd1 || word0[52:17] != 36'h0_1234_5678)
      fail("own command hop or address");
    own_seq = word0[10:9];

    // Local snoop response of the own command (generation 1)
    local_response(8'h12, RESP_NULL);

    // Partial responses: port 0 first, port 1 last
    body = partial(8'h12, own_seq, RESP_NULL);
    receive(0, body, stage0);
    repeat (2) @(posedge fclk);
    body[66:64]  = RESP_SHARED;
    receive(1, body, stage0);

    fork
      wait_tx(0, 67, 0, 8'h12, seen0, word0);
      wait_tx(1, 67, 0, 8'h12, seen1, word1);
    join
    $display("combined response: ports 0 and 1 at %0d and %0d cycles", seen0 - stage0, seen1 - stage0);
    if (seen0 - stage0 != expect_cresp || seen1 - stage0 != expect_cresp)
      fail("combined response latency");
    if (word0[80:78] != RESP_SHARED || word0[77:76] != own_seq)
      fail("combined response value");
    repeat (4) @(posedge fclk);
    if (cresp_seen != {RESP_SHARED, 8'h12})
      fail("combined response to the ring-stop");

    // Port 1 answers, then is disabled before port 0 answers. The command
    // merges retry, because port 1 cannot pass the combined response on.
    @(negedge fclk);
    ring_cmd_valid = 1'b1;
    ring_cmd_tag   = 8'h13;
    do @(posedge fclk); while (!ring_cmd_ready);
    @(negedge fclk);
    ring_cmd_valid = 1'b0;
    wait_tx(1, 0, 0, 8'h13, seen1, word1);
    own_seq = word1[10:9];

    local_response(8'h13, RESP_NULL);

    body = partial(8'h13, own_seq, RESP_SHARED);
    receive(1, body, stage0);
    apb_write(12'h024, 32'h0000_0010);
    repeat (4) @(posedge fclk);
    receive(0, body, stage0);
    wait_tx(0, 67, 0, 8'h13, seen0, word0);
    if (seen0 < 0 || word0[80:78] != 3'd3)
      fail("retry for a port disabled before the merge");
    apb_write(12'h024, 32'h0000_0011);
    repeat (10) @(posedge fclk);

    // A port in the error state still writes line beats. Port 0 takes a
    // flit with a bad CRC, then the eight beats of an own line, which must
    // reach the ring-stop.
    @(negedge fclk);
    rx_valid[0] = 1'b1;
    rx_data[0]  = flit(224'd1) ^ {32'h1, 224'd0};
    @(negedge fclk);
    rx_valid[0] = 1'b0;
    repeat (4) @(posedge fclk);
    for (int b = 0; b < 8; b++) begin
      body = '0;
      body[84]     = 1'b1;
      body[92:85]  = 8'h14;
      body[95:93]  = 3'(b);
      body[223:96] = 128'(b);
      receive(0, body, stage0);
    end
    repeat (40) @(posedge fclk);
    $display("line received on a port in error: %0d beats to the ring-stop", ring_beats);
    if (ring_beats != 8)
      fail("line received on a port in error");
    apb_write(12'h020, 32'h0000_0111);
    repeat (10) @(posedge fclk);

    // Forwarded command from port 0 to port 1
    body = '0;
    body[0]     = 1'b1;
    body[8:1]   = 8'h40;
    body[10:9]  = 2'd1;
    body[13:11] = 3'd1;
    body[16:14] = 3'd2;
    body[52:17] = 36'h9_8765_4320;
    receive(0, body, stage0);
    wait_tx(1, 0, 0, 8'h40, seen1, word1);
    $display("forwarded command: port 0 to port 1 in %0d cycles", seen1 - stage0);
    if (seen1 - stage0 != expect_cmd)
      fail("forwarded command latency");
    if (word1[16:14] != 3'd1)
      fail("forwarded hop count");

    // Snoop of the remote command, address and op read back from the table
    repeat (10) @(posedge fclk);
    if (snoop_seen != {36'h9_8765_4320, 3'd1, 1'b1, 8'h40})
      fail("snoop of the remote command");

    // Local response, then the passing partial response picks it up
    local_response(8'h40, RESP_SHARED);
    repeat (3) @(posedge fclk);

    body = partial(8'h40, 2'd1, RESP_NULL);
    receive(0, body, stage0);
    wait_tx(1, 53, 0, 8'h40, seen1, word1);
    $display("passing partial response: port 0 to port 1 in %0d cycles", seen1 - stage0);
    if (seen1 - stage0 != expect_cmd)
      fail("passing partial response latency");
    if (word1[66:64] != RESP_SHARED)
      fail("local response merge");

    // Line supplied by the local socket for the remote tag, out on its arrival port
    for (int b = 0; b < 8; b++) begin
      @(negedge fclk);
      ring_wdata_valid = 1'b1;
      ring_wdata_tag   = 8'h40;
      ring_wdata_beat  = 3'(b);
      ring_wdata_data  = {120'h5A, 5'd0, 3'(b)};
      do @(posedge fclk); while (!ring_wdata_ready);
    end
    @(negedge fclk);
    ring_wdata_valid = 1'b0;
    repeat (40) @(posedge fclk);
    $display("line from the ring-stop: %0d beats on port 0", beats_out);
    if (beats_out != 8)
      fail("line from the ring-stop");

    repeat (20) @(posedge fclk);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    end
  end

  initial begin
    #20000;
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
