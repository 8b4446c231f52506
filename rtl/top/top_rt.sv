// ----------------------------------------------------------------------------
// top_rt.sv                                   Response tracker and tag tables
// ----------------------------------------------------------------------------
module top_rt (
  input  logic          clk,
  input  logic          rst,
  input  logic [7:0]    table_rst,

  // tag tables
  input  logic          cmd_load,
  input  logic [7:0]    cmd_tag,
  output logic [1:0]    accept_seq,
  output logic          accept_gen,
  input  logic          issue_valid,
  input  logic [7:0]    issue_tag,
  input  logic          alloc_remote,
  input  logic [7:0]    alloc_tag,
  output logic          alloc_gen,
  input  logic          alloc_next_kept,
  input  logic [7:0]    alloc_behind_tag,
  input  logic [7:0]    alloc_first_tag,

  // completed lines with their destination
  input  logic          push_valid,
  input  logic [7:0]    push_tag,
  input  logic [2:0]    push_rotation,
  input  logic [3:0]    push_dest,

  // line readers, ports 0 to 7 and the ring-stop at 8
  input  logic [8:0]    want,
  output logic [8:0]    grant,
  output logic [71:0]   line_tag,
  output logic [26:0]   line_rotation,
  output logic [8:0]    list_empty
);

  localparam int LISTS = 9;

  // --- Generation and issue number per tag ----------------------------------

  // An own tag is read and updated from the local command register, so
  // the ring-stop inputs reach neither the lookup nor a table write. Own
  // tags are allocated by own commands alone, so the generation bit of an
  // own tag is the low bit of its issue number, and only the high bit is
  // kept apart. Each entry steps its own issue number, so the lookup
  // reaches no table write. Every 32 entries take their own copy of the
  // reset register.
  logic gen_q      [256];
  logic seq_high_q [256];

  // The lookup takes its tag from copies of the local command register,
  // beside each table, which load as that register does (run T38:
  // u_crl/local_tag at -124.9 ps across the die into the lookup and on to
  // u_sched/tx_cmd_n). A copy takes the register's tag back when there is
  // no load, rather than its own, so that it has no enable and no clock
  // gate. The copies are kept, because synthesis would merge them.
  //
  // Each 32 entries of a table are read with a copy of the tag's low bits
  // of their own, and a copy of the high bits picks the eighth, because one
  // copy reached the 256-way mux through a chain of ten to seventeen
  // buffers (run T41: u_rt/seq_tag_q at -115.2 ps to u_sched/tx_cmd_n,
  // u_rt/gen_tag_q at -87.8 ps to u_crl/iq_lresp_valid).
  logic [7:0][4:0] gen_low_q;
  logic [2:0]      gen_part_q;
  logic [7:0]      gen_part_bit;
  logic [7:0][4:0] seq_low_q;
  logic [2:0]      seq_part_q;
  logic [7:0]      seq_part_high;
  logic            accept_low;

  for (genvar p = 0; p < 8; p++) begin : g_part
    (* keep *) always_ff @(posedge clk) gen_low_q[p] <= cmd_load ? cmd_tag[4:0] : issue_tag[4:0];
    (* keep *) always_ff @(posedge clk) seq_low_q[p] <= cmd_load ? cmd_tag[4:0] : issue_tag[4:0];

    assign gen_part_bit[p]  = gen_q[{3'(p), gen_low_q[p]}];
    assign seq_part_high[p] = seq_high_q[{3'(p), seq_low_q[p]}];
  end

  (* keep *) always_ff @(posedge clk) gen_part_q <= cmd_load ? cmd_tag[7:5] : issue_tag[7:5];
  (* keep *) always_ff @(posedge clk) seq_part_q <= cmd_load ? cmd_tag[7:5] : issue_tag[7:5];

  assign accept_low = gen_part_bit[gen_part_q];
  assign accept_seq = {seq_part_high[seq_part_q], accept_low} + 2'd1;
  assign accept_gen = !accept_low;

  // The generation of the next allocation is looked up a cycle ahead, with
  // this cycle's toggles applied, so ring_snp_gen starts at a register.
  // The next head is the entry behind the head while the allocation queue
  // keeps one, else the first remote push. That choice comes late from the
  // queue's pop, so both candidates are looked up and the choice picks a
  // result (run T38: u_pct/u_alloc_queue/popped at -171.9 ps through the
  // choice into the lookup).
  logic [7:0] next_tag [2];
  (* keep *) logic [1:0] next_gen;
  logic       alloc_gen_q;

  assign next_tag[0] = alloc_first_tag;
  assign next_tag[1] = alloc_behind_tag;

  always_comb begin
    for (int c = 0; c < 2; c++)
      next_gen[c] = !(gen_q[next_tag[c]]
                      ^ (issue_valid && issue_tag == next_tag[c])
                      ^ (alloc_remote && alloc_tag == next_tag[c]));
  end

  // The choice is written as an AND-OR and the results are kept, because
  // synthesis otherwise shares one lookup between the candidates and puts
  // the choice back ahead of it.
  always_ff @(posedge clk)
    alloc_gen_q <= (alloc_next_kept && next_gen[1]) || (!alloc_next_kept && next_gen[0]);

  assign alloc_gen = alloc_gen_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 256; t++) begin
      if (table_rst[t / 32]) begin
        gen_q[t]      <= 1'b0;
        seq_high_q[t] <= 1'b0;
      end else begin
        gen_q[t] <= gen_q[t] ^ (issue_valid && issue_tag == 8'(t)) ^ (alloc_remote && alloc_tag == 8'(t));
        if (issue_valid && issue_tag == 8'(t))
          seq_high_q[t] <= seq_high_q[t] ^ gen_q[t];
      end
    end
  end

  // --- Ready-line lists -----------------------------------------------------

  // Each destination keeps a list of ready lines, linked through the SRAM.
  // The word of a line holds the tag and rotation of the line queued behind
  // it. Head and tail stay in flops, so a list of one line needs no access.
  // A tag has at most one line in the buffer, so a known head that equals
  // the tail is the only line of its list, and no count is kept.
  logic [LISTS-1:0] filled_q;
  logic [7:0]  head_tag_q   [LISTS];
  logic [2:0]  head_rot_q   [LISTS];
  logic        head_known_q [LISTS];
  logic [7:0]  tail_q       [LISTS];
  logic        read_pending_q;
  logic [3:0]  read_list_q;
  logic [3:0]  rr_q;

  logic [LISTS-1:0] single;
  logic [LISTS-1:0] single_take;
  logic [LISTS-1:0] read_want;
  logic [LISTS-1:0] read_grant;
  logic             link_push;
  logic             read_issue;
  logic [3:0]       read_list;
  logic [10:0]      rdata;
  logic [10:0]      read_word;
  logic [20:0]      rdata_unused;

  always_comb begin
    for (int d = 0; d < LISTS; d++) begin
      single[d]      = filled_q[d] && head_tag_q[d] == tail_q[d];
      single_take[d] = want[d] && head_known_q[d] && single[d];
      read_want[d]   = want[d] && head_known_q[d] && !single[d];
    end
  end

  assign link_push = push_valid && filled_q[push_dest] && !single_take[push_dest];

  // Link writes
  // A list read always goes ahead of a list write, because a reader waits
  // for the read and nothing waits for the write. Each link write waits in
  // a queue, and a read of a word still in the queue takes it from there.
  // A line brings at most one write and one read, and the line buffer's
  // banks move at most one line a cycle in and out together. Beyond that,
  // the queue can only take the lines already finished ahead of the lookup
  // (nine in a cycle, eight queued, three in the stage and destination
  // registers) and the reads of the nine readers' lines in progress, at
  // most 29 words.
  localparam int WRITE_DEPTH = 32;

  // The queue is a ring, so that an entry is written from its tail pointer
  // alone. Only the newest write of a word is live for the reads.
  logic [7:0]             write_addr_q [WRITE_DEPTH];
  logic [10:0]            write_data_q [WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0] write_live_q;
  logic [4:0]             write_head_q;
  logic [4:0]             write_tail_q;
  logic [5:0]             write_count_q;
  logic                   write_full;
  logic                   write_sram;
  logic [WRITE_DEPTH-1:0] write_hit;
  logic [10:0]            write_hit_data;
  logic [7:0]             read_addr_q;

  assign write_full = write_count_q == 6'(WRITE_DEPTH);

  // Round-robin over the lists that need their next head read: the first
  // list from the pointer on, else the first list of all
  logic [3:0] first_any;
  logic [3:0] first_upper;
  logic       upper_found;

  always_comb begin
    first_any   = 4'd0;
    first_upper = 4'd0;
    upper_found = 1'b0;
    for (int d = LISTS - 1; d >= 0; d--) begin
      if (read_want[d])
        first_any = 4'(d);
      if (read_want[d] && 4'(d) >= rr_q) begin
        first_upper = 4'(d);
        upper_found = 1'b1;
      end
    end
    read_issue = read_want != '0;
    read_list  = upper_found ? first_upper : first_any;
    read_grant = '0;
    if (read_issue)
      read_grant[read_list] = 1'b1;
  end

  assign grant = single_take | read_grant;

  always_comb begin
    for (int d = 0; d < LISTS; d++) begin
      line_tag[8*d +: 8]      = head_tag_q[d];
      line_rotation[3*d +: 3] = head_rot_q[d];
      list_empty[d]           = !filled_q[d];
    end
  end

  assign write_sram = write_count_q != 6'd0 && !read_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count_q <= 6'd0;
      write_head_q  <= 5'd0;
      write_tail_q  <= 5'd0;
      write_live_q  <= '0;
    end else begin
      write_count_q <= write_count_q - 6'(write_sram) + 6'(link_push);
      write_head_q  <= write_head_q + 5'(write_sram);
      write_tail_q  <= write_tail_q + 5'(link_push);
      for (int k = 0; k < WRITE_DEPTH; k++) begin
        if ((write_sram && write_head_q == 5'(k)) || (link_push && write_addr_q[k] == tail_q[push_dest]))
          write_live_q[k] <= 1'b0;
        if (link_push && write_tail_q == 5'(k))
          write_live_q[k] <= 1'b1;
      end
    end
  end

  // The tail entry takes every finished line, and the pointer keeps it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < WRITE_DEPTH; k++) begin
      if (push_valid && !write_full && write_tail_q == 5'(k)) begin
        write_addr_q[k] <= tail_q[push_dest];
        write_data_q[k] <= {push_rotation, push_tag};
      end
    end
  end

  // Hit of the word read in the cycle before. That cycle wrote nothing to
  // the SRAM, and its link write was to another word.
  always_comb begin
    write_hit_data = '0;
    for (int k = 0; k < WRITE_DEPTH; k++) begin
      write_hit[k] = write_live_q[k] && write_addr_q[k] == read_addr_q;
      write_hit_data |= write_hit[k] ? write_data_q[k] : '0;
    end
  end

  sfl_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (write_sram || read_issue),
    .we    (write_sram),
    .addr  (write_sram ? write_addr_q[write_head_q] : head_tag_q[read_list]),
    .wdata ({21'd0, write_data_q[write_head_q]}),
    .rdata ({rdata_unused, rdata})
  );

  assign read_word = write_hit != '0 ? write_hit_data : rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      rr_q           <= 4'd0;
      filled_q       <= '0;
      for (int d = 0; d < LISTS; d++)
        head_known_q[d] <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
      read_list_q    <= read_list;
      read_addr_q    <= head_tag_q[read_list];
      if (read_issue)
        rr_q <= read_list == 4'(LISTS - 1) ? 4'd0 : read_list + 4'd1;
      for (int d = 0; d < LISTS; d++) begin
        if (push_valid && push_dest == 4'(d))
          filled_q[d] <= 1'b1;
        else if (single_take[d])
          filled_q[d] <= 1'b0;
        if (grant[d])
          head_known_q[d] <= 1'b0;
        if (read_pending_q && read_list_q == 4'(d)) begin
          head_known_q[d] <= 1'b1;
          head_tag_q[d]   <= read_word[7:0];
          head_rot_q[d]   <= read_word[10:8];
        end
        if (push_valid && push_dest == 4'(d)) begin
          tail_q[d] <= push_tag;
          if (!filled_q[d] || single_take[d]) begin
            head_known_q[d] <= 1'b1;
            head_tag_q[d]   <= push_tag;
            head_rot_q[d]   <= push_rotation;
          end
        end
      end
    end
  end

  // --- Checks ---------------------------------------------------------------

  // A reader asks for its next line as it starts a line, eight reads
  // ahead, so a list read that waits up to six cycles behind the reads of
  // other lists costs the reader no beat.
  logic [2:0] read_wait_q [LISTS];

  always_ff @(posedge clk) begin
    for (int d = 0; d < LISTS; d++) begin
      if (rst || !read_want[d] || read_grant[d])
        read_wait_q[d] <= 3'd0;
      else if (read_wait_q[d] != 3'd7)
        read_wait_q[d] <= read_wait_q[d] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int d = 0; d < LISTS; d++)
        assert (read_wait_q[d] < 3'd7);
      assert (!(write_sram && read_issue));
      assert (write_count_q <= 6'(WRITE_DEPTH));
      assert (!(write_full && link_push));
      assert (!read_pending_q || $onehot0(write_hit));
      assert (!(read_issue && link_push && tail_q[push_dest] == head_tag_q[read_list]));
      assert (!(push_valid && push_dest > 4'd8));
      assert (!alloc_remote || alloc_gen == !gen_q[alloc_tag]);
      assert (gen_part_q == issue_tag[7:5] && seq_part_q == issue_tag[7:5]);
      for (int p = 0; p < 8; p++)
        assert (gen_low_q[p] == issue_tag[4:0] && seq_low_q[p] == issue_tag[4:0]);
    end
    assert (table_rst == {8{rst}});
  end

endmodule
