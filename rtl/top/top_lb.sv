// ----------------------------------------------------------------------------
// top_lb.sv                                   Line buffers and bank arbitration
// ----------------------------------------------------------------------------
module top_lb (
  input  logic           clk,
  input  logic           rst,
  input  logic [7:0]     own_tag_base,
  input  logic [7:0]     own_tag_limit,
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
  localparam int ROUNDS  = 2;

  function automatic logic in_range(input logic [7:0] tag, input logic [7:0] base, input logic [7:0] limit);
    return tag >= base && tag <= limit;
  endfunction

  // --- Bank ownership -------------------------------------------------------

  // Port p owns bank (c + p) mod 8 in cycle c for the beat it offers with
  // fab_lbw_valid. The beat is registered here and written one cycle later
  // into the bank it was offered for, so the writes of a cycle still take
  // eight different banks and the bank match starts from flops.
  logic [2:0] bank_q [8];
  logic [2:0] phase;

  always_ff @(posedge clk) begin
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

  // --- Receive registers ----------------------------------------------------

  logic         beat_valid_q [8];
  logic         beat_first_q [8];
  logic [7:0]   beat_tag_q   [8];
  logic [2:0]   beat_index_q [8];
  logic [2:0]   beat_bank_q  [8];
  logic [127:0] beat_data_q  [8];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      beat_valid_q[p] <= port_lbw_valid[p] && !rst;
      beat_first_q[p] <= port_lbw_first[p];
      beat_tag_q[p]   <= port_lbw_tag[8*p +: 8];
      beat_index_q[p] <= port_lbw_beat[3*p +: 3];
      beat_bank_q[p]  <= bank_q[p];
      beat_data_q[p]  <= port_lbw_data[128*p +: 128];
    end
  end

  // Owner of each bank
  logic [7:0] owner_select [8];
  logic [7:0] owner_write;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 8; p++)
        owner_select[k][p] = beat_valid_q[p] && beat_bank_q[p] == 3'(k);
    end
  end

  // --- Ring-stop writer -----------------------------------------------------

  // Ring-stop beats come in beat order. The first beat of a line takes any
  // bank that its owner leaves free, and the later beats follow the rotation
  // it sets. The writer goes ahead of the readers, which can use any bank
  // that holds a beat they still need. A ring-stop beat is planned against
  // the beats the partitions offer now and written from a register in the
  // next cycle, together with them, so the bank match starts from flops.
  logic       wr_active_q;
  logic [7:0] wr_tag_q;
  logic [2:0] wr_rot_q;
  logic [2:0] wr_count_q;
  logic [7:0] wr_tag;
  logic [2:0] wr_beat;
  logic [2:0] wr_bank;
  logic       wr_found;
  logic       wr_grant;
  logic [7:0] wr_plan;
  logic [7:0] owner_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      owner_next[k] = 1'b0;
      for (int p = 0; p < 8; p++)
        owner_next[k] = owner_next[k] || (port_lbw_valid[p] && bank_q[p] == 3'(k));
    end
  end

  // The banks written by the partitions are registered as one central word,
  // so the bank match does not start from the receive registers beside each
  // port. It equals the OR of owner_select.
  always_ff @(posedge clk)
    owner_write <= rst ? 8'h0 : owner_next;

  assign wr_tag    = wdata_data[7:0];
  assign wr_beat   = wdata_data[10:8];
  assign wdata_own = wdata_valid && in_range(wr_tag, own_tag_base, own_tag_limit);

  always_comb begin
    wr_found = 1'b0;
    wr_bank  = wr_beat + wr_rot_q;
    if (!wr_active_q) begin
      for (int k = 7; k >= 0; k--) begin
        if (!owner_next[k]) begin
          wr_found = 1'b1;
          wr_bank  = 3'(k);
        end
      end
    end else begin
      wr_found = !owner_next[wr_bank];
    end
    wr_grant = wdata_valid && !wdata_own && wr_found;
    wr_plan  = 8'h0;
    if (wr_grant)
      wr_plan[wr_bank] = 1'b1;
  end

  // An own tag has no port to go to, so its beats are dropped and flagged.
  assign wdata_pop = wr_grant || wdata_own;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_active_q <= 1'b0;
    end else if (wr_grant) begin
      if (!wr_active_q) begin
        wr_active_q <= 1'b1;
        wr_tag_q    <= wr_tag;
        wr_rot_q    <= wr_bank - wr_beat;
        wr_count_q  <= 3'd1;
      end else begin
        wr_count_q <= wr_count_q + 3'd1;
        if (wr_count_q == 3'd7)
          wr_active_q <= 1'b0;
      end
    end
  end

  // Ring-stop write register
  logic [7:0]   wr_select_q;
  logic [7:0]   wr_write_tag_q;
  logic [127:0] wr_write_data_q;

  always_ff @(posedge clk) begin
    if (rst)
      wr_select_q <= 8'h0;
    else
      wr_select_q <= wr_plan;
    wr_write_tag_q  <= wr_tag;
    wr_write_data_q <= wdata_data[138:11];
  end

  // --- Readers --------------------------------------------------------------

  // A reader holds one line and reads its beats in whatever order the banks
  // allow. need_q marks, by bank, the beats still to read.
  logic       rd_active_q [READERS];
  logic [7:0] rd_tag_q    [READERS];
  logic [2:0] rd_rot_q    [READERS];
  logic [7:0] rd_need_q   [READERS];
  logic [3:0] credit_q    [8];
  logic       ring_inflight_q;
  logic [READERS-1:0] rd_ready;
  logic [READERS-1:0] rd_drop;

  assign rd_drop = {1'b0, port_in_reset};

  // Reader readiness is registered ahead of the bank match, assuming that
  // the reader reads in the present cycle. A port then needs two credits,
  // and the ring-stop queue one place more than it would otherwise.
  logic [READERS-1:0] rd_ready_q;

  assign rd_ready = rd_ready_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      rd_ready_q[p] <= !rst && !port_in_reset[p] && credit_q[p] + {3'd0, port_tx_data_credit[p]} > 4'd1;
    rd_ready_q[RING] <= !rst && {1'b0, rdata_count} + {3'd0, ring_inflight_q} < 4'd3;
  end

  // --- Bank matching --------------------------------------------------------

  // A reader that reads bank b in one cycle keeps to bank b + 1 in the next,
  // its lane, so that it streams a line past the receive writes, which step
  // through the banks in the same way. Each round, every free bank offers
  // itself to the reader in its lane, or else to one requesting reader in
  // round-robin order, and every reader takes its lane's bank or its lowest
  // offer. Two rounds fill nearly every bank that some reader can use.
  logic [7:0]         request     [READERS];
  logic [7:0]         offer       [READERS];
  logic [7:0]         take        [READERS];
  logic [7:0]         selected    [READERS];
  logic [READERS-1:0] asking      [8];
  logic [READERS-1:0] asking_high [8];
  logic [READERS-1:0] chosen      [8];
  logic [READERS-1:0] reader_from [8];
  logic [READERS-1:0] reader_open;
  logic [7:0]         offer_high;
  logic [7:0]         bank_from;
  logic [7:0]         bank_open;
  logic [7:0]         bank_taken;
  logic [3:0]         next_q      [8];
  logic [7:0]         ring_lane;
  logic [7:0]         ring_any;
  logic [7:0]         lane_q      [READERS];
  logic [READERS-1:0] asking_lane [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reader_from[k] = '1;
      for (int d = 0; d < READERS; d++)
        if (4'(d) < next_q[k])
          reader_from[k][d] = 1'b0;
      bank_from[k] = 3'(k) >= phase;
    end
  end

  always_comb begin
    bank_open   = ~owner_write & ~wr_select_q;
    reader_open = '1;
    for (int d = 0; d < READERS; d++) begin
      request[d]  = rd_active_q[d] && rd_ready[d] ? rd_need_q[d] : 8'h0;
      selected[d] = 8'h0;
    end

    // ring-stop reader first, on one bank
    ring_lane = request[RING] & bank_open & lane_q[RING];
    ring_any  = request[RING] & bank_open;
    if (ring_lane != 8'h0)
      selected[RING] = ring_lane;
    else
      selected[RING] = ring_any & (~ring_any + 8'h1);
    reader_open[RING] = selected[RING] == 8'h0;
    bank_open         = bank_open & ~selected[RING];

    for (int r = 0; r < ROUNDS; r++) begin
      for (int k = 0; k < 8; k++) begin
        for (int d = 0; d < READERS; d++) begin
          asking[k][d]      = bank_open[k] && reader_open[d] && request[d][k];
          asking_lane[k][d] = asking[k][d] && lane_q[d][k];
        end
        if (asking_lane[k] != '0)
          asking_high[k] = (asking_lane[k] & reader_from[k]) != '0 ? asking_lane[k] & reader_from[k] : asking_lane[k];
        else
          asking_high[k] = (asking[k] & reader_from[k]) != '0 ? asking[k] & reader_from[k] : asking[k];
        chosen[k] = asking_high[k] & (~asking_high[k] + 1'b1);
      end
      bank_taken = 8'h0;
      for (int d = 0; d < READERS; d++) begin
        for (int k = 0; k < 8; k++)
          offer[d][k] = chosen[k][d];
        offer_high = offer[d] & bank_from;
        if ((offer[d] & lane_q[d]) != 8'h0)
          take[d] = offer[d] & lane_q[d];
        else if (offer_high != 8'h0)
          take[d] = offer_high & (~offer_high + 8'h1);
        else
          take[d] = offer[d] & (~offer[d] + 8'h1);
        if (take[d] != 8'h0)
          reader_open[d] = 1'b0;
        selected[d] = selected[d] | take[d];
        bank_taken  = bank_taken | take[d];
      end
      bank_open = bank_open & ~bank_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < READERS; d++) begin
      if (rst)
        lane_q[d] <= 8'h01;
      else if (selected[d] != 8'h0)
        lane_q[d] <= {selected[d][6:0], selected[d][7]};
      else
        lane_q[d] <= {lane_q[d][6:0], lane_q[d][7]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        next_q[k] <= 4'd0;
      end else begin
        for (int p = 0; p < 8; p++)
          if (selected[p][k])
            next_q[k] <= 4'(p + 1);
      end
    end
  end

  // --- Banks ----------------------------------------------------------------

  logic [127:0] bank_rdata [8];
  logic [7:0]   bank_read;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic         read;
    logic         enable;
    logic [7:0]   addr;
    logic [127:0] wdata;

    // Owner, ring-stop and reader selects are one-hot, so address and data
    // are AND-OR terms rather than a priority chain.
    always_comb begin
      read  = 1'b0;
      addr  = wr_select_q[k] ? wr_write_tag_q : 8'h0;
      wdata = wr_select_q[k] ? wr_write_data_q : 128'd0;
      for (int d = 0; d < READERS; d++) begin
        read = read | selected[d][k];
        addr = addr | (selected[d][k] ? rd_tag_q[d] : 8'h0);
      end
      for (int p = 0; p < 8; p++) begin
        addr  = addr | (owner_select[k][p] ? beat_tag_q[p] : 8'h0);
        wdata = wdata | (owner_select[k][p] ? beat_data_q[p] : 128'd0);
      end
      enable = owner_write[k] || wr_select_q[k] || read;
    end

    assign bank_read[k] = read;

    sfl_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (owner_write[k] || wr_select_q[k]),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[k])
    );
  end

  // --- Reader state ---------------------------------------------------------

  logic             rd_pend_q      [READERS];
  logic [7:0]       rd_pend_bank_q [READERS];
  logic [7:0]       rd_pend_tag_q  [READERS];
  logic [2:0]       rd_pend_beat_q [READERS];
  logic [2:0]       rd_beat        [READERS];
  logic [2:0]       rd_bank        [READERS];
  logic [READERS-1:0] rd_read;

  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      want[d]    = !rd_active_q[d];
      rd_read[d] = selected[d] != 8'h0;
      rd_bank[d] = 3'd0;
      for (int k = 0; k < 8; k++)
        if (selected[d][k])
          rd_bank[d] = 3'(k);
      rd_beat[d] = rd_bank[d] - rd_rot_q[d];
    end
  end

  // A line for a port in reset is taken from its list and dropped.
  always_ff @(posedge clk) begin
    for (int d = 0; d < READERS; d++) begin
      if (rst) begin
        rd_active_q[d] <= 1'b0;
        rd_pend_q[d]   <= 1'b0;
      end else begin
        rd_pend_q[d] <= rd_read[d];
        if (grant[d]) begin
          rd_active_q[d] <= !rd_drop[d];
          rd_tag_q[d]    <= line_tag[8*d +: 8];
          rd_rot_q[d]    <= line_rotation[3*d +: 3];
          rd_need_q[d]   <= 8'hFF;
        end else begin
          rd_need_q[d] <= rd_need_q[d] & ~selected[d];
          if ((rd_need_q[d] & ~selected[d]) == 8'h0 || rd_drop[d])
            rd_active_q[d] <= 1'b0;
        end
      end
      if (rd_read[d]) begin
        rd_pend_bank_q[d] <= selected[d];
        rd_pend_tag_q[d]  <= rd_tag_q[d];
        rd_pend_beat_q[d] <= rd_beat[d];
      end
    end
  end

  // The partition drops its data queue in reset and returns no credit for
  // it, so the count is held full while the port is in reset.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst || port_in_reset[p])
        credit_q[p] <= 4'd8;
      else
        credit_q[p] <= credit_q[p] - {3'd0, rd_read[p]} + {3'd0, port_tx_data_credit[p]};
    end
    if (rst)
      ring_inflight_q <= 1'b0;
    else
      ring_inflight_q <= rd_read[RING];
  end

  // --- Read crossbar --------------------------------------------------------

  logic [127:0] read_data [READERS];

  // One-hot selects map to AND-OR cells, smaller than a mux tree here.
  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      read_data[d] = 128'd0;
      for (int k = 0; k < 8; k++)
        read_data[d] = read_data[d] | (rd_pend_bank_q[d][k] ? bank_rdata[k] : 128'd0);
    end
  end

  // Beats leave for the partitions straight from the bank outputs. The
  // partition registers them, and no fixed latency applies to data.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_tx_data_valid[p]       = rd_pend_q[p];
      port_tx_data_tag[8*p +: 8]  = rd_pend_tag_q[p];
      port_tx_data_beat[3*p +: 3] = rd_pend_beat_q[p];
      port_tx_data[128*p +: 128]  = read_data[p];
    end
  end

  assign rdata_push = rd_pend_q[RING];
  assign rdata_data = {read_data[RING], rd_pend_beat_q[RING], rd_pend_tag_q[RING]};

  // --- Write tracking -------------------------------------------------------

  // The staging buffer of a partition holds two lines and may interleave
  // their writes, so each port tracks two lines by tag.
  logic       wt_active_q [8][2];
  logic [7:0] wt_tag_q    [8][2];
  logic [2:0] wt_rot_q    [8][2];
  logic [2:0] wt_count_q  [8][2];
  logic [1:0] wt_hit      [8];
  logic [1:0] wt_done     [8];
  logic [7:0] wt_slot;
  logic [8:0]   line_end;
  logic [107:0] line_info;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 2; s++) begin
        wt_hit[p][s]  = beat_valid_q[p] && !beat_first_q[p] && wt_active_q[p][s]
                        && wt_tag_q[p][s] == beat_tag_q[p];
        wt_done[p][s] = wt_hit[p][s] && wt_count_q[p][s] == 3'd7;
      end
      wt_slot[p]            = wt_hit[p][1] || (beat_first_q[p] && wt_active_q[p][0] && !wt_active_q[p][1]);
      line_end[p]           = wt_done[p] != 2'b00;
      line_info[12*p +: 12] = {in_range(wt_tag_q[p][wt_slot[p]], own_tag_base, own_tag_limit),
                               wt_rot_q[p][wt_slot[p]], wt_tag_q[p][wt_slot[p]]};
    end
    line_end[RING]            = wr_grant && wr_active_q && wr_count_q == 3'd7;
    line_info[12*RING +: 12]  = {1'b0, wr_rot_q, wr_tag_q};
  end

  // Finished lines are registered on their way to the lookup queue, which
  // takes nine pushes a cycle.
  always_ff @(posedge clk) begin
    if (rst)
      line_push <= 9'h0;
    else
      line_push <= line_end;
    line_data <= line_info;
  end

  always_comb begin
    for (int p = 0; p < 8; p++)
      own_line_done[p] = line_push[p] && line_data[12*p + 11];
  end

  // A line cut off by a reset of its port is abandoned. A port in error
  // keeps staging the beats of flits that pass CRC, so its lines stay open.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (rst || port_in_reset[p]) begin
          wt_active_q[p][s] <= 1'b0;
        end else if (beat_valid_q[p] && beat_first_q[p] && wt_slot[p] == 1'(s)) begin
          wt_active_q[p][s] <= 1'b1;
          wt_tag_q[p][s]    <= beat_tag_q[p];
          wt_rot_q[p][s]    <= beat_bank_q[p] - beat_index_q[p];
          wt_count_q[p][s]  <= 3'd1;
        end else if (wt_hit[p][s]) begin
          wt_count_q[p][s] <= wt_count_q[p][s] + 3'd1;
          if (wt_done[p][s])
            wt_active_q[p][s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++)
      lines_idle[p] = !beat_valid_q[p] && !wt_active_q[p][0] && !wt_active_q[p][1] && !rd_active_q[p] && !rd_pend_q[p]
                      && credit_q[p] == 4'd8 && list_empty[p] && lookup_idle && line_push == 9'h0;
  end

  // --- Checks ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 9; s++)
        for (int d = 0; d < READERS; d++)
          if (line_push[s])
            assert (!(rd_active_q[d] && rd_tag_q[d] == line_data[12*s +: 8]));
      for (int k = 0; k < 8; k++) begin
        assert (!(owner_write[k] && (wr_select_q[k] || bank_read[k])));
        assert (owner_write[k] == (owner_select[k] != 8'h0));
      end
      for (int p = 0; p < 8; p++) begin
        if (beat_valid_q[p] && beat_first_q[p] && !port_in_reset[p])
          assert (!(wt_active_q[p][0] && wt_active_q[p][1]));
        for (int s = 0; s < 2; s++)
          if (wt_hit[p][s])
            assert (beat_bank_q[p] == beat_index_q[p] + wt_rot_q[p][s]);
        assert (credit_q[p] <= 4'd8);
      end
      if (wdata_pop && wr_active_q && !wdata_own)
        assert (wr_tag == wr_tag_q);
    end
  end

endmodule
