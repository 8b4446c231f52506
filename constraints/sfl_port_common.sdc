# ----------------------------------------------------------------------------
# constraints/sfl_port_common.sdc           Port partition clocks and budgets
# ----------------------------------------------------------------------------
# Sourced by sfl_port_{fabric,link,shift,flow}.sdc after they set sfl_mode.
# Units are ps and fF.
source /opt/signoff/sdc.tcl

set functional [expr {$sfl_mode ne "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================
# fclk
if {$functional} {
  create_clock -name fclk -period 1000 [get_ports fclk]
  set_clock_uncertainty -setup 30 [get_clocks fclk]
  set_clock_uncertainty -hold  8  [get_clocks fclk]
}

# lclk
set lclk_period [expr {$sfl_mode eq "link" ? 1280 : 1000}]
if {$functional} {
  create_clock -name lclk -period $lclk_period [get_ports lclk]
  set_clock_uncertainty -setup [expr {0.03 * $lclk_period}] [get_clocks lclk]
  set_clock_uncertainty -hold  8 [get_clocks lclk]
}

# scan_clk
if {!$functional} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold  8   [get_clocks scan_clk]
}

# ============================================================================
# Clock mux and pclk
# ============================================================================
set clock_or [get_pins u_clkmux/u_pclk_or/u_cell/Y]

# The mode fixes the mux select, and sfl_port_exceptions.sdc closes the idle
# side's gate.
if {$sfl_mode eq "link"} {
  set pclk_master lclk
} elseif {$functional} {
  set pclk_master fclk
}

# pclk is created only once the tree is built, because the tree builder
# stops on a generated clock at a clock-mux output (CTS-0114). The flow
# keeps fclk through the mux even then: with both corners in one session, a
# generated clock takes the slow corner's latency up to the mux at the fast
# corner too, and hold repair chased 100 ps misses that do not exist.
if {$functional && $tree_built && $sfl_mode ne "flow"} {
  create_generated_clock -name pclk -divide_by 1 -add \
    -source [get_ports $pclk_master] -master_clock $pclk_master $clock_or
  set pclk_period [expr {$sfl_mode eq "link" ? 1280 : 1000}]
  set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk]
  set_clock_uncertainty -hold  8 [get_clocks pclk]
  set phy_clock pclk
} elseif {$functional} {
  set phy_clock $pclk_master
}

# The core fclk passes a clock gate whose enable is tied high, and OpenSTA
# then passes no edge through it, so every fclk register would go untimed in
# the flow. Leave that enable unknown to the flow's timer. Sign-off times
# the gate unaided.
if {$sfl_mode eq "flow"} {
  set_logic_dc [get_pins u_clkmux/u_core_gate/u_cell/ENA]
}

# ============================================================================
# Test controls
# ============================================================================
# scan_mode selects scan_clk at every clock entry. In the flow scan_en stays
# free, so that shift paths get hold repair with the functional tree.
set_case_analysis [expr {$functional ? 0 : 1}] [get_ports scan_mode]
if {$sfl_mode in {fabric link}} {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Derates, drivers and loads
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# PHY interface (pclk)
# ============================================================================
# The top's pins sit under the partition's south edge. Its 40% budget plus
# 5% for its port buffer and wire leave the partition 55% of the period.
set phy_inputs  [get_ports {phy_rx_valid phy_rx_data[*]}]
set phy_outputs [get_ports {phy_tx_valid phy_tx_data[*]}]
if {$functional} {
  set phy_period [expr {$sfl_mode eq "link" ? 1280 : 1000}]
  set outside [at_mean_arrival $phy_clock]
  set_input_delay  {*}$outside -max [expr {0.45 * $phy_period}] $phy_inputs
  set_input_delay  {*}$outside -min 0 $phy_inputs
  set_output_delay {*}$outside -max [expr {0.45 * $phy_period}] $phy_outputs
  set_output_delay {*}$outside -min 0 $phy_outputs
}

# ============================================================================
# Fabric interface (fclk)
# ============================================================================
# fab_ paths end at top registers beside the slot, and each side gets half
# the cycle.
set fab_inputs  [get_ports {fab_mode fab_enable fab_err_clear fab_lb_bank[*]
                            fab_tx_cmd[*] fab_tx_presp[*] fab_tx_lresp[*]
                            fab_tx_cresp[*] fab_tx_data_valid fab_tx_data_tag[*]
                            fab_tx_data_beat[*] fab_tx_data[*]}]
set fab_outputs [get_ports {fab_status[*] fab_rx_* fab_lbw_* fab_tx_data_credit}]
if {$functional} {
  set outside [at_mean_arrival fclk]
  set_input_delay  {*}$outside -max 500 $fab_inputs
  set_input_delay  {*}$outside -min 0   $fab_inputs
  set_output_delay {*}$outside -max 500 $fab_outputs
  set_output_delay {*}$outside -min 0   $fab_outputs
}

# ============================================================================
# Scan interface
# ============================================================================
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$functional} {
  set outside [at_mean_arrival fclk]
  set_input_delay  {*}$outside -max 500 $scan_inputs
  set_input_delay  {*}$outside -min 0   $scan_inputs
  set_output_delay {*}$outside -max 500 $scan_outputs
  set_output_delay {*}$outside -min 0   $scan_outputs
  if {$sfl_mode eq "flow"} {
    set_input_delay {*}$outside -max 500 [get_ports scan_en]
    set_input_delay {*}$outside -min 0   [get_ports scan_en]
    # scan_en changes only between shift and capture, and the shift SDC
    # times its setup against scan_clk. At fclk its 8,000-pin tree would
    # only draw repair away from real paths, so the flow keeps its hold
    # check and the scan-input paths that a free scan_en leaves timed.
    set_false_path -setup -from [get_ports scan_en]
  }
} else {
  # Shift takes the top's 50% plus 5% for its buffer and wire.
  set outside [at_mean_arrival scan_clk]
  set shift_inputs [concat $scan_inputs [get_ports scan_en] $phy_inputs $fab_inputs]
  set shift_outputs [concat $scan_outputs $phy_outputs $fab_outputs]
  set_input_delay  {*}$outside -max 5500 $shift_inputs
  set_input_delay  {*}$outside -min 0    $shift_inputs
  set_output_delay {*}$outside -max 5500 $shift_outputs
  set_output_delay {*}$outside -min 0    $shift_outputs
}

# ============================================================================
# Resets
# ============================================================================
# fab_rst_n and link_rst_n are asynchronous and enter reset synchronizers
# and the clock mux's clear. Bound them to one fclk period without a hold
# check.
set resets [get_ports {fab_rst_n link_rst_n}]
set reset_clock [expr {$functional ? "fclk" : "scan_clk"}]
set_input_delay 0 -clock $reset_clock $resets
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ============================================================================
# Clock mux, lockups and crossings
# ============================================================================
source constraints/sfl_port_exceptions.sdc
if {$functional} {
  sfl_port_exceptions "" $sfl_mode $phy_clock fclk
}
