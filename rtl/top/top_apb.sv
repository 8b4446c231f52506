// ----------------------------------------------------------------------------
// top_apb.sv                                  APB4 registers and interrupt
// ----------------------------------------------------------------------------
module top_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        fclk,
  input  logic        fabric_rst,
  input  logic        scan_mode,

  // Every register field sits in bits 15:0 and a request starts in the setup
  // phase, so the upper data bytes, penable and pprot are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic [7:0]  port_enable,
  output logic [7:0]  port_mode,
  output logic [7:0]  port_flushed,
  output logic [23:0] port_hops,
  output logic [7:0]  port_err_clear,
  output logic [7:0]  own_tag_base,
  output logic [7:0]  own_tag_limit,
  output logic        own_tags_load,
  output logic [15:0] own_tags_value,
  output logic [15:0] timeout_cycles,
  output logic [7:0]  issue_gap,
  output logic [2:0]  issue_burst,

  input  logic [7:0]  port_idle,
  input  logic [7:0]  port_error,
  input  logic [7:0]  port_link_mode,
  input  logic [7:0]  port_switching,
  input  logic [7:0]  port_in_reset,
  input  logic [63:0] port_awaited,
  input  logic [12:0] irq_event,
  input  logic [4:0]  stray_add,
  input  logic        late_event
);

  // --- Register map ---------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_OWN_TAGS    = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT     = 12'h008;
  localparam logic [11:0] ADDR_ISSUE       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_STRAY_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LATE_COUNT  = 12'h01C;
  localparam logic [6:0]  PAGE_PORT_CTRL   = 7'h01;
  localparam logic [6:0]  PAGE_PORT_STATUS = 7'h02;

  localparam logic [31:0] ID_VALUE         = 32'h53464C01;
  localparam logic [15:0] TIMEOUT_RESET    = 16'd1024;
  localparam logic [7:0]  ISSUE_GAP_MIN    = 8'd2;
  localparam logic [2:0]  ISSUE_BURST_MIN  = 3'd1;
  localparam logic [2:0]  ISSUE_BURST_MAX  = 3'd4;

  // --- Resets and synchronizers ---------------------------------------------

  logic        apb_rst;
  logic        fabric_rst_apb;
  logic        req;
  logic        req_fclk;
  logic        ack;
  logic        ack_apb;
  logic        irq_pending;

  sfl_rst_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .arst_n    (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  sfl_sync u_fabric_rst_sync (
    .clk (apb_clk),
    .d   (fabric_rst),
    .q   (fabric_rst_apb)
  );

  sfl_sync u_req_sync (
    .clk (fclk),
    .d   (req),
    .q   (req_fclk)
  );

  sfl_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_apb)
  );

  sfl_sync u_irq_sync (
    .clk (apb_clk),
    .d   (irq_pending),
    .q   (apb_irq)
  );

  // --- APB side -------------------------------------------------------------

  logic        start;
  logic        finish;
  logic        req_next;
  logic        started_q;
  logic        live;
  logic        pready_q;
  logic        pslverr_q;
  logic [11:0] req_addr;
  logic [15:0] req_wdata;
  logic [1:0]  req_strb;
  logic        req_write;
  logic [31:0] rdata;
  logic        slverr;

  // A new request waits until the previous acknowledge has fallen.
  assign start  = apb_psel & ~req & ~ack_apb & ~pready_q & ~apb_rst;
  assign finish = req & ack_apb & ~fabric_rst_apb;

  // Request handshake
  // An APB reset alone does not cut the handshake. A request that it
  // abandons runs on to its acknowledge and back to idle, so that no
  // acknowledge is still on its way when the next request starts. Only
  // both resets together clear req, as at power-on.
  always_comb begin
    req_next = req;
    if (start)
      req_next = 1'b1;
    else if (finish)
      req_next = 1'b0;
    if (apb_rst && fabric_rst_apb)
      req_next = 1'b0;
  end

  always_ff @(posedge apb_clk)
    req <= req_next;

  // Live request
  // The reset synchronizer lags the pin by two cycles, so a reset seen in
  // the first cycle after a start was asserted before the master began
  // that transfer. Such a request stays live, and any older one is
  // abandoned, to complete without apb_pready and with its response lost.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      started_q   <= 1'b0;
      live        <= live & started_q & req_next;
      pready_q    <= 1'b0;
      pslverr_q   <= 1'b0;
    end else begin
      started_q   <= start;
      pready_q    <= finish & live;
      pslverr_q   <= finish & live & slverr;
      if (start)
        live <= 1'b1;
      else if (finish)
        live <= 1'b0;
    end
  end

  // Request fields stay unreset and hold while req is high, because the fclk
  // side samples them without a synchronizer.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata[15:0];
      req_strb  <= apb_pstrb[1:0];
      req_write <= apb_pwrite;
    end
  end

  // A request that finishes in the cycle before the synchronized reset
  // arrives belongs to a transfer that the master has abandoned, and the
  // master may already be in the access phase of the next one. Its
  // response is therefore masked by the reset itself.
  assign apb_pready  = pready_q & ~apb_rst;
  assign apb_pslverr = pslverr_q & ~apb_rst;

  always_ff @(posedge apb_clk) begin
    if (finish & live)
      apb_prdata <= rdata;
  end

  // --- Access decode --------------------------------------------------------

  logic        access;
  logic        write_access;
  logic [15:0] write_mask;
  logic [15:0] write_base;
  logic [15:0] write_value;
  logic [2:0]  port_index;
  logic        aligned;
  logic        port_ctrl_hit;
  logic        port_status_hit;
  logic [31:0] read_value;
  logic        mapped;

  assign access          = req_fclk & ~ack;
  assign write_access    = access & req_write;
  assign port_index      = req_addr[4:2];
  assign aligned         = req_addr[1:0] == 2'b00;
  assign port_ctrl_hit   = aligned & (req_addr[11:5] == PAGE_PORT_CTRL);
  assign port_status_hit = aligned & (req_addr[11:5] == PAGE_PORT_STATUS);

  assign write_mask      = {{8{req_strb[1]}}, {8{req_strb[0]}}};

  // --- Register words -------------------------------------------------------

  logic [12:0] irq_status;
  logic [12:0] irq_enable;
  logic [15:0] stray_count;
  logic [15:0] late_count;
  logic [31:0] own_tags_word;
  logic [31:0] timeout_word;
  logic [31:0] issue_word;
  logic [31:0] irq_status_word;
  logic [31:0] irq_enable_word;
  logic [31:0] port_ctrl_word   [8];
  logic [31:0] port_status_word [8];

  assign own_tags_word   = {16'h0, own_tag_limit, own_tag_base};
  assign timeout_word    = {16'h0, timeout_cycles};
  assign issue_word      = {21'h0, issue_burst, issue_gap};
  assign irq_status_word = {19'h0, irq_status};
  assign irq_enable_word = {19'h0, irq_enable};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      port_ctrl_word[i]   = {25'h0, port_hops[3*i +: 3], 1'b0, port_flushed[i], port_mode[i], port_enable[i]};
      port_status_word[i] = {16'h0, port_awaited[8*i +: 8], 3'b0, port_in_reset[i], port_switching[i], port_link_mode[i], port_error[i], port_idle[i]};
    end
  end

  // --- Read mux -------------------------------------------------------------

  always_comb begin
    read_value = 32'h0;
    mapped     = 1'b1;
    case (req_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_OWN_TAGS:    read_value = own_tags_word;
      ADDR_TIMEOUT:     read_value = timeout_word;
      ADDR_ISSUE:       read_value = issue_word;
      ADDR_IRQ_STATUS:  read_value = irq_status_word;
      ADDR_IRQ_ENABLE:  read_value = irq_enable_word;
      ADDR_STRAY_COUNT: read_value = {16'h0, stray_count};
      ADDR_LATE_COUNT:  read_value = {16'h0, late_count};
      default: begin
        if (port_ctrl_hit)
          read_value = port_ctrl_word[port_index];
        else if (port_status_hit)
          read_value = port_status_word[port_index];
        else
          mapped = 1'b0;
      end
    endcase
  end

  // Write merge
  // Only the writable words are merged with the write data. Taking them
  // from the read mux would put the status inputs on every control
  // register's write path, although no write uses them.
  always_comb begin
    write_base = 16'h0;
    case (req_addr)
      ADDR_OWN_TAGS:   write_base = own_tags_word[15:0];
      ADDR_TIMEOUT:    write_base = timeout_word[15:0];
      ADDR_ISSUE:      write_base = issue_word[15:0];
      ADDR_IRQ_ENABLE: write_base = irq_enable_word[15:0];
      default: begin
        if (port_ctrl_hit)
          write_base = port_ctrl_word[port_index][15:0];
      end
    endcase
  end

  assign write_value = (write_base & ~write_mask) | (req_wdata & write_mask);

  // --- fclk handshake -------------------------------------------------------

  always_ff @(posedge fclk) begin
    if (fabric_rst)
      ack <= 1'b0;
    else
      ack <= req_fclk;
  end

  always_ff @(posedge fclk) begin
    if (access) begin
      rdata  <= read_value;
      slverr <= ~mapped;
    end
  end

  // --- Control registers ----------------------------------------------------

  // OWN_TAGS write, for the copies of the range beside its far loads
  assign own_tags_load  = write_access && req_addr == ADDR_OWN_TAGS;
  assign own_tags_value = write_value;

  logic [7:0]  issue_gap_next;
  logic [2:0]  issue_burst_next;

  // ISSUE values outside the limiter's legal range are clamped on write,
  // because a gap under two or a burst of zero would stall or flood issue.
  always_comb begin
    issue_gap_next = write_value[7:0];
    if (write_value[7:0] < ISSUE_GAP_MIN)
      issue_gap_next = ISSUE_GAP_MIN;
    issue_burst_next = write_value[10:8];
    if (write_value[10:8] < ISSUE_BURST_MIN)
      issue_burst_next = ISSUE_BURST_MIN;
    else if (write_value[10:8] > ISSUE_BURST_MAX)
      issue_burst_next = ISSUE_BURST_MAX;
  end

  always_ff @(posedge fclk) begin
    if (fabric_rst) begin
      own_tag_base   <= 8'h0;
      own_tag_limit  <= 8'h0;
      timeout_cycles <= TIMEOUT_RESET;
      issue_gap      <= ISSUE_GAP_MIN;
      issue_burst    <= ISSUE_BURST_MIN;
      irq_enable     <= 13'h0;
    end else if (write_access) begin
      case (req_addr)
        ADDR_OWN_TAGS: begin
          own_tag_base  <= write_value[7:0];
          own_tag_limit <= write_value[15:8];
        end
        ADDR_TIMEOUT:    timeout_cycles <= write_value;
        ADDR_ISSUE: begin
          issue_gap   <= issue_gap_next;
          issue_burst <= issue_burst_next;
        end
        ADDR_IRQ_ENABLE: irq_enable     <= write_value[12:0];
        default: ;
      endcase
    end
  end

  // --- Port control ---------------------------------------------------------

  logic [7:0]  port_select;
  logic [7:0]  port_ctrl_write;
  logic [7:0]  error_seen;
  logic [7:0]  in_reset_seen;
  logic [7:0]  port_down;
  logic [7:0]  port_disable;
  logic [7:0]  flushed_set;

  assign port_select     = 8'h1 << port_index;
  assign port_ctrl_write = {8{write_access & port_ctrl_hit}} & port_select;
  assign port_down       = (port_error & ~error_seen) | (port_in_reset & ~in_reset_seen);
  assign port_disable    = port_ctrl_write & port_enable & ~{8{write_value[0]}};

  // A port going down or being disabled clears FLUSHED even when software
  // sets it in the same write, because the sockets behind that port may hold
  // lines again.
  always_ff @(posedge fclk) begin
    if (fabric_rst) begin
      port_enable    <= 8'h0;
      port_mode      <= 8'h0;
      flushed_set    <= 8'h0;
      port_hops      <= 24'h0;
      port_err_clear <= 8'h0;
      error_seen     <= 8'h0;
      in_reset_seen  <= 8'h0;
    end else begin
      error_seen    <= port_error;
      in_reset_seen <= port_in_reset;
      for (int i = 0; i < 8; i++) begin
        port_err_clear[i] <= port_ctrl_write[i] & write_value[8];
        if (port_ctrl_write[i]) begin
          port_enable[i]      <= write_value[0];
          port_mode[i]        <= write_value[1];
          flushed_set[i]      <= write_value[2];
          port_hops[3*i +: 3] <= write_value[6:4];
        end
        if (port_down[i] || port_disable[i])
          flushed_set[i] <= 1'b0;
      end
    end
  end

  // FLUSHED already reads 0 in the cycle in which a port goes down, because
  // a command issued in that cycle takes its forced retry from this bit.
  assign port_flushed = flushed_set & ~port_down;

  // --- Interrupt status -----------------------------------------------------

  logic [12:0] irq_set;
  logic [12:0] irq_clear;

  assign irq_set = irq_event | {2'b0, late_event, stray_add != 5'd0, 9'h0};

  always_comb begin
    irq_clear = 13'h0;
    if (write_access && req_addr == ADDR_IRQ_STATUS)
      irq_clear = req_wdata[12:0] & write_mask[12:0];
  end

  always_ff @(posedge fclk) begin
    if (fabric_rst) begin
      irq_status  <= 13'h0;
      irq_pending <= 1'b0;
    end else begin
      irq_status  <= (irq_status & ~irq_clear) | irq_set;
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // --- Event counters -------------------------------------------------------

  logic        stray_clear;
  logic        late_clear;
  logic [16:0] stray_total;

  assign stray_clear = write_access & (req_addr == ADDR_STRAY_COUNT);
  assign late_clear  = write_access & (req_addr == ADDR_LATE_COUNT);
  assign stray_total = {1'b0, stray_count} + {12'h0, stray_add};

  // A clearing write keeps the events of the same cycle, so none is lost.
  always_ff @(posedge fclk) begin
    if (fabric_rst)
      stray_count <= 16'h0;
    else if (stray_clear)
      stray_count <= {11'h0, stray_add};
    else if (stray_total[16])
      stray_count <= 16'hFFFF;
    else
      stray_count <= stray_total[15:0];
  end

  always_ff @(posedge fclk) begin
    if (fabric_rst)
      late_count <= 16'h0;
    else if (late_clear)
      late_count <= {15'h0, late_event};
    else if (late_event && late_count != 16'hFFFF)
      late_count <= late_count + 16'h1;
  end

  // --- Checks ---------------------------------------------------------------

  // Outside power-on, req falls only on its acknowledge and rises only
  // after the acknowledge has fallen, and a live request is one in flight.
  always_ff @(posedge apb_clk) begin
    if (!(apb_rst && fabric_rst_apb)) begin
      assert (!req || req_next || ack_apb);
      assert (req || !req_next || !ack_apb);
      assert (!live || req);
    end
  end

endmodule
