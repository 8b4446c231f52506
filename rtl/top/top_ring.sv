// ----------------------------------------------------------------------------
// top_ring.sv                                 Ring-stop channels and issue limiter
// ----------------------------------------------------------------------------
module top_ring (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_io,
  input  logic          rst_io_next,
  input  logic [7:0]    own_tag_base,
  input  logic [7:0]    own_tag_limit,

  // local commands
  input  logic          ring_cmd_valid,
  output logic          ring_cmd_ready,
  output logic          cmd_accept,
  output logic          cmd_load,
  input  logic          local_busy,
  input  logic          issue_full,
  input  logic [3:0]    alloc_count,
  input  logic [7:0]    issue_gap,
  input  logic [2:0]    issue_burst,

  // snoops
  input  logic          snoop_valid,
  input  logic [47:0]   snoop_head,
  output logic          snoop_taken,
  output logic          snoop_taken_copy,
  output logic          ring_snp_valid,
  input  logic          ring_snp_ready,
  output logic [7:0]    ring_snp_tag,
  output logic          ring_snp_gen,
  output logic [2:0]    ring_snp_op,
  output logic [35:0]   ring_snp_addr,

  // local responses
  input  logic          ring_lresp_valid,
  output logic          ring_lresp_ready,
  input  logic [7:0]    ring_lresp_tag,
  input  logic          ring_lresp_gen,
  input  logic [2:0]    ring_lresp_resp,
  output logic          lresp_valid,
  output logic [7:0]    lresp_valid_copy,
  output logic [7:0]    lresp_tag,
  output logic [63:0]   lresp_tag_copy,
  output logic          lresp_gen,
  output logic [7:0]    lresp_gen_copy,
  output logic [2:0]    lresp_resp,
  output logic          lresp_own,

  // combined responses, own at push 0
  input  logic [8:0]    cresp_push,
  input  logic [98:0]   cresp_data,
  output logic          cresp_overflow,
  output logic          ring_cresp_valid,
  input  logic          ring_cresp_ready,
  output logic [7:0]    ring_cresp_tag,
  output logic [2:0]    ring_cresp_resp,

  // line beats to the local requester
  input  logic          rdata_push,
  input  logic [138:0]  rdata_data,
  output logic [2:0]    rdata_count,
  output logic [2:0]    rdata_next_count,
  output logic          ring_rdata_valid,
  input  logic          ring_rdata_ready,
  output logic [7:0]    ring_rdata_tag,
  output logic [2:0]    ring_rdata_beat,
  output logic [127:0]  ring_rdata_data,

  // line beats from the local socket
  input  logic          ring_wdata_valid,
  output logic          ring_wdata_ready,
  input  logic [7:0]    ring_wdata_tag,
  input  logic [2:0]    ring_wdata_beat,
  input  logic [127:0]  ring_wdata_data,
  output logic          wdata_valid,
  output logic [138:0]  wdata_data,
  input  logic          wdata_pop
);

  logic cmd_ready;
  logic wdata_ready;

  // Greater or equal from two-bit groups, highest group first
  function automatic logic group_at_least(input logic [3:0] greater, input logic [3:0] equal);
    return greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1] | (equal[1] & (greater[0] | equal[0]))))));
  endfunction

  // --- Issue limiter --------------------------------------------------------

  logic [2:0] tokens_q;
  logic [2:0] tokens_held;
  logic [2:0] tokens_idle;
  logic [2:0] tokens_spent;
  logic [7:0] gap_q;
  logic       refill;

  assign refill = gap_q + 8'd1 >= issue_gap;

  // Tokens above a lowered ISSUE_BURST are dropped in the first cycle that
  // sees the new burst, so the bucket never holds more than it. Both
  // outcomes are formed from registers, and the accept, which carries the
  // ring-stop's valid, selects last.
  assign tokens_held  = tokens_q > issue_burst ? issue_burst : tokens_q;
  assign tokens_idle  = refill && tokens_held < issue_burst ? tokens_held + 3'd1 : tokens_held;
  assign tokens_spent = refill ? tokens_held : tokens_held - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tokens_q <= 3'd1;
      gap_q    <= 8'd0;
    end else begin
      gap_q    <= refill ? 8'd0 : gap_q + 8'd1;
      tokens_q <= cmd_accept ? tokens_spent : tokens_idle;
    end
  end

  // --- Local commands -------------------------------------------------------

  // The command register in top_crl loads the offer whenever ready is
  // high, so the ring-stop's valid reaches only the accept.
  assign cmd_ready      = !rst_io && tokens_q != 3'd0 && !local_busy && !issue_full && alloc_count < 4'd8;
  assign cmd_accept     = ring_cmd_valid && cmd_ready;
  assign cmd_load       = cmd_ready;
  assign ring_cmd_ready = cmd_ready;

  // --- Ring-stop transfers --------------------------------------------------

  // The ready input of each of the three channels that the unit drives
  // reaches a register that records a transfer. The entry that left is
  // freed in the next cycle, and the pins show the entry behind it
  // meanwhile. The registers are kept, as are the copies of the snoop and
  // combined-response transfers, so that synthesis does not merge a
  // register into its copy.
  logic snoop_taken_q;
  logic cresp_taken_q;
  logic rdata_taken_q;

  (* keep *) always_ff @(posedge clk) begin
    snoop_taken_q <= ring_snp_valid && ring_snp_ready;
    cresp_taken_q <= ring_cresp_valid && ring_cresp_ready;
    rdata_taken_q <= ring_rdata_valid && ring_rdata_ready;
  end

  // The snoop valid takes the transfer from a copy of its own, because
  // snoop_taken_q selects all 48 bits of the offer (run T39:
  // u_ring/snoop_taken at -48.1 ps to ring_snp_valid). It is kept, because
  // synthesis would merge equal registers.
  (* keep *) always_ff @(posedge clk)
    snoop_taken_copy <= ring_snp_valid && ring_snp_ready;

  // --- Snoops ---------------------------------------------------------------

  // The PCT gives the snoop fields zero while its offer is not valid.
  assign snoop_taken    = snoop_taken_q;
  assign ring_snp_valid = snoop_valid && !rst_io;
  assign ring_snp_tag   = snoop_head[7:0];
  assign ring_snp_gen   = snoop_head[8];
  assign ring_snp_op    = snoop_head[11:9];
  assign ring_snp_addr  = snoop_head[47:12];

  // --- Local responses ------------------------------------------------------

  // The own-range compare follows the tag register (run T33: ring_lresp_tag
  // at -274.2 ps into the compare). It is formed from two-bit groups, and
  // the group results are kept, because the mapper otherwise builds a
  // ripple compare (180 ps at SS) ahead of the matches that use it.
  (* keep *) logic [3:0] base_greater;
  (* keep *) logic [3:0] base_equal;
  (* keep *) logic [3:0] limit_greater;
  (* keep *) logic [3:0] limit_equal;

  assign ring_lresp_ready = !rst_io;

  always_ff @(posedge clk)
    lresp_resp <= ring_lresp_resp;

  // Valid, tag and generation copies
  // The valid, tag and generation are compared in every entry of the
  // scheduler's local-response queues and of top_crl's issue-order queue.
  // Each of the scheduler's eight queues takes its own copy of all three,
  // and the registers themselves are left to top_crl, the own-range compare
  // and the late count (run T38: u_ring/lresp_gen at -89.1 ps, run T39:
  // u_ring/lresp_tag at -103.0 ps, both through BUFx16 chains into
  // u_sched/late_count). The copies and the registers are kept, because
  // synthesis would merge equal registers.
  (* keep *) always_ff @(posedge clk) begin
    lresp_valid <= ring_lresp_valid && !rst_io;
    lresp_tag   <= ring_lresp_tag;
    lresp_gen   <= ring_lresp_gen;
  end

  for (genvar i = 0; i < 8; i++) begin : g_lresp_copy
    (* keep *) always_ff @(posedge clk) begin
      lresp_valid_copy[i]      <= ring_lresp_valid && !rst_io;
      lresp_tag_copy[8*i +: 8] <= ring_lresp_tag;
      lresp_gen_copy[i]        <= ring_lresp_gen;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      base_greater[i]  = (lresp_tag[2*i+1] && !own_tag_base[2*i+1])
                         || (lresp_tag[2*i+1] == own_tag_base[2*i+1] && lresp_tag[2*i] && !own_tag_base[2*i]);
      base_equal[i]    = lresp_tag[2*i +: 2] == own_tag_base[2*i +: 2];
      limit_greater[i] = (own_tag_limit[2*i+1] && !lresp_tag[2*i+1])
                         || (own_tag_limit[2*i+1] == lresp_tag[2*i+1] && own_tag_limit[2*i] && !lresp_tag[2*i]);
      limit_equal[i]   = own_tag_limit[2*i +: 2] == lresp_tag[2*i +: 2];
    end
  end

  assign lresp_own = group_at_least(base_greater, base_equal) && group_at_least(limit_greater, limit_equal);

  // --- Combined responses ---------------------------------------------------

  // The queue pops into a two-entry output stage on its own count, so that
  // the slot logic of the nine writes is kept apart from the ring-stop.
  logic        cresp_head_valid;
  logic [10:0] cresp_head;
  logic        cresp_move;
  logic        cresp_pop;
  logic [3:0]  cresp_next_count;
  logic [1:0]  cresp_out_next;
  logic [10:0] cresp_out;
  logic [10:0] cresp_behind;
  (* keep *) logic [10:0] cresp_kept;
  (* keep *) logic [10:0] cresp_taken;
  logic [10:0] cresp_offer;
  logic [1:0]  cresp_out_count;
  logic        cresp_out_lost;

  top_queue #(.WIDTH(11), .DEPTH(8), .PUSHES(9), .SHIFT(1'b1), .COPIES(1'b1)) u_cresp_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (cresp_push),
    .push_data  (cresp_data),
    .pop        (cresp_pop),
    .head_valid (cresp_head_valid),
    .head_data  (cresp_head),
    // verilator lint_off PINCONNECTEMPTY
    .next_entry (),
    .count      (),
    // verilator lint_on PINCONNECTEMPTY
    .overflow   (cresp_overflow),
    // verilator lint_off PINCONNECTEMPTY
    .next_kept  (),
    .next_head  (),
    // verilator lint_on PINCONNECTEMPTY
    .next_count (cresp_next_count)
  );

  // The stage frees the entry taken in the cycle before, so a move into a
  // full stage waits only for a stall.
  assign cresp_move = cresp_head_valid && (cresp_out_count != 2'd2 || cresp_taken_q);

  // The queue takes the same move from registers of its own, loaded as the
  // head's valid, the stage's count and the transfer are, because the move
  // reached the queue's clock gates from the stage by the ring-stop (run
  // T39: u_ring/u_cresp_queue/head_valid at -142.6 ps into the gates).
  // They are kept, because synthesis would merge equal registers.
  logic pop_valid_q;
  logic pop_full_q;
  logic pop_taken_q;

  (* keep *) always_ff @(posedge clk) begin
    pop_valid_q <= cresp_next_count != 4'd0;
    pop_full_q  <= cresp_out_next == 2'd2;
    pop_taken_q <= ring_cresp_valid && ring_cresp_ready;
  end

  assign cresp_pop = pop_valid_q && (!pop_full_q || pop_taken_q);

  top_queue #(.WIDTH(11), .DEPTH(2), .PUSHES(1), .COPIES(1'b1), .ENTRY_OUT(1'b1)) u_cresp_out (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (cresp_move),
    .push_data  (cresp_head),
    .pop        (cresp_taken_q),
    // verilator lint_off PINCONNECTEMPTY
    .head_valid (),
    // verilator lint_on PINCONNECTEMPTY
    .head_data  (cresp_out),
    .next_entry (cresp_behind),
    .count      (cresp_out_count),
    .overflow   (cresp_out_lost),
    // verilator lint_off PINCONNECTEMPTY
    .next_kept  (),
    .next_head  (),
    // verilator lint_on PINCONNECTEMPTY
    .next_count (cresp_out_next)
  );

  // The registered transfer picks between the two offers last, which are
  // kept for that.
  assign cresp_kept       = cresp_out_count != 2'd0 ? cresp_out : 11'd0;
  assign cresp_taken      = cresp_out_count == 2'd2 ? cresp_behind : 11'd0;
  assign cresp_offer      = cresp_taken_q ? cresp_taken : cresp_kept;
  assign ring_cresp_valid = !rst_io && (cresp_taken_q ? cresp_out_count == 2'd2 : cresp_out_count != 2'd0);
  assign ring_cresp_tag   = cresp_offer[7:0];
  assign ring_cresp_resp  = cresp_offer[10:8];

  // --- Read data ------------------------------------------------------------

  // The line buffer counts four places and fills only room that it has
  // counted. The entry of a beat taken in the cycle before is still held,
  // so the queue has a fifth entry, and the counts given to the line
  // buffer leave it out.
  logic         rdata_head_valid;
  logic [138:0] rdata_head;
  logic [138:0] rdata_behind;
  (* keep *) logic [138:0] rdata_kept;
  (* keep *) logic [138:0] rdata_taken;
  logic [138:0] rdata_offer;
  logic [3:0]   rdata_held;
  logic [3:0]   rdata_next_held;
  logic         rdata_two_q;
  logic         rdata_lost;

  top_queue #(.WIDTH(139), .DEPTH(5), .PUSHES(1), .SHIFT(1'b1), .COPIES(1'b1), .ENTRY_OUT(1'b1)) u_rdata_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (rdata_push),
    .push_data  (rdata_data),
    .pop        (rdata_taken_q),
    .head_valid (rdata_head_valid),
    .head_data  (rdata_head),
    .next_entry (rdata_behind),
    .count      (rdata_held),
    .overflow   (rdata_lost),
    // verilator lint_off PINCONNECTEMPTY
    .next_kept  (),
    .next_head  (),
    // verilator lint_on PINCONNECTEMPTY
    .next_count (rdata_next_held)
  );

  assign rdata_count      = rdata_held == 4'd0 ? 3'd0 : 3'(rdata_held - 4'd1);
  assign rdata_next_count = rdata_next_held == 4'd0 ? 3'd0 : 3'(rdata_next_held - 4'd1);

  // The registered transfer picks between the two offers last, which are
  // kept for that. Whether a second beat is held is kept in a register of
  // its own.
  (* keep *) always_ff @(posedge clk) rdata_two_q <= rdata_next_held > 4'd1;

  assign rdata_kept       = {rdata_head[138:11], rdata_head_valid ? rdata_head[10:0] : 11'd0};
  assign rdata_taken      = {rdata_behind[138:11], rdata_two_q ? rdata_behind[10:0] : 11'd0};

  // The offer's 139 bits each take their select from a copy of
  // rdata_taken_q, one for every 16 bits, so that no single register
  // drives the whole select (run T43: u_ring/rdata_taken_q to
  // ring_rdata_beat at -82.9 ps after the tree step, through seven chained
  // buffers). The copies are kept, because synthesis would merge equal
  // registers, and an assertion holds each equal to rdata_taken_q.
  (* keep *) logic [8:0] rdata_taken_copy;

  for (genvar i = 0; i < 9; i++) begin : g_rdata_copy
    (* keep *) always_ff @(posedge clk)
      rdata_taken_copy[i] <= ring_rdata_valid && ring_rdata_ready;
  end

  always_comb begin
    for (int b = 0; b < 139; b++)
      rdata_offer[b] = rdata_taken_copy[b / 16] ? rdata_taken[b] : rdata_kept[b];
  end

  assign ring_rdata_valid = !rst_io && (rdata_taken_q ? rdata_two_q : rdata_head_valid);
  assign ring_rdata_tag   = rdata_offer[7:0];
  assign ring_rdata_beat  = rdata_offer[10:8];
  assign ring_rdata_data  = rdata_offer[138:11];

  // --- Write data -----------------------------------------------------------

  // An accepted beat is registered before it enters the queue (run T33:
  // ring_wdata_valid at -288.1 ps into the queue's write enables). The
  // register holds its beat while the queue is full, and ready counts it
  // with the queue.
  logic         wdata_in_valid_q;
  logic [138:0] wdata_in_q;
  logic [1:0]   wdata_count;
  logic [1:0]   wdata_next_count;
  logic         wdata_held;
  logic         wdata_in_valid_next;

  always_ff @(posedge clk) begin
    if (rst)
      wdata_in_valid_q <= 1'b0;
    else
      wdata_in_valid_q <= wdata_in_valid_next;
    if (wdata_ready)
      wdata_in_q <= {ring_wdata_data, ring_wdata_beat, ring_wdata_tag};
  end

  top_queue #(.WIDTH(139), .DEPTH(2), .PUSHES(1), .COPIES(1'b1)) u_wdata_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (wdata_in_valid_q),
    .push_data  (wdata_in_q),
    .pop        (wdata_pop),
    .head_valid (wdata_valid),
    .head_data  (wdata_data),
    .count      (wdata_count),
    .overflow   (wdata_held),
    // verilator lint_off PINCONNECTEMPTY
    .next_entry (),
    .next_kept  (),
    .next_head  (),
    // verilator lint_on PINCONNECTEMPTY
    .next_count (wdata_next_count)
  );

  assign wdata_ready      = !rst_io && !(wdata_count == 2'd2 && wdata_in_valid_q);

  // The port's ready is a register of its own, loaded with the value that
  // wdata_ready takes in the next cycle: rst_io_next is what rst_io loads,
  // and the queue's next count and the input register's next valid are
  // this cycle's. Run T42 read -120.3 ps from rst_ring_io through
  // wdata_ready, which also enables the 139 bits of wdata_in_q, to the
  // output. The check below holds the two equal.
  logic ring_wdata_ready_q;

  assign wdata_in_valid_next = !rst && (wdata_held || (ring_wdata_valid && wdata_ready));

  always_ff @(posedge clk)
    ring_wdata_ready_q <= !rst_io_next && !(wdata_next_count == 2'd2 && wdata_in_valid_next);

  assign ring_wdata_ready = ring_wdata_ready_q;

  // --- Checks ---------------------------------------------------------------

  logic [2:0] burst_seen_q;

  always_ff @(posedge clk)
    burst_seen_q <= issue_burst;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (tokens_q <= burst_seen_q);
      assert (!cmd_accept || tokens_held != 3'd0);
      assert (!rdata_lost);
      assert (rdata_two_q == (rdata_held > 4'd1));
      assert (!cresp_out_lost);
      assert (!(wdata_held && wdata_ready));
      assert (ring_wdata_ready_q == wdata_ready);
      assert (cresp_pop == cresp_move);
      assert (snoop_taken_copy == snoop_taken_q);
      assert (rdata_taken_copy == {9{rdata_taken_q}});
      assert (lresp_valid_copy == {8{lresp_valid}});
      assert (lresp_tag_copy == {8{lresp_tag}});
      assert (lresp_gen_copy == {8{lresp_gen}});
    end
  end

endmodule
