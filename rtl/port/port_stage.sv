// ----------------------------------------------------------------------------
// port_stage.sv                               Receive staging for line-buffer writes
// ----------------------------------------------------------------------------
module port_stage (
  input  logic         fclk,
  input  logic         rst,
  input  logic         scan_en,

  // stage 1 data beat
  input  logic         beat_valid,
  input  logic [7:0]   beat_tag,
  input  logic [2:0]   beat_index,
  input  logic [127:0] beat_data,

  // line-buffer write port
  input  logic [2:0]   lb_bank,
  output logic         lbw_valid,
  output logic         lbw_first,
  output logic [7:0]   lbw_tag,
  output logic [2:0]   lbw_beat,
  output logic [127:0] lbw_data,

  output logic         overflow,
  output logic         empty
);

  localparam int LINES = 2;

  // --------------------------------------------------------------------------
  // Line slots
  // --------------------------------------------------------------------------
  // Beats sit at their beat index in one of two line slots. The oldest line
  // leaves within eight cycles of its last beat, and the next line but one
  // cannot start sooner, so two slots are enough.
  logic [LINES-1:0]       busy;
  logic [LINES-1:0]       receiving;
  logic [LINES-1:0]       started;
  logic [2:0]             rotation    [LINES];
  logic [2:0]             first_index [LINES];
  logic [7:0]             line_tag    [LINES];
  logic [3:0]             received    [LINES];
  logic [7:0]             present     [LINES];
  logic [127:0]           beats       [LINES][8];
  logic                   older;

  logic [2:0]             bank_seen;
  logic [2:0]             target;
  logic                   open_any;
  logic                   open_line;
  logic                   extend;
  logic                   start;
  logic                   free_line;
  logic                   write;
  logic                   write_line;
  logic [LINES-1:0]       candidate;
  logic [2:0]             candidate_index [LINES];
  logic                   send;
  logic                   send_line;
  logic [2:0]             send_index;
  logic [LINES*8-1:0]     write_select;
  logic [LINES-1:0]       close;
  logic [7:0]             present_next [LINES];
  logic [2:0]             out_bank;

  // --------------------------------------------------------------------------
  // Arrival
  // --------------------------------------------------------------------------
  assign open_any   = |receiving;
  assign open_line  = receiving[1];
  assign extend     = beat_valid && open_any && line_tag[open_line] == beat_tag && received[open_line] != 4'd8;
  assign start      = beat_valid & ~extend;
  assign free_line  = busy[0];
  assign write      = beat_valid & (extend | ~&busy);
  assign write_line = extend ? open_line : free_line;

  // --------------------------------------------------------------------------
  // Departure
  // --------------------------------------------------------------------------
  // The output register is loaded one cycle ahead, and the owned bank steps
  // by one each cycle, so the beat chosen now must match the bank two
  // cycles after the registered lb_bank.
  always_ff @(posedge fclk) begin
    bank_seen <= lb_bank;
  end

  assign target = bank_seen + 3'd2;

  for (genvar l = 0; l < LINES; l++) begin : g_candidate
    assign candidate_index[l] = started[l] ? target - rotation[l] : first_index[l];
    assign candidate[l]       = busy[l] & present[l][candidate_index[l]];
  end

  // oldest line first
  assign send       = |candidate;
  assign send_line  = candidate[older] ? older : ~older;
  assign send_index = candidate_index[send_line];

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < LINES; l++) begin : g_line
    always_comb begin
      present_next[l] = present[l];
      if (send && send_line == 1'(l))
        present_next[l][send_index] = 1'b0;
      if (write && write_line == 1'(l))
        present_next[l][beat_index] = 1'b1;
    end

    // Beats keep arriving in the error state, so that state closes no line.
    // A line that lost a beat to a dropped flit stays open until a beat of
    // another tag arrives or the port is reset.
    assign close[l] = (start & receiving[l]) | (extend & receiving[l] & received[l] == 4'd7);

    always_ff @(posedge fclk) begin
      if (rst) begin
        busy[l]      <= 1'b0;
        receiving[l] <= 1'b0;
        started[l]   <= 1'b0;
        present[l]   <= '0;
      end else begin
        present[l] <= present_next[l];
        if (write && start && write_line == 1'(l)) begin
          busy[l]      <= 1'b1;
          receiving[l] <= 1'b1;
          started[l]   <= 1'b0;
        end else begin
          busy[l]      <= busy[l] & ~(~receiving[l] & present_next[l] == '0);
          receiving[l] <= receiving[l] & ~close[l];
          if (send && send_line == 1'(l))
            started[l] <= 1'b1;
        end
      end
    end

    always_ff @(posedge fclk) begin
      if (write && write_line == 1'(l)) begin
        if (start) begin
          line_tag[l]    <= beat_tag;
          first_index[l] <= beat_index;
          received[l]    <= 4'd1;
        end else begin
          received[l] <= received[l] + 4'd1;
        end
      end
      if (send && send_line == 1'(l) && !started[l])
        rotation[l] <= target - send_index;
    end
  end

  // age order of the two slots
  always_ff @(posedge fclk) begin
    if (rst)
      older <= 1'b0;
    else if (write && start && busy[~write_line])
      older <= ~write_line;
    else if (write && start)
      older <= write_line;
  end

  // --------------------------------------------------------------------------
  // Beat storage, one gated clock per entry
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < LINES * 8; e++) begin : g_beat
    logic         entry_clk;
    logic [127:0] stored;

    assign write_select[e] = write && write_line == 1'(e / 8) && beat_index == 3'(e % 8);

    sfl_clkgate u_gate (
      .clk         (fclk),
      .enable      (write_select[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= beat_data;
    end

    assign beats[e/8][e%8] = stored;
  end

  // --------------------------------------------------------------------------
  // Line-buffer write register
  // --------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (rst) begin
      lbw_valid <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      lbw_valid <= send;
      overflow  <= beat_valid & ~write;
    end
  end

  always_ff @(posedge fclk) begin
    if (send) begin
      lbw_first <= ~started[send_line];
      lbw_tag   <= line_tag[send_line];
      lbw_beat  <= send_index;
      lbw_data  <= beats[send_line][send_index];
      out_bank  <= target;
    end
  end

  assign empty = ~|busy;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (!rst) begin
      assert ((write_select & (write_select - 1'b1)) == '0);
      if (lbw_valid)
        assert (lb_bank == out_bank);
    end
  end

endmodule
