// ----------------------------------------------------------------------------
// sfl_tb_bind.sv                              Phase monitor on every port clock
// ----------------------------------------------------------------------------
// Bound in the port rather than in its clock mux, because the switch window
// opens at the port's MODE bit, ahead of the mux select.
bind sfl_port sfl_tb_phase u_tb_phase (
  .pclk        (pclk),
  .mode        (fab_mode),
  .select_link (select_link),
  .fclk_on     (fclk_on),
  .lclk_on     (lclk_on)
);
