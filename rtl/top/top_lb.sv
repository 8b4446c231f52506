// ----------------------------------------------------------------------------
// top_lb.sv                                   Line buffers and bank arbitration
// ----------------------------------------------------------------------------
module top_lb (
  input  logic           clk,
  input  logic           rst,
  input  logic [7:0]     own_tag_base,
  input  logic [7:0]     own_tag_limit,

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

  localparam int READERS  = 9;
  localparam int RING     = 8;
  localparam int WRITER   = 9;
  localparam int CLIENTS  = 10;

  function automatic logic in_range(input logic [7:0] tag, input logic [7:0] base, input logic [7:0] limit);
    return tag >= base && tag <= limit;
  endfunction

  // --- Bank ownership -------------------------------------------------------

  // Port p owns bank (c + p) mod 8 in cycle c. A beat that the partition
  // offers with fab_lbw_valid is written the same cycle, unregistered, so the
  // bank it sees is the bank written.
  logic [2:0] bank_q [8];
  logic [2:0] phase;
  logic [2:0] owner       [8];
  logic [7:0] owner_write;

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
    for (int k = 0; k < 8; k++) begin
      owner[k]       = 3'(k) - phase;
      owner_write[k] = port_lbw_valid[owner[k]];
    end
    for (int p = 0; p < 8; p++)
      port_lb_bank[3*p +: 3] = bank_q[p];
  end

  // --- Readers --------------------------------------------------------------

  logic             rd_active_q [READERS];
  logic [7:0]       rd_tag_q    [READERS];
  logic [2:0]       rd_rot_q    [READERS];
  logic [2:0]       rd_beat_q   [READERS];
  logic [3:0]       credit_q    [8];
  logic             ring_inflight_q;
  logic [READERS-1:0] rd_request;
  logic [2:0]       rd_bank     [READERS];

  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      want[d]    = !rd_active_q[d];
      rd_bank[d] = rd_beat_q[d] + rd_rot_q[d];
      if (d == RING)
        rd_request[d] = rd_active_q[d] && 32'(rdata_count) + 32'(ring_inflight_q) < 4;
      else
        rd_request[d] = rd_active_q[d] && credit_q[d] != 4'd0;
    end
  end

  // --- Ring-stop writer -----------------------------------------------------

  logic       wr_active_q;
  logic [7:0] wr_tag_q;
  logic [2:0] wr_rot_q;
  logic [2:0] wr_count_q;
  logic [7:0] wr_tag;
  logic [2:0] wr_beat;
  logic [2:0] wr_bank;
  logic       wr_request;
  logic [7:0] reader_banks;
  logic       wr_found;

  assign wr_tag  = wdata_data[7:0];
  assign wr_beat = wdata_data[10:8];

  // The first beat of a ring-stop line takes a bank that neither its owner
  // nor a reader wants this cycle. Later beats follow the rotation it sets.
  always_comb begin
    reader_banks = 8'h0;
    for (int d = 0; d < READERS; d++)
      if (rd_request[d])
        reader_banks[rd_bank[d]] = 1'b1;
    wr_found = 1'b0;
    wr_bank  = wr_beat + wr_rot_q;
    if (!wr_active_q) begin
      wr_bank = phase;
      for (int k = 0; k < 8; k++) begin
        if (!wr_found && !owner_write[3'(phase + 3'(k))] && !reader_banks[3'(phase + 3'(k))]) begin
          wr_found = 1'b1;
          wr_bank  = 3'(phase + 3'(k));
        end
      end
    end
    wr_request = wdata_valid && (wr_active_q || wr_found);
  end

  // --- Bank arbitration -----------------------------------------------------

  logic [3:0]         rr_q      [8];
  logic [7:0]         bank_busy;
  logic [3:0]         winner    [8];
  logic [CLIENTS-1:0] granted;

  always_comb begin
    granted = '0;
    for (int k = 0; k < 8; k++) begin
      bank_busy[k] = 1'b0;
      winner[k]    = 4'd0;
      for (int n = 0; n < CLIENTS; n++) begin
        automatic int c = (32'(rr_q[k]) + n) % CLIENTS;
        automatic logic wants;
        wants = c == WRITER ? wr_request && wr_bank == 3'(k) : rd_request[c] && rd_bank[c] == 3'(k);
        if (!owner_write[k] && !bank_busy[k] && wants) begin
          bank_busy[k] = 1'b1;
          winner[k]    = 4'(c);
          granted[c]   = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst)
        rr_q[k] <= 4'd0;
      else if (bank_busy[k])
        rr_q[k] <= winner[k] == 4'(CLIENTS - 1) ? 4'd0 : winner[k] + 4'd1;
    end
  end

  assign wdata_pop = granted[WRITER];

  // --- Banks ----------------------------------------------------------------

  logic [127:0] bank_rdata [8];

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    always_comb begin
      ce    = owner_write[k] || bank_busy[k];
      we    = owner_write[k] || (bank_busy[k] && winner[k] == 4'(WRITER));
      addr  = rd_tag_q[winner[k] < 4'(READERS) ? winner[k] : 4'd0];
      wdata = wdata_data[138:11];
      if (owner_write[k]) begin
        addr  = port_lbw_tag[8*owner[k] +: 8];
        wdata = port_lbw_data[128*owner[k] +: 128];
      end else if (winner[k] == 4'(WRITER)) begin
        addr  = wr_tag;
      end
    end

    sfl_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[k])
    );
  end

  // --- Reader state ---------------------------------------------------------

  logic             rd_pend_q      [READERS];
  logic [2:0]       rd_pend_bank_q [READERS];
  logic [7:0]       rd_pend_tag_q  [READERS];
  logic [2:0]       rd_pend_beat_q [READERS];

  always_ff @(posedge clk) begin
    for (int d = 0; d < READERS; d++) begin
      if (rst) begin
        rd_active_q[d] <= 1'b0;
        rd_pend_q[d]   <= 1'b0;
      end else begin
        rd_pend_q[d] <= granted[d];
        if (grant[d]) begin
          rd_active_q[d] <= 1'b1;
          rd_beat_q[d]   <= 3'd0;
          rd_tag_q[d]    <= line_tag[8*d +: 8];
          rd_rot_q[d]    <= line_rotation[3*d +: 3];
        end else if (granted[d]) begin
          rd_beat_q[d] <= rd_beat_q[d] + 3'd1;
          if (rd_beat_q[d] == 3'd7)
            rd_active_q[d] <= 1'b0;
        end
      end
      if (granted[d]) begin
        rd_pend_bank_q[d] <= rd_bank[d];
        rd_pend_tag_q[d]  <= rd_tag_q[d];
        rd_pend_beat_q[d] <= rd_beat_q[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst)
        credit_q[p] <= 4'd8;
      else
        credit_q[p] <= credit_q[p] - {3'd0, granted[p]} + {3'd0, port_tx_data_credit[p]};
    end
    if (rst)
      ring_inflight_q <= 1'b0;
    else
      ring_inflight_q <= granted[RING];
  end

  // --- Transmit registers ---------------------------------------------------

  logic         tx_valid_q [8];
  logic [7:0]   tx_tag_q   [8];
  logic [2:0]   tx_beat_q  [8];
  logic [127:0] tx_data_q  [8];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      tx_valid_q[p] <= rd_pend_q[p] && !rst;
      if (rd_pend_q[p]) begin
        tx_tag_q[p]  <= rd_pend_tag_q[p];
        tx_beat_q[p] <= rd_pend_beat_q[p];
        tx_data_q[p] <= bank_rdata[rd_pend_bank_q[p]];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_tx_data_valid[p]        = tx_valid_q[p];
      port_tx_data_tag[8*p +: 8]   = tx_tag_q[p];
      port_tx_data_beat[3*p +: 3]  = tx_beat_q[p];
      port_tx_data[128*p +: 128]   = tx_data_q[p];
    end
  end

  assign rdata_push = rd_pend_q[RING];
  assign rdata_data = {bank_rdata[rd_pend_bank_q[RING]], rd_pend_beat_q[RING], rd_pend_tag_q[RING]};

  // --- Write tracking -------------------------------------------------------

  logic       wt_active_q [8];
  logic [7:0] wt_tag_q    [8];
  logic [2:0] wt_rot_q    [8];
  logic [2:0] wt_count_q  [8];
  logic [7:0] wt_done;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      wt_done[p] = port_lbw_valid[p] && !port_lbw_first[p] && wt_active_q[p] && wt_count_q[p] == 3'd7;
      line_push[p]          = wt_done[p];
      line_data[12*p +: 12] = {in_range(wt_tag_q[p], own_tag_base, own_tag_limit), wt_rot_q[p], wt_tag_q[p]};
      own_line_done[p]      = wt_done[p] && in_range(wt_tag_q[p], own_tag_base, own_tag_limit);
    end
    line_push[WRITER-1]               = granted[WRITER] && wr_active_q && wr_count_q == 3'd7;
    line_data[12*(WRITER-1) +: 12]    = {1'b0, wr_rot_q, wr_tag_q};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst) begin
        wt_active_q[p] <= 1'b0;
      end else if (port_lbw_valid[p]) begin
        if (port_lbw_first[p]) begin
          wt_active_q[p] <= 1'b1;
          wt_tag_q[p]    <= port_lbw_tag[8*p +: 8];
          wt_rot_q[p]    <= bank_q[p] - port_lbw_beat[3*p +: 3];
          wt_count_q[p]  <= 3'd1;
        end else begin
          wt_count_q[p] <= wt_count_q[p] + 3'd1;
          if (wt_done[p])
            wt_active_q[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_active_q <= 1'b0;
    end else if (granted[WRITER]) begin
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

  always_comb begin
    for (int p = 0; p < 8; p++)
      lines_idle[p] = !wt_active_q[p] && !rd_active_q[p] && !rd_pend_q[p] && !tx_valid_q[p]
                      && credit_q[p] == 4'd8 && list_empty[p] && lookup_idle;
  end

  // --- Checks ---------------------------------------------------------------

  // Lines held in the banks, for the write-once and read-once checks only
  logic [255:0] held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= '0;
    end else begin
      for (int d = 0; d < READERS; d++)
        if (granted[d] && rd_beat_q[d] == 3'd7)
          held_q[rd_tag_q[d]] <= 1'b0;
      for (int s = 0; s < 9; s++)
        if (line_push[s])
          held_q[line_data[12*s +: 8]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 9; s++)
        if (line_push[s])
          assert (!held_q[line_data[12*s +: 8]]);
      for (int d = 0; d < READERS; d++)
        if (grant[d])
          assert (held_q[line_tag[8*d +: 8]]);
      for (int k = 0; k < 8; k++)
        assert (!(owner_write[k] && bank_busy[k]));
      for (int p = 0; p < 8; p++) begin
        if (port_lbw_valid[p] && !port_lbw_first[p]) begin
          assert (wt_active_q[p]);
          assert (port_lbw_tag[8*p +: 8] == wt_tag_q[p]);
          assert (bank_q[p] == port_lbw_beat[3*p +: 3] + wt_rot_q[p]);
        end
        assert (credit_q[p] <= 4'd8);
      end
      if (wdata_pop && wr_active_q)
        assert (wr_tag == wr_tag_q);
    end
  end

endmodule
