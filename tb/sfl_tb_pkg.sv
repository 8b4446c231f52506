// ----------------------------------------------------------------------------
// sfl_tb_pkg.sv                               Testbench tables, flit helpers
// ----------------------------------------------------------------------------
package sfl_tb_pkg;

  // ==========================================================================
  // Flit layout
  // ==========================================================================

  localparam int CMD_VALID   = 0;
  localparam int CMD_TAG     = 1;
  localparam int CMD_SEQ     = 9;
  localparam int CMD_OP      = 11;
  localparam int CMD_HOP     = 14;
  localparam int CMD_ADDR    = 17;
  localparam int PRESP_VALID = 53;
  localparam int PRESP_TAG   = 54;
  localparam int PRESP_SEQ   = 62;
  localparam int PRESP_RESP  = 64;
  localparam int CRESP_VALID = 67;
  localparam int CRESP_TAG   = 68;
  localparam int CRESP_SEQ   = 76;
  localparam int CRESP_RESP  = 78;
  localparam int CRESP_HOP   = 81;
  localparam int DATA_VALID  = 84;
  localparam int DATA_TAG    = 85;
  localparam int DATA_BEAT   = 93;
  localparam int DATA_WORD   = 96;
  localparam int CRC_LSB     = 224;

  localparam logic [2:0] RESP_NULL     = 3'd0;
  localparam logic [2:0] RESP_SHARED   = 3'd1;
  localparam logic [2:0] RESP_MODIFIED = 3'd2;
  localparam logic [2:0] RESP_RETRY    = 3'd3;

  // ==========================================================================
  // Case file layout
  // ==========================================================================

  localparam int MAX_SCRIPT = 1024;
  localparam int MAX_OWN    = 8192;
  localparam int MAX_REMOTE = 131072;
  localparam int MAX_FWD    = 131072;
  localparam int MAX_SET    = 65536;

  // script ops
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_WAIT           = 8'h01;
  localparam logic [7:0] OP_APB_WRITE      = 8'h02;
  localparam logic [7:0] OP_APB_READ       = 8'h03;
  localparam logic [7:0] OP_APB_POLL       = 8'h04;
  localparam logic [7:0] OP_PHASE          = 8'h05;
  localparam logic [7:0] OP_FABRIC_RESET   = 8'h06;
  localparam logic [7:0] OP_LINK_RESET     = 8'h07;
  localparam logic [7:0] OP_APB_RESET      = 8'h08;
  localparam logic [7:0] OP_LCLK           = 8'h09;
  localparam logic [7:0] OP_PARTNER_MODE   = 8'h0A;
  localparam logic [7:0] OP_TRAFFIC        = 8'h0B;
  localparam logic [7:0] OP_WINDOW         = 8'h0D;
  localparam logic [7:0] OP_DRAIN          = 8'h0E;
  localparam logic [7:0] OP_APB_SLVERR     = 8'h0F;
  localparam logic [7:0] OP_RING_STALL     = 8'h10;
  localparam logic [7:0] OP_MUX_FIGURE     = 8'h11;
  localparam logic [7:0] OP_PHASE_ARM      = 8'h12;
  localparam logic [7:0] OP_TOLERATE       = 8'h13;
  localparam logic [7:0] OP_FORGET         = 8'h14;
  localparam logic [7:0] OP_IDLE_DRAINED   = 8'h15;
  localparam logic [7:0] OP_IRQ            = 8'h16;
  localparam logic [7:0] OP_SNOOPS_DROPPED = 8'h17;
  localparam logic [7:0] OP_SCAN_MODE      = 8'h18;
  localparam logic [7:0] OP_LCLK_PERIOD    = 8'h19;
  localparam logic [7:0] OP_FLOOD          = 8'h1A;
  localparam logic [7:0] OP_APB_ABANDON    = 8'h1B;
  localparam logic [7:0] OP_STREAM         = 8'h1C;
  localparam logic [7:0] OP_SNOOP_HOLD     = 8'h1D;
  localparam logic [7:0] OP_ISSUE_CHECK    = 8'h1E;
  localparam logic [7:0] OP_WDATA_CHECK    = 8'h1F;
  localparam logic [7:0] OP_SNOOP_CHECK    = 8'h20;
  localparam logic [7:0] OP_LB_LOWEST      = 8'h21;

  // stream targets beyond the ports
  localparam int STREAM_RDATA = 8;
  localparam int STREAM_SNOOP = 9;

  // remote item kinds
  localparam logic [2:0] KIND_CMD   = 3'd0;
  localparam logic [2:0] KIND_PRESP = 3'd1;
  localparam logic [2:0] KIND_CRESP = 3'd2;
  localparam logic [2:0] KIND_LINE  = 3'd3;

  // local response modes
  localparam logic [1:0] LRESP_NORMAL    = 2'd0;
  localparam logic [1:0] LRESP_WRONG_GEN = 2'd1;
  localparam logic [1:0] LRESP_NONE      = 2'd2;

  // ==========================================================================
  // Loaded cases
  // ==========================================================================

  logic [95:0]  script_mem     [MAX_SCRIPT];
  logic [191:0] own_mem        [MAX_OWN];
  logic [39:0]  exp_own_mem    [MAX_OWN];
  logic [127:0] remote_mem     [MAX_REMOTE];
  logic [95:0]  exp_fwd_mem    [MAX_FWD];
  logic [55:0]  exp_snp_mem    [MAX_SET];
  logic [23:0]  exp_cresp_mem  [MAX_SET];
  logic [31:0]  exp_rdata_mem  [MAX_SET];
  logic [39:0]  exp_txline_mem [MAX_SET];

  int own_count;
  int remote_count;

  // entries listed and used, by case file
  int listed [string];
  int used   [string];

  // ==========================================================================
  // Shared run state
  // ==========================================================================

  bit          loaded;
  bit          reset_done;
  int          cycle;
  int          phase;
  int          phase_start [256];
  int          errors;
  bit          tolerate;

  logic [7:0]  own_base;
  logic [7:0]  own_limit;
  logic [2:0]  port_hops   [8];
  logic [7:0]  port_enable;
  logic [7:0]  port_mode;
  logic [7:0]  port_writing;
  int          port_resets [8];
  logic [7:0]  link_reset_held;
  bit          fabric_reset_held;

  int          own_issued;
  int          own_index   [256];
  logic [1:0]  own_seq     [MAX_OWN];
  bit          own_seq_known [MAX_OWN];
  logic [1:0]  tag_last_seq [256];
  bit          tag_used    [256];
  logic [7:0]  own_sent_mask [MAX_OWN];
  int          own_sent_cycle [MAX_OWN];
  logic [7:0]  own_cresp_mask [MAX_OWN];
  bit          own_loose   [MAX_OWN];
  int          own_cresp_cycle [MAX_OWN];
  int          own_last_answer [MAX_OWN];
  bit          own_skipped [MAX_OWN];
  int          own_ring_next;
  int          own_sent_checked;

  int          remote_index [256];
  int          snoop_wait_max;
  int          remote_drive_cycle [MAX_REMOTE];

  // remote commands sent while the snoop drain check is armed, by cycle
  bit          snoop_check;
  int          snoop_arrivals [$];

  // figures
  bit          window;
  int          window_cycles;
  int          window_cmds;
  int          window_lb_beats;
  int          window_rx_flits [8];
  int          window_tx_flits [8];
  int          window_lclk     [8];

  int          phase_monitors;
  real         min_phase_ps;
  bit          phase_armed;
  string       min_phase_where;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0d at cycle %0d: %s", errors, cycle, message);
  endfunction

  function automatic bit is_own(logic [7:0] tag);
    return tag >= own_base && tag <= own_limit;
  endfunction

  function automatic logic [2:0] merge(logic [2:0] a, logic [2:0] b);
    logic [2:0] x;
    logic [2:0] y;
    x = a > 3'd3 ? RESP_RETRY : a;
    y = b > 3'd3 ? RESP_RETRY : b;
    return x > y ? x : y;
  endfunction

  // CRC-32, polynomial 0x04C11DB7, MSB first from bit 223
  function automatic logic [31:0] crc32(logic [223:0] body);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFFFFFF;
    for (int i = 223; i >= 0; i--) begin
      feedback = crc[31] ^ body[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Line contents are a hash of line number and beat, so that no beat data
  // has to be stored in the case files.
  function automatic logic [127:0] beat_data(logic [15:0] line_id, logic [2:0] beat);
    logic [127:0] word;
    for (int k = 0; k < 4; k++)
      word[32*k +: 32] = mix32({line_id, 5'd0, beat, k[7:0]});
    return word;
  endfunction

  // Beat order of a line on a link or on ring_wdata. Order 0 is 0 to 7,
  // and no other order starts with beat 0.
  function automatic logic [2:0] beat_order(logic [2:0] order, int position);
    logic [23:0] table_row;
    case (order)
      3'd1:    table_row = {3'd2, 3'd3, 3'd0, 3'd7, 3'd1, 3'd5, 3'd6, 3'd4};
      3'd2:    table_row = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
      3'd3:    table_row = {3'd4, 3'd0, 3'd5, 3'd1, 3'd6, 3'd2, 3'd7, 3'd3};
      3'd4:    table_row = {3'd6, 3'd4, 3'd2, 3'd0, 3'd7, 3'd5, 3'd3, 3'd1};
      3'd5:    table_row = {3'd0, 3'd2, 3'd4, 3'd6, 3'd1, 3'd3, 3'd5, 3'd7};
      3'd6:    table_row = {3'd5, 3'd6, 3'd7, 3'd0, 3'd1, 3'd2, 3'd3, 3'd4};
      3'd7:    table_row = {3'd6, 3'd0, 3'd4, 3'd1, 3'd7, 3'd2, 3'd5, 3'd3};
      default: table_row = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    endcase
    return table_row[3 * position +: 3];
  endfunction

  // Expected results of later phases are not yet owed by the unit.
  function automatic int owed(int phase_of_entry);
    return int'(phase_of_entry <= phase);
  endfunction

  // Ports that own command n must send its combined response on: those
  // sent the command and up at its merge, as the model gives them.
  function automatic logic [7:0] cresp_ports(int n);
    return exp_own_mem[n][36:29];
  endfunction

  // A command issued or ended while outputs are tolerated, as after a
  // reset, has no exact set of ports.
  function automatic bit cresp_checked(int n);
    return !exp_own_mem[n][28] && !own_skipped[n] && !own_loose[n];
  endfunction

  function automatic int release_time(logic [7:0] item_phase, logic [15:0] offset);
    return phase_start[item_phase] + int'(offset);
  endfunction

endpackage
