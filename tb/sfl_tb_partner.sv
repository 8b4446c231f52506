// ----------------------------------------------------------------------------
// sfl_tb_partner.sv                           Far socket on one PHY link
// ----------------------------------------------------------------------------
module sfl_tb_partner
  import sfl_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         fclk,
  input  logic         lclk,
  output logic         rx_valid,
  output logic [255:0] rx_data,
  input  logic         tx_valid,
  input  logic [255:0] tx_data
);

  typedef struct {
    logic [223:0] body;
    int           release_cycle;
    int           source;
    int           own;
    bit           corrupt;
    bit           invalid;
  } slot_t;

  typedef struct {
    logic [7:0]  tag;
    logic [15:0] line_id;
    int          release_cycle;
    bit          corrupt;
    int          corrupt_beat;
    logic [2:0]  order;
    bit          spaced;
  } line_t;

  // ==========================================================================
  // State
  // ==========================================================================

  bit          link_mode;
  bit          traffic;
  bit          active;
  int          remote_next;

  slot_t       cmd_queue   [$];
  slot_t       presp_queue [$];
  slot_t       cresp_queue [$];
  slot_t       own_wait    [$];
  line_t       line_queue  [$];

  bit          line_busy;
  line_t       line_now;
  int          line_beat;
  bit          line_pause;

  int          expect_cmd   [$];
  int          expect_presp [$];
  int          expect_cresp [$];
  int          tx_lines    [256][$];
  int          arriving_tag;
  int          arriving_id;
  logic [7:0]  arriving_beats;
  int          arriving_resets;
  int          own_last_cresp;

  int          flits_sent;
  int          flits_seen;
  int          flood_left;
  int          flood_sent;

  // ==========================================================================
  // Expected outcomes of this port
  // ==========================================================================

  task automatic load_expected();
    int count;
    count = int'(exp_fwd_mem[0]);
    for (int i = 1; i <= count; i++)
      if (int'(exp_fwd_mem[i][2:0]) == PORT)
        case (exp_fwd_mem[i][4:3])
          2'd0:    expect_cmd.push_back(i);
          2'd1:    expect_presp.push_back(i);
          default: expect_cresp.push_back(i);
        endcase
    count = int'(exp_txline_mem[0]);
    for (int i = 1; i <= count; i++)
      if (int'(exp_txline_mem[i][2:0]) == PORT)
        tx_lines[exp_txline_mem[i][10:3]].push_back(i);
  endtask

  function automatic int pending();
    int total;
    total = cmd_queue.size() + presp_queue.size() + cresp_queue.size();
    total += own_wait.size() + line_queue.size() + int'(line_busy) + flood_left;
    // Each list is in phase order, so the count stops at the first entry
    // of a later phase.
    foreach (expect_cmd[i]) begin
      if (!owed(int'(remote_mem[exp_fwd_mem[expect_cmd[i]][76:57]][7:0])))
        break;
      total++;
    end
    foreach (expect_presp[i]) begin
      if (!owed(int'(remote_mem[exp_fwd_mem[expect_presp[i]][76:57]][7:0])))
        break;
      total++;
    end
    foreach (expect_cresp[i]) begin
      if (!owed(int'(remote_mem[exp_fwd_mem[expect_cresp[i]][76:57]][7:0])))
        break;
      total++;
    end
    for (int t = 0; t < 256; t++)
      foreach (tx_lines[t][i]) begin
        if (!owed(int'(exp_txline_mem[tx_lines[t][i]][34:27])))
          break;
        total++;
      end
    total += int'(arriving_tag >= 0);

    // Items of this phase still to be released. A slot that the unit drops
    // leaves nothing to wait for, so without these a drain could end before
    // the slot is sent.
    for (int n = remote_next; n <= remote_count && int'(remote_mem[n][7:0]) <= phase; n++)
      total += int'(int'(remote_mem[n][7:0]) == phase && int'(remote_mem[n][26:24]) == PORT);
    return total;
  endfunction

  function automatic int line_work();
    int total;
    total = 8 * line_queue.size();
    if (line_busy)
      total += 8 - line_beat;
    for (int t = 0; t < 256; t++)
      foreach (tx_lines[t][i])
        total += 8 * owed(int'(exp_txline_mem[tx_lines[t][i]][34:27]));
    if (arriving_tag >= 0)
      total += 8 - $countones(arriving_beats);
    return total;
  endfunction

  function automatic void forget();
    cmd_queue.delete();
    presp_queue.delete();
    cresp_queue.delete();
    own_wait.delete();
    line_queue.delete();
    line_busy = 1'b0;
    expect_cmd   = expect_cmd.find(i) with (!owed(int'(remote_mem[exp_fwd_mem[i][76:57]][7:0])));
    expect_presp = expect_presp.find(i) with (!owed(int'(remote_mem[exp_fwd_mem[i][76:57]][7:0])));
    expect_cresp = expect_cresp.find(i) with (!owed(int'(remote_mem[exp_fwd_mem[i][76:57]][7:0])));
    for (int t = 0; t < 256; t++)
      tx_lines[t] = tx_lines[t].find(i) with (!owed(int'(exp_txline_mem[i][34:27])));
    arriving_tag = -1;
  endfunction

  // ==========================================================================
  // Stimulus release
  // ==========================================================================

  function automatic void release_items();
    logic [127:0] item;
    slot_t        slot;
    line_t        line;
    while (remote_next <= remote_count) begin
      item = remote_mem[remote_next];
      if (int'(item[7:0]) > phase || (int'(item[7:0]) == phase && cycle < release_time(item[7:0], item[23:8])))
        break;
      remote_next++;
      if (int'(item[7:0]) < phase || int'(item[26:24]) != PORT)
        continue;
      used["remote"]++;
      slot.body          = '0;
      slot.release_cycle = cycle;
      slot.source        = remote_next - 1;
      slot.own           = -1;
      slot.corrupt       = item[115];
      slot.invalid       = item[123];
      case (item[29:27])
        KIND_CMD: begin
          slot.body[CMD_VALID]         = !slot.invalid;
          slot.body[CMD_TAG +: 8]      = item[37:30];
          slot.body[CMD_SEQ +: 2]      = item[39:38];
          slot.body[CMD_OP +: 3]       = item[42:40];
          slot.body[CMD_HOP +: 3]      = item[45:43];
          slot.body[CMD_ADDR +: 36]    = item[81:46];
          cmd_queue.push_back(slot);
        end
        KIND_PRESP: begin
          slot.body[PRESP_VALID]       = !slot.invalid;
          slot.body[PRESP_TAG +: 8]    = item[37:30];
          slot.body[PRESP_SEQ +: 2]    = item[39:38];
          if (item[116] && own_index[item[37:30]] > 0)
            slot.body[PRESP_SEQ +: 2]  = own_seq[own_index[item[37:30]]] + item[118:117];
          slot.body[PRESP_RESP +: 3]   = item[42:40];
          presp_queue.push_back(slot);
        end
        KIND_CRESP: begin
          slot.body[CRESP_VALID]       = !slot.invalid;
          slot.body[CRESP_TAG +: 8]    = item[37:30];
          slot.body[CRESP_SEQ +: 2]    = item[39:38];
          slot.body[CRESP_RESP +: 3]   = item[42:40];
          slot.body[CRESP_HOP +: 3]    = item[45:43];
          cresp_queue.push_back(slot);
        end
        default: begin
          line.tag           = item[37:30];
          line.line_id       = item[97:82];
          line.release_cycle = cycle;
          line.corrupt       = item[115];
          line.corrupt_beat  = item[119] ? int'(item[122:120]) : -1;
          line.order         = item[126:124];
          line.spaced        = item[127];
          line_queue.push_back(line);
        end
      endcase
    end

    while (own_wait.size() > 0 && own_wait[0].release_cycle <= cycle)
      presp_queue.push_back(own_wait.pop_front());
  endfunction

  // ==========================================================================
  // Flit assembly towards the unit
  // ==========================================================================

  task automatic drive_flit();
    logic [223:0] body;
    bit           any;
    bit           corrupt;
    slot_t        slot;
    line_t        line;
    body    = '0;
    any     = 1'b0;
    corrupt = 1'b0;

    // Stray flood: every slot but the line carries an own tag
    if (flood_left > 0) begin
      body[CMD_VALID]         = 1'b1;
      body[CMD_TAG +: 8]      = own_base + 8'(flood_sent % (int'(own_limit) - int'(own_base) + 1));
      body[CMD_SEQ +: 2]      = 2'(flood_sent);
      body[CMD_HOP +: 3]      = 3'd1;
      body[CMD_ADDR +: 36]    = 36'(flood_sent);
      body[PRESP_VALID]       = 1'b1;
      body[PRESP_TAG +: 8]    = body[CMD_TAG +: 8];
      body[PRESP_SEQ +: 2]    = 2'(flood_sent);
      body[CRESP_VALID]       = 1'b1;
      body[CRESP_TAG +: 8]    = body[CMD_TAG +: 8];
      body[CRESP_SEQ +: 2]    = 2'(flood_sent);
      body[CRESP_RESP +: 3]   = RESP_SHARED;
      body[CRESP_HOP +: 3]    = 3'd1;
      flood_left--;
      flood_sent++;
      rx_valid = 1'b1;
      rx_data  = {crc32(body), body};
      flits_sent++;
      return;
    end

    if (cmd_queue.size() > 0) begin
      slot = cmd_queue.pop_front();
      body = body | slot.body;
      corrupt |= slot.corrupt;
      any = 1'b1;
      remote_drive_cycle[slot.source] = cycle;
      if (!slot.invalid)
        remote_index[slot.body[CMD_TAG +: 8]] = slot.source;
      if (snoop_check && !slot.invalid && !slot.corrupt && !is_own(slot.body[CMD_TAG +: 8]))
        snoop_arrivals.push_back(cycle);
      if (window)
        window_cmds++;
    end

    if (presp_queue.size() > 0) begin
      slot = presp_queue.pop_front();
      body = body | slot.body;
      corrupt |= slot.corrupt;
      any = 1'b1;
      if (slot.source >= 0)
        remote_drive_cycle[slot.source] = cycle;
      if (slot.own >= 0) begin
        if (cycle > own_last_answer[slot.own])
          own_last_answer[slot.own] = cycle;
        if (own_mem[slot.own][143:140] == 4'(PORT)) begin
          line.tag           = own_mem[slot.own][31:24];
          line.line_id       = own_mem[slot.own][159:144];
          line.release_cycle = cycle + int'(own_mem[slot.own][175:160]);
          line.corrupt       = 1'b0;
          line.corrupt_beat  = -1;
          line.order         = 3'd0;
          line.spaced        = 1'b0;
          line_queue.push_back(line);
        end
      end
    end

    if (cresp_queue.size() > 0) begin
      slot = cresp_queue.pop_front();
      body = body | slot.body;
      corrupt |= slot.corrupt;
      any = 1'b1;
      remote_drive_cycle[slot.source] = cycle;
    end

    if (!line_busy && line_queue.size() > 0 && line_queue[0].release_cycle <= cycle) begin
      line_now   = line_queue.pop_front();
      line_busy  = 1'b1;
      line_beat  = 0;
      line_pause = 1'b0;
    end

    // A spaced line leaves one idle cycle after each beat but its last.
    // The failing beat is counted by position, not by beat index.
    if (line_busy && line_pause) begin
      line_pause = 1'b0;
    end else if (line_busy) begin
      body[DATA_VALID]        = 1'b1;
      body[DATA_TAG +: 8]     = line_now.tag;
      body[DATA_BEAT +: 3]    = beat_order(line_now.order, line_beat);
      body[DATA_WORD +: 128]  = beat_data(line_now.line_id, beat_order(line_now.order, line_beat));
      corrupt |= line_now.corrupt || line_beat == line_now.corrupt_beat;
      any = 1'b1;
      line_beat++;
      line_pause = line_now.spaced;
      if (line_beat == 8)
        line_busy = 1'b0;
      if (window)
        window_lb_beats++;
    end

    rx_valid = any || traffic;
    rx_data  = {crc32(body) ^ {31'd0, corrupt}, body};
    if (rx_valid)
      flits_sent++;
  endtask

  // ==========================================================================
  // Checks of what the unit sends
  // ==========================================================================

  // After a reset some expected items never come, so in tolerated windows
  // the queue is moved on to the first entry with the observed tag.
  function automatic int tag_position(int queue [$], logic [7:0] tag);
    foreach (queue[i])
      if (exp_fwd_mem[queue[i]][12:5] == tag)
        return i;
    return -1;
  endfunction

  function automatic bit realign(int kind, logic [7:0] tag);
    int position;
    case (kind)
      0:       position = tag_position(expect_cmd, tag);
      1:       position = tag_position(expect_presp, tag);
      default: position = tag_position(expect_cresp, tag);
    endcase
    if (position < 0)
      return 1'b0;
    repeat (position)
      case (kind)
        0:       void'(expect_cmd.pop_front());
        1:       void'(expect_presp.pop_front());
        default: void'(expect_cresp.pop_front());
      endcase
    return 1'b1;
  endfunction

  function automatic void check_command(logic [223:0] body);
    logic [7:0]   tag;
    logic [191:0] own;
    logic [95:0]  wanted;
    int           n;
    int           index;
    int           last_answer;
    slot_t        answer;
    tag = body[CMD_TAG +: 8];

    if (is_own(tag)) begin
      n = own_index[tag];
      if (n < 1) begin
        fail($sformatf("port %0d: own command tag %02x was never issued", PORT, tag));
        return;
      end
      own = own_mem[n];
      if (!exp_own_mem[n][12 + PORT] && !tolerate)
        fail($sformatf("port %0d: own command %0d tag %02x sent on a port that cannot await it", PORT, n, tag));
      if (body[CMD_OP +: 3] != own[34:32] || body[CMD_ADDR +: 36] != own[70:35])
        fail($sformatf("port %0d: own command %0d tag %02x op/addr %0d/%09x, expected %0d/%09x",
                       PORT, n, tag, body[CMD_OP +: 3], body[CMD_ADDR +: 36], own[34:32], own[70:35]));
      if (body[CMD_HOP +: 3] != port_hops[PORT])
        fail($sformatf("port %0d: own command %0d hop %0d, expected %0d", PORT, n, body[CMD_HOP +: 3], port_hops[PORT]));
      if (own_sent_mask[n][PORT])
        fail($sformatf("port %0d: own command %0d sent twice", PORT, n));
      if (!own_seq_known[n]) begin
        if (tag_used[tag] && body[CMD_SEQ +: 2] != 2'(tag_last_seq[tag] + 2'd1))
          fail($sformatf("port %0d: tag %02x issue number %0d after %0d", PORT, tag, body[CMD_SEQ +: 2], tag_last_seq[tag]));
        own_seq_known[n] = 1'b1;
        own_seq[n]       = body[CMD_SEQ +: 2];
        tag_last_seq[tag] = body[CMD_SEQ +: 2];
        tag_used[tag]    = 1'b1;
        own_sent_cycle[n] = cycle;
      end else begin
        if (body[CMD_SEQ +: 2] != own_seq[n])
          fail($sformatf("port %0d: own command %0d issue number differs between ports", PORT, n));
        if (!link_mode && port_mode == 8'h00 && cycle != own_sent_cycle[n])
          fail($sformatf("port %0d: own command %0d left %0d cycles apart from other ports",
                         PORT, n, cycle - own_sent_cycle[n]));
      end
      own_sent_mask[n][PORT] = 1'b1;

      if (!own[112 + PORT]) begin
        answer.body                    = '0;
        answer.body[PRESP_VALID]       = 1'b1;
        answer.body[PRESP_TAG +: 8]    = tag;
        answer.body[PRESP_SEQ +: 2]    = body[CMD_SEQ +: 2];
        answer.body[PRESP_RESP +: 3]   = own[88 + 3*PORT +: 3];
        answer.release_cycle           = cycle + int'(own[127:120]);
        if (own[131:128] == 4'(PORT))
          answer.release_cycle += int'(own[139:132]);
        if (own_wait.size() > 0 && answer.release_cycle <= own_wait[$].release_cycle)
          answer.release_cycle = own_wait[$].release_cycle + 1;
        answer.source  = -1;
        answer.own     = n;
        answer.corrupt = 1'b0;
        answer.invalid = 1'b0;
        own_wait.push_back(answer);
      end

      // A failing flit timed from the last answer, which is the slow port's
      // when there is one. It carries no slot.
      if (own[179:176] == 4'(PORT)) begin
        last_answer = cycle + int'(own[127:120]);
        if (own[131:128] < 4'd8)
          last_answer += int'(own[139:132]);
        answer.body          = '0;
        answer.release_cycle = last_answer + int'($signed(own[187:180]));
        answer.source        = -1;
        answer.own           = -1;
        answer.corrupt       = 1'b1;
        answer.invalid       = 1'b0;
        if (own_wait.size() > 0 && answer.release_cycle <= own_wait[$].release_cycle)
          fail($sformatf("port %0d: failing flit of own command %0d cannot keep its cycle", PORT, n));
        own_wait.push_back(answer);
      end
      return;
    end

    if (tolerate && !realign(0, tag))
      return;
    if (expect_cmd.size() == 0) begin
      fail($sformatf("port %0d: unexpected forwarded command tag %02x", PORT, tag));
      return;
    end
    index  = expect_cmd.pop_front();
    wanted = exp_fwd_mem[index];
    used["exp_fwd"]++;
    if (tag != wanted[12:5] || body[CMD_SEQ +: 2] != wanted[14:13] || body[CMD_OP +: 3] != wanted[17:15]
        || body[CMD_HOP +: 3] != wanted[20:18] || body[CMD_ADDR +: 36] != wanted[56:21]) begin
      if (!tolerate)
        fail($sformatf("port %0d: forwarded command tag %02x seq %0d op %0d hop %0d, expected tag %02x seq %0d op %0d hop %0d",
                       PORT, tag, body[CMD_SEQ +: 2], body[CMD_OP +: 3], body[CMD_HOP +: 3],
                       wanted[12:5], wanted[14:13], wanted[17:15], wanted[20:18]));
      return;
    end
    check_latency(wanted, 8, "forwarded command");
  endfunction

  function automatic void check_latency(logic [95:0] wanted, int stages, string what);
    int seen;
    if (!wanted[77] || link_mode || port_mode[(PORT + 7) % 8])
      return;
    seen = cycle - remote_drive_cycle[wanted[76:57]] - 1;
    if (seen != stages)
      fail($sformatf("port %0d: %s tag %02x took %0d cycles, expected %0d", PORT, what, wanted[12:5], seen, stages));
  endfunction

  function automatic void check_presp(logic [223:0] body);
    logic [95:0] wanted;
    int          index;
    if (tolerate && !realign(1, body[PRESP_TAG +: 8]))
      return;
    if (expect_presp.size() == 0) begin
      if (!tolerate)
        fail($sformatf("port %0d: unexpected partial response tag %02x", PORT, body[PRESP_TAG +: 8]));
      return;
    end
    index  = expect_presp.pop_front();
    wanted = exp_fwd_mem[index];
    used["exp_fwd"]++;
    if (body[PRESP_TAG +: 8] != wanted[12:5] || body[PRESP_SEQ +: 2] != wanted[14:13]
        || body[PRESP_RESP +: 3] != wanted[17:15]) begin
      if (!tolerate || body[PRESP_RESP +: 3] != RESP_RETRY)
        fail($sformatf("port %0d: passing partial response tag %02x seq %0d resp %0d, expected tag %02x seq %0d resp %0d",
                       PORT, body[PRESP_TAG +: 8], body[PRESP_SEQ +: 2], body[PRESP_RESP +: 3],
                       wanted[12:5], wanted[14:13], wanted[17:15]));
      return;
    end
    check_latency(wanted, 8, "partial response");
  endfunction

  function automatic void check_cresp(logic [223:0] body);
    logic [7:0]  tag;
    logic [95:0] wanted;
    int          n;
    int          index;
    int          due;
    tag = body[CRESP_TAG +: 8];

    if (is_own(tag)) begin
      n = own_index[tag];
      if (n < 1 || n <= own_last_cresp) begin
        fail($sformatf("port %0d: own combined response tag %02x out of order", PORT, tag));
        return;
      end
      own_last_cresp = n;
      if (tolerate)
        own_loose[n] = 1'b1;
      if (!cresp_ports(n)[PORT] && cresp_checked(n))
        fail($sformatf("port %0d: combined response %0d on a port that was not sent the command or was down at the merge",
                       PORT, n));
      if (body[CRESP_RESP +: 3] != exp_own_mem[n][10:8] && !(tolerate && body[CRESP_RESP +: 3] == RESP_RETRY))
        fail($sformatf("port %0d: own combined response %0d tag %02x resp %0d, expected %0d",
                       PORT, n, tag, body[CRESP_RESP +: 3], exp_own_mem[n][10:8]));
      if (body[CRESP_SEQ +: 2] != own_seq[n] || body[CRESP_HOP +: 3] != port_hops[PORT])
        fail($sformatf("port %0d: own combined response %0d seq %0d hop %0d", PORT, n,
                       body[CRESP_SEQ +: 2], body[CRESP_HOP +: 3]));
      if (own_cresp_mask[n] == 8'h00)
        own_cresp_cycle[n] = cycle;
      else if (port_mode == 8'h00 && cycle != own_cresp_cycle[n])
        fail($sformatf("port %0d: combined response %0d left %0d cycles apart from other ports",
                       PORT, n, cycle - own_cresp_cycle[n]));
      own_cresp_mask[n][PORT] = 1'b1;
      if (exp_own_mem[n][11] && port_mode == 8'h00) begin
        due = own_last_answer[n] + 11;
        if (n > 1 && own_cresp_mask[n - 1] != 8'h00 && own_cresp_cycle[n - 1] + 1 > due)
          due = own_cresp_cycle[n - 1] + 1;
        if (cycle != due)
          fail($sformatf("port %0d: combined response %0d left at %0d, expected %0d (10 cycles)", PORT, n, cycle, due));
      end
      return;
    end

    if (tolerate && !realign(2, tag))
      return;
    if (expect_cresp.size() == 0) begin
      if (!tolerate)
        fail($sformatf("port %0d: unexpected forwarded combined response tag %02x", PORT, tag));
      return;
    end
    index  = expect_cresp.pop_front();
    wanted = exp_fwd_mem[index];
    used["exp_fwd"]++;
    if (tag != wanted[12:5] || body[CRESP_SEQ +: 2] != wanted[14:13] || body[CRESP_RESP +: 3] != wanted[17:15]
        || body[CRESP_HOP +: 3] != wanted[20:18])
      if (!tolerate)
        fail($sformatf("port %0d: forwarded combined response tag %02x resp %0d hop %0d, expected tag %02x resp %0d hop %0d",
                       PORT, tag, body[CRESP_RESP +: 3], body[CRESP_HOP +: 3], wanted[12:5], wanted[17:15], wanted[20:18]));
  endfunction

  function automatic void check_data(logic [223:0] body);
    logic [7:0]  tag;
    logic [2:0]  beat;
    int          index;
    tag  = body[DATA_TAG +: 8];
    beat = body[DATA_BEAT +: 3];
    if (window)
      window_lb_beats++;

    // A reset of this port may cut off the line in progress. Its remaining
    // beats never come, so the next line may start inside it.
    if (arriving_tag >= 0 && int'(tag) != arriving_tag && tolerate && port_resets[PORT] != arriving_resets)
      arriving_tag = -1;

    if (arriving_tag < 0) begin
      if (tx_lines[tag].size() == 0) begin
        if (!tolerate)
          fail($sformatf("port %0d: unexpected line beat tag %02x", PORT, tag));
        return;
      end
      index           = tx_lines[tag].pop_front();
      used["exp_txline"]++;
      arriving_tag    = int'(tag);
      arriving_id     = int'(exp_txline_mem[index][26:11]);
      arriving_beats  = 8'h00;
      // A line that starts while the port's reset is held at its pin is
      // cut off by that reset once the synchronizers pass it on.
      arriving_resets = port_resets[PORT] - int'(link_reset_held[PORT] || fabric_reset_held);
    end else if (int'(tag) != arriving_tag) begin
      fail($sformatf("port %0d: beat of tag %02x inside line of tag %02x", PORT, tag, arriving_tag));
      return;
    end

    if (arriving_beats[beat])
      fail($sformatf("port %0d: beat %0d of tag %02x sent twice", PORT, beat, tag));
    if (body[DATA_WORD +: 128] != beat_data(16'(arriving_id), beat))
      fail($sformatf("port %0d: beat %0d of tag %02x (line %0d) carries wrong data", PORT, beat, tag, arriving_id));
    arriving_beats[beat] = 1'b1;
    if (arriving_beats == 8'hFF)
      arriving_tag = -1;
  endfunction

  task automatic sample_flit();
    logic [223:0] body;
    if (!tx_valid)
      return;
    flits_seen++;
    body = tx_data[223:0];
    if (tx_data[255:224] != crc32(body)) begin
      fail($sformatf("port %0d: flit with bad CRC from the unit", PORT));
      return;
    end
    if (body[CMD_VALID])
      check_command(body);
    if (body[PRESP_VALID])
      check_presp(body);
    if (body[CRESP_VALID])
      check_cresp(body);
    if (body[DATA_VALID])
      check_data(body);
  endtask

  // ==========================================================================
  // Link clock process
  // ==========================================================================

  task automatic step();
    if (!active) begin
      if (!loaded || !reset_done)
        return;
      load_expected();
      active = 1'b1;
    end
    sample_flit();
    if (window) begin
      if (tx_valid)
        window_tx_flits[PORT]++;
      if (link_mode)
        window_lclk[PORT]++;
    end
    release_items();
    drive_flit();
    if (window && rx_valid)
      window_rx_flits[PORT]++;
  endtask

  initial begin
    rx_valid       = 1'b0;
    rx_data        = '0;
    link_mode      = 1'b0;
    traffic        = 1'b0;
    active         = 1'b0;
    remote_next    = 1;
    line_busy      = 1'b0;
    line_pause     = 1'b0;
    arriving_tag   = -1;
    own_last_cresp = 0;
    flits_sent     = 0;
    flits_seen     = 0;
    flood_left     = 0;
    flood_sent     = 0;
  end

  // A stopped lclk never blocks a return to fabric mode, because each clock
  // has its own process.
  always @(negedge fclk)
    if (!link_mode)
      step();

  always @(negedge lclk)
    if (link_mode)
      step();

endmodule
