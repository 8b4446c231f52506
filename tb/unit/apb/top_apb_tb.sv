// ----------------------------------------------------------------------------
// top_apb_tb.sv                                Smoke testbench of top_apb
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module top_apb_tb;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_OWN_TAGS    = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT     = 12'h008;
  localparam logic [11:0] ADDR_ISSUE       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_STRAY_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LATE_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_PORT_CTRL   = 12'h020;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h040;

  localparam int          WAIT_LIMIT       = 200;

  // The expected ID can be changed by plusarg, to see the checks fail.
  logic [31:0] id_value = 32'h53464C01;

  initial
    void'($value$plusargs("expect_id=%h", id_value));

  // --- Clocks ---------------------------------------------------------------

  logic apb_clk;
  logic fclk;

  // apb_clk starts off the fclk grid to keep the two clocks unrelated.
  initial begin
    apb_clk = 1'b0;
    #2.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    fclk = 1'b0;
    forever #0.5 fclk = ~fclk;
  end

  // --- Design under test ----------------------------------------------------

  logic        apb_rst_n      = 1'b0;
  logic        fabric_rst     = 1'b1;
  logic        apb_psel       = 1'b0;
  logic        apb_penable    = 1'b0;
  logic        apb_pwrite     = 1'b0;
  logic [11:0] apb_paddr      = 12'h0;
  logic [31:0] apb_pwdata     = 32'h0;
  logic [3:0]  apb_pstrb      = 4'h0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [7:0]  port_enable;
  logic [7:0]  port_mode;
  logic [7:0]  port_flushed;
  logic [23:0] port_hops;
  logic [7:0]  port_err_clear;
  logic [7:0]  own_tag_base;
  logic [7:0]  own_tag_limit;
  logic        own_tags_load;
  logic [15:0] own_tags_value;
  logic [15:0] timeout_cycles;
  logic [7:0]  issue_gap;
  logic [2:0]  issue_burst;

  logic [7:0]  port_idle      = 8'h0;
  logic [7:0]  port_error     = 8'h0;
  logic [7:0]  port_link_mode = 8'h0;
  logic [7:0]  port_switching = 8'h0;
  logic [7:0]  port_in_reset  = 8'h0;
  logic [63:0] port_awaited   = 64'h0;
  logic [12:0] irq_event      = 13'h0;
  logic [4:0]  stray_add      = 5'd0;
  logic        late_event     = 1'b0;

  top_apb dut (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .fclk           (fclk),
    .fabric_rst     (fabric_rst),
    .scan_mode      (1'b0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (3'b000),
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

  // --- Checking -------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  // pready may finish one transfer that was already acknowledged when a reset
  // arrives, because the reset takes two apb_clk cycles to cross.
  int reset_cycles;

  always @(negedge apb_clk) begin
    if (!apb_rst_n || fabric_rst)
      reset_cycles <= reset_cycles + 1;
    else
      reset_cycles <= 0;
    if (reset_cycles >= 3 && apb_pready)
      fail("apb_pready high during reset");
  end

  // Copy of OWN_TAGS loaded as the line buffer loads its own
  logic [15:0] own_tags_copy;

  always @(posedge fclk) begin
    if (fabric_rst)
      own_tags_copy <= 16'h0;
    else if (own_tags_load)
      own_tags_copy <= own_tags_value;
  end

  always @(negedge fclk) begin
    if (!fabric_rst && own_tags_copy !== {own_tag_limit, own_tag_base})
      fail($sformatf("OWN_TAGS copy 0x%04h, register 0x%04h", own_tags_copy, {own_tag_limit, own_tag_base}));
  end

  // ERR_CLEAR pulses, counted per port
  int          clear_pulses [8];
  logic [7:0]  err_clear_last;

  always @(posedge fclk) begin
    err_clear_last <= port_err_clear;
    for (int i = 0; i < 8; i++) begin
      if (port_err_clear[i] && !err_clear_last[i])
        clear_pulses[i] <= clear_pulses[i] + 1;
      if (port_err_clear[i] && err_clear_last[i])
        fail($sformatf("port_err_clear[%0d] longer than one cycle", i));
    end
  end

  initial begin
    #20ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // --- APB master -----------------------------------------------------------

  logic [31:0] read_data;
  logic        read_error;

  // Signals are driven and sampled away from the rising edge. A transfer
  // that follows another at once starts in the cycle after its completion.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic slverr);
    int waited;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = write ? strb : 4'h0;

    @(negedge apb_clk);
    apb_penable = 1'b1;

    waited = 0;
    @(negedge apb_clk);
    while (!apb_pready && waited < WAIT_LIMIT) begin
      waited++;
      @(negedge apb_clk);
    end
    if (!apb_pready)
      fail($sformatf("no pready for address 0x%03h", addr));
    rdata  = apb_prdata;
    slverr = apb_pslverr;

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb = 4'hF,
                           input logic wanted_error = 1'b0);
    logic [31:0] unused_data;
    logic        slverr;
    apb_access(1'b1, addr, wdata, strb, unused_data, slverr);
    if (slverr !== wanted_error)
      fail($sformatf("write 0x%03h: pslverr %b, expected %b", addr, slverr, wanted_error));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] wanted, input logic wanted_error = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b0, addr, 32'h0, 4'h0, rdata, slverr);
    if (slverr !== wanted_error)
      fail($sformatf("read 0x%03h: pslverr %b, expected %b", addr, slverr, wanted_error));
    if (!wanted_error)
      expect_value($sformatf("read 0x%03h", addr), rdata, wanted);
  endtask

  function automatic logic [31:0] status_word(input int i);
    status_word = {16'h0, port_awaited[8*i +: 8], 3'b0, port_in_reset[i], port_switching[i],
                   port_link_mode[i], port_error[i], port_idle[i]};
  endfunction

  // --- fclk stimulus --------------------------------------------------------

  task automatic fclk_cycles(input int count);
    repeat (count) @(negedge fclk);
  endtask

  task automatic pulse_irq(input logic [12:0] bits);
    @(negedge fclk);
    irq_event = bits;
    @(negedge fclk);
    irq_event = 13'h0;
  endtask

  task automatic pulse_stray(input int count, input logic [4:0] amount = 5'd1);
    repeat (count) begin
      @(negedge fclk);
      stray_add = amount;
      @(negedge fclk);
      stray_add = 5'd0;
    end
  endtask

  task automatic hold_stray(input int count, input logic [4:0] amount = 5'd1);
    @(negedge fclk);
    stray_add = amount;
    repeat (count) @(negedge fclk);
    stray_add = 5'd0;
  endtask

  // Raises events in the fclk cycle in which the unit carries out the next
  // write, taken from its write strobe because no pin shows that cycle.
  task automatic events_with_write(input logic [12:0] irq_bits, input logic [4:0] strays,
                                   input logic late);
    @(negedge fclk);
    while (!dut.write_access)
      @(negedge fclk);
    irq_event  = irq_bits;
    stray_add  = strays;
    late_event = late;
    @(negedge fclk);
    irq_event  = 13'h0;
    stray_add  = 5'd0;
    late_event = 1'b0;
  endtask

  // A clearing write with events in the cycle that carries it out
  task automatic clear_beside_events(input logic [11:0] addr, input logic [31:0] wdata,
                                     input logic [12:0] irq_bits, input logic [4:0] strays,
                                     input logic late, input logic [31:0] wanted);
    fork
      apb_write(addr, wdata);
      events_with_write(irq_bits, strays, late);
    join
    apb_check(addr, wanted);
  endtask

  task automatic pulse_late(input int count);
    @(negedge fclk);
    late_event = 1'b1;
    repeat (count) @(negedge fclk);
    late_event = 1'b0;
  endtask

  task automatic wait_irq(input logic wanted);
    int waited = 0;
    while (apb_irq !== wanted && waited < 10) begin
      @(negedge apb_clk);
      waited++;
    end
    if (apb_irq !== wanted)
      fail($sformatf("apb_irq stays %b", apb_irq));
  endtask

  // --- Reset values ---------------------------------------------------------

  task automatic check_reset_values();
    apb_check(ADDR_ID,          id_value);
    apb_check(ADDR_OWN_TAGS,    32'h0);
    apb_check(ADDR_TIMEOUT,     32'd1024);
    apb_check(ADDR_ISSUE,       32'h102);
    apb_check(ADDR_IRQ_STATUS,  32'h0);
    apb_check(ADDR_IRQ_ENABLE,  32'h0);
    apb_check(ADDR_STRAY_COUNT, 32'h0);
    apb_check(ADDR_LATE_COUNT,  32'h0);
    for (int i = 0; i < 8; i++)
      apb_check(ADDR_PORT_CTRL + 12'(4 * i), 32'h0);
    expect_value("port_enable",    {24'h0, port_enable},    32'h0);
    expect_value("port_mode",      {24'h0, port_mode},      32'h0);
    expect_value("port_flushed",   {24'h0, port_flushed},   32'h0);
    expect_value("port_hops",      {8'h0, port_hops},       32'h0);
    expect_value("timeout_cycles", {16'h0, timeout_cycles}, 32'd1024);
    expect_value("issue_gap",      {24'h0, issue_gap},      32'd2);
    expect_value("issue_burst",    {29'h0, issue_burst},    32'd1);
    expect_value("apb_irq",        {31'h0, apb_irq},        32'h0);
  endtask

  // --- Test sequence --------------------------------------------------------

  logic [31:0] ctrl_value;
  logic [11:0] ctrl_addr;
  logic [31:0] timeout_value;
  logic [31:0] cut_value;

  initial begin
    // Transfer held through both resets, completing after release
    fork
      begin
        apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, read_data, read_error);
        expect_value("ID read across reset", read_data, id_value);
      end
      begin
        repeat (20) @(negedge apb_clk);
        @(negedge fclk);
        fabric_rst = 1'b0;
        repeat (3) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join

    $display("reset values");
    check_reset_values();

    $display("read and write of every register");
    apb_write(ADDR_ID, 32'hFFFFFFFF);
    apb_check(ADDR_ID, id_value);
    apb_write(ADDR_OWN_TAGS, 32'hFFFF3A10);
    apb_check(ADDR_OWN_TAGS, 32'h3A10);
    expect_value("own_tag_base",  {24'h0, own_tag_base},  32'h10);
    expect_value("own_tag_limit", {24'h0, own_tag_limit}, 32'h3A);
    apb_write(ADDR_TIMEOUT, 32'hFFFF1234);
    apb_check(ADDR_TIMEOUT, 32'h1234);
    expect_value("timeout_cycles", {16'h0, timeout_cycles}, 32'h1234);
    apb_write(ADDR_ISSUE, 32'h305);
    apb_check(ADDR_ISSUE, 32'h305);
    expect_value("issue_gap",   {24'h0, issue_gap},   32'h5);
    expect_value("issue_burst", {29'h0, issue_burst}, 32'h3);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF);
    apb_check(ADDR_IRQ_ENABLE, 32'h1FFF);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 8; i++) begin
      ctrl_value = {25'h0, 3'(i), 1'b0, 3'(i + 3)};
      apb_write(ADDR_PORT_CTRL + 12'(4 * i), 32'hFFFF0000 | ctrl_value);
    end
    for (int i = 0; i < 8; i++) begin
      ctrl_value = {25'h0, 3'(i), 1'b0, 3'(i + 3)};
      apb_check(ADDR_PORT_CTRL + 12'(4 * i), ctrl_value);
      expect_value($sformatf("port %0d enable", i),  {31'h0, port_enable[i]},  {31'h0, ctrl_value[0]});
      expect_value($sformatf("port %0d mode", i),    {31'h0, port_mode[i]},    {31'h0, ctrl_value[1]});
      expect_value($sformatf("port %0d flushed", i), {31'h0, port_flushed[i]}, {31'h0, ctrl_value[2]});
      expect_value($sformatf("port %0d hops", i),    {29'h0, port_hops[3*i +: 3]}, {29'h0, ctrl_value[6:4]});
    end
    for (int i = 0; i < 8; i++)
      expect_value($sformatf("port %0d err_clear pulses", i), clear_pulses[i], 32'h0);

    $display("byte strobes");
    apb_write(ADDR_OWN_TAGS, 32'h0000AABB, 4'b0010);
    apb_check(ADDR_OWN_TAGS, 32'hAA10);
    apb_write(ADDR_OWN_TAGS, 32'h0000CCDD, 4'b0001);
    apb_check(ADDR_OWN_TAGS, 32'hAADD);
    apb_write(ADDR_OWN_TAGS, 32'h00000000, 4'b0000);
    apb_check(ADDR_OWN_TAGS, 32'hAADD);
    apb_write(ADDR_TIMEOUT, 32'h0000FF00, 4'b0010);
    apb_check(ADDR_TIMEOUT, 32'hFF34);
    ctrl_addr = ADDR_PORT_CTRL + 12'h8;
    apb_write(ctrl_addr, 32'h00000070, 4'b1110);
    apb_check(ctrl_addr, 32'h25);

    $display("ISSUE clamp");
    apb_write(ADDR_ISSUE, 32'h000);
    apb_check(ADDR_ISSUE, 32'h102);
    apb_write(ADDR_ISSUE, 32'h7FF);
    apb_check(ADDR_ISSUE, 32'h4FF);
    apb_write(ADDR_ISSUE, 32'h501);
    apb_check(ADDR_ISSUE, 32'h402);
    expect_value("issue_gap",   {24'h0, issue_gap},   32'h2);
    expect_value("issue_burst", {29'h0, issue_burst}, 32'h4);

    $display("IRQ_STATUS write-one-to-clear");
    for (int b = 0; b < 13; b++)
      pulse_irq(13'h1 << b);
    apb_check(ADDR_IRQ_STATUS, 32'h1FFF);
    expect_value("apb_irq masked", {31'h0, apb_irq}, 32'h0);
    apb_write(ADDR_IRQ_ENABLE, 32'h0008);
    wait_irq(1'b1);
    apb_write(ADDR_IRQ_STATUS, 32'h0008, 4'b0000);
    apb_check(ADDR_IRQ_STATUS, 32'h1FFF);
    apb_write(ADDR_IRQ_STATUS, 32'h0008);
    apb_check(ADDR_IRQ_STATUS, 32'h1FF7);
    wait_irq(1'b0);
    apb_write(ADDR_IRQ_STATUS, 32'h1F00, 4'b0010);
    apb_check(ADDR_IRQ_STATUS, 32'h00F7);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFFFFFF);
    apb_check(ADDR_IRQ_STATUS, 32'h0);
    pulse_stray(1);
    apb_check(ADDR_IRQ_STATUS, 32'h0200);
    pulse_late(1);
    apb_check(ADDR_IRQ_STATUS, 32'h0600);
    apb_write(ADDR_IRQ_ENABLE, 32'h0400);
    wait_irq(1'b1);
    apb_write(ADDR_IRQ_STATUS, 32'h0600);
    wait_irq(1'b0);

    $display("event counters");
    apb_write(ADDR_STRAY_COUNT, 32'h0);
    apb_write(ADDR_LATE_COUNT, 32'h0);
    pulse_stray(5);
    apb_check(ADDR_STRAY_COUNT, 32'd5);
    apb_check(ADDR_LATE_COUNT,  32'd0);
    apb_write(ADDR_STRAY_COUNT, 32'h0, 4'b0000);
    apb_check(ADDR_STRAY_COUNT, 32'd0);
    hold_stray(70000);
    apb_check(ADDR_STRAY_COUNT, 32'hFFFF);
    apb_write(ADDR_STRAY_COUNT, 32'h0);
    apb_check(ADDR_STRAY_COUNT, 32'd0);
    pulse_late(3);
    apb_check(ADDR_LATE_COUNT,  32'd3);
    pulse_late(70000);
    apb_check(ADDR_LATE_COUNT,  32'hFFFF);
    apb_write(ADDR_LATE_COUNT, 32'h1234);
    apb_check(ADDR_LATE_COUNT,  32'd0);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF);

    $display("strays added in one step");
    pulse_stray(1, 5'd24);
    apb_check(ADDR_STRAY_COUNT, 32'd24);
    apb_check(ADDR_IRQ_STATUS,  32'h0200);
    pulse_stray(2, 5'd31);
    apb_check(ADDR_STRAY_COUNT, 32'd86);
    apb_write(ADDR_STRAY_COUNT, 32'h0);
    hold_stray(2730, 5'd24);
    apb_check(ADDR_STRAY_COUNT, 32'hFFF0);
    pulse_stray(1, 5'd24);
    apb_check(ADDR_STRAY_COUNT, 32'hFFFF);
    pulse_stray(1, 5'd31);
    apb_check(ADDR_STRAY_COUNT, 32'hFFFF);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF);

    $display("clearing writes against events of the same cycle");
    pulse_stray(3, 5'd5);
    clear_beside_events(ADDR_STRAY_COUNT, 32'h0, 13'h0, 5'd24, 1'b0, 32'd24);
    pulse_late(3);
    clear_beside_events(ADDR_LATE_COUNT, 32'h0, 13'h0, 5'd0, 1'b1, 32'd1);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF);
    pulse_irq(13'h0003);
    clear_beside_events(ADDR_IRQ_STATUS, 32'h0003, 13'h0001, 5'd0, 1'b0, 32'h0001);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF);
    apb_check(ADDR_IRQ_STATUS, 32'h0);

    $display("PORT_STATUS");
    port_idle      = 8'b1010_0101;
    port_error     = 8'b0000_0000;
    port_link_mode = 8'b1100_0011;
    port_switching = 8'b0001_1000;
    port_in_reset  = 8'b0000_0000;
    for (int i = 0; i < 8; i++)
      port_awaited[8*i +: 8] = 8'(8'h11 * (i + 1));
    for (int i = 0; i < 8; i++)
      apb_check(ADDR_PORT_STATUS + 12'(4 * i), status_word(i));
    port_error    = 8'b0100_0000;
    port_in_reset = 8'b0000_0010;
    for (int i = 0; i < 8; i++)
      apb_check(ADDR_PORT_STATUS + 12'(4 * i), status_word(i));
    port_error    = 8'h0;
    port_in_reset = 8'h0;

    $display("FLUSHED cleared by a port going down");
    for (int i = 0; i < 8; i++)
      apb_write(ADDR_PORT_CTRL + 12'(4 * i), 32'h0005);
    expect_value("port_flushed", {24'h0, port_flushed}, 32'hFF);
    @(negedge fclk);
    port_error[2] = 1'b1;
    #0.1;
    expect_value("port_flushed in the cycle of the error", {24'h0, port_flushed}, 32'hFB);
    fclk_cycles(2);
    expect_value("port_flushed after error", {24'h0, port_flushed}, 32'hFB);
    apb_check(ADDR_PORT_CTRL + 12'h08, 32'h0001);
    apb_write(ADDR_PORT_CTRL + 12'h08, 32'h0005);
    apb_check(ADDR_PORT_CTRL + 12'h08, 32'h0005);
    @(negedge fclk);
    port_in_reset[5] = 1'b1;
    #0.1;
    expect_value("port_flushed in the cycle of the reset", {24'h0, port_flushed}, 32'hDF);
    fclk_cycles(2);
    expect_value("port_flushed after reset", {24'h0, port_flushed}, 32'hDF);
    @(negedge fclk);
    port_error[2]    = 1'b0;
    port_in_reset[5] = 1'b0;
    fclk_cycles(2);
    expect_value("port_flushed after recovery", {24'h0, port_flushed}, 32'hDF);

    $display("FLUSHED cleared by a disable");
    ctrl_addr = ADDR_PORT_CTRL + 12'h0C;
    apb_write(ctrl_addr, 32'h0004);
    apb_check(ctrl_addr, 32'h0000);
    expect_value("port_flushed after disable", {24'h0, port_flushed}, 32'hD7);
    apb_write(ctrl_addr, 32'h0004);
    apb_check(ctrl_addr, 32'h0004);
    apb_write(ctrl_addr, 32'h0006);
    apb_check(ctrl_addr, 32'h0006);
    apb_write(ctrl_addr, 32'h0005);
    apb_check(ctrl_addr, 32'h0005);
    expect_value("port_flushed after enable", {24'h0, port_flushed}, 32'hDF);

    $display("ERR_CLEAR pulses");
    apb_write(ADDR_PORT_CTRL + 12'h10, 32'h0105);
    apb_check(ADDR_PORT_CTRL + 12'h10, 32'h0005);
    apb_write(ADDR_PORT_CTRL + 12'h1C, 32'h0100, 4'b0001);
    apb_write(ADDR_PORT_CTRL + 12'h00, 32'h0100, 4'b0010);
    apb_write(ADDR_PORT_CTRL + 12'h00, 32'h0100, 4'b0010);
    fclk_cycles(4);
    for (int i = 0; i < 8; i++)
      expect_value($sformatf("port %0d err_clear pulses", i), clear_pulses[i], (i == 4) ? 1 : (i == 0) ? 2 : 0);
    apb_check(ADDR_PORT_CTRL + 12'h00, 32'h0005);
    apb_check(ADDR_PORT_CTRL + 12'h1C, 32'h0000);

    $display("unmapped addresses");
    apb_check(12'h060, 32'h0, 1'b1);
    apb_check(12'h080, 32'h0, 1'b1);
    apb_check(12'hFFC, 32'h0, 1'b1);
    apb_check(12'h006, 32'h0, 1'b1);
    apb_write(12'h024 | 12'h800, 32'h0001, 4'hF, 1'b1);
    apb_write(12'h005, 32'hFFFF, 4'hF, 1'b1);
    apb_check(ADDR_PORT_CTRL + 12'h04, 32'h0005);
    apb_check(ADDR_OWN_TAGS, 32'hAADD);
    apb_check(ADDR_PORT_STATUS + 12'h1C, status_word(7));
    apb_write(ADDR_PORT_STATUS + 12'h04, 32'hFFFF);
    apb_check(ADDR_PORT_STATUS + 12'h04, status_word(1));
    apb_check(ADDR_PORT_CTRL + 12'h04, 32'h0005);

    $display("APB reset alone");
    apb_write(ADDR_IRQ_ENABLE, 32'h0001);
    pulse_irq(13'h0001);
    wait_irq(1'b1);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (10) @(negedge apb_clk);
    expect_value("apb_irq in APB reset", {31'h0, apb_irq}, 32'h1);
    apb_rst_n = 1'b1;
    apb_check(ADDR_OWN_TAGS, 32'hAADD);
    apb_check(ADDR_TIMEOUT, 32'hFF34);
    apb_check(ADDR_PORT_CTRL + 12'h04, 32'h0005);
    expect_value("port_enable", {24'h0, port_enable}, 32'h7F);

    $display("APB reset during a transfer");
    fork
      apb_access(1'b1, ADDR_OWN_TAGS, 32'h5566, 4'hF, read_data, read_error);
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (6) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    apb_check(ADDR_OWN_TAGS, 32'h5566);

    // One-cycle APB resets at each point of a read of ID, after which the
    // master reads OWN_TAGS at once. That read must not return ID's data.
    for (int offset = 0; offset < 8; offset++) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = ADDR_ID;
      repeat (offset) begin
        @(negedge apb_clk);
        apb_penable = 1'b1;
      end
      apb_rst_n = 1'b0;
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      apb_check(ADDR_OWN_TAGS, 32'h5566);
    end

    // Writes of TIMEOUT cut off by an APB reset of one or four cycles at each
    // point up to the access phase, abandoned by the master at the reset.
    // The next access starts its setup phase in the cycle of the release and
    // must be served with its own data. The write may or may not be made.
    timeout_value = 32'hFF34;
    for (int offset = 0; offset < 4; offset++) begin
      for (int hold = 1; hold <= 4; hold += 3) begin
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b1;
        apb_paddr   = ADDR_TIMEOUT;
        cut_value   = 32'h0300 + 32'(4 * offset + hold);
        apb_pwdata  = cut_value;
        apb_pstrb   = 4'hF;
        repeat (offset) begin
          @(negedge apb_clk);
          apb_penable = 1'b1;
        end
        apb_rst_n   = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        repeat (hold) begin
          @(negedge apb_clk);
          if (apb_pready)
            fail("apb_pready for an abandoned write");
        end
        apb_rst_n = 1'b1;
        apb_check(ADDR_OWN_TAGS, 32'h5566);
        apb_access(1'b0, ADDR_TIMEOUT, 32'h0, 4'h0, read_data, read_error);
        if (read_data !== timeout_value && read_data !== cut_value)
          fail($sformatf("TIMEOUT 0x%08h after a cut-off write of 0x%08h over 0x%08h",
                         read_data, cut_value, timeout_value));
        $display("  cut at %0d for %0d: TIMEOUT 0x%04h", offset, hold, read_data[15:0]);
        timeout_value = read_data;
      end
    end
    apb_write(ADDR_TIMEOUT, 32'hFF34);

    $display("fabric reset during a transfer");
    fork
      begin
        apb_access(1'b1, ADDR_TIMEOUT, 32'h0077, 4'hF, read_data, read_error);
        expect_value("pslverr", {31'h0, read_error}, 32'h0);
      end
      begin
        @(negedge apb_clk);
        @(negedge fclk);
        fabric_rst = 1'b1;
        repeat (10) @(negedge apb_clk);
        @(negedge fclk);
        fabric_rst = 1'b0;
      end
    join
    apb_check(ADDR_TIMEOUT, 32'h0077);
    wait_irq(1'b0);
    apb_write(ADDR_TIMEOUT, 32'd1024);
    check_reset_values();

    $display("access right after a fabric reset");
    apb_write(ADDR_TIMEOUT, 32'h0055);
    apb_write(ADDR_PORT_CTRL + 12'h14, 32'h0017);
    @(negedge fclk);
    fabric_rst = 1'b1;
    repeat (4) @(negedge apb_clk);
    @(negedge fclk);
    fabric_rst = 1'b0;
    @(negedge apb_clk);
    apb_write(ADDR_OWN_TAGS, 32'h4321);
    apb_check(ADDR_OWN_TAGS, 32'h4321);
    apb_check(ADDR_TIMEOUT, 32'd1024);
    apb_check(ADDR_PORT_CTRL + 12'h14, 32'h0000);
    apb_write(ADDR_OWN_TAGS, 32'h0);
    check_reset_values();

    $display("back-to-back transfers");
    for (int i = 0; i < 8; i++) begin
      apb_write(ADDR_PORT_CTRL + 12'(4 * i), 32'(i * 16 + 3));
      apb_check(ADDR_PORT_CTRL + 12'(4 * i), 32'(i * 16 + 3));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
