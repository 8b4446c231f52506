// ----------------------------------------------------------------------------
// sfl_tb_ring.sv                              Ring-stop and local snoopers
// ----------------------------------------------------------------------------
module sfl_tb_ring
  import sfl_tb_pkg::*;
(
  input  logic         fclk,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [7:0]   cmd_tag,
  output logic [2:0]   cmd_op,
  output logic [35:0]  cmd_addr,

  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [7:0]   snp_tag,
  input  logic         snp_gen,
  input  logic [2:0]   snp_op,
  input  logic [35:0]  snp_addr,

  output logic         lresp_valid,
  input  logic         lresp_ready,
  output logic [7:0]   lresp_tag,
  output logic         lresp_gen,
  output logic [2:0]   lresp_resp,

  input  logic         cresp_valid,
  output logic         cresp_ready,
  input  logic [7:0]   cresp_tag,
  input  logic [2:0]   cresp_resp,

  input  logic         rdata_valid,
  output logic         rdata_ready,
  input  logic [7:0]   rdata_tag,
  input  logic [2:0]   rdata_beat,
  input  logic [127:0] rdata_data,

  output logic         wdata_valid,
  input  logic         wdata_ready,
  output logic [7:0]   wdata_tag,
  output logic [2:0]   wdata_beat,
  output logic [127:0] wdata_data
);

  typedef struct {
    logic [7:0] tag;
    logic       gen;
    logic [2:0] resp;
    int         release_cycle;
  } lresp_t;

  typedef struct {
    logic [7:0]  tag;
    logic [15:0] line_id;
    logic [2:0]  order;
    int          release_cycle;
  } line_t;

  // ==========================================================================
  // State
  // ==========================================================================

  bit          active;
  bit          clear_generations;
  int          stall_pct;
  bit          snoop_hold;

  int          issue_gap;
  int          issue_burst;
  int          issue_cycles [$];
  bit          issue_failed;
  int          own_next;
  logic        own_gen [256];
  bit          gen_unsure [256];

  lresp_t      lresp_list [$];
  bit          lresp_busy;
  lresp_t      lresp_now;

  line_t       wdata_queue [$];
  bit          wdata_busy;
  line_t       wdata_now;
  int          wdata_next_beat;

  int          snp_expect   [256][$];
  int          cresp_expect [256][$];
  int          rdata_expect [256][$];
  int          rdata_id     [256];
  logic [7:0]  rdata_beats  [256];

  bit          cmd_fire;
  bit          lresp_fire;
  bit          wdata_fire;

  bit          wdata_check;
  int          wdata_offered;
  int          wdata_refused;
  int          wdata_check_start;
  string       wdata_refusals;

  int          snoop_latency;
  int          snoop_due [$];
  int          snoop_due_last;
  int          snoop_owed [$];
  int          snoop_taken;
  int          snoop_early;
  int          snoop_bubbles;
  bit          snoop_order;
  int          snoop_last;

  // ==========================================================================
  // Expected outcomes
  // ==========================================================================

  task automatic load_expected();
    int count;
    count = int'(exp_snp_mem[0]);
    for (int i = 1; i <= count; i++) begin
      snp_expect[exp_snp_mem[i][7:0]].push_back(i);
      if (exp_snp_mem[i][55])
        gen_unsure[exp_snp_mem[i][7:0]] = 1'b1;
    end
    count = int'(exp_cresp_mem[0]);
    for (int i = 1; i <= count; i++)
      cresp_expect[exp_cresp_mem[i][7:0]].push_back(i);
    count = int'(exp_rdata_mem[0]);
    for (int i = 1; i <= count; i++)
      rdata_expect[exp_rdata_mem[i][7:0]].push_back(i);
  endtask

  function automatic int pending();
    int total;
    skip_dropped();
    total = lresp_list.size() + int'(lresp_busy) + wdata_queue.size() + int'(wdata_busy);
    total += int'(own_ring_next <= own_issued);
    total += int'(own_next <= own_count && int'(own_mem[own_next][7:0]) <= phase);
    for (int t = 0; t < 256; t++) begin
      foreach (snp_expect[t][i]) begin
        if (!owed(int'(exp_snp_mem[snp_expect[t][i]][54:47])))
          break;
        total += int'(!exp_snp_mem[snp_expect[t][i]][55]);
      end
      foreach (cresp_expect[t][i]) begin
        if (!owed(int'(exp_cresp_mem[cresp_expect[t][i]][23:16])))
          break;
        total++;
      end
      foreach (rdata_expect[t][i])
        total += owed(int'(exp_rdata_mem[rdata_expect[t][i]][31:24]));
      total += int'(rdata_id[t] >= 0);
    end
    return total;
  endfunction

  function automatic void report_owed();
    string snoops;
    string cresps;
    snoops = "";
    cresps = "";
    for (int t = 0; t < 256; t++) begin
      foreach (snp_expect[t][i])
        if (owed(int'(exp_snp_mem[snp_expect[t][i]][54:47])) && !exp_snp_mem[snp_expect[t][i]][55])
          snoops = {snoops, $sformatf(" %02x", t)};
      foreach (cresp_expect[t][i])
        if (owed(int'(exp_cresp_mem[cresp_expect[t][i]][23:16])))
          cresps = {cresps, $sformatf(" %02x", t)};
    end
    if (snoops != "")
      $display("ring: snoops still owed, tags%s", snoops);
    if (cresps != "")
      $display("ring: combined responses still owed, tags%s", cresps);
  endfunction

  // Own combined responses that have reached the ring-stop but not yet
  // every port that they are owed to.
  function automatic int cresps_missing();
    int total;
    total = 0;
    for (int n = own_sent_checked + 1; n < own_ring_next; n++)
      if (cresp_checked(n))
        total += $countones(cresp_ports(n) & ~own_cresp_mask[n]);
    return total;
  endfunction

  function automatic void forget();
    lresp_list.delete();
    lresp_busy = 1'b0;
    wdata_queue.delete();
    wdata_busy = 1'b0;
    for (int t = 0; t < 256; t++) begin
      snp_expect[t]   = snp_expect[t].find(i) with (!owed(int'(exp_snp_mem[i][54:47])));
      cresp_expect[t] = cresp_expect[t].find(i) with (!owed(int'(exp_cresp_mem[i][23:16])));
      rdata_expect[t] = rdata_expect[t].find(i) with (!owed(int'(exp_rdata_mem[i][31:24])));
      rdata_id[t]     = -1;
    end
    own_ring_next = own_issued + 1;
  endfunction

  // The unit's generation bits are not visible here, so they are
  // mirrored: cleared by reset and toggled at every own allocation and at
  // every snoop, which stands for a remote allocation. The
  // mirror is cleared after the transfers of every edge while the fabric
  // reset pin is low, because a command accepted before the reset reaches
  // the unit's logic toggled the bit there before the reset cleared it.
  function automatic void forget_generations();
    for (int t = 0; t < 256; t++)
      own_gen[t] = 1'b0;
  endfunction

  function automatic void push_lresp(logic [7:0] tag, logic gen, logic [2:0] resp, int due);
    lresp_t entry;
    entry.tag           = tag;
    entry.gen           = gen;
    entry.resp          = resp;
    entry.release_cycle = due;
    lresp_list.push_back(entry);
  endfunction

  function automatic void push_line(logic [7:0] tag, logic [15:0] line_id, logic [2:0] order, int due);
    line_t entry;
    entry.tag           = tag;
    entry.line_id       = line_id;
    entry.order         = order;
    entry.release_cycle = due;
    wdata_queue.push_back(entry);
  endfunction

  // ==========================================================================
  // Transfers that took place at the last rising edge
  // ==========================================================================

  function automatic void command_taken();
    logic [191:0] own;
    int           n;
    n   = own_next;
    own = own_mem[n];
    own_next++;
    own_index[own[31:24]] = n;
    own_issued            = n;
    own_loose[n]          = tolerate;
    own_gen[own[31:24]]   = ~own_gen[own[31:24]];
    used["own"]++;
    if (own[87:86] != LRESP_NONE)
      push_lresp(own[31:24], own_gen[own[31:24]] ^ (own[87:86] == LRESP_WRONG_GEN), own[73:71],
                 cycle + int'(own[85:74]));
    if (window)
      window_cmds++;
    check_issue_rate();
  endfunction

  // Once ISSUE has been written, no n cycles may hold more than
  // ISSUE_BURST + ceil(n / ISSUE_GAP) accepted local commands.
  function automatic void arm_issue_check(int gap, int burst);
    if (issue_gap > 0)
      $display("ring: local commands with ISSUE_GAP %0d and ISSUE_BURST %0d accepted at relative cycles %s",
               issue_gap, issue_burst, issue_pattern());
    issue_gap    = gap;
    issue_burst  = burst;
    issue_failed = 1'b0;
    issue_cycles.delete();
  endfunction

  function automatic void check_issue_rate();
    int span;
    int count;
    int allowed;
    if (issue_gap == 0)
      return;
    issue_cycles.push_back(cycle);
    foreach (issue_cycles[i]) begin
      span    = cycle - issue_cycles[i] + 1;
      count   = issue_cycles.size() - i;
      allowed = issue_burst + (span + issue_gap - 1) / issue_gap;
      if (count > allowed && !issue_failed) begin
        issue_failed = 1'b1;
        fail($sformatf("ring: %0d local commands accepted in %0d cycles with ISSUE_GAP %0d and ISSUE_BURST %0d, at most %0d allowed (accepted at relative cycles %s)",
                       count, span, issue_gap, issue_burst, allowed, issue_pattern()));
      end
    end
  endfunction

  function automatic string issue_pattern();
    string text;
    text = "";
    foreach (issue_cycles[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", issue_cycles[i] - issue_cycles[0])};
    return text;
  endfunction

  function automatic void snoop_seen();
    logic [127:0] item;
    int           index;
    int           m;

    // A snoop that a queue overflow may drop still allocates its tag, so
    // the generation of such a tag is not checked.
    if (snp_gen == own_gen[snp_tag] && !gen_unsure[snp_tag] && !tolerate)
      fail($sformatf("ring: snoop tag %02x carries generation %0b, the same as the last allocation", snp_tag,
                     snp_gen));
    own_gen[snp_tag] = snp_gen;

    if (snp_expect[snp_tag].size() == 0) begin
      if (!tolerate)
        fail($sformatf("ring: unexpected snoop tag %02x", snp_tag));
      return;
    end
    index = snp_expect[snp_tag].pop_front();
    used["exp_snp"]++;
    if (snoop_order && index < snoop_last)
      fail($sformatf("ring: snoop tag %02x (snoop %0d of the run) offered after snoop %0d, out of allocation order",
                     snp_tag, index, snoop_last));
    if (index > snoop_last)
      snoop_last = index;
    if (snp_op != exp_snp_mem[index][10:8] || snp_addr != exp_snp_mem[index][46:11])
      fail($sformatf("ring: snoop tag %02x op %0d addr %09x, expected op %0d addr %09x", snp_tag, snp_op, snp_addr,
                     exp_snp_mem[index][10:8], exp_snp_mem[index][46:11]));
    m = remote_index[snp_tag];
    if (m < 1)
      return;
    item = remote_mem[m];
    if (cycle - remote_drive_cycle[m] > snoop_wait_max)
      snoop_wait_max = cycle - remote_drive_cycle[m];
    if (item[114:113] != LRESP_NONE)
      push_lresp(snp_tag, snp_gen ^ (item[114:113] == LRESP_WRONG_GEN), item[100:98], cycle + int'(item[112:101]));
    if (item[97:82] != 16'd0)
      push_line(snp_tag, item[97:82], item[126:124], cycle + int'(item[112:101]) + 2);
  endfunction

  // Commands that the unit must drop (tag out of range) get no response,
  // and commands of an earlier phase that a reset left unissued get none.
  function automatic void skip_dropped();
    while (own_ring_next <= own_issued && (exp_own_mem[own_ring_next][28] || own_skipped[own_ring_next])) begin
      if (!own_skipped[own_ring_next])
        used["exp_own"]++;
      own_ring_next++;
    end
  endfunction

  // Remote commands that a queue overflow may lose are expected with a
  // mark. Exactly the stated number of them must be missing.
  function automatic void snoops_dropped(int wanted);
    int missing;
    missing = 0;
    for (int t = 0; t < 256; t++) begin
      foreach (snp_expect[t][i])
        if (exp_snp_mem[snp_expect[t][i]][55] && owed(int'(exp_snp_mem[snp_expect[t][i]][54:47])))
          missing++;
      snp_expect[t] = snp_expect[t].find(i) with (!exp_snp_mem[i][55] || !owed(int'(exp_snp_mem[i][54:47])));
    end
    if (missing != wanted)
      fail($sformatf("ring: %0d snoops lost to a queue overflow, expected %0d", missing, wanted));
  endfunction

  function automatic void cresp_seen();
    int index;
    int n;
    if (is_own(cresp_tag)) begin
      skip_dropped();
      n = own_ring_next;
      if (n > own_issued || own_index[cresp_tag] != n) begin
        if (!tolerate)
          fail($sformatf("ring: own combined response tag %02x out of issue order (next is %0d)", cresp_tag, n));
        if (own_index[cresp_tag] >= n)
          own_ring_next = own_index[cresp_tag] + 1;
        return;
      end
      own_ring_next++;
      used["exp_own"]++;
      if (tolerate)
        own_loose[n] = 1'b1;
      if (cresp_resp != exp_own_mem[n][10:8] && !(tolerate && cresp_resp == RESP_RETRY))
        fail($sformatf("ring: own combined response %0d tag %02x resp %0d, expected %0d", n, cresp_tag, cresp_resp,
                       exp_own_mem[n][10:8]));
      return;
    end
    if (cresp_expect[cresp_tag].size() == 0) begin
      if (!tolerate)
        fail($sformatf("ring: unexpected combined response tag %02x", cresp_tag));
      return;
    end
    index = cresp_expect[cresp_tag].pop_front();
    used["exp_cresp"]++;
    if (cresp_resp != exp_cresp_mem[index][10:8] && !tolerate)
      fail($sformatf("ring: combined response tag %02x resp %0d, expected %0d", cresp_tag, cresp_resp,
                     exp_cresp_mem[index][10:8]));
  endfunction

  function automatic void rdata_seen();
    int index;
    if (window)
      window_lb_beats++;
    if (rdata_id[rdata_tag] < 0) begin
      if (rdata_expect[rdata_tag].size() == 0) begin
        if (!tolerate)
          fail($sformatf("ring: unexpected line beat tag %02x", rdata_tag));
        return;
      end
      index                  = rdata_expect[rdata_tag].pop_front();
      used["exp_rdata"]++;
      rdata_id[rdata_tag]    = int'(exp_rdata_mem[index][23:8]);
      rdata_beats[rdata_tag] = 8'h00;
    end
    if (rdata_beats[rdata_tag][rdata_beat])
      fail($sformatf("ring: beat %0d of tag %02x delivered twice", rdata_beat, rdata_tag));
    if (rdata_data != beat_data(16'(rdata_id[rdata_tag]), rdata_beat))
      fail($sformatf("ring: beat %0d of tag %02x (line %0d) carries wrong data", rdata_beat, rdata_tag,
                     rdata_id[rdata_tag]));
    rdata_beats[rdata_tag][rdata_beat] = 1'b1;
    if (rdata_beats[rdata_tag] == 8'hFF)
      rdata_id[rdata_tag] = -1;
  endfunction

  // ==========================================================================
  // Channel drive for the next rising edge
  // ==========================================================================

  function automatic void drive_command();
    logic [191:0] own;
    cmd_valid = 1'b0;
    while (own_next <= own_count && int'(own_mem[own_next][7:0]) < phase) begin
      own_skipped[own_next] = 1'b1;
      own_next++;
    end
    if (own_next > own_count)
      return;
    own = own_mem[own_next];
    if (int'(own[7:0]) != phase || cycle < release_time(own[7:0], own[23:8]))
      return;
    cmd_valid = 1'b1;
    cmd_tag   = own[31:24];
    cmd_op    = own[34:32];
    cmd_addr  = own[70:35];
  endfunction

  function automatic void drive_lresp();
    int best;
    if (!lresp_busy) begin
      best = -1;
      foreach (lresp_list[i])
        if (lresp_list[i].release_cycle <= cycle && (best < 0 || lresp_list[i].release_cycle < lresp_list[best].release_cycle))
          best = i;
      if (best >= 0) begin
        lresp_now  = lresp_list[best];
        lresp_list.delete(best);
        lresp_busy = 1'b1;
      end
    end
    lresp_valid = lresp_busy;
    lresp_tag   = lresp_now.tag;
    lresp_gen   = lresp_now.gen;
    lresp_resp  = lresp_now.resp;
  endfunction

  function automatic void drive_wdata();
    if (!wdata_busy && wdata_queue.size() > 0 && wdata_queue[0].release_cycle <= cycle) begin
      wdata_now       = wdata_queue.pop_front();
      wdata_busy      = 1'b1;
      wdata_next_beat = 0;
    end
    wdata_valid = wdata_busy;
    wdata_tag   = wdata_now.tag;
    wdata_beat  = beat_order(wdata_now.order, wdata_next_beat % 8);
    wdata_data  = beat_data(wdata_now.line_id, beat_order(wdata_now.order, wdata_next_beat % 8));
  endfunction

  // ==========================================================================
  // Ring-stop writer rate
  // ==========================================================================

  // While armed, every ring_wdata beat must be taken in the cycle it is
  // offered. Only loads in which no line arrives on a port arm it, so no
  // owner's receive write can take a bank from the writer.
  function automatic void arm_wdata_check(bit on);
    if (on) begin
      wdata_check       = 1'b1;
      wdata_offered     = 0;
      wdata_refused     = 0;
      wdata_check_start = cycle;
      wdata_refusals    = "";
      return;
    end
    if (!wdata_check)
      return;
    wdata_check = 1'b0;
    $display("ring_wdata: %0d beats offered, %0d refused, %0.4f beats per offered cycle", wdata_offered,
             wdata_refused, wdata_offered == 0 ? 0.0 : real'(wdata_offered - wdata_refused) / real'(wdata_offered));
    if (wdata_offered == 0)
      fail("ring_wdata: no beat offered while the writer rate was checked");
    if (wdata_refused > 0)
      fail($sformatf("ring_wdata: ready low in %0d of %0d cycles with a beat offered and no port line moving, expected one beat a cycle (first at relative cycles %s)",
                     wdata_refused, wdata_offered, wdata_refusals));
  endfunction

  function automatic void wdata_check_step();
    if (!wdata_check || !wdata_valid)
      return;
    wdata_offered++;
    if (wdata_ready)
      return;
    if (wdata_refused < 12)
      wdata_refusals = {wdata_refusals, wdata_refused == 0 ? "" : " ", $sformatf("%0d", cycle - wdata_check_start)};
    wdata_refused++;
  endfunction

  // ==========================================================================
  // Snoop drain
  // ==========================================================================

  // Each remote command sent while armed owes a snoop from latency cycles
  // after its drive, and the allocation takes one command a cycle, so a
  // snoop is owed no earlier than one cycle after the one before it. While
  // a snoop is owed, ring_snp_valid must be high in every cycle in which
  // ring_snp_ready is high. Phases that arm it send no local commands,
  // which would take allocation cycles, and drop no snoop. With order set,
  // the snoops must also leave in the order of the expected list, which
  // holds them in allocation order when no two commands arrive together.
  function automatic void arm_snoop_check(int latency, bit order);
    if (latency > 0) begin
      snoop_check    = 1'b1;
      snoop_order    = order;
      snoop_last     = 0;
      snoop_latency  = latency;
      snoop_arrivals.delete();
      snoop_due.delete();
      snoop_due_last = -1;
      snoop_owed.delete();
      snoop_taken    = 0;
      snoop_early    = 0;
      snoop_bubbles  = 0;
      return;
    end
    snoop_order = 1'b0;
    if (!snoop_check)
      return;
    snoop_check = 1'b0;
    $display("ring_snp: %0d snoops taken, %0d of them before the modelled latency, %0d idle cycles with a snoop owed",
             snoop_taken, snoop_early, snoop_bubbles);
    if (snoop_taken == 0)
      fail("ring_snp: no snoop taken while the drain was checked");
    if (snoop_owed.size() > 0 || snoop_due.size() > 0)
      fail($sformatf("ring_snp: %0d snoops still owed at the end of the check", snoop_owed.size() + snoop_due.size()));
  endfunction

  function automatic void snoop_check_step();
    int due;
    if (!snoop_check)
      return;
    while (snoop_arrivals.size() > 0) begin
      due = snoop_arrivals.pop_front() + snoop_latency;
      if (due <= snoop_due_last)
        due = snoop_due_last + 1;
      snoop_due_last = due;
      snoop_due.push_back(due);
    end
    while (snoop_due.size() > 0 && snoop_due[0] <= cycle)
      snoop_owed.push_back(snoop_due.pop_front());
    if (snoop_owed.size() > 0 && snp_ready && !snp_valid) begin
      snoop_bubbles++;
      fail($sformatf("ring_snp: no snoop offered with ring_snp_ready high and %0d owed, the oldest for %0d cycles",
                     snoop_owed.size(), cycle - snoop_owed[0]));
    end
    if (snp_valid && snp_ready) begin
      snoop_taken++;
      if (snoop_owed.size() > 0) begin
        void'(snoop_owed.pop_front());
      end else if (snoop_due.size() > 0) begin
        void'(snoop_due.pop_front());
        snoop_early++;
      end
    end
  endfunction

  function automatic bit stall();
    return int'(mix32(32'(cycle) ^ 32'h5A5A0000) % 100) < stall_pct;
  endfunction

  // ==========================================================================
  // Fabric clock process
  // ==========================================================================

  initial begin
    cmd_valid         = 1'b0;
    cmd_tag           = '0;
    cmd_op            = '0;
    cmd_addr          = '0;
    snp_ready         = 1'b0;
    lresp_valid       = 1'b0;
    lresp_tag         = '0;
    lresp_gen         = 1'b0;
    lresp_resp        = '0;
    cresp_ready       = 1'b0;
    rdata_ready       = 1'b0;
    wdata_valid       = 1'b0;
    wdata_tag         = '0;
    wdata_beat        = '0;
    wdata_data        = '0;
    active            = 1'b0;
    clear_generations = 1'b0;
    stall_pct         = 0;
    snoop_hold        = 1'b0;
    issue_gap         = 0;
    issue_burst       = 0;
    issue_failed      = 1'b0;
    own_next          = 1;
    lresp_busy        = 1'b0;
    wdata_busy        = 1'b0;
    cmd_fire          = 1'b0;
    lresp_fire        = 1'b0;
    wdata_fire        = 1'b0;
    wdata_check       = 1'b0;
    snoop_check       = 1'b0;
    snoop_order       = 1'b0;
    snoop_last        = 0;
    for (int t = 0; t < 256; t++)
      rdata_id[t] = -1;
    forget_generations();
    for (int t = 0; t < 256; t++)
      gen_unsure[t] = 1'b0;

    forever begin
      @(negedge fclk);
      if (!active) begin
        if (!loaded || !reset_done)
          continue;
        load_expected();
        active = 1'b1;
      end

      // transfers of the last edge
      if (cmd_fire)
        command_taken();
      if (lresp_fire)
        lresp_busy = 1'b0;
      if (wdata_fire) begin
        if (window)
          window_lb_beats++;
        wdata_next_beat++;
        if (wdata_next_beat == 8)
          wdata_busy = 1'b0;
      end
      if (clear_generations)
        forget_generations();

      // drive
      drive_command();
      drive_lresp();
      drive_wdata();
      snp_ready   = !stall() && !snoop_hold;
      cresp_ready = !stall();
      rdata_ready = !stall();

      // transfers at the next edge
      #0.001;
      wdata_check_step();
      snoop_check_step();
      cmd_fire   = cmd_valid && cmd_ready;
      lresp_fire = lresp_valid && lresp_ready;
      wdata_fire = wdata_valid && wdata_ready;
      if (snp_valid && snp_ready)
        snoop_seen();
      if (cresp_valid && cresp_ready)
        cresp_seen();
      if (rdata_valid && rdata_ready)
        rdata_seen();
    end
  end

endmodule
