// ----------------------------------------------------------------------------
// sfl_tb_phase.sv                             Clock-mux output phase monitor
// ----------------------------------------------------------------------------
module sfl_tb_phase
  import sfl_tb_pkg::*;
(
  input  logic pclk
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime last_edge;
  bit      seen;
  real     width_ps;

  initial begin
    seen      = 1'b0;
    last_edge = 0.0;
  end

  always @(pclk) begin
    if (phase_armed && seen) begin
      width_ps = ($realtime - last_edge) * 1000.0;
      if (width_ps < min_phase_ps) begin
        min_phase_ps    = width_ps;
        min_phase_where = $sformatf("%m at %0.3f ns", $realtime);
      end
    end
    if (!seen)
      phase_monitors++;
    last_edge = $realtime;
    seen      = 1'b1;
  end

endmodule
