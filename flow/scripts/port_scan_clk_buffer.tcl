# ----------------------------------------------------------------------------
# flow/scripts/port_scan_clk_buffer.tcl     Buffer at the scan_clk pin
# ----------------------------------------------------------------------------
# scan_clk enters both clock-entry muxes, and sign-off wants every port to
# meet a single buffer. One buffer 2 um inside the pin drives both. It sits
# on the common path of every shift-mode branch, so skew stays as it was.
set scan_clk_port [[ord::get_db_block] findBTerm scan_clk]
if {[llength [[$scan_clk_port getNet] getITerms]] > 1} {
  set pin_box [$scan_clk_port getBBox]
  set buffer_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set buffer_y [expr {[$pin_box yMin] / 1000.0 - 2.0}]
  insert_buffer -net scan_clk -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list $buffer_x $buffer_y] -buffer_name scan_clk_port_buffer \
    -net_name scan_clk_buffered
}
