// ----------------------------------------------------------------------------
// top_sched.sv                                Slot scheduler and forwarding
// ----------------------------------------------------------------------------
module top_sched (
  input  logic          clk,
  input  logic          rst,
  input  logic [7:0]    region_rst,

  // partition slots
  input  logic [423:0]  port_rx_cmd,
  input  logic [111:0]  port_rx_presp,
  input  logic [135:0]  port_rx_cresp,
  output logic [423:0]  port_tx_cmd,
  output logic [111:0]  port_tx_presp,
  output logic [31:0]   port_tx_lresp,
  output logic [135:0]  port_tx_cresp,

  // configuration and port state
  input  logic [7:0]    own_tag_base,
  input  logic [7:0]    own_tag_limit,
  input  logic [23:0]   port_hops,
  input  logic [7:0]    port_up,
  input  logic [7:0]    port_flush,

  // local command
  input  logic          local_valid,
  input  logic [7:0]    local_tag,
  input  logic [2:0]    local_op,
  input  logic [35:0]   local_addr,
  input  logic [1:0]    local_seq,
  output logic          local_send,

  // own combined response, merge stage
  input  logic [7:0]    merge_valid,
  input  logic [7:0]    merge_tag,
  input  logic [1:0]    merge_seq,
  input  logic [2:0]    merge_resp,

  // local responses for remote commands
  input  logic          lresp_valid,
  input  logic [7:0]    lresp_valid_copy,
  input  logic [63:0]   lresp_tag_copy,
  input  logic [7:0]    lresp_gen_copy,
  input  logic [2:0]    lresp_resp,
  input  logic          lresp_own,

  // allocation queue output
  input  logic          alloc_pop,
  input  logic          alloc_room,
  input  logic [2:0]    alloc_index,
  input  logic          alloc_own,
  input  logic [2:0]    alloc_port,
  input  logic [7:0]    alloc_tag,
  input  logic          alloc_epoch,
  input  logic          alloc_gen,
  input  logic          snoop_full,
  output logic          snoop_push,
  output logic [8:0]    snoop_data,

  // receive stage to the other units
  output logic [111:0]  rx_presp,
  output logic [7:0]    rx_presp_own,
  output logic [7:0]    alloc_push,
  output logic [447:0]  alloc_data,
  output logic [7:0]    alloc_first_tag,
  output logic [7:0]    cresp_push,
  output logic [87:0]   cresp_data,

  // events and status
  output logic [4:0]    stray_count,
  output logic [3:0]    late_count,
  output logic          forward_overflow,
  output logic          forward_raw,
  output logic [7:0]    slots_empty
);

  localparam logic [2:0] RESP_RETRY = 3'd3;

  function automatic logic in_range(input logic [7:0] tag, input logic [7:0] base, input logic [7:0] limit);
    return tag >= base && tag <= limit;
  endfunction

  // --- Stage 3: receive registers -------------------------------------------

  logic [52:0] cmd_q   [8];
  logic [13:0] presp_q [8];
  logic [16:0] cresp_q [8];
  logic [7:0]  cmd_own_q;
  logic [7:0]  presp_own_q;
  logic [7:0]  cresp_own_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      cmd_q[i]       <= port_rx_cmd[53*i +: 53];
      presp_q[i]     <= port_rx_presp[14*i +: 14];
      cresp_q[i]     <= port_rx_cresp[17*i +: 17];
      cmd_own_q[i]   <= in_range(port_rx_cmd[53*i+1 +: 8], own_tag_base, own_tag_limit);
      presp_own_q[i] <= in_range(port_rx_presp[14*i+1 +: 8], own_tag_base, own_tag_limit);
      cresp_own_q[i] <= in_range(port_rx_cresp[17*i+1 +: 8], own_tag_base, own_tag_limit);
      if (region_rst[i]) begin
        cmd_q[i][0]   <= 1'b0;
        presp_q[i][0] <= 1'b0;
        cresp_q[i][0] <= 1'b0;
      end
    end
  end

  // --- Slot decode ----------------------------------------------------------

  // The slots are decoded from the partition outputs and registered with
  // them, so that the allocation pushes, the local send and the transmit
  // selects of stage 4 start at registers.
  logic [7:0] remote_cmd_next;
  logic [7:0] forward_cmd_next;
  logic [7:0] passing_next;
  logic [7:0] remote_cresp_next;
  logic [7:0] forward_cresp_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      remote_cmd_next[i]    = port_rx_cmd[53*i] && !region_rst[i]
                              && !in_range(port_rx_cmd[53*i+1 +: 8], own_tag_base, own_tag_limit);
      forward_cmd_next[i]   = remote_cmd_next[i] && port_rx_cmd[53*i+14 +: 3] != 3'd0;
      passing_next[i]       = port_rx_presp[14*i] && !region_rst[i]
                              && !in_range(port_rx_presp[14*i+1 +: 8], own_tag_base, own_tag_limit);
      remote_cresp_next[i]  = port_rx_cresp[17*i] && !region_rst[i]
                              && !in_range(port_rx_cresp[17*i+1 +: 8], own_tag_base, own_tag_limit);
      forward_cresp_next[i] = remote_cresp_next[i] && port_rx_cresp[17*i+14 +: 3] != 3'd0;
    end
  end

  logic [7:0] remote_cmd_q;
  logic [7:0] forward_cmd_q;
  logic [7:0] passing_q;
  logic [7:0] remote_cresp_q;
  logic [7:0] forward_cresp_q;
  logic       forward_any_q;

  always_ff @(posedge clk) begin
    remote_cmd_q    <= remote_cmd_next;
    forward_cmd_q   <= forward_cmd_next;
    passing_q       <= passing_next;
    remote_cresp_q  <= remote_cresp_next;
    forward_cresp_q <= forward_cresp_next;
    forward_any_q   <= forward_cmd_next != 8'h0;
  end

  assign local_send = local_valid && !forward_any_q;

  // The tag of the first remote command of the next cycle is chosen here,
  // from the decoded slots, for the generation look-ahead of the PCT and
  // the response tracker. Chosen from the receive registers, it took the
  // allocation pushes across the die, through the choice and through the
  // 256-way generation mux in one cycle (run T33: u_sched/alloc_push at
  // -325.7 ps).
  logic [7:0] first_tag_next;
  logic [7:0] first_tag_q;

  always_comb begin
    first_tag_next = 8'd0;
    for (int i = 7; i >= 0; i--)
      if (remote_cmd_next[i])
        first_tag_next = port_rx_cmd[53*i+1 +: 8];
  end

  always_ff @(posedge clk)
    first_tag_q <= first_tag_next;

  assign alloc_first_tag = first_tag_q;

  // Commands and combined responses with an own tag are strays. Their
  // count is registered here, like the late count below.
  logic [4:0] stray_now;

  always_comb begin
    stray_now = 5'd0;
    for (int i = 0; i < 8; i++)
      stray_now = stray_now + {4'd0, cmd_q[i][0] && cmd_own_q[i]} + {4'd0, cresp_q[i][0] && cresp_own_q[i]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      stray_count <= 5'd0;
    else
      stray_count <= stray_now;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rx_presp[14*i +: 14]   = presp_q[i];
      rx_presp_own[i]        = presp_q[i][0] && presp_own_q[i];
      cresp_push[i]          = remote_cresp_q[i];
      cresp_data[11*i +: 11] = {cresp_q[i][13:11], cresp_q[i][8:1]};
    end
  end

  // --- Local-response queues ------------------------------------------------

  logic [7:0] lq_tag        [8][8];
  logic [1:0] lq_seq        [8][8];
  logic       lq_gen        [8][8];
  logic       lq_gen_known  [8][8];
  logic       lq_resp_valid [8][8];
  logic [2:0] lq_resp       [8][8];
  logic       lq_epoch      [8][8];
  logic [7:0] lq_epoch_next;
  logic [2:0] lq_read_q     [8];
  logic [2:0] lq_write_q    [8];
  logic [3:0] lq_count_q    [8];
  logic [7:0] lq_live       [8];

  logic [7:0] lq_match      [8];
  logic [7:0] lq_found;
  logic [2:0] lq_hit        [8];
  logic [2:0] lq_take_resp  [8];
  logic [7:0] lq_room;
  logic [7:0] lq_filled     [8];
  logic [7:0] lq_answered   [8];
  logic       lresp_hit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int e = 0; e < 8; e++)
        lq_live[i][e] = {1'b0, 3'(3'(e) - lq_read_q[i])} < lq_count_q[i];
      lq_room[i] = lq_count_q[i] != 4'd8;
    end
  end

  // A passing response takes the oldest entry with its tag and seq. Older
  // entries are discarded with it, because their responses can no longer pass
  // on this port once a later command's response has.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int e = 0; e < 8; e++)
        lq_match[i][e] = lq_live[i][e] && lq_tag[i][e] == presp_q[i][8:1] && lq_seq[i][e] == presp_q[i][10:9];
      lq_found[i]     = 1'b0;
      lq_hit[i]       = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (lq_match[i][3'(lq_read_q[i] + 3'(k))]) begin
          lq_found[i] = 1'b1;
          lq_hit[i]   = 3'(k);
        end
      end
    end
  end

  // A local response of this cycle joins a passing response of this cycle.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lq_take_resp[i] = RESP_RETRY;
      if (lq_found[i] && lq_resp_valid[i][3'(lq_read_q[i] + lq_hit[i])])
        lq_take_resp[i] = lq_resp[i][3'(lq_read_q[i] + lq_hit[i])];
      else if (lq_found[i] && lq_filled[i][3'(lq_read_q[i] + lq_hit[i])])
        lq_take_resp[i] = lresp_resp;
    end
  end

  always_comb begin
    lresp_hit = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int e = 0; e < 8; e++) begin
        lq_answered[i][e] = lresp_valid_copy[i] && lq_live[i][e] && lq_gen_known[i][e] && !lq_resp_valid[i][e]
                            && lq_tag[i][e] == lresp_tag_copy[8*i +: 8] && lq_gen[i][e] == lresp_gen_copy[i];
        lq_filled[i][e]   = lq_answered[i][e] && !lresp_own;
        lresp_hit         = lresp_hit || lq_answered[i][e];
      end
    end
  end

  // Snoop issue at allocation
  logic       pop_remote;
  logic [2:0] pop_port;
  logic [2:0] pop_index;
  logic       pop_dropped;

  assign pop_remote  = alloc_pop && !alloc_own;
  assign pop_port    = alloc_port;
  assign pop_index   = alloc_index;
  assign pop_dropped = !alloc_room || snoop_full;
  assign snoop_push  = pop_remote && !pop_dropped;
  assign snoop_data  = {alloc_gen, alloc_tag};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (region_rst[i] || port_flush[i]) begin
        lq_read_q[i]  <= 3'd0;
        lq_write_q[i] <= 3'd0;
        lq_count_q[i] <= 4'd0;
      end else begin
        lq_read_q[i]  <= lq_read_q[i] + (passing_q[i] && lq_found[i] ? lq_hit[i] + 3'd1 : 3'd0);
        lq_write_q[i] <= lq_write_q[i] + {2'd0, remote_cmd_q[i] && lq_room[i]};
        lq_count_q[i] <= lq_count_q[i]
                         - (passing_q[i] && lq_found[i] ? {1'b0, lq_hit[i]} + 4'd1 : 4'd0)
                         + {3'd0, remote_cmd_q[i] && lq_room[i]};
      end
    end
  end

  // Each entry flips its epoch bit when written, and the allocation request
  // carries the bit the entry takes. A request that pops after a flush has
  // let its entry be written again then finds the bit changed. A second
  // rewrite within the eight cycles that a request can wait would need two
  // flushes of the port in that time.
  always_comb begin
    for (int i = 0; i < 8; i++)
      lq_epoch_next[i] = !lq_epoch[i][lq_write_q[i]];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int e = 0; e < 8; e++) begin
        if (region_rst[i])
          lq_epoch[i][e] <= 1'b0;
        else if (remote_cmd_q[i] && lq_room[i] && lq_write_q[i] == 3'(e))
          lq_epoch[i][e] <= !lq_epoch[i][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int e = 0; e < 8; e++) begin
        if (lq_filled[i][e]) begin
          lq_resp_valid[i][e] <= 1'b1;
          lq_resp[i][e]       <= lresp_resp;
        end
        if (pop_remote && pop_port == 3'(i) && pop_index == 3'(e) && lq_live[i][e] && !lq_gen_known[i][e]
            && lq_epoch[i][e] == alloc_epoch) begin
          lq_gen_known[i][e] <= 1'b1;
          lq_gen[i][e]       <= alloc_gen;
          if (pop_dropped) begin
            lq_resp_valid[i][e] <= 1'b1;
            lq_resp[i][e]       <= RESP_RETRY;
          end
        end
        if (remote_cmd_q[i] && lq_room[i] && lq_write_q[i] == 3'(e)) begin
          lq_tag[i][e]        <= cmd_q[i][8:1];
          lq_seq[i][e]        <= cmd_q[i][10:9];
          lq_gen_known[i][e]  <= 1'b0;
          lq_resp_valid[i][e] <= 1'b0;
        end
      end
    end
  end

  // A local response also counts as late when the local-response queue or
  // the snoop queue was full, because the passing response merges retry.
  // The count is registered here, beside its sources, on its way to the
  // late counter.
  //
  // The local response's late bit waits for the match over all 64 entries,
  // so it is added to the sum of the others last.
  logic [3:0] late_rest;
  logic       lresp_late;
  logic [3:0] late_now;

  always_comb begin
    late_rest = {3'd0, pop_remote && alloc_room && snoop_full};
    for (int i = 0; i < 8; i++)
      late_rest = late_rest + {3'd0, remote_cmd_q[i] && !lq_room[i]};
  end

  assign lresp_late = lresp_valid && !lresp_hit && !lresp_own;
  assign late_now   = lresp_late ? late_rest + 4'd1 : late_rest;

  always_ff @(posedge clk) begin
    if (rst)
      late_count <= 4'd0;
    else
      late_count <= late_now;
  end

  // --- Allocation requests --------------------------------------------------

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      alloc_push[i]          = remote_cmd_q[i];
      alloc_data[56*i +: 56] = {lq_epoch_next[i], lq_room[i], lq_write_q[i], 1'b0, 3'(i), cmd_q[i][52:17], cmd_q[i][13:11], cmd_q[i][8:1]};
    end
  end

  // --- Stage 4: scheduler registers -----------------------------------------

  // The transmit registers of stages 4 and 6 hold their slots inverted. The
  // kit's flops have only an inverted output, so the partition pins are
  // then driven with no inverter behind each bit.
  logic [52:0] tx_cmd_n   [8];
  logic [13:0] tx_presp_n [8];
  logic [3:0]  tx_lresp_n [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      tx_cmd_n[j]   <= '1;
      tx_presp_n[j] <= '1;
      tx_lresp_n[j] <= '1;
      if (!region_rst[j] && port_up[j]) begin
        if (forward_cmd_q[(j+7)%8])
          tx_cmd_n[j] <= ~{cmd_q[(j+7)%8][52:17], cmd_q[(j+7)%8][16:14] - 3'd1, cmd_q[(j+7)%8][13:0]};
        else if (local_send)
          tx_cmd_n[j] <= ~{local_addr, port_hops[3*j +: 3], local_op, local_seq, local_tag, 1'b1};
        if (passing_q[(j+7)%8]) begin
          tx_presp_n[j] <= ~presp_q[(j+7)%8];
          tx_lresp_n[j] <= ~{lq_take_resp[(j+7)%8], 1'b1};
        end
      end
    end
  end

  // --- Forwarded combined responses -----------------------------------------

  logic [7:0]  forward_head_valid;
  logic [15:0] forward_head [8];
  logic [7:0]  forward_lost;
  logic [7:0]  forward_take;

  for (genvar j = 0; j < 8; j++) begin : g_forward
    top_queue #(.WIDTH(16), .DEPTH(4), .PUSHES(1), .SHIFT(1'b1)) u_queue (
      .clk        (clk),
      .rst        (region_rst[j]),
      .flush      (!port_up[j]),
      .push_valid (forward_cresp_q[(j+7)%8] && port_up[j]),
      .push_data  ({cresp_q[(j+7)%8][16:14] - 3'd1, cresp_q[(j+7)%8][13:9], cresp_q[(j+7)%8][8:1]}),
      .pop        (forward_take[j]),
      .head_valid (forward_head_valid[j]),
      .head_data  (forward_head[j]),
      .overflow   (forward_lost[j]),
      // verilator lint_off PINCONNECTEMPTY
      .next_entry (),
      .count      (),
      .next_kept  (),
      .next_head  (),
      .next_count ()
      // verilator lint_on PINCONNECTEMPTY
    );
  end

  // Each queue registers its own loss, so the flag leaves the port side
  // at the start of a cycle.
  logic [7:0] forward_lost_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++)
      forward_lost_q[j] <= forward_lost[j] && !region_rst[j];
  end

  assign forward_overflow = |forward_lost_q;
  assign forward_raw      = |forward_lost;

  // --- Stage 6: distribution registers --------------------------------------

  logic [16:0] tx_cresp_n [8];

  always_comb begin
    for (int j = 0; j < 8; j++)
      forward_take[j] = !merge_valid[j] && forward_head_valid[j] && port_up[j];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      tx_cresp_n[j] <= '1;
      if (!region_rst[j]) begin
        if (merge_valid[j])
          tx_cresp_n[j] <= ~{port_hops[3*j +: 3], merge_resp, merge_seq, merge_tag, 1'b1};
        else if (forward_head_valid[j] && port_up[j])
          tx_cresp_n[j] <= ~{forward_head[j][15:13], forward_head[j][12:10], forward_head[j][9:8], forward_head[j][7:0], 1'b1};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      port_tx_cmd[53*j +: 53]   = ~tx_cmd_n[j];
      port_tx_presp[14*j +: 14] = ~tx_presp_n[j];
      port_tx_lresp[4*j +: 4]   = ~tx_lresp_n[j];
      port_tx_cresp[17*j +: 17] = ~tx_cresp_n[j];
      slots_empty[j]            = !forward_head_valid[j] && tx_cmd_n[j][0] && tx_presp_n[j][0] && tx_cresp_n[j][0];
    end
  end

  // --- Checks ---------------------------------------------------------------

  // Fixed timing: a forwarded command or passing response of port i leaves
  // for port i+1 one cycle after stage 3, and an own combined response
  // reaches every port owed it one cycle after the merge.
  logic [7:0] forward_due_q;
  logic [7:0] passing_due_q;
  logic [7:0] merge_due_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      forward_due_q[j] <= !rst && port_up[j] && forward_cmd_q[(j+7)%8];
      passing_due_q[j] <= !rst && port_up[j] && passing_q[(j+7)%8];
      merge_due_q[j]   <= !rst && !region_rst[j] && merge_valid[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (forward_any_q == (forward_cmd_q != 8'h0));
      for (int i = 0; i < 8; i++) begin
        assert (lq_count_q[i] <= 4'd8);
        assert (remote_cmd_q[i] == (cmd_q[i][0] && !cmd_own_q[i]));
        assert (forward_cmd_q[i] == (remote_cmd_q[i] && cmd_q[i][16:14] != 3'd0));
        assert (passing_q[i] == (presp_q[i][0] && !presp_own_q[i]));
        assert (remote_cresp_q[i] == (cresp_q[i][0] && !cresp_own_q[i]));
        assert (forward_cresp_q[i] == (remote_cresp_q[i] && cresp_q[i][16:14] != 3'd0));
        assert (!forward_due_q[i] || !tx_cmd_n[i][0]);
        assert (!passing_due_q[i] || (!tx_presp_n[i][0] && !tx_lresp_n[i][0]));
        assert (!merge_due_q[i] || !tx_cresp_n[i][0]);
        for (int e = 0; e < 8; e++)
          if (pop_remote && pop_port == 3'(i) && pop_index == 3'(e) && lq_live[i][e] && !lq_gen_known[i][e]
              && lq_epoch[i][e] == alloc_epoch)
            assert (lq_tag[i][e] == alloc_tag);
      end
    end
  end

endmodule
