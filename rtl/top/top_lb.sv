// ----------------------------------------------------------------------------
// top_lb.sv                                   Line buffers and bank arbitration
// ----------------------------------------------------------------------------
module top_lb (
  input  logic           clk,
  input  logic           rst,
  input  logic           own_tags_load,
  input  logic [15:0]    own_tags_value,
  input  logic [7:0]     port_in_reset,

  // receive beats from the partitions
  input  logic [7:0]     port_lbw_valid,
  input  logic [63:0]    port_lbw_tag,
  input  logic [23:0]    port_lbw_beat,
  input  logic [1023:0]  port_lbw_data,
  input  logic [7:0]     port_lbw_first,
  output logic [23:0]    port_lb_bank,

  // transmit beats to the partitions
  output logic [7:0]     port_tx_data_valid,
  output logic [63:0]    port_tx_data_tag,
  output logic [23:0]    port_tx_data_beat,
  output logic [1023:0]  port_tx_data,
  input  logic [7:0]     port_tx_data_credit,

  // ring-stop beats
  input  logic           wdata_valid,
  input  logic [138:0]   wdata_data,
  output logic           wdata_pop,
  output logic           wdata_own,
  input  logic [2:0]     rdata_count,
  input  logic [2:0]     rdata_next_count,
  output logic           rdata_push,
  output logic [138:0]   rdata_data,

  // ready-line lists
  output logic [8:0]     want,
  input  logic [8:0]     grant,
  input  logic [71:0]    line_tag,
  input  logic [26:0]    line_rotation,
  input  logic [8:0]     list_empty,
  input  logic           lookup_idle,

  // completed lines
  output logic [8:0]     line_push,
  output logic [107:0]   line_data,
  output logic [7:0]     own_line_done,
  output logic [7:0]     lines_idle
);

  localparam int READERS = 9;
  localparam int RING    = 8;

  function automatic logic in_range(input logic [7:0] tag, input logic [7:0] base, input logic [7:0] limit);
    return tag >= base && tag <= limit;
  endfunction

  function automatic logic [7:0] rotate_up(input logic [7:0] value, input logic [2:0] amount);
    return 8'(({value, value} << amount) >> 8);
  endfunction

  function automatic logic [1:0] count_to_three(input logic [7:0] value);
    logic [1:0] count;
    count = 2'd0;
    for (int i = 0; i < 8; i++)
      if (value[i] && count != 2'd3)
        count = count + 2'd1;
    return count;
  endfunction

  // --- Own tag range --------------------------------------------------------

  // The unit keeps its own copy of OWN_TAGS, loaded with the register in the
  // same cycle, so that the ring-stop writer's own-tag compare does not wait
  // for the register's long wire.
  logic [7:0] own_tag_base;
  logic [7:0] own_tag_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_tag_base  <= 8'h0;
      own_tag_limit <= 8'h0;
    end else if (own_tags_load) begin
      own_tag_base  <= own_tags_value[7:0];
      own_tag_limit <= own_tags_value[15:8];
    end
  end

  // --- Bank ownership -------------------------------------------------------

  // Port p owns bank (c + p) mod 8 in cycle c for the beat it offers with
  // fab_lbw_valid. The offer is registered first, so that no partition
  // output reaches the bank arbitration, and every bank access is planned
  // one cycle ahead and made from the bank registers. The offer of cycle c
  // is therefore written in cycle c + 2 into the bank it was offered for.
  logic [7:0][2:0] bank_q;
  logic [2:0]      phase;

  // Kept, so that no select copy below takes the phase's loads
  (* keep *) always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst)
        bank_q[p] <= 3'(p);
      else
        bank_q[p] <= bank_q[p] + 3'd1;
    end
  end

  assign phase = bank_q[0];

  always_comb begin
    for (int p = 0; p < 8; p++)
      port_lb_bank[3*p +: 3] = bank_q[p];
  end

  // --- Receive writes -------------------------------------------------------

  // Offer registers. They also hold the beat records for the write
  // tracking. owner_next marks the banks that the registered offers take in
  // the next bank cycle, where bank k takes the offer of port
  // (k - phase + 1) mod 8.
  logic         beat_valid_q [8];
  logic         beat_first_q [8];
  logic [7:0]   beat_tag_q   [8];
  logic [2:0]   beat_rot_q   [8];
  logic [127:0] beat_data_q  [8];
  logic [7:0]   owner_next;
  logic [7:0]   owner_after;

  assign owner_after = rst ? 8'h0 : rotate_up(port_lbw_valid, phase);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      beat_valid_q[p] <= port_lbw_valid[p] && !rst;
      beat_first_q[p] <= port_lbw_first[p];
      beat_tag_q[p]   <= port_lbw_tag[8*p +: 8];
      beat_rot_q[p]   <= bank_q[p] - port_lbw_beat[3*p +: 3];
    end
    owner_next <= owner_after;
  end

  // The offered data is clock-gated by port
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      if (port_lbw_valid[p])
        beat_data_q[p] <= port_lbw_data[128*p +: 128];
  end

  // --- Ring-stop writer -----------------------------------------------------

  // Beat j of a ring-stop line is written into bank (j + r) mod 8. The first
  // beat of a line chooses its bank, and so r. A bank whose lane is written
  // in the cycle before is avoided, because that writer is likely to go on
  // in the lane, and a lane whose port has no line open is preferred.
  //
  // The head beat moves into a stage register whenever the stage is empty
  // or its beat is written, and the bank of the beat is registered with
  // it, so that the wanted bank is known a cycle ahead in any beat order.
  // The staged beat is written when its owner leaves the bank free, and the
  // bank is closed to reads meanwhile. A staged first beat chooses its bank
  // again in each cycle that it waits.
  logic         stage_valid_q;
  logic [2:0]   stage_beat_q;
  logic [2:0]   stage_rot_q;
  logic [135:0] stage_word_n_q;
  logic [7:0]   stage_tag;
  logic         stage_free;
  logic         stage_take;
  logic         stage_hold;
  logic [2:0]   stage_beat_next;
  logic [2:0]   stage_rot_next;
  logic [2:0]   stage_bank_next;
  logic         wr_active_q;
  logic [7:0]   wr_tag_q;
  logic [2:0]   wr_rot_q;
  logic [2:0]   wr_count_q;
  logic [7:0]   wr_seen_q;
  logic [7:0]   wr_tag;
  logic [2:0]   wr_beat;
  logic [2:0]   wr_first;
  logic         wr_active_next;
  logic         wr_grant;
  logic [7:0]   wr_want;
  logic [7:0]   wr_want_q;
  logic [7:0]   want_after;
  logic [7:0]   wr_slot;
  logic [7:0]   port_quiet;
  logic [7:0]   quiet_next;
  logic [7:0]   lane_clear;
  logic [7:0]   lane_quiet;
  logic [7:0]   bank_write_q;

  assign wr_tag    = wdata_data[7:0];
  assign wr_beat   = wdata_data[10:8];
  assign wdata_own = wdata_valid && in_range(wr_tag, own_tag_base, own_tag_limit);

  // The choice is for the next cycle. The owner of bank k in the cycle
  // after it is port (k - phase - 1) mod 8, as the offers are registered,
  // and bank k then continues the lane of bank k - 1 of the next cycle.
  assign quiet_next = rotate_up(port_quiet, phase + 3'd1);
  assign lane_clear = ~rotate_up(owner_next | wr_slot, 3'd1);
  assign lane_quiet = lane_clear & quiet_next;

  always_comb begin
    wr_first = 3'd0;
    for (int k = 7; k >= 0; k--)
      if (lane_clear[k])
        wr_first = 3'(k);
    if (lane_quiet != 8'h0) begin
      for (int k = 7; k >= 0; k--)
        if (lane_quiet[k])
          wr_first = 3'(k);
    end
  end

  // Staged beat
  assign stage_tag = ~stage_word_n_q[135:128];
  assign wr_want   = stage_valid_q ? 8'h01 << 3'(stage_rot_q + stage_beat_q) : 8'h0;
  assign wr_slot   = wr_want_q & ~owner_next;
  assign wr_grant  = wr_slot != 8'h0;

  // An own tag has no port to go to, so its beats are dropped from the head
  // and flagged.
  assign stage_free = !stage_valid_q || wr_grant;
  assign stage_take = wdata_valid && stage_free && !wdata_own;
  assign stage_hold = stage_valid_q && !wr_grant;
  assign wdata_pop  = wdata_valid && stage_free || wdata_own;

  // Line state after this cycle's write, and the staged beat's bank
  always_comb begin
    wr_active_next = wr_active_q;
    if (rst)
      wr_active_next = 1'b0;
    else if (wr_grant)
      wr_active_next = !wr_active_q || wr_count_q != 3'd7;

    stage_beat_next = stage_free ? wr_beat : stage_beat_q;
    stage_rot_next  = wr_active_next ? stage_rot_q : wr_first - stage_beat_next;
    stage_bank_next = wr_active_next ? stage_rot_q + stage_beat_next : wr_first;
  end

  assign want_after = (stage_take || stage_hold) && !rst ? 8'h01 << stage_bank_next : 8'h0;

  always_ff @(posedge clk) begin
    stage_valid_q <= !rst && (stage_take || stage_hold);
    stage_rot_q   <= stage_rot_next;
    wr_want_q     <= want_after;
    wr_active_q   <= wr_active_next;
    if (!rst && wr_grant) begin
      if (!wr_active_q) begin
        wr_tag_q   <= stage_tag;
        wr_rot_q   <= stage_rot_q;
        wr_count_q <= 3'd1;
        wr_seen_q  <= 8'h01 << stage_beat_q;
      end else begin
        wr_count_q <= wr_count_q + 3'd1;
        wr_seen_q  <= wr_seen_q | 8'h01 << stage_beat_q;
      end
    end
  end

  // The stage loads whenever it frees, so that the own-tag compare stays
  // off its clock gate. The word is held inverted, as the bank registers
  // are.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_beat_q   <= wr_beat;
      stage_word_n_q <= ~{wr_tag, wdata_data[138:11]};
    end
  end

  // --- Readers --------------------------------------------------------------

  // A reader holds one line and reads its beats in whatever order the banks
  // allow. need_q marks, by bank, the beats still to read.
  logic               rd_active_q [READERS];
  logic [7:0]         rd_tag_q    [READERS];
  logic [2:0]         rd_rot_q    [READERS];
  logic [7:0]         rd_need_q   [READERS];
  logic [3:0]         credit_q    [8];
  logic [READERS-1:0] rd_ready;
  logic [READERS-1:0] rd_read;
  logic [READERS-1:0] rd_drop;
  logic               rd_pend_q      [READERS];
  logic [7:0]         rd_pend_bank_q [READERS];
  logic               rd_out_q       [READERS];
  logic [7:0]         rd_out_bank_q  [READERS];
  logic [7:0]         rd_out_tag_n_q  [READERS];
  logic [2:0]         rd_out_beat_n_q [READERS];
  logic [3:0]         ring_room;

  assign rd_drop = {1'b0, port_in_reset};

  // A granted beat reaches the ring-stop queue two cycles later, so the
  // beats granted in the last two cycles are counted as placed.
  assign ring_room = 4'd4 - {1'b0, rdata_count} - {3'd0, rd_pend_q[RING]} - {3'd0, rd_out_q[RING]};

  // Port readiness is registered a cycle ahead of the match and assumes
  // that the reader reads in the cycle in which it is formed, so a port
  // reads only while it holds two credits.
  logic [7:0] port_ready_q;
  logic [7:0] port_ready_next;

  always_comb begin
    for (int p = 0; p < 8; p++)
      port_ready_next[p] = !rst && !port_in_reset[p] && credit_q[p] + {3'd0, port_tx_data_credit[p]} > 4'd1;
  end

  always_ff @(posedge clk)
    port_ready_q <= port_ready_next;

  // The ring-stop reader's readiness is the room of the next cycle, formed
  // from the queue's next count, so that the queue in top_ring stays off
  // the match. This cycle's grant is applied last.
  logic [3:0] ring_room_next;
  logic       ring_ready_q;

  assign ring_room_next = 4'd4 - {1'b0, rdata_next_count} - {3'd0, rd_pend_q[RING]};

  logic               ring_ready_next;

  assign ring_ready_next = rst || (rd_read[RING] ? ring_room_next > 4'd1 : ring_room_next != 4'd0);

  always_ff @(posedge clk)
    ring_ready_q <= ring_ready_next;

  always_comb begin
    for (int p = 0; p < 8; p++)
      rd_ready[p] = port_ready_q[p];
    rd_ready[RING] = ring_ready_q;
  end

  // --- Bank arbitration -----------------------------------------------------

  // Reads are matched to the banks that no writer takes in the next cycle,
  // in two rounds. A reader keeps to a lane, a bank that steps by one each
  // cycle as the receive writes do, so that it streams a line past them.
  // In the first round each bank picks a reader for which it is the only
  // bank with a needed beat outside the lanes being written, else the
  // reader in its lane, else one of the readers with no beat to read in
  // their own lane, else any reader that needs it, and a reader picked by
  // several banks takes its lane bank or else the lowest. In the second
  // round each bank left over picks again among the readers left over.
  //
  // The first round's picks are made a cycle ahead and registered, so that
  // the grant cycle holds only their check and the second round. They come
  // from the state of the cycle before, after that cycle's first round but
  // not its second. A pick stands only if its reader still requests the
  // bank and the bank is free, and a bank whose pick fails joins the
  // second round.
  logic [7:0]         request       [READERS];
  logic [7:0]         lane_q        [READERS];
  logic [READERS-1:0] reader_from   [8];
  logic [2:0][7:0]    bank_free_q;
  logic [7:0]         bank_free_again_q;
  logic [2:0][7:0]    write_after_q;
  logic [7:0]         offer         [READERS];
  logic [7:0]         offer_free;
  logic [7:0]         take_first    [READERS];
  logic [7:0]         bank_first;
  logic [READERS-1:0] again         [8];
  logic [READERS-1:0] again_high    [8];
  logic [READERS-1:0] picked_again  [8];
  logic [7:0]         offer_again   [READERS];
  logic [7:0]         take          [READERS];
  logic [READERS-1:0] bank_grant    [8];
  logic [7:0]         read_next;

  // Free banks
  // The free banks are registered from the owners and the wanted bank of
  // the next cycle, one copy for each round, because the decode of the two
  // registers otherwise heads the grant path and drives every reader's
  // offer. The first round's copy is split again, one for each group of
  // three readers, because its offers head the grant path (run T38:
  // u_lb/bank_free_q at -53.8 ps through four buffers into u_lb/credit_q).
  // The copies are kept, because synthesis would merge them.
  for (genvar g = 0; g < 3; g++) begin : g_bank_free
    (* keep *) always_ff @(posedge clk) bank_free_q[g] <= ~owner_after & ~want_after;
  end

  (* keep *) always_ff @(posedge clk) bank_free_again_q <= ~owner_after & ~want_after;

  // Banks written, by lane
  // The banks that the offers and the ring-stop writer take in the next
  // cycle, turned to the lanes of that cycle, keep the first round's
  // counts and lane tests off the bank owners. They are registered from
  // the same terms as the free banks, one copy for each group of three
  // readers, because a bank's flag reaches about 60 gates there (run T38:
  // u_lb/owner_next at -56.2 ps into u_lb/picked_q). The copies are kept,
  // because synthesis would merge them.
  for (genvar g = 0; g < 3; g++) begin : g_write_after
    (* keep *) always_ff @(posedge clk) write_after_q[g] <= rotate_up(owner_after | want_after, 3'd1);
  end

  // The requests are registered with the reader state they come from
  logic [7:0]         request_q   [READERS];

  always_comb begin
    for (int d = 0; d < READERS; d++)
      request[d] = request_q[d];
  end

  // Readers left with one bank
  // A port reader whose needed beats outside the lanes being written lie in
  // one bank has no other bank to turn to in the next cycle, so the first
  // round gives it that bank ahead of the lane's reader. The banks are
  // counted from the requests before this cycle's grant, which then only
  // selects the count, so that the count stays off the grant path.
  logic [7:0]         open_now      [READERS];
  logic [1:0]         open_count    [READERS];
  logic [7:0]         ahead_request [READERS];
  logic [7:0]         ahead_open    [READERS];
  logic [READERS-1:0] ahead_single;

  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      open_now[d]   = request[d] & ~write_after_q[d / 3];
      open_count[d] = count_to_three(open_now[d]);
    end
  end

  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      ahead_request[d] = request[d] & ~take_first[d];
      ahead_open[d]    = open_now[d] & ~take_first[d];
      if (d == RING)
        ahead_single[d] = 1'b0;
      else if ((open_now[d] & take_first[d]) != 8'h0)
        ahead_single[d] = open_count[d] == 2'd2;
      else
        ahead_single[d] = open_count[d] == 2'd1;
    end
  end

  // The ring-stop reader carries the most beats of any reader, so it asks
  // for one bank only and comes first there. It keeps to its lane while
  // the lane holds a beat it needs, and otherwise asks for the next bank
  // after its lane that holds one. A bank whose lane is being written is
  // asked for last.
  logic [7:0] ring_need;
  logic [7:0] ring_lane;
  logic [7:0] ring_clear;
  logic [7:0] ring_from;
  logic [7:0] ring_high;
  logic [7:0] ring_choice;

  // Lanes of the next cycle, after this cycle's first round
  logic [7:0] ahead_lane [READERS];

  always_comb begin
    for (int d = 0; d < READERS; d++)
      ahead_lane[d] = take_first[d] != 8'h0 ? {take_first[d][6:0], take_first[d][7]}
                                            : {lane_q[d][6:0], lane_q[d][7]};
  end

  assign ring_need  = rd_active_q[RING] ? rd_need_q[RING] & ~take_first[RING] : 8'h0;
  assign ring_lane  = ahead_lane[RING];
  assign ring_clear = ring_need & ~write_after_q[RING / 3];
  assign ring_from  = ~(ring_lane - 8'h1);

  always_comb begin
    ring_high = ring_clear & ring_from;
    if ((ring_clear & ring_lane) != 8'h0)
      ring_choice = ring_clear & ring_lane;
    else if (ring_high != 8'h0)
      ring_choice = ring_high & (~ring_high + 8'h1);
    else if (ring_clear != 8'h0)
      ring_choice = ring_clear & (~ring_clear + 8'h1);
    else if ((ring_need & ring_from) != 8'h0)
      ring_choice = (ring_need & ring_from) & (~(ring_need & ring_from) + 8'h1);
    else
      ring_choice = ring_need & (~ring_need + 8'h1);
  end

  // First round, a cycle ahead
  logic [READERS-1:0] ahead_has;
  logic [READERS-1:0] single_pool   [8];
  logic [READERS-1:0] ahead_from    [8];
  logic [READERS-1:0] lane_pool     [8];
  logic [READERS-1:0] open_pool     [8];
  logic [READERS-1:0] spare_pool    [8];
  logic [READERS-1:0] pool          [8];
  logic [READERS-1:0] pool_high     [8];
  logic [READERS-1:0] picked        [8];
  logic [READERS-1:0] picked_q      [8];

  always_comb begin
    for (int d = 0; d < RING; d++)
      ahead_has[d] = (ahead_request[d] & ahead_lane[d] & ~write_after_q[d / 3]) != 8'h0;
    ahead_has[RING] = 1'b1;

    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < RING; d++) begin
        single_pool[k][d] = ahead_single[d] && ahead_open[d][k];
        lane_pool[k][d]   = ahead_request[d][k] && ahead_lane[d][k];
        open_pool[k][d]   = ahead_request[d][k] && !ahead_has[d];
        spare_pool[k][d]  = ahead_request[d][k];
      end
      single_pool[k][RING] = 1'b0;
      lane_pool[k][RING]   = 1'b0;
      open_pool[k][RING]   = 1'b0;
      spare_pool[k][RING]  = 1'b0;
      if (rd_ready[RING] && ring_choice[k])
        pool[k] = READERS'(1) << RING;
      else if (single_pool[k] != '0)
        pool[k] = single_pool[k];
      else if (lane_pool[k] != '0)
        pool[k] = lane_pool[k];
      else if (open_pool[k] != '0)
        pool[k] = open_pool[k];
      else
        pool[k] = spare_pool[k];
      pool_high[k] = pool[k] & ahead_from[k];
      if (pool_high[k] != '0)
        picked[k] = pool_high[k] & (~pool_high[k] + 1'b1);
      else
        picked[k] = pool[k] & (~pool[k] + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      picked_q[k] <= rst ? '0 : picked[k];
  end

  // Grant
  always_comb begin
    offer_free = '0;
    for (int d = 0; d < READERS; d++) begin
      offer_free = bank_free_q[d / 3];
      for (int k = 0; k < 8; k++)
        offer[d][k] = picked_q[k][d] && request[d][k] && offer_free[k];
      if ((offer[d] & lane_q[d]) != 8'h0)
        take_first[d] = offer[d] & lane_q[d];
      else
        take_first[d] = offer[d] & (~offer[d] + 8'h1);
    end

    bank_first = 8'h0;
    for (int d = 0; d < READERS; d++)
      bank_first = bank_first | take_first[d];

    // second round
    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < READERS; d++)
        again[k][d] = request[d][k] && take_first[d] == 8'h0 && bank_free_again_q[k] && !bank_first[k];
      again_high[k] = again[k] & reader_from[k];
      if (again_high[k] != '0)
        picked_again[k] = again_high[k] & (~again_high[k] + 1'b1);
      else
        picked_again[k] = again[k] & (~again[k] + 1'b1);
    end

    for (int d = 0; d < READERS; d++) begin
      for (int k = 0; k < 8; k++)
        offer_again[d][k] = picked_again[k][d];
      take[d] = take_first[d] | (offer_again[d] & (~offer_again[d] + 8'h1));
    end

    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < READERS; d++)
        bank_grant[k][d] = take[d][k];
      read_next[k] = bank_grant[k] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < READERS; d++) begin
      if (rst)
        lane_q[d] <= 8'h01;
      else if (take[d] != 8'h0)
        lane_q[d] <= {take[d][6:0], take[d][7]};
      else
        lane_q[d] <= {lane_q[d][6:0], lane_q[d][7]};
    end
  end

  // Picks are in rotating order from port reader (k + phase) mod 8 at
  // bank k, so that neighbouring banks favour different readers. The
  // masks are registered from the phase of the next cycle, because the
  // phase counter otherwise fans out to every pick of both rounds. The
  // first round's mask at bank k is the grant mask of bank k + 1.
  logic [2:0]         phase_next;
  logic [READERS-1:0] reader_from_q [8];

  assign phase_next = rst ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      for (int d = 0; d < READERS; d++)
        reader_from_q[k][d] <= d >= int'(3'(3'(k) + phase_next));
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reader_from[k] = reader_from_q[k];
      ahead_from[k]  = reader_from_q[(k + 1) % 8];
    end
  end

  // --- Bank registers -------------------------------------------------------

  // The write rotator is three levels of 2:1 selects on the registered
  // offers, and the ring-stop beat enters at the last level. The selects
  // come from their own true and inverted registers, so that each level
  // maps to one AND-OR cell per bit, and they turn by the phase of the
  // offers' cycle. The address registers are loaded each cycle, because a
  // hold would cost a select per bit.
  //
  // Each bank's selects have their own copies, one for each quarter of the
  // word, so that a select drives 34 gates next to its bank rather than
  // 1,088 along the row. The copies are kept, because synthesis would merge
  // them, and merge them with the phase counter too. Packed arrays hold
  // them, as an unpacked array of registers becomes a memory in synthesis
  // and loses the attribute.
  localparam int SLICES = 4;
  localparam int SLICE  = 136 / SLICES;

  logic [7:0][SLICES-1:0][2:0] rotate_q;
  logic [7:0][SLICES-1:0][2:0] rotate_n_q;
  logic [135:0] offer_word [8];
  logic [135:0] ring_word;
  logic [135:0] rotate_one [8];
  logic [135:0] rotate_two [8];
  logic [135:0] write_word [8];
  logic [SLICES-1:0] keep_high [8];
  logic [SLICES-1:0] keep_low  [8];
  logic [7:0]   write_slot;
  logic [7:0]   read_tag   [8];
  logic [7:0]   addr_next  [8];
  logic         bank_enable_q [8];
  logic [7:0]   bank_addr_n_q  [8];
  logic [127:0] bank_wdata_n_q [8];

  always_comb begin
    for (int p = 0; p < 8; p++)
      offer_word[p] = {beat_tag_q[p], beat_data_q[p]};
  end

  assign ring_word = ~stage_word_n_q;

  for (genvar k = 0; k < 8; k++) begin : g_rotate
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
          rotate_q[k][s]   <= 3'd7;
          rotate_n_q[k][s] <= 3'd0;
        end else begin
          rotate_q[k][s]   <= phase;
          rotate_n_q[k][s] <= ~phase;
        end
      end

      assign rotate_one[k][SLICE*s +: SLICE] = ({SLICE{rotate_q[k][s][0]}} & offer_word[(k + 7) % 8][SLICE*s +: SLICE])
                                             | ({SLICE{rotate_n_q[k][s][0]}} & offer_word[k][SLICE*s +: SLICE]);
      assign rotate_two[k][SLICE*s +: SLICE] = ({SLICE{rotate_q[k][s][1]}} & rotate_one[(k + 6) % 8][SLICE*s +: SLICE])
                                             | ({SLICE{rotate_n_q[k][s][1]}} & rotate_one[k][SLICE*s +: SLICE]);
      assign keep_high[k][s] = rotate_q[k][s][2] && !wr_slot[k];
      assign keep_low[k][s]  = rotate_n_q[k][s][2] && !wr_slot[k];
      assign write_word[k][SLICE*s +: SLICE] = ({SLICE{keep_high[k][s]}} & rotate_two[(k + 4) % 8][SLICE*s +: SLICE])
                                             | ({SLICE{keep_low[k][s]}} & rotate_two[k][SLICE*s +: SLICE])
                                             | ({SLICE{wr_slot[k]}} & ring_word[SLICE*s +: SLICE]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_slot[k] = owner_next[k] || wr_slot[k];
      read_tag[k]   = 8'h0;
      for (int d = 0; d < READERS; d++)
        read_tag[k] = read_tag[k] | (bank_grant[k][d] ? rd_tag_q[d] : 8'h0);
      addr_next[k] = write_slot[k] ? write_word[k][135:128] : read_tag[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_enable_q[k] <= write_slot[k] || read_next[k];
      bank_write_q[k]  <= write_slot[k];
      bank_addr_n_q[k] <= ~addr_next[k];
    end
  end

  // The write data is clock-gated by bank. Address and data are held
  // inverted, because the kit's flops have only an inverted output, which
  // then drives the SRAM pins with no inverter behind each bit.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      if (write_slot[k])
        bank_wdata_n_q[k] <= ~write_word[k][127:0];
  end

  // --- Banks ----------------------------------------------------------------

  logic [127:0] bank_rdata [8];

  for (genvar k = 0; k < 8; k++) begin : g_bank
    sfl_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_enable_q[k]),
      .we    (bank_write_q[k]),
      .addr  (~bank_addr_n_q[k]),
      .wdata (~bank_wdata_n_q[k]),
      .rdata (bank_rdata[k])
    );
  end

  // --- Reader state ---------------------------------------------------------

  // A reader holds a second line from its list, so that it starts the
  // next line in the cycle after the last read of the line before.
  logic               rd_held_q     [READERS];
  logic [7:0]         rd_held_tag_q [READERS];
  logic [2:0]         rd_held_rot_q [READERS];
  logic [7:0]         rd_pend_tag_q [READERS];
  logic [2:0]         rd_pend_rot_q [READERS];
  logic [2:0]         pend_bank     [READERS];

  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      want[d]      = !rd_held_q[d];
      rd_read[d]   = take[d] != 8'h0;
      pend_bank[d] = 3'd0;
      for (int k = 0; k < 8; k++)
        if (rd_pend_bank_q[d][k])
          pend_bank[d] = 3'(k);
    end
  end

  // A reader finishes when its last needed beat is granted. Grants come
  // from the needed beats only, so the need alone tells whether a read in
  // this cycle, or none, ends the line.
  logic [READERS-1:0] rd_last_read;
  logic [READERS-1:0] rd_last_idle;

  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      rd_last_read[d] = (rd_need_q[d] & (rd_need_q[d] - 8'h1)) == 8'h0;
      rd_last_idle[d] = rd_need_q[d] == 8'h0;
    end
  end

  // The next line is the list's grant or else the held line. It takes the
  // reader when the reader is free or finishing. A line for a port in reset
  // is taken from its list and dropped, and so is a held one.
  //
  // Each next state is formed twice, for a read in this cycle and for none,
  // and the read picks one last, because it ends the grant path.
  logic [READERS-1:0] next_valid;
  logic [7:0]         next_tag     [READERS];
  logic [2:0]         next_rot     [READERS];
  logic [READERS-1:0] switch_read;
  logic [READERS-1:0] switch_idle;
  logic [READERS-1:0] rd_switch;
  logic [READERS-1:0] active_read;
  logic [READERS-1:0] active_idle;
  logic [READERS-1:0] held_read;
  logic [READERS-1:0] held_idle;
  logic [READERS-1:0] ready_read;
  logic [READERS-1:0] ready_idle;
  logic [7:0]         request_read [READERS];
  logic [7:0]         request_idle [READERS];
  logic [7:0]         take_kept    [READERS];
  logic               active_next  [READERS];
  logic               held_next    [READERS];
  logic [7:0]         need_next    [READERS];

  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      next_valid[d]  = grant[d] || rd_held_q[d];
      next_tag[d]    = grant[d] ? line_tag[8*d +: 8] : rd_held_tag_q[d];
      next_rot[d]    = grant[d] ? line_rotation[3*d +: 3] : rd_held_rot_q[d];
      switch_read[d] = next_valid[d] && (!rd_active_q[d] || rd_last_read[d]);
      switch_idle[d] = next_valid[d] && (!rd_active_q[d] || rd_last_idle[d]);
      active_read[d] = !rst && !rd_drop[d] && (switch_read[d] || (rd_active_q[d] && !rd_last_read[d]));
      active_idle[d] = !rst && !rd_drop[d] && (switch_idle[d] || (rd_active_q[d] && !rd_last_idle[d]));
      held_read[d]   = !rst && !rd_drop[d] && next_valid[d] && rd_active_q[d] && !rd_last_read[d];
      held_idle[d]   = !rst && !rd_drop[d] && next_valid[d] && rd_active_q[d] && !rd_last_idle[d];
      ready_read[d]  = d == RING ? rst || ring_room_next > 4'd1 : port_ready_next[d % 8];
      ready_idle[d]  = d == RING ? rst || ring_room_next != 4'd0 : port_ready_next[d % 8];

      request_read[d] = active_read[d] && ready_read[d] ? (switch_read[d] ? 8'hFF : rd_need_q[d]) : 8'h0;
      request_idle[d] = active_idle[d] && ready_idle[d] ? (switch_idle[d] ? 8'hFF : rd_need_q[d]) : 8'h0;
      take_kept[d]    = switch_read[d] ? 8'h0 : take[d];

      rd_switch[d]   = rd_read[d] ? switch_read[d] : switch_idle[d];
      active_next[d] = rd_read[d] ? active_read[d] : active_idle[d];
      held_next[d]   = rd_read[d] ? held_read[d] : held_idle[d];
      need_next[d]   = rd_read[d] ? (switch_read[d] ? 8'hFF : rd_need_q[d] & ~take[d])
                                  : (switch_idle[d] ? 8'hFF : rd_need_q[d]);
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < READERS; d++) begin
      rd_active_q[d] <= active_next[d];
      rd_held_q[d]   <= held_next[d];
      request_q[d]   <= rd_read[d] ? request_read[d] & ~take_kept[d] : request_idle[d];
      if (rst) begin
        rd_pend_q[d] <= 1'b0;
        rd_out_q[d]  <= 1'b0;
      end else begin
        rd_pend_q[d] <= rd_read[d];
        rd_out_q[d]  <= rd_pend_q[d];
        rd_need_q[d] <= need_next[d];
        if (rd_switch[d]) begin
          rd_tag_q[d] <= next_tag[d];
          rd_rot_q[d] <= next_rot[d];
        end
        if (grant[d]) begin
          rd_held_tag_q[d] <= line_tag[8*d +: 8];
          rd_held_rot_q[d] <= line_rotation[3*d +: 3];
        end
      end

      // The next line may take the reader in the cycle after the last
      // grant, so each read carries its tag and rotation for a cycle. The
      // outgoing tag and beat are held inverted, as the bank registers are.
      rd_pend_bank_q[d]  <= take[d];
      rd_pend_tag_q[d]   <= rd_tag_q[d];
      rd_pend_rot_q[d]   <= rd_rot_q[d];
      rd_out_bank_q[d]   <= rd_pend_bank_q[d];
      rd_out_tag_n_q[d]  <= ~rd_pend_tag_q[d];
      rd_out_beat_n_q[d] <= ~(pend_bank[d] - rd_pend_rot_q[d]);
    end
  end

  // The partition drops its data queue in reset and returns no credit for
  // it, so the count is held full while the port is in reset. Both counts
  // are formed ahead and the grant picks one, as it comes last.
  logic [3:0] credit_kept  [8];
  logic [3:0] credit_spent [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_kept[p]  = credit_q[p] + {3'd0, port_tx_data_credit[p]};
      credit_spent[p] = credit_q[p] - {3'd0, !port_tx_data_credit[p]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst || port_in_reset[p])
        credit_q[p] <= 4'd8;
      else
        credit_q[p] <= rd_read[p] ? credit_spent[p] : credit_kept[p];
    end
  end

  // --- Read crossbar --------------------------------------------------------

  logic [127:0] read_data [READERS];

  // One-hot selects map to AND-OR cells, smaller than a mux tree here.
  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      read_data[d] = 128'd0;
      for (int k = 0; k < 8; k++)
        read_data[d] = read_data[d] | (rd_out_bank_q[d][k] ? bank_rdata[k] : 128'd0);
    end
  end

  // The ring-stop's beats go straight into its output queue
  assign rdata_push = rd_out_q[RING];
  assign rdata_data = {read_data[RING], ~rd_out_beat_n_q[RING], ~rd_out_tag_n_q[RING]};

  // --- Transmit stage -------------------------------------------------------

  // A beat for a port is registered once after the crossbar, one register
  // per port, so that the stage can be placed beside its partition. The
  // SRAM access and the crossbar then have their own cycle, and the wire to
  // the far partition slots has the next. A beat whose port is in reset is
  // dropped here, as the port's credits are held full meanwhile.
  logic         tx_valid_q  [8];
  logic [7:0]   tx_tag_n_q  [8];
  logic [2:0]   tx_beat_n_q [8];
  logic [127:0] tx_data_n_q [8];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      tx_valid_q[p] <= rd_out_q[p] && !port_in_reset[p] && !rst;
  end

  // Held inverted, as the bank registers are, and clock-gated by port
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      if (rd_out_q[p]) begin
        tx_tag_n_q[p]  <= rd_out_tag_n_q[p];
        tx_beat_n_q[p] <= rd_out_beat_n_q[p];
        tx_data_n_q[p] <= ~read_data[p];
      end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_tx_data_valid[p]       = tx_valid_q[p];
      port_tx_data_tag[8*p +: 8]  = ~tx_tag_n_q[p];
      port_tx_data_beat[3*p +: 3] = ~tx_beat_n_q[p];
      port_tx_data[128*p +: 128]  = ~tx_data_n_q[p];
    end
  end

  // --- Write tracking -------------------------------------------------------

  // The staging buffer of a partition holds two lines and may interleave
  // their writes, so each port tracks two lines by tag.
  //
  // A line that lost a beat never has its eighth write. The buffer starts a
  // line only once the line before the last has left it, so a first beat
  // takes that line's slot, and a line still open eight cycles after a
  // newer line's first beat is dropped. Its last beat can come six cycles
  // after that first beat.
  logic       wt_active_q [8][2];
  logic [7:0] wt_tag_q    [8][2];
  logic [2:0] wt_rot_q    [8][2];
  logic [2:0] wt_count_q  [8][2];
  logic [7:0] wt_newest_q;
  logic [2:0] wt_age_q    [8];
  logic [1:0] wt_hit      [8];
  logic [1:0] wt_done     [8];
  logic [7:0] wt_slot;
  logic [7:0] wt_start;
  logic [7:0] wt_expire;
  logic [8:0]   line_end;
  logic [107:0] line_info;

  // Both slots find their own-range bit from their registers, and the slot
  // picks one last, because the pick waits for the tag compare (run T39:
  // u_lb/beat_tag_q[3][1] at -64.4 ps through the pick and then the range
  // compare). The bits are kept, or synthesis shares one compare behind
  // the pick.
  (* keep *) logic [15:0] wt_own;

  always_comb begin
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 2; s++)
        wt_own[2*p+s] = in_range(wt_tag_q[p][s], own_tag_base, own_tag_limit);
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 2; s++) begin
        wt_hit[p][s]  = beat_valid_q[p] && !beat_first_q[p] && wt_active_q[p][s]
                        && wt_tag_q[p][s] == beat_tag_q[p];
        wt_done[p][s] = wt_hit[p][s] && wt_count_q[p][s] == 3'd7;
      end
      wt_start[p]           = beat_valid_q[p] && beat_first_q[p];
      wt_expire[p]          = wt_age_q[p] == 3'd1;
      wt_slot[p]            = beat_first_q[p] ? !wt_newest_q[p] : wt_hit[p][1];
      line_end[p]           = wt_done[p] != 2'b00;
      line_info[12*p +: 12] = {wt_own[2*p+wt_slot[p]], wt_rot_q[p][wt_slot[p]], wt_tag_q[p][wt_slot[p]]};
      port_quiet[p]         = !beat_valid_q[p] && !wt_active_q[p][0] && !wt_active_q[p][1];
    end
    line_end[RING]            = wr_grant && wr_active_q && wr_count_q == 3'd7;
    line_info[12*RING +: 12]  = {1'b0, wr_rot_q, wr_tag_q};
  end

  // Finished lines are registered on their way to the lookup queue, which
  // takes nine pushes a cycle. The records are held inverted.
  logic [107:0] line_data_n_q;

  always_ff @(posedge clk) begin
    if (rst)
      line_push <= 9'h0;
    else
      line_push <= line_end;
    line_data_n_q <= ~line_info;
  end

  assign line_data = ~line_data_n_q;

  always_comb begin
    for (int p = 0; p < 8; p++)
      own_line_done[p] = line_push[p] && line_data[12*p + 11];
  end

  // A line cut off by a reset of its port is abandoned. A port in error
  // keeps staging the beats of flits that pass CRC, so its lines stay open
  // until a newer line ages them out.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst || port_in_reset[p]) begin
        wt_newest_q[p] <= 1'b0;
        wt_age_q[p]    <= 3'd0;
      end else if (wt_start[p]) begin
        wt_newest_q[p] <= wt_slot[p];
        wt_age_q[p]    <= 3'd7;
      end else if (wt_age_q[p] != 3'd0) begin
        wt_age_q[p] <= wt_age_q[p] - 3'd1;
      end

      for (int s = 0; s < 2; s++) begin
        if (rst || port_in_reset[p]) begin
          wt_active_q[p][s] <= 1'b0;
        end else if (wt_start[p] && wt_slot[p] == 1'(s)) begin
          wt_active_q[p][s] <= 1'b1;
          wt_tag_q[p][s]    <= beat_tag_q[p];
          wt_rot_q[p][s]    <= beat_rot_q[p];
          wt_count_q[p][s]  <= 3'd1;
        end else begin
          if (wt_hit[p][s])
            wt_count_q[p][s] <= wt_count_q[p][s] + 3'd1;
          if (wt_done[p][s] || (wt_expire[p] && wt_newest_q[p] != 1'(s)))
            wt_active_q[p][s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++)
      lines_idle[p] = !beat_valid_q[p] && !wt_active_q[p][0] && !wt_active_q[p][1] && !rd_active_q[p] && !rd_held_q[p]
                      && !rd_pend_q[p] && !rd_out_q[p] && !tx_valid_q[p] && credit_q[p] == 4'd8 && list_empty[p]
                      && lookup_idle && line_push == 9'h0;
  end

  // --- Checks ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 9; s++)
        for (int d = 0; d < READERS; d++)
          if (line_push[s]) begin
            assert (!(rd_active_q[d] && rd_tag_q[d] == line_data[12*s +: 8]));
            assert (!(rd_held_q[d] && rd_held_tag_q[d] == line_data[12*s +: 8]));
          end
      for (int k = 0; k < 8; k++) begin
        assert (!(owner_next[k] && (wr_slot[k] || read_next[k])));
        assert (!(wr_slot[k] && read_next[k]));
        assert ($countones(bank_grant[k]) <= 1);
      end
      for (int d = 0; d < READERS; d++) begin
        assert ($countones(take[d]) <= 1);
        assert ((take[d] & ~rd_need_q[d]) == 8'h0);
        assert (request_q[d] == (rd_active_q[d] && rd_ready[d] ? rd_need_q[d] : 8'h0));
        assert (!rd_held_q[d] || rd_active_q[d] && !grant[d]);
        assert (!rd_active_q[d] || rd_need_q[d] != 8'h0);
        if (d != RING)
          assert (ahead_single[d] == $onehot(ahead_open[d]));
      end
      for (int p = 0; p < 8; p++) begin
        if (beat_valid_q[p] && !beat_first_q[p] && !port_in_reset[p])
          assert ($onehot(wt_hit[p]));
        if (wt_active_q[p][!wt_newest_q[p]])
          assert (wt_age_q[p] != 3'd0);
        for (int s = 0; s < 2; s++)
          if (wt_hit[p][s])
            assert (beat_rot_q[p] == wt_rot_q[p][s]);
        assert (credit_q[p] <= 4'd8);
      end
      assert ({1'b0, rdata_count} + {3'd0, rd_pend_q[RING]} + {3'd0, rd_out_q[RING]} <= 4'd4);
      assert (ring_ready_q == (ring_room != 4'd0));
      assert (wr_want_q == wr_want);
      assert (bank_free_q == {3{~owner_next & ~wr_want_q}} && bank_free_again_q == (~owner_next & ~wr_want_q));
      assert (write_after_q == {3{rotate_up(owner_next | wr_slot, 3'd1)}});
      assert (wdata_pop == (wdata_valid && (!stage_valid_q || wr_grant) || wdata_own));
      assert (stage_valid_q ? $onehot(wr_want_q) : wr_want_q == 8'h0);
      assert (!stage_valid_q || wr_grant || (wr_want_q & owner_next) != 8'h0);
      if (stage_valid_q && wr_active_q) begin
        assert (stage_tag == wr_tag_q);
        assert (!wr_seen_q[stage_beat_q]);
        assert (wr_want_q == 8'h01 << 3'(wr_rot_q + stage_beat_q));
      end
      if (wr_active_q)
        assert (stage_rot_q == wr_rot_q && $countones(wr_seen_q) == int'(wr_count_q));
    end
  end

endmodule
