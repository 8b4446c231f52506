// ----------------------------------------------------------------------------
// sfl_tb_phase.sv                             Clock-mux output phase monitor
// ----------------------------------------------------------------------------
module sfl_tb_phase
  import sfl_tb_pkg::*;
(
  input  logic pclk,
  input  logic mode,
  input  logic select_link,
  input  logic fclk_on,
  input  logic lclk_on
);

  timeunit 1ns;
  timeprecision 1ps;

  // The window stays open for four pclk edges after the mux reports the
  // new clock on, so that it holds the first two cycles of that clock.
  localparam int SETTLE_EDGES = 4;

  int      port;
  realtime last_edge;
  bit      seen;
  real     width_ps;

  bit      switching;
  bit      to_link;
  int      settle_edges;
  real     switch_high_ps;
  real     switch_low_ps;

  // port number from the instance path
  function automatic int port_of(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_port")
        return path.substr(i + 6, i + 6).atoi();
    return -1;
  endfunction

  function automatic bit mux_on(bit link);
    return link ? select_link && lclk_on : !select_link && fclk_on;
  endfunction

  initial begin
    seen      = 1'b0;
    last_edge = 0.0;
    switching = 1'b0;
    port      = port_of($sformatf("%m"));
  end

  // --------------------------------------------------------------------------
  // Switch window
  // --------------------------------------------------------------------------
  // A new MODE opens the window, whether written or cleared by a fabric
  // reset. A MODE that the mux already rests on cancels an open window
  // without a switch, as when a switch waiting on a stopped lclk is undone.
  always @(mode) begin
    if (phase_armed) begin
      switching      = !mux_on(mode);
      to_link        = mode;
      settle_edges   = -1;
      switch_high_ps = 1.0e9;
      switch_low_ps  = 1.0e9;
    end
  end

  always @(select_link or fclk_on or lclk_on)
    if (switching && settle_edges < 0 && mux_on(to_link))
      settle_edges = 0;

  task automatic close_window();
    int direction;
    direction = to_link ? 0 : 1;
    sfl_tb.switch_count[port][direction]++;
    if (switch_high_ps < sfl_tb.switch_high_ps[port][direction])
      sfl_tb.switch_high_ps[port][direction] = switch_high_ps;
    if (switch_low_ps < sfl_tb.switch_low_ps[port][direction])
      sfl_tb.switch_low_ps[port][direction] = switch_low_ps;
    switching = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  // Each edge ends the phase before it, a high phase at a falling edge and
  // a low phase at a rising one.
  always @(pclk) begin
    if (phase_armed && seen) begin
      width_ps = ($realtime - last_edge) * 1000.0;
      if (width_ps < min_phase_ps) begin
        min_phase_ps    = width_ps;
        min_phase_where = $sformatf("%m at %0.3f ns", $realtime);
      end
      if (switching && pclk === 1'b0 && width_ps < switch_high_ps)
        switch_high_ps = width_ps;
      if (switching && pclk === 1'b1 && width_ps < switch_low_ps)
        switch_low_ps = width_ps;
    end
    if (!seen)
      phase_monitors++;
    last_edge = $realtime;
    seen      = 1'b1;

    if (switching && settle_edges >= 0) begin
      settle_edges++;
      if (settle_edges == SETTLE_EDGES)
        close_window();
    end
  end

endmodule
