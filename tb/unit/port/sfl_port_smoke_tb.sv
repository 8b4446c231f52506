// ----------------------------------------------------------------------------
// sfl_port_smoke_tb.sv                        Unit smoke bench of the port partition
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module sfl_port_smoke_tb;
  import sfl_port_pkg::*;

  logic         fclk = 1'b0;
  logic         lclk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         phy_rx_valid = 1'b0;
  logic [255:0] phy_rx_data = '0;
  logic         phy_tx_valid;
  logic [255:0] phy_tx_data;
  logic         fab_mode = 1'b0;
  logic         fab_enable = 1'b0;
  logic         fab_err_clear = 1'b0;
  logic [7:0]   fab_status;
  logic [52:0]  fab_rx_cmd;
  logic [13:0]  fab_rx_presp;
  logic [16:0]  fab_rx_cresp;
  logic         fab_lbw_valid;
  logic [7:0]   fab_lbw_tag;
  logic [2:0]   fab_lbw_beat;
  logic [127:0] fab_lbw_data;
  logic         fab_lbw_first;
  logic [2:0]   fab_lb_bank = 3'd0;
  logic [52:0]  fab_tx_cmd = '0;
  logic [13:0]  fab_tx_presp = '0;
  logic [3:0]   fab_tx_lresp = '0;
  logic [16:0]  fab_tx_cresp = '0;
  logic         fab_tx_data_valid = 1'b0;
  logic [7:0]   fab_tx_data_tag = '0;
  logic [2:0]   fab_tx_data_beat = '0;
  logic [127:0] fab_tx_data = '0;
  logic         fab_tx_data_credit;
  logic [3:0]   scan_out;

  int errors = 0;
  bit lclk_run = 1'b0;

  // --------------------------------------------------------------------------
  // Clocks, link clock at the 25 GT/s word rate
  // --------------------------------------------------------------------------
  always #0.5 fclk = ~fclk;

  // lclk stops only in its low phase, as a PHY parks its word clock.
  always begin
    #0.64;
    if (lclk_run || lclk)
      lclk = ~lclk;
  end

  sfl_port dut (
    .fclk               (fclk),
    .lclk               (lclk),
    .scan_clk           (1'b0),
    .fab_rst_n          (fab_rst_n),
    .link_rst_n         (link_rst_n),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .phy_rx_valid       (phy_rx_valid),
    .phy_rx_data        (phy_rx_data),
    .phy_tx_valid       (phy_tx_valid),
    .phy_tx_data        (phy_tx_data),
    .fab_mode           (fab_mode),
    .fab_enable         (fab_enable),
    .fab_err_clear      (fab_err_clear),
    .fab_status         (fab_status),
    .fab_rx_cmd         (fab_rx_cmd),
    .fab_rx_presp       (fab_rx_presp),
    .fab_rx_cresp       (fab_rx_cresp),
    .fab_lbw_valid      (fab_lbw_valid),
    .fab_lbw_tag        (fab_lbw_tag),
    .fab_lbw_beat       (fab_lbw_beat),
    .fab_lbw_data       (fab_lbw_data),
    .fab_lbw_first      (fab_lbw_first),
    .fab_lb_bank        (fab_lb_bank),
    .fab_tx_cmd         (fab_tx_cmd),
    .fab_tx_presp       (fab_tx_presp),
    .fab_tx_lresp       (fab_tx_lresp),
    .fab_tx_cresp       (fab_tx_cresp),
    .fab_tx_data_valid  (fab_tx_data_valid),
    .fab_tx_data_tag    (fab_tx_data_tag),
    .fab_tx_data_beat   (fab_tx_data_beat),
    .fab_tx_data        (fab_tx_data),
    .fab_tx_data_credit (fab_tx_data_credit)
  );

  wire pclk            = dut.pclk;
  wire lclk_forced_off = dut.u_clkmux.lclk_forced_off;

  // owned bank steps by one each cycle
  always @(posedge fclk) fab_lb_bank <= fab_lb_bank + 3'd1;

  // --------------------------------------------------------------------------
  // Phase monitor at the mux output
  // --------------------------------------------------------------------------
  realtime last_edge = 0;
  realtime min_phase = 1.0e9;
  bit      monitor = 1'b0;

  always @(pclk) begin
    if (monitor && $realtime - last_edge < min_phase)
      min_phase = $realtime - last_edge;
    last_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [255:0] seal (input logic [223:0] payload);
    return {crc32(payload), payload};
  endfunction

  function automatic logic [223:0] slots (input int seed);
    logic [223:0] payload;
    payload        = {7{32'(seed * 32'h9E37_79B9)}};
    payload[0]     = 1'b1;
    payload[53]    = 1'b1;
    payload[67]    = 1'b1;
    payload[84]    = 1'b0;
    return payload;
  endfunction

  task automatic check (input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("MISS %s at %0t", what, $time);
    end
  endtask

  // One flit in, three slots out
  task automatic expect_rx (input logic [255:0] flit, input bit present, input string what);
    int cycles;
    cycles = 0;
    @(negedge pclk);
    phy_rx_valid = 1'b1;
    phy_rx_data  = flit;
    @(posedge pclk);
    fork
      begin
        @(negedge pclk);
        phy_rx_valid = 1'b0;
      end
    join_none
    while (!fab_rx_cmd[0] && cycles < 20) begin
      @(posedge fclk);
      #0.1;
      cycles++;
    end
    if (present) begin
      check(fab_rx_cmd == flit[52:0], {what, " command slot"});
      check(fab_rx_presp == flit[66:53], {what, " partial response slot"});
      check(fab_rx_cresp == flit[83:67], {what, " combined response slot"});
      if (!fab_mode)
        check(cycles == 2, $sformatf("%s fabric receive latency %0d", what, cycles));
    end else begin
      check(!fab_rx_cmd[0], {what, " flit ignored"});
    end
    repeat (4) @(posedge fclk);
  endtask

  task automatic expect_tx (input int seed, input string what);
    int cycles;
    logic [52:0] command;
    command    = {52'(seed) * 52'h1_2345_6789, 1'b1};
    cycles     = 0;
    @(negedge fclk);
    fab_tx_cmd   = command;
    fab_tx_presp = {3'd1, 10'(seed), 1'b1};
    fab_tx_lresp = {3'd2, 1'b1};
    fab_tx_cresp = {16'(seed), 1'b1};
    @(negedge fclk);
    fab_tx_cmd   = '0;
    fab_tx_presp = '0;
    fab_tx_lresp = '0;
    fab_tx_cresp = '0;
    while (!(phy_tx_valid && phy_tx_data[0]) && cycles < 40) begin
      @(posedge pclk);
      #0.1;
      cycles++;
    end
    check(phy_tx_valid && phy_tx_data[52:0] == command, {what, " command on the PHY"});
    check(phy_tx_data[66:64] == 3'd2, {what, " merged partial response"});
    check(phy_tx_data[255:224] == crc32(phy_tx_data[223:0]), {what, " transmit CRC"});
    if (!fab_mode)
      check(cycles == 3, $sformatf("%s fabric transmit latency %0d", what, cycles));
    repeat (4) @(posedge fclk);
  endtask

  // One line of eight beats in, eight line-buffer writes out.
  task automatic expect_line (input logic [7:0] tag, input string what);
    int written;
    int first;
    int rotation;
    written = 0;
    first   = 0;
    fork
      begin
        for (int j = 0; j < 8; j++) begin
          logic [223:0] payload;
          payload          = '0;
          payload[84]      = 1'b1;
          payload[92:85]   = tag;
          payload[95:93]   = 3'(j);
          payload[223:96]  = {4{32'(j) + {tag, 24'h0}}};
          @(negedge pclk);
          phy_rx_valid = 1'b1;
          phy_rx_data  = seal(payload);
        end
        @(negedge pclk);
        phy_rx_valid = 1'b0;
      end
    join_none
    for (int t = 0; t < 60 && written < 8; t++) begin
      @(posedge fclk);
      #0.1;
      if (fab_rx_cmd[0] == 1'b0 && fab_lbw_valid) begin
        check(fab_lbw_tag == tag, {what, " beat tag"});
        check(fab_lbw_data == {4{32'(fab_lbw_beat) + {tag, 24'h0}}}, {what, " beat data"});
        if (fab_lbw_first) begin
          first++;
          rotation = int'(3'(fab_lb_bank - fab_lbw_beat));
        end
        check(fab_lb_bank == 3'(int'(fab_lbw_beat) + rotation), {what, " beat bank"});
        written++;
      end
    end
    check(written == 8 && first == 1, $sformatf("%s wrote %0d beats, %0d first", what, written, first));
  endtask

  // Back-to-back lines with random idle flits between beats.
  task automatic stream_lines (input int lines, input int max_gap, input string what);
    int written [256];
    int firsts  [256];
    int rotation [256];
    int total;
    total = 0;
    for (int i = 0; i < 256; i++) begin
      written[i] = 0;
      firsts[i]  = 0;
    end
    fork
      begin
        for (int l = 0; l < lines; l++) begin
          for (int j = 0; j < 8; j++) begin
            logic [223:0] payload;
            payload         = '0;
            payload[84]     = 1'b1;
            payload[92:85]  = 8'(8'h40 + l);
            payload[95:93]  = 3'(j);
            payload[223:96] = {4{32'(j) + {8'(8'h40 + l), 24'h0}}};
            repeat ($urandom_range(max_gap)) begin
              @(negedge pclk);
              phy_rx_valid = 1'b0;
            end
            @(negedge pclk);
            phy_rx_valid = 1'b1;
            phy_rx_data  = seal(payload);
          end
        end
        @(negedge pclk);
        phy_rx_valid = 1'b0;
      end
      for (int t = 0; t < lines * 8 * (max_gap + 2) + 40 && total < lines * 8; t++) begin
        @(posedge fclk);
        #0.1;
        if (fab_lbw_valid) begin
          if (fab_lbw_first) begin
            firsts[fab_lbw_tag]++;
            rotation[fab_lbw_tag] = int'(3'(fab_lb_bank - fab_lbw_beat));
          end
          check(fab_lb_bank == 3'(int'(fab_lbw_beat) + rotation[fab_lbw_tag]), {what, " beat bank"});
          check(fab_lbw_data == {4{32'(fab_lbw_beat) + {fab_lbw_tag, 24'h0}}}, {what, " beat data"});
          written[fab_lbw_tag]++;
          total++;
        end
      end
    join
    for (int l = 0; l < lines; l++)
      check(written[64 + l] == 8 && firsts[64 + l] == 1,
            $sformatf("%s line %0d wrote %0d beats", what, l, written[64 + l]));
    check(!fab_status[0], {what, " no error"});
  endtask

  // One line whose flits also carry the three protocol slots. A bad_beat
  // of 0 to 7 corrupts that beat's flit, which must then be dropped whole.
  task automatic mixed_line (input logic [7:0] tag, input int bad_beat, input bit slots_taken,
                             input string what);
    int written;
    int first;
    int rotation;
    int commands;
    int partials;
    int combined;
    int good_flits;
    written    = 0;
    first      = 0;
    commands   = 0;
    partials   = 0;
    combined   = 0;
    good_flits = (bad_beat >= 0 && bad_beat < 8) ? 7 : 8;
    fork
      begin
        for (int j = 0; j < 8; j++) begin
          logic [255:0] flit;
          logic [223:0] payload;
          payload         = slots(j + 40);
          payload[84]     = 1'b1;
          payload[92:85]  = tag;
          payload[95:93]  = 3'(j);
          payload[223:96] = {4{32'(j) + {tag, 24'h0}}};
          flit            = seal(payload);
          if (j == bad_beat)
            flit[150] = ~flit[150];
          @(negedge pclk);
          phy_rx_valid = 1'b1;
          phy_rx_data  = flit;
        end
        @(negedge pclk);
        phy_rx_valid = 1'b0;
      end
      for (int t = 0; t < 60; t++) begin
        @(posedge fclk);
        #0.1;
        commands += int'(fab_rx_cmd[0]);
        partials += int'(fab_rx_presp[0]);
        combined += int'(fab_rx_cresp[0]);
        if (fab_lbw_valid) begin
          check(fab_lbw_tag == tag, {what, " beat tag"});
          if (bad_beat >= 0)
            check(fab_lbw_beat != 3'(bad_beat), {what, " beat of the dropped flit"});
          check(fab_lbw_data == {4{32'(fab_lbw_beat) + {tag, 24'h0}}}, {what, " beat data"});
          if (fab_lbw_first) begin
            first++;
            rotation = int'(3'(fab_lb_bank - fab_lbw_beat));
          end
          check(fab_lb_bank == 3'(int'(fab_lbw_beat) + rotation), {what, " beat bank"});
          written++;
        end
      end
    join
    check(written == good_flits && first == 1,
          $sformatf("%s wrote %0d beats, %0d first", what, written, first));
    if (slots_taken)
      check(commands == good_flits && partials == good_flits && combined == good_flits,
            $sformatf("%s passed %0d, %0d, %0d slots", what, commands, partials, combined));
    else
      check(commands == 0 && partials == 0 && combined == 0,
            $sformatf("%s passed %0d, %0d, %0d slots", what, commands, partials, combined));
  endtask

  task automatic clear_error (input string what);
    @(negedge fclk);
    fab_err_clear = 1'b1;
    @(negedge fclk);
    fab_err_clear = 1'b0;
    repeat (3) @(posedge fclk);
    check(!fab_status[0], what);
  endtask

  task automatic expect_data (input logic [7:0] tag, input string what);
    int credits;
    int beats;
    credits = 0;
    beats   = 0;
    fork
      begin
        for (int j = 0; j < 8; j++) begin
          @(negedge fclk);
          fab_tx_data_valid = 1'b1;
          fab_tx_data_tag   = tag;
          fab_tx_data_beat  = 3'(j);
          fab_tx_data       = {4{32'(j) ^ {tag, 24'h0}}};
        end
        @(negedge fclk);
        fab_tx_data_valid = 1'b0;
      end
      for (int t = 0; t < 80; t++) begin
        @(posedge fclk);
        #0.1;
        if (fab_tx_data_credit)
          credits++;
      end
      for (int t = 0; t < 80; t++) begin
        @(posedge pclk);
        #0.1;
        if (phy_tx_valid && phy_tx_data[84]) begin
          check(phy_tx_data[95:93] == 3'(beats), {what, " beat order"});
          check(phy_tx_data[223:96] == {4{32'(beats) ^ {tag, 24'h0}}}, {what, " beat data"});
          check(phy_tx_data[255:224] == crc32(phy_tx_data[223:0]), {what, " beat CRC"});
          beats++;
        end
      end
    join
    check(credits == 8 && beats == 8, $sformatf("%s %0d credits, %0d beats", what, credits, beats));
  endtask

  task automatic switch_mode (input bit link);
    int cycles;
    cycles   = 0;
    fab_mode = link;
    @(posedge fclk);
    while ((fab_status[3] || fab_status[2] != link || fab_status[4]) && cycles < 400) begin
      @(posedge fclk);
      cycles++;
    end
    check(fab_status[2] == link && !fab_status[3] && !fab_status[4],
          $sformatf("switch to mode %0d in %0d cycles", link, cycles));
    repeat (4) @(posedge fclk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [255:0] flit;
    int           flits;

    check(crc32({32'h89ab_cdef, {3{64'h0123_4567_89ab_cdef}}}) == 32'hf56a_2afa, "CRC of the reference vector");
    check(crc32('0) == 32'h97ee_0e01, "CRC of the zero vector");

    repeat (10) @(posedge fclk);
    fab_rst_n  = 1'b1;
    link_rst_n = 1'b1;
    repeat (20) @(posedge fclk);
    check(!fab_status[4], "out of reset");
    check((^{fab_status, fab_rx_cmd[0], fab_rx_presp[0], fab_rx_cresp[0], fab_lbw_valid,
              fab_tx_data_credit, phy_tx_valid}) !== 1'bx, "control outputs known after reset");
    monitor = 1'b1;

    // fabric mode
    expect_rx(seal(slots(1)), 1'b1, "fabric rx");
    expect_tx(2, "fabric tx");
    expect_line(8'h21, "fabric line");
    expect_data(8'h31, "fabric data");
    stream_lines(12, 0, "fabric stream");
    stream_lines(12, 3, "fabric gaps");
    stream_lines(24, 9, "fabric long gaps");

    // lclk starts after power-on
    check(lclk_forced_off, "lclk held off while stopped from power-on");
    lclk_run = 1'b1;
    repeat (20) @(posedge fclk);
    check(!lclk_forced_off, "lclk hold released once lclk runs");

    // CRC error and clear
    flit = seal(slots(3));
    flit[100] = ~flit[100];
    expect_rx(flit, 1'b0, "bad CRC");
    check(fab_status[0] && !fab_status[1], "error state after a bad CRC");
    expect_rx(seal(slots(4)), 1'b0, "flit in error state");

    // line beats still taken in the error state
    mixed_line(8'h23, -1, 1'b0, "line in error state");
    mixed_line(8'h24, 5, 1'b0, "bad beat in error state");
    mixed_line(8'h25, -1, 1'b0, "line after a lost beat");
    check(fab_status[0] && fab_status[6], "receiver empty in error state");
    clear_error("error cleared");
    expect_rx(seal(slots(5)), 1'b1, "after clear");
    mixed_line(8'h26, -1, 1'b1, "line and slots after clear");

    // error entered in the middle of a line
    mixed_line(8'h27, 0, 1'b0, "bad first beat");
    check(fab_status[0] && !fab_status[1], "error state after a bad first beat");
    mixed_line(8'h28, -1, 1'b0, "line after a bad first beat");
    clear_error("second error cleared");

    // link mode
    switch_mode(1'b1);
    expect_rx(seal(slots(6)), 1'b1, "link rx");
    expect_tx(7, "link tx");
    expect_line(8'h22, "link line");
    expect_data(8'h32, "link data");
    stream_lines(12, 0, "link stream");
    stream_lines(12, 2, "link gaps");

    // fillers while enabled
    fab_enable = 1'b1;
    repeat (20) @(posedge pclk);
    #0.1;
    check(phy_tx_valid && phy_tx_data[255:224] == crc32(phy_tx_data[223:0]), "link filler flit");
    flits = 0;
    for (int t = 0; t < 200; t++) begin
      @(posedge pclk);
      #0.1;
      flits += int'(phy_tx_valid);
    end
    $display("FIGURE link_tx_flits_per_cycle %0.3f", real'(flits) / 200.0);
    expect_tx(8, "link tx enabled");
    fab_enable = 1'b0;
    repeat (20) @(posedge fclk);

    // link reset alone in link mode
    link_rst_n = 1'b0;
    repeat (10) @(posedge fclk);
    check(fab_status[4] && fab_status[2], "link reset holds the port on lclk");
    link_rst_n = 1'b1;
    repeat (30) @(posedge fclk);
    check(!fab_status[4], "port out of link reset");
    expect_rx(seal(slots(9)), 1'b1, "link rx after reset");
    expect_tx(10, "link tx after reset");

    // back to fabric mode
    switch_mode(1'b0);
    expect_rx(seal(slots(11)), 1'b1, "fabric rx again");
    expect_tx(12, "fabric tx again");

    // lclk stops in link mode before the switch back
    switch_mode(1'b1);
    expect_rx(seal(slots(13)), 1'b1, "link rx before lclk stops");
    lclk_run = 1'b0;
    wait (!lclk);
    repeat (40) @(posedge fclk);
    check(fab_status[2] && !fab_status[3], "link mode kept while lclk is stopped");
    switch_mode(1'b0);
    check(lclk_forced_off, "lclk held off after the switch");
    expect_rx(seal(slots(14)), 1'b1, "fabric rx with lclk stopped");
    expect_tx(15, "fabric tx with lclk stopped");

    // a switch to link waits for lclk, and can be withdrawn
    fab_mode = 1'b1;
    repeat (100) @(posedge fclk);
    check(fab_status[3] && fab_status[4] && !fab_status[2], "switch to link waits for lclk");
    switch_mode(1'b0);
    expect_rx(seal(slots(16)), 1'b1, "fabric rx after the withdrawn switch");
    fab_mode = 1'b1;
    repeat (100) @(posedge fclk);
    lclk_run = 1'b1;
    switch_mode(1'b1);
    check(!lclk_forced_off, "lclk hold released in link mode");
    expect_rx(seal(slots(17)), 1'b1, "link rx after lclk restarts");
    expect_tx(18, "link tx after lclk restarts");
    switch_mode(1'b0);
    expect_rx(seal(slots(19)), 1'b1, "fabric rx after link");

    // lclk stops while a switch to link resumes, and software goes back
    // mode sequencer in MODE_RESUME, reset handshake not yet in LINK_RUN
    fab_mode = 1'b1;
    wait (dut.mode_state == 2'd3 && dut.link_state != 2'd0);
    lclk_run = 1'b0;
    switch_mode(1'b0);
    expect_rx(seal(slots(20)), 1'b1, "fabric rx after a stop in resume");
    expect_tx(21, "fabric tx after a stop in resume");
    lclk_run = 1'b1;
    switch_mode(1'b1);
    expect_tx(22, "link tx at the end");
    switch_mode(1'b0);
    expect_tx(23, "fabric tx at the end");

    check(!fab_status[0] && !fab_status[1] && !fab_status[7], "no sticky errors");
    check(min_phase >= 0.45, $sformatf("narrowest pclk phase %0.3f ns", min_phase));
    $display("FIGURE min_mux_phase_ps %0d", int'(min_phase * 1000.0));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
