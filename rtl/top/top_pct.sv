// ----------------------------------------------------------------------------
// top_pct.sv                                  Pending-command table
// ----------------------------------------------------------------------------
module top_pct (
  input  logic          clk,
  input  logic          rst,

  // allocation requests, local command at push 0
  input  logic [8:0]    alloc_push,
  input  logic [503:0]  alloc_data,
  input  logic [7:0]    alloc_first_tag,
  output logic [3:0]    alloc_count,
  output logic          alloc_overflow,
  output logic          alloc_pop,
  output logic          alloc_room,
  output logic [2:0]    alloc_index,
  output logic          alloc_own,
  output logic [2:0]    alloc_port,
  output logic [7:0]    alloc_tag,
  output logic          alloc_epoch,
  output logic          alloc_next_kept,
  output logic [7:0]    alloc_behind_tag,

  // snoops, in allocation order
  input  logic          snoop_push,
  input  logic [8:0]    snoop_data,
  output logic          snoop_full,
  output logic          snoop_valid,
  output logic [47:0]   snoop_head,
  input  logic          snoop_taken,
  input  logic          snoop_taken_copy,

  // completed lines
  input  logic [8:0]    line_push,
  input  logic [107:0]  line_data,
  output logic          line_overflow,
  output logic          lookup_idle,
  output logic          dest_valid,
  output logic [7:0]    dest_tag,
  output logic [2:0]    dest_rotation,
  output logic [3:0]    dest_port
);

  localparam logic [3:0] DEST_RING  = 4'd8;
  localparam logic [2:0] OP_UPGRADE = 3'd2;

  // --- Allocation queue -----------------------------------------------------

  logic        alloc_valid;
  logic        alloc_write;
  logic [55:0] alloc_entry;
  // verilator lint_off UNUSEDSIGNAL
  logic [55:0] alloc_next_stored;
  logic [55:0] alloc_behind;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  first_remote_tag;
  logic        first_remote_room;

  top_queue #(.WIDTH(56), .DEPTH(8), .PUSHES(9), .LOOKAHEAD(1'b1), .NEXT_BITS(56), .SHIFT(1'b1), .COPIES(1'b1),
              .DRAIN(1'b1), .OPEN_WRITE(1'b1), .ENTRY_OUT(1'b1)) u_alloc_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (alloc_push),
    .push_data  (alloc_data),
    .pop        (alloc_write),
    .head_valid (alloc_valid),
    .head_data  (alloc_entry),
    .count      (alloc_count),
    .overflow   (alloc_overflow),
    .next_kept  (alloc_next_kept),
    .next_head  (alloc_next_stored),
    .next_entry (alloc_behind),
    // verilator lint_off PINCONNECTEMPTY
    .next_count ()
    // verilator lint_on PINCONNECTEMPTY
  );

  assign alloc_room  = alloc_entry[54];
  assign alloc_index = alloc_entry[53:51];
  assign alloc_own   = alloc_entry[50];
  assign alloc_port  = alloc_entry[49:47];
  assign alloc_tag   = alloc_entry[7:0];
  assign alloc_epoch = alloc_entry[55];

  // When the queue runs empty, the next head is the first push. A local
  // command there needs no generation, so only the remote pushes are
  // searched, which keeps the late local valid out of the lookup. The
  // scheduler registers the first remote tag, and the search here gives
  // only the room bit, for the snoop offer.
  always_comb begin
    first_remote_tag  = 8'd0;
    first_remote_room = 1'b0;
    for (int k = 8; k >= 1; k--) begin
      if (alloc_push[k]) begin
        first_remote_tag  = alloc_data[56*k +: 8];
        first_remote_room = alloc_data[56*k + 54];
      end
    end
  end

  // The response tracker looks the generation of the next head up from
  // both candidates. The queue is popped in every cycle in which it holds
  // an entry, so a kept head is the entry behind the head.
  assign alloc_behind_tag = alloc_behind[7:0];

  // --- Line lookup queue ----------------------------------------------------

  logic        line_valid;
  logic [11:0] line_head;
  logic        line_to_ring;
  logic        line_take;

  top_queue #(.WIDTH(12), .DEPTH(8), .PUSHES(9), .SHIFT(1'b1), .COPIES(1'b1), .DRAIN(1'b1)) u_line_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (line_push),
    .push_data  (line_data),
    .pop        (line_take),
    .head_valid (line_valid),
    .head_data  (line_head),
    .overflow   (line_overflow),
    // verilator lint_off PINCONNECTEMPTY
    .next_entry (),
    .count      (),
    .next_kept  (),
    .next_head  (),
    .next_count ()
    // verilator lint_on PINCONNECTEMPTY
  );

  assign line_to_ring = line_head[11];

  // The head's record is registered once before its lookup, with copies
  // of the tag beside the open-line and arrival-port tables: the low bits
  // for each block of 8 tags, the middle bits for each 64 and the high
  // bits once, so that no copy drives more than 16 multiplexer inputs.
  // One tag register for all 1,024 table flops was reached through a chain
  // of about 40 buffers (run T48: u_pct/lookup_port_q at -461 ps after the
  // tree step's repair), and one copy for each 32 tags through 30 (run T49:
  // -443.9 ps at placement). The copies are kept, because synthesis would
  // merge them.
  localparam int BLOCKS = 32;

  logic                   stage_valid_q;
  logic                   stage_ring_q;
  logic [7:0]             stage_tag_q;
  logic [2:0]             stage_rot_q;
  logic [BLOCKS-1:0][2:0] stage_low_q;
  logic [BLOCKS-1:0]      stage_block_q;
  logic [3:0][2:0]        stage_mid_q;
  logic [1:0]             stage_high_q;

  always_ff @(posedge clk) begin
    stage_valid_q <= !rst && line_valid;
    stage_ring_q  <= line_to_ring;
    stage_tag_q   <= line_head[7:0];
    stage_rot_q   <= line_head[10:8];
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_stage_block
    (* keep *) always_ff @(posedge clk) stage_low_q[b]   <= line_head[2:0];
    (* keep *) always_ff @(posedge clk) stage_block_q[b] <= line_head[7:3] == 5'(b);
  end

  for (genvar q = 0; q < 4; q++) begin : g_stage_quarter
    (* keep *) always_ff @(posedge clk) stage_mid_q[q] <= line_head[5:3];
  end

  (* keep *) always_ff @(posedge clk) stage_high_q <= line_head[7:6];

  // --- Snoop queues ---------------------------------------------------------

  // A snoop waits here for its address and op from the low half. When
  // nothing waits, it is offered in its allocation cycle with the address
  // of the allocation, which keeps the low half free at the admission rate
  // and meets the snoop window of a burst.
  logic        waiting_valid;
  logic [8:0]  waiting_head;
  logic [3:0]  waiting_count;
  logic [3:0]  waiting_next_count;
  logic        waiting_lost;
  logic        snoop_read;
  logic        snoop_read_q;
  logic        snoop_bypass;
  logic [8:0]  snoop_head_q;
  logic [47:0] bypass_data;
  logic [47:0] bypass_offer;
  logic [47:0] out_head;
  logic [47:0] out_behind;
  logic [1:0]  out_push;
  logic [95:0] out_data;
  logic [2:0]  out_count;
  logic [2:0]  out_next_count;
  logic        out_room;
  logic        out_lost;
  logic        snoop_bypass_q;
  logic        snoop_direct_q;

  top_queue #(.WIDTH(9), .DEPTH(8), .PUSHES(1), .SHIFT(1'b1)) u_snoop_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (snoop_push && !snoop_bypass),
    .push_data  (snoop_data),
    .pop        (snoop_read),
    .head_valid (waiting_valid),
    .head_data  (waiting_head),
    .count      (waiting_count),
    .overflow   (waiting_lost),
    // verilator lint_off PINCONNECTEMPTY
    .next_entry (),
    .next_kept  (),
    .next_head  (),
    // verilator lint_on PINCONNECTEMPTY
    .next_count (waiting_next_count)
  );

  assign snoop_full = waiting_count == 4'd8;

  // Every offered snoop enters the output queue, whether it is taken or
  // not, and a snoop taken in the cycle before leaves it then. The
  // ring-stop's ready thus reaches one register in top_ring and no write
  // enable (run T33: ring_snp_ready at -335.4 ps through the bypass into
  // the write enables). The ring-stop is offered the entry behind the one
  // that leaves, or the allocation's own snoop when none is there.
  // A read sees the place of its snoop free again three cycles later (read,
  // push, transfer), so the queue uses three places of four to pass one
  // waiting snoop a cycle. The last waiting snoop and the next allocation's
  // snoop can enter in the same cycle, the read's first because it is older,
  // and the fourth place takes the allocation's. Both pushes fit in the room
  // counted before the transfer, so the transfer reaches no write enable.
  top_queue #(.WIDTH(48), .DEPTH(4), .PUSHES(2), .COPIES(1'b1), .ROOM_KEPT(1'b1), .ENTRY_OUT(1'b1)) u_snoop_out (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (out_push),
    .push_data  (out_data),
    .pop        (snoop_taken),
    // verilator lint_off PINCONNECTEMPTY
    .head_valid (),
    // verilator lint_on PINCONNECTEMPTY
    .head_data  (out_head),
    .next_entry (out_behind),
    .count      (out_count),
    .overflow   (out_lost),
    // verilator lint_off PINCONNECTEMPTY
    .next_kept  (),
    .next_head  (),
    // verilator lint_on PINCONNECTEMPTY
    .next_count (out_next_count)
  );

  // The offer on ring_snp is decided a cycle ahead, from the next state of
  // the allocation head and the two snoop queues, so that the ring-stop
  // outputs start at registers. A snoop bypasses the snoop queue and the
  // read when its allocation is remote with a local-response entry, nothing
  // waits and the output queue has a free place in its cycle, counting one
  // taken in the cycle before. A snoop sent round the read path instead
  // would leave up to two cycles after the queue has emptied. The bypass is
  // offered in its own cycle only when no read pushes with it, because the
  // snoop read ahead of it is older.
  // When the allocation queue runs empty, a local command at push 0 comes
  // first, and its late valid only blocks the offer.
  logic next_remote;
  logic next_bypass;

  assign next_remote = alloc_next_kept ? !alloc_next_stored[50] && alloc_next_stored[54]
                                       : !alloc_push[0] && alloc_push[8:1] != 8'h0 && first_remote_room;
  assign next_bypass = next_remote && waiting_next_count == 4'd0 && out_next_count != 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_bypass_q <= 1'b0;
      snoop_direct_q <= 1'b0;
    end else begin
      snoop_bypass_q <= next_bypass;
      snoop_direct_q <= next_bypass && !snoop_read;
    end
  end

  // The offer is formed for both outcomes of the last cycle's offer, from
  // registers, and the registered transfer picks one of them last. The
  // two offers are kept, or the mapper folds the transfer into their
  // selects. The fields other than the address read zero while the offer
  // is not valid. The output queue's count is kept decoded, in registers
  // of its own.
  logic        offer_kept_valid;
  logic        offer_taken_valid;
  (* keep *) logic [47:0] offer_kept;
  (* keep *) logic [47:0] offer_taken;
  logic        out_any_q;
  logic        out_second_q;
  logic [7:0]  bypass_tag_q;

  (* keep *) always_ff @(posedge clk) out_any_q    <= out_next_count != 3'd0;
  (* keep *) always_ff @(posedge clk) out_second_q <= out_next_count >= 3'd2;

  // The bypass takes the allocation head's tag from a register of its own,
  // loaded with the tag of the next head, because the head's tag reached
  // ring_snp_tag through the buffers of its lookups and table addresses
  // (run T39: u_pct/u_alloc_queue/entry_q[0][3] at -59.2 ps). The head of
  // an empty queue reads zero, because a free entry that no push is aimed
  // at is written with zero.
  (* keep *) always_ff @(posedge clk)
    bypass_tag_q <= alloc_next_kept ? alloc_next_stored[7:0]
                  : alloc_push[0]   ? alloc_data[7:0] : first_remote_tag;

  assign snoop_bypass = snoop_bypass_q;
  assign bypass_data  = {alloc_entry[46:11], alloc_entry[10:8], snoop_data[8], bypass_tag_q};
  assign bypass_offer = {alloc_entry[46:11], snoop_direct_q ? bypass_data[11:0] : 12'd0};

  assign offer_kept_valid  = out_any_q || snoop_direct_q;
  assign offer_taken_valid = out_second_q || snoop_direct_q;
  assign offer_kept        = out_any_q ? out_head : bypass_offer;
  assign offer_taken       = out_second_q ? out_behind : bypass_offer;

  assign snoop_valid = snoop_taken_copy ? offer_taken_valid : offer_kept_valid;
  assign snoop_head  = snoop_taken ? offer_taken : offer_kept;

  // --- Access arbitration ---------------------------------------------------

  // Both halves hold the address and op of every remote command. The low
  // half is written at the allocation. The high half takes the same word
  // from a copy queue, in a cycle in which no waiting snoop reads it, so a
  // waiting snoop is read in every cycle: from the low half in a cycle
  // without a remote allocation, else from the high half. A word still in
  // the copy queue replaces the high half's in the cycle after the read.
  // While snoops wait, the copy queue grows only in cycles with a remote
  // allocation and shrinks in the others, so the admission rule bounds it
  // at 2 x 6 words. It holds 16.
  localparam int COPY_DEPTH = 16;

  logic        alloc_remote;
  logic        lookup_read;
  logic        lookup_read_q;
  logic [7:0]  lookup_tag_q;
  logic [2:0]  lookup_rot_q;
  logic [2:0]  lookup_port_q;
  logic        bypass_q;
  logic        snoop_wanted;
  logic        read_low;
  logic        read_high;
  logic        read_high_q;
  logic [38:0] copy_hit_data;

  // The copy queue is a ring, so that an entry is written from its tail
  // pointer alone. Only the newest word of a tag is live for the reads.
  logic [7:0]            copy_tag_q  [COPY_DEPTH];
  logic [38:0]           copy_data_q [COPY_DEPTH];
  logic [COPY_DEPTH-1:0] copy_live_q;
  logic [3:0]            copy_head_q;
  logic [3:0]            copy_tail_q;
  logic [4:0]            copy_count_q;
  logic                  copy_full;
  logic                  copy_write;
  logic [COPY_DEPTH-1:0] copy_hit;

  assign alloc_remote = alloc_valid && !alloc_own;
  assign alloc_write  = alloc_valid;
  assign alloc_pop    = alloc_write;
  assign lookup_read  = stage_valid_q && !stage_ring_q;
  assign line_take    = line_valid;
  assign lookup_idle  = !line_valid && !stage_valid_q && !lookup_read_q && !bypass_q && !dest_valid;

  assign copy_full    = copy_count_q == 5'(COPY_DEPTH);
  assign snoop_wanted = waiting_valid && out_room;
  assign read_low     = snoop_wanted && !alloc_remote;
  assign read_high    = snoop_wanted && alloc_remote && !copy_full;
  assign snoop_read   = read_low || read_high;
  assign copy_write   = copy_count_q != 5'd0 && !read_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_count_q <= 5'd0;
      copy_head_q  <= 4'd0;
      copy_tail_q  <= 4'd0;
      copy_live_q  <= '0;
    end else begin
      copy_count_q <= copy_count_q - 5'(copy_write) + 5'(alloc_remote);
      copy_head_q  <= copy_head_q + 4'(copy_write);
      copy_tail_q  <= copy_tail_q + 4'(alloc_remote);
      for (int k = 0; k < COPY_DEPTH; k++) begin
        if ((copy_write && copy_head_q == 4'(k)) || (alloc_remote && copy_tag_q[k] == alloc_entry[7:0]))
          copy_live_q[k] <= 1'b0;
        if (alloc_remote && copy_tail_q == 4'(k))
          copy_live_q[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COPY_DEPTH; k++) begin
      if (alloc_remote && copy_tail_q == 4'(k)) begin
        copy_tag_q[k]  <= alloc_entry[7:0];
        copy_data_q[k] <= {alloc_entry[10:8], alloc_entry[46:11]};
      end
    end
  end

  // Hit of the tag read from the high half in the cycle before. That read
  // wrote nothing from the queue, and its allocation took another tag.
  always_comb begin
    copy_hit_data = '0;
    for (int k = 0; k < COPY_DEPTH; k++) begin
      copy_hit[k] = copy_live_q[k] && copy_tag_q[k] == snoop_head_q[7:0];
      copy_hit_data |= copy_hit[k] ? copy_data_q[k] : '0;
    end
  end

  // Room for a read is counted from registers only: the output queue after
  // this cycle's transfer and push must hold at most two snoops.
  always_comb begin
    case (out_count)
      3'd0, 3'd1: out_room = 1'b1;
      3'd2:       out_room = snoop_taken || !snoop_read_q;
      3'd3:       out_room = snoop_taken && !snoop_read_q;
      default:    out_room = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read_q <= 1'b0;
      bypass_q      <= 1'b0;
      snoop_read_q  <= 1'b0;
    end else begin
      lookup_read_q <= lookup_read;
      bypass_q      <= stage_valid_q && stage_ring_q;
      snoop_read_q  <= snoop_read;
    end
  end

  // --- Table ----------------------------------------------------------------

  logic [38:0] low_rdata;
  logic [38:0] high_rdata;
  logic [38:0] read_data;
  logic [24:0] low_unused;
  logic [24:0] high_unused;

  sfl_sram_256x64 u_sram_low (
    .clk   (clk),
    .ce    (alloc_remote || read_low),
    .we    (alloc_remote),
    .addr  (alloc_remote ? alloc_entry[7:0] : waiting_head[7:0]),
    .wdata ({25'd0, alloc_entry[10:8], alloc_entry[46:11]}),
    .rdata ({low_unused, low_rdata})
  );

  sfl_sram_256x64 u_sram_high (
    .clk   (clk),
    .ce    (copy_write || read_high),
    .we    (copy_write),
    .addr  (copy_write ? copy_tag_q[copy_head_q] : waiting_head[7:0]),
    .wdata ({25'd0, copy_data_q[copy_head_q]}),
    .rdata ({high_unused, high_rdata})
  );

  always_ff @(posedge clk) begin
    if (snoop_read)
      snoop_head_q <= waiting_head;
    read_high_q   <= read_high;
    lookup_tag_q  <= stage_tag_q;
    lookup_rot_q  <= stage_rot_q;
  end

  assign read_data = !read_high_q    ? low_rdata
                   : copy_hit != '0 ? copy_hit_data : high_rdata;

  // --- Open lines and arrival ports ------------------------------------------

  // A remote tag's flag is written at each allocation, open for a command
  // that moves a line and closed for an UPGRADE, and its first lookup
  // closes it. A line whose command was lost to a reset of its arrival port
  // finds its tag closed and is dropped, because the arrival port is still
  // that of an earlier command. The tables take each allocation one cycle
  // late, from registers copied as the lookup's are, with the data copied
  // for each 32 tags, so a lookup still sees every allocation made before
  // its line reached the head. An allocation of the tag in the cycle in
  // which its line reaches the head leaves the flag open for the new command.
  logic [BLOCKS-1:0]      table_block_q;
  logic [BLOCKS-1:0][2:0] table_low_q;
  logic [7:0]             table_open_q;
  logic [7:0][2:0]        table_port_q;
  logic                   table_write_q;
  logic                   table_upgrade_q;
  logic [7:0]             table_tag_q;
  logic [255:0]           table_entry;
  logic [255:0]           open_q;
  logic [255:0][2:0]      port_q;
  logic [BLOCKS-1:0]      block_open;
  logic [2:0]             block_port [BLOCKS];
  logic [3:0]             quarter_open;
  logic [2:0]             quarter_port [4];
  logic                   open_seen_q;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_table_block
    (* keep *) always_ff @(posedge clk) table_block_q[b] <= !rst && alloc_remote && alloc_entry[7:3] == 5'(b);
    (* keep *) always_ff @(posedge clk) table_low_q[b]   <= alloc_entry[2:0];
  end

  for (genvar g = 0; g < 8; g++) begin : g_table_data
    (* keep *) always_ff @(posedge clk) table_open_q[g] <= alloc_entry[10:8] != OP_UPGRADE;
    (* keep *) always_ff @(posedge clk) table_port_q[g] <= alloc_port;
  end

  always_comb begin
    for (int t = 0; t < 256; t++)
      table_entry[t] = table_block_q[t / 8] && table_low_q[t / 8] == 3'(t % 8);
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 256; t++) begin
      if (rst) begin
        open_q[t] <= 1'b0;
      end else begin
        if (lookup_read && stage_block_q[t / 8] && stage_low_q[t / 8] == 3'(t % 8))
          open_q[t] <= 1'b0;
        if (table_entry[t])
          open_q[t] <= table_open_q[t / 32];
      end
      if (table_entry[t])
        port_q[t] <= table_port_q[t / 32];
    end
  end

  // Lookup, in three levels of multiplexers
  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_open[b] = open_q[{5'(b), stage_low_q[b]}];
      block_port[b] = port_q[{5'(b), stage_low_q[b]}];
    end
    for (int q = 0; q < 4; q++) begin
      quarter_open[q] = block_open[{2'(q), stage_mid_q[q]}];
      quarter_port[q] = block_port[{2'(q), stage_mid_q[q]}];
    end
  end

  always_ff @(posedge clk) begin
    open_seen_q   <= !rst && quarter_open[stage_high_q];
    lookup_port_q <= quarter_port[stage_high_q];
  end

  // --- Results --------------------------------------------------------------

  assign out_push = {snoop_bypass, snoop_read_q};
  assign out_data = {bypass_data, read_data[35:0], read_data[38:36], snoop_head_q};

  // The destination is registered once more, so that the port read from
  // the table reaches no list decision in the response tracker.
  always_ff @(posedge clk) begin
    if (rst)
      dest_valid <= 1'b0;
    else
      dest_valid <= (lookup_read_q && open_seen_q) || bypass_q;
    dest_tag      <= lookup_tag_q;
    dest_rotation <= lookup_rot_q;
    dest_port     <= bypass_q ? DEST_RING : {1'b0, lookup_port_q};
  end

  // --- Checks ---------------------------------------------------------------

  logic       upgrade_seen_q;
  logic [7:0] upgrade_tag_q;

  always_ff @(posedge clk) begin
    table_write_q   <= !rst && alloc_remote;
    table_upgrade_q <= alloc_entry[10:8] == OP_UPGRADE;
    table_tag_q     <= alloc_entry[7:0];
    upgrade_seen_q  <= !rst && table_write_q && table_upgrade_q;
    upgrade_tag_q   <= table_tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (bypass_tag_q == alloc_entry[7:0]);
      assert (!(read_low && alloc_remote));
      assert (!(read_high && copy_write));
      assert (!(read_low && read_high));
      assert ($onehot0(copy_hit));
      assert (!(read_high && alloc_entry[7:0] == waiting_head[7:0]));
      assert (copy_count_q <= 5'(COPY_DEPTH));
      assert (!snoop_wanted || snoop_read);
      assert (!waiting_lost);
      assert (!out_lost);
      assert (snoop_direct_q == (snoop_bypass_q && !snoop_read_q));
      assert (alloc_push[8:1] == 8'h0 || alloc_first_tag == first_remote_tag);
      assert (!alloc_next_kept || alloc_next_stored[7:0] == alloc_behind_tag);
      assert (out_any_q == (out_count != 3'd0) && out_second_q == (out_count >= 3'd2));
      assert (snoop_bypass_q == (snoop_push && !waiting_valid && out_count != 3'd4));
      assert (!(out_count >= 3'd3 && snoop_read_q));
      assert (!upgrade_seen_q || !open_q[upgrade_tag_q]);
      assert (!stage_valid_q || (stage_high_q == stage_tag_q[7:6] && stage_mid_q[0] == stage_tag_q[5:3]
                                 && stage_low_q[0] == stage_tag_q[2:0] && stage_block_q[stage_tag_q[7:3]]));
      assert (table_write_q == (table_block_q != '0));

      // A snoop held in the unit is offered
      assert (snoop_valid || !(waiting_valid || snoop_read_q || snoop_push));
    end
  end

endmodule
