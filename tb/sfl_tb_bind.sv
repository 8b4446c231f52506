// ----------------------------------------------------------------------------
// sfl_tb_bind.sv                              Phase monitor on every clock mux
// ----------------------------------------------------------------------------
bind sfl_clkmux sfl_tb_phase u_tb_phase (.pclk(pclk));
