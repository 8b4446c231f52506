// ----------------------------------------------------------------------------
// top_crl.sv                                  Combined-response logic
// ----------------------------------------------------------------------------
module top_crl (
  input  logic          clk,
  input  logic          rst,

  // configuration
  input  logic [7:0]    own_tag_base,
  input  logic [7:0]    own_tag_limit,
  input  logic [15:0]   timeout_cycles,
  input  logic [7:0]    port_enable,
  input  logic [7:0]    port_flushed,
  input  logic [7:0]    port_err_clear,
  input  logic [63:0]   port_status,

  // local command
  input  logic          cmd_accept,
  input  logic [7:0]    cmd_tag,
  input  logic [2:0]    cmd_op,
  input  logic [35:0]   cmd_addr,
  input  logic [1:0]    accept_seq,
  input  logic          accept_gen,
  output logic          cmd_load,
  output logic          local_busy,
  output logic          local_valid,
  output logic [7:0]    local_tag,
  output logic [2:0]    local_op,
  output logic [35:0]   local_addr,
  output logic [1:0]    local_seq,
  input  logic          local_send,
  output logic          issue_full,

  // partial and local responses
  input  logic [111:0]  rx_presp,
  input  logic [7:0]    rx_presp_own,
  input  logic          lresp_valid,
  input  logic [7:0]    lresp_tag,
  input  logic          lresp_gen,
  input  logic [2:0]    lresp_resp,
  output logic          lresp_own,

  // merge stage
  output logic          merge_valid,
  output logic [7:0]    merge_tag,
  output logic [1:0]    merge_seq,
  output logic [2:0]    merge_resp,

  // port state
  input  logic [7:0]    own_line_done,
  input  logic [7:0]    slots_empty,
  input  logic [7:0]    lines_idle,
  output logic [7:0]    port_up,
  output logic [7:0]    port_flush,
  output logic [7:0]    port_idle,
  output logic [7:0]    port_error,
  output logic [7:0]    port_link_mode,
  output logic [7:0]    port_switching,
  output logic [7:0]    port_in_reset,
  output logic [63:0]   port_awaited,

  // events
  input  logic [3:0]    sched_stray,
  input  logic [3:0]    sched_late,
  input  logic          alloc_overflow,
  input  logic          forward_overflow,
  input  logic          wdata_own,
  output logic [12:0]   irq_event,
  output logic          stray_event,
  output logic          late_event
);

  localparam int         ENTRIES       = 16;
  localparam logic [2:0] RESP_MODIFIED = 3'd2;
  localparam logic [2:0] RESP_RETRY    = 3'd3;
  localparam logic [2:0] OP_UPGRADE    = 3'd2;
  localparam logic [2:0] OP_CASTOUT    = 3'd3;

  function automatic logic [2:0] merged(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] x;
    logic [2:0] y;
    x = a > RESP_RETRY ? RESP_RETRY : a;
    y = b > RESP_RETRY ? RESP_RETRY : b;
    return x > y ? x : y;
  endfunction

  function automatic logic in_range(input logic [7:0] tag, input logic [7:0] base, input logic [7:0] limit);
    return tag >= base && tag <= limit;
  endfunction

  // --- Port state -----------------------------------------------------------

  logic [7:0]  timeout_error_q;
  logic [7:0]  timeout_hit;
  logic [7:0]  partition_error;
  logic [7:0]  port_down;
  logic [7:0]  error_seen_q;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      partition_error[p] = port_status[8*p] || port_status[8*p+1] || port_status[8*p+7];
      port_link_mode[p]  = port_status[8*p+2];
      port_switching[p]  = port_status[8*p+3];
      port_in_reset[p]   = port_status[8*p+4];
    end
  end

  assign port_error = partition_error | timeout_error_q;
  assign port_down  = ~port_enable | port_in_reset | port_switching | port_error;
  assign port_up    = ~port_down;
  assign port_flush = port_in_reset | port_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_error_q <= 8'h0;
      error_seen_q    <= 8'h0;
    end else begin
      timeout_error_q <= (timeout_error_q | timeout_hit) & ~port_err_clear;
      error_seen_q    <= port_error;
    end
  end

  // --- Local command register -----------------------------------------------

  logic        lc_valid_q;
  logic [7:0]  lc_tag_q;
  logic [2:0]  lc_op_q;
  logic [35:0] lc_addr_q;
  logic [1:0]  lc_seq_q;
  logic        lc_gen_q;
  logic        lc_lresp_valid_q;
  logic [2:0]  lc_lresp_q;
  logic        lc_lresp_hit;
  logic        range_error;
  logic [4:0]  count_q;

  assign cmd_load    = cmd_accept && in_range(cmd_tag, own_tag_base, own_tag_limit);
  assign range_error = cmd_accept && !cmd_load;
  assign local_busy  = lc_valid_q;
  assign local_valid = lc_valid_q && count_q != 5'(ENTRIES);
  assign local_tag   = lc_tag_q;
  assign local_op    = lc_op_q;
  assign local_addr  = lc_addr_q;
  assign local_seq   = lc_seq_q;
  assign issue_full  = count_q == 5'(ENTRIES);

  assign lresp_own    = in_range(lresp_tag, own_tag_base, own_tag_limit);
  assign lc_lresp_hit = lresp_valid && lresp_own && lc_valid_q && !lc_lresp_valid_q
                        && lc_tag_q == lresp_tag && lc_gen_q == lresp_gen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lc_valid_q       <= 1'b0;
      lc_lresp_valid_q <= 1'b0;
    end else if (cmd_load) begin
      lc_valid_q       <= 1'b1;
      lc_lresp_valid_q <= 1'b0;
    end else begin
      if (local_send)
        lc_valid_q <= 1'b0;
      if (lc_lresp_hit)
        lc_lresp_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_load) begin
      lc_tag_q  <= cmd_tag;
      lc_op_q   <= cmd_op;
      lc_addr_q <= cmd_addr;
      lc_seq_q  <= accept_seq;
      lc_gen_q  <= accept_gen;
    end
    if (lc_lresp_hit)
      lc_lresp_q <= lresp_resp;
  end

  // --- Issue-order queue ----------------------------------------------------

  logic [15:0] now_q;
  logic        iq_valid       [ENTRIES];
  logic [7:0]  iq_tag         [ENTRIES];
  logic [1:0]  iq_seq         [ENTRIES];
  logic        iq_gen         [ENTRIES];
  logic        iq_inbound     [ENTRIES];
  logic [7:0]  iq_pending     [ENTRIES];
  logic [2:0]  iq_resp        [ENTRIES];
  logic        iq_lresp_valid [ENTRIES];
  logic [2:0]  iq_lresp       [ENTRIES];
  logic [15:0] iq_stamp       [ENTRIES];

  logic [7:0]  next_pending     [ENTRIES];
  logic [2:0]  next_resp        [ENTRIES];
  logic        next_lresp_valid [ENTRIES];
  logic [2:0]  next_lresp       [ENTRIES];

  // Oldest command awaiting each port
  logic [ENTRIES-1:0] oldest   [8];
  logic [7:0]         waiting;
  logic [7:0]         sel_tag  [8];
  logic [1:0]         sel_seq  [8];
  logic               sel_inbound [8];
  logic [15:0]        sel_stamp [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      waiting[p]     = 1'b0;
      sel_tag[p]     = 8'd0;
      sel_seq[p]     = 2'd0;
      sel_inbound[p] = 1'b0;
      sel_stamp[p]   = 16'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        oldest[p][e] = iq_valid[e] && iq_pending[e][p] && !waiting[p];
        if (oldest[p][e]) begin
          waiting[p]     = 1'b1;
          sel_tag[p]     = iq_tag[e];
          sel_seq[p]     = iq_seq[e];
          sel_inbound[p] = iq_inbound[e];
          sel_stamp[p]   = iq_stamp[e];
        end
      end
    end
  end

  // Partial responses against the oldest awaiting command
  logic [7:0] answer;
  logic [7:0] stray_presp;
  logic [7:0] modified_in;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      answer[p]      = rx_presp_own[p] && !port_down[p] && waiting[p]
                       && rx_presp[14*p+1 +: 8] == sel_tag[p] && rx_presp[14*p+9 +: 2] == sel_seq[p];
      stray_presp[p] = rx_presp_own[p] && !answer[p];
      modified_in[p] = answer[p] && sel_inbound[p] && rx_presp[14*p+11 +: 3] == RESP_MODIFIED;
    end
  end

  // Timeout of the oldest command on each port
  always_comb begin
    for (int p = 0; p < 8; p++)
      timeout_hit[p] = waiting[p] && timeout_cycles != 16'd0 && !port_down[p]
                       && (now_q - sel_stamp[p]) >= timeout_cycles;
  end

  // Entry updates before the shift
  logic lresp_hit;
  logic merge_now;
  logic forced_retry;

  assign merge_now    = iq_valid[0] && iq_pending[0] == 8'h0;
  assign forced_retry = |(port_down & ~port_flushed);

  always_comb begin
    lresp_hit = lc_lresp_hit;
    for (int e = 0; e < ENTRIES; e++) begin
      next_pending[e]     = iq_pending[e];
      next_resp[e]        = iq_resp[e];
      next_lresp_valid[e] = iq_lresp_valid[e];
      next_lresp[e]       = iq_lresp[e];
      for (int p = 0; p < 8; p++) begin
        if (answer[p] && oldest[p][e]) begin
          next_pending[e][p] = 1'b0;
          next_resp[e]       = merged(next_resp[e], rx_presp[14*p+11 +: 3]);
        end
        // A port that goes down merges retry for every command it still owes.
        if (port_down[p] && iq_pending[e][p]) begin
          next_pending[e][p] = 1'b0;
          next_resp[e]       = RESP_RETRY;
        end
      end
      if (lresp_valid && lresp_own && iq_valid[e] && !iq_lresp_valid[e] && !(e == 0 && merge_now)
          && iq_tag[e] == lresp_tag && iq_gen[e] == lresp_gen) begin
        next_lresp_valid[e] = 1'b1;
        next_lresp[e]       = lresp_resp;
        lresp_hit           = 1'b1;
      end
    end
  end

  // Single-cycle merge of the oldest command
  always_ff @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else
      merge_valid <= merge_now;
    merge_tag  <= iq_tag[0];
    merge_seq  <= iq_seq[0];
    merge_resp <= merged(iq_resp[0], iq_lresp_valid[0] ? iq_lresp[0] : RESP_RETRY);
  end

  // Shift, then append the command sent this cycle
  logic [4:0] append_at;

  assign append_at = count_q - {4'd0, merge_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 5'd0;
      now_q   <= 16'd0;
      for (int e = 0; e < ENTRIES; e++)
        iq_valid[e] <= 1'b0;
    end else begin
      now_q   <= now_q + 16'd1;
      count_q <= count_q - {4'd0, merge_now} + {4'd0, local_send};
      for (int e = 0; e < ENTRIES; e++) begin
        if (merge_now) begin
          if (e < ENTRIES - 1) begin
            iq_valid[e]       <= iq_valid[e+1];
            iq_tag[e]         <= iq_tag[e+1];
            iq_seq[e]         <= iq_seq[e+1];
            iq_gen[e]         <= iq_gen[e+1];
            iq_inbound[e]     <= iq_inbound[e+1];
            iq_pending[e]     <= next_pending[e+1];
            iq_resp[e]        <= next_resp[e+1];
            iq_lresp_valid[e] <= next_lresp_valid[e+1];
            iq_lresp[e]       <= next_lresp[e+1];
            iq_stamp[e]       <= iq_stamp[e+1];
          end else begin
            iq_valid[e] <= 1'b0;
          end
        end else begin
          iq_pending[e]     <= next_pending[e];
          iq_resp[e]        <= next_resp[e];
          iq_lresp_valid[e] <= next_lresp_valid[e];
          iq_lresp[e]       <= next_lresp[e];
        end
        if (local_send && append_at == 5'(e)) begin
          iq_valid[e]       <= 1'b1;
          iq_tag[e]         <= lc_tag_q;
          iq_seq[e]         <= lc_seq_q;
          iq_gen[e]         <= lc_gen_q;
          iq_inbound[e]     <= lc_op_q != OP_UPGRADE && lc_op_q != OP_CASTOUT;
          iq_pending[e]     <= port_up;
          iq_resp[e]        <= forced_retry ? RESP_RETRY : 3'd0;
          iq_lresp_valid[e] <= lc_lresp_valid_q || lc_lresp_hit;
          iq_lresp[e]       <= lc_lresp_valid_q ? lc_lresp_q : lresp_resp;
          iq_stamp[e]       <= now_q;
        end
      end
    end
  end

  // --- Awaited commands and expected lines ----------------------------------

  logic [4:0] awaited_q  [8];
  logic [5:0] expected_q [8];
  logic [7:0] line_owed;

  // A port may also bring an own line whose answer was not MODIFIED (one
  // merged as retry, or a line from memory), so the count stops at zero.
  always_comb begin
    for (int p = 0; p < 8; p++)
      line_owed[p] = expected_q[p] != 6'd0 || modified_in[p];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst) begin
        awaited_q[p]  <= 5'd0;
        expected_q[p] <= 6'd0;
      end else begin
        if (port_down[p])
          awaited_q[p] <= 5'd0;
        else
          awaited_q[p] <= awaited_q[p] + {4'd0, local_send} - {4'd0, answer[p]};
        expected_q[p] <= expected_q[p] + {5'd0, modified_in[p]} - {5'd0, own_line_done[p] && line_owed[p]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_awaited[8*p +: 8] = {3'd0, awaited_q[p]};
      port_idle[p]           = !port_enable[p] && awaited_q[p] == 5'd0 && expected_q[p] == 6'd0
                               && port_status[8*p+5] && port_status[8*p+6] && slots_empty[p] && lines_idle[p];
    end
  end

  // --- Events ---------------------------------------------------------------

  // Several strays or late responses can come in one cycle. They are kept in
  // a counter and reported one a cycle, so the counting registers lose none.
  logic [7:0] stray_backlog_q;
  logic [7:0] late_backlog_q;
  logic [3:0] stray_now;
  logic [3:0] late_now;

  always_comb begin
    stray_now = sched_stray;
    for (int p = 0; p < 8; p++)
      stray_now = stray_now + {3'd0, stray_presp[p]};
    late_now = sched_late + {3'd0, lresp_valid && lresp_own && !lresp_hit};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_backlog_q <= 8'd0;
      late_backlog_q  <= 8'd0;
      stray_event     <= 1'b0;
      late_event      <= 1'b0;
      irq_event       <= 13'd0;
    end else begin
      stray_event     <= stray_backlog_q != 8'd0;
      late_event      <= late_backlog_q != 8'd0;
      stray_backlog_q <= stray_backlog_q - {7'd0, stray_backlog_q != 8'd0} + {4'd0, stray_now};
      late_backlog_q  <= late_backlog_q - {7'd0, late_backlog_q != 8'd0} + {4'd0, late_now};
      irq_event       <= {forward_overflow, range_error || wdata_own, 1'b0, 1'b0, alloc_overflow, port_error & ~error_seen_q};
    end
  end

  // --- Checks ---------------------------------------------------------------

  // Fixed timing: the oldest command merges in the cycle after its last
  // awaited answer.
  logic head_done_q;

  always_ff @(posedge clk) begin
    head_done_q <= !rst && iq_valid[0] && !merge_now && next_pending[0] == 8'h0;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!head_done_q || merge_now);
      assert (count_q <= 5'(ENTRIES));
      assert (!(local_send && !local_valid));
      assert (stray_backlog_q < 8'd240);
      assert (late_backlog_q < 8'd240);
    end
  end

endmodule
