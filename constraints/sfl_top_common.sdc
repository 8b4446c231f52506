# ----------------------------------------------------------------------------
# sfl_top_common.sdc                          Top-level clocks and port budgets
# ----------------------------------------------------------------------------
# Each mode file sets sfl_mode (fabric, link, shift or flow) and sources
# this one. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

proc ports_in {pattern} {
    return [get_ports -quiet -filter "direction == input" $pattern]
}

proc ports_out {pattern} {
    return [get_ports -quiet -filter "direction == output" $pattern]
}

set functional [expr {$sfl_mode in {fabric link flow}}]

# ============================================================================
# Clocks
# ============================================================================

set fclk_period     1000.0
set lclk_period     [expr {$sfl_mode eq "link" ? 1280.0 : 1000.0}]
set apb_clk_period  10000.0
set scan_clk_period 10000.0

set hold_uncertainty 8.0

# fclk, lclk0 to lclk7 and apb_clk
if {$functional} {
    create_clock -name fclk -period $fclk_period [get_ports fclk]
    set_clock_uncertainty -setup [expr {0.03 * $fclk_period}] [get_clocks fclk]

    for {set i 0} {$i < 8} {incr i} {
        create_clock -name lclk$i -period $lclk_period [get_ports lclk$i]
        set_clock_uncertainty -setup [expr {0.03 * $lclk_period}] [get_clocks lclk$i]
    }

    create_clock -name apb_clk -period $apb_clk_period [get_ports apb_clk]
    set_clock_uncertainty -setup [expr {0.03 * $apb_clk_period}] [get_clocks apb_clk]
}

# scan_clk
if {$sfl_mode eq "shift"} {
    create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
    set_clock_uncertainty -setup [expr {0.03 * $scan_clk_period}] [get_clocks scan_clk]
}

set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Test controls
# ============================================================================

# Functional modes hold the DFT clock muxes on their functional inputs. The
# flow leaves scan_en free, so that shift paths get hold repair on the
# functional tree.
if {$functional} {
    set_case_analysis 0 [get_ports scan_mode]
}
if {$sfl_mode in {fabric link}} {
    set_case_analysis 0 [get_ports scan_en]
}

# The functional modes hold scan_clk low, as the system does outside test,
# because the partitions' scan_clk pins lead to their views' registers.
if {$sfl_mode in {fabric link}} {
    set_case_analysis 0 [get_ports scan_clk]
}

# Shift mode runs every register from scan_clk through the DFT clock muxes,
# with the scan flops on their scan inputs. The functional clocks are held
# low, as the tester does, because the partitions' fclk and lclk pins still
# lead to their views' registers.
if {$sfl_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports {fclk lclk* apb_clk}]
}

# Shift also holds the link resets released. The partitions bypass them
# under scan_mode, which their fabric-mode views do not show.
if {$sfl_mode eq "shift"} {
    set_case_analysis 1 [get_ports link_rst_n*]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their delays carry 10% either way.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Ring-stop interface (fclk)
# ============================================================================

if {$functional} {
    set outside [at_mean_arrival fclk]
    set budget  [expr {0.50 * $fclk_period}]
    set_input_delay  {*}$outside -max $budget [ports_in ring_*]
    set_input_delay  {*}$outside -min 0.0     [ports_in ring_*]
    set_output_delay {*}$outside -max $budget [ports_out ring_*]
    set_output_delay {*}$outside -min 0.0     [ports_out ring_*]
}

# ============================================================================
# Memory-controller pass-through (fclk)
# ============================================================================

if {$functional} {
    set outside [at_mean_arrival fclk]
    set budget  [expr {0.45 * $fclk_period}]
    set_input_delay  {*}$outside -max $budget [ports_in mc_in_*]
    set_input_delay  {*}$outside -min 0.0     [ports_in mc_in_*]
    set_output_delay {*}$outside -max $budget [ports_out mc_out_*]
    set_output_delay {*}$outside -min 0.0     [ports_out mc_out_*]
}

# ============================================================================
# PHY interfaces (pclk0 to pclk7)
# ============================================================================

# Each port's PHY registers run on fclk in fabric mode and on that port's
# lclk in link mode, so the port delays follow that clock. The flow uses
# fclk, the faster of the two.
if {$functional} {
    set budget [expr {0.40 * ($sfl_mode eq "link" ? $lclk_period : $fclk_period)}]
    for {set i 0} {$i < 8} {incr i} {
        set outside [at_mean_arrival [expr {$sfl_mode eq "link" ? "lclk$i" : "fclk"}]]
        set_input_delay  {*}$outside -max $budget [ports_in phy${i}_*]
        set_input_delay  {*}$outside -min 0.0     [ports_in phy${i}_*]
        set_output_delay {*}$outside -max $budget [ports_out phy${i}_*]
        set_output_delay {*}$outside -min 0.0     [ports_out phy${i}_*]
    }
}

# The partitions' views carry the arcs of their PHY pins to both fclk and
# lclk, since their clock mux is inside. The arcs of the clock that the mode
# leaves unselected are disabled, or an fclk budget would meet an lclk edge
# (-182 ps on each of 2,048 receive-data pins in run T31's flow timing).
if {$functional} {
    set unselected [expr {$sfl_mode eq "link" ? "fclk" : "lclk"}]
    foreach pin [get_lib_pins -quiet */sfl_port/phy*] {
        set_disable_timing -from $unselected -to [get_property $pin name] [get_lib_cells */sfl_port]
    }
}

# ============================================================================
# APB interface (apb_clk)
# ============================================================================

# The RTL leaves some APB inputs unread (apb_pwdata[31:16], apb_pstrb[3:2],
# apb_pprot, apb_penable). The timer gives a port net without a load its
# input delay as negative slack, -5 ns here, and the placer scaled its timing
# weights from that figure, so the flow leaves those ports out.
set apb_inputs [ports_in apb_p*]
if {$sfl_mode eq "flow"} {
    set apb_inputs [lmap port $apb_inputs {
        set net [get_nets -quiet [get_full_name $port]]
        if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == 0} continue
        set port
    }]
}

if {$functional} {
    set outside [at_mean_arrival apb_clk]
    set budget  [expr {0.50 * $apb_clk_period}]
    set_input_delay  {*}$outside -max $budget $apb_inputs
    set_input_delay  {*}$outside -min 0.0     $apb_inputs
    set_output_delay {*}$outside -max $budget [ports_out apb_*]
    set_output_delay {*}$outside -min 0.0     [ports_out apb_*]
}

# ============================================================================
# Scan interface
# ============================================================================

# Shift mode budgets the chain ends against scan_clk. Functional modes time
# them on fclk, the clock that the scan flops share with capture, and the
# flow adds scan_en, which it leaves free.
set scan_inputs [get_ports scan_in*]
if {$sfl_mode eq "flow"} {
    lappend scan_inputs {*}[get_ports scan_en]
}
# scan_en is held by case analysis in every sign-off mode. The flow leaves
# it free only so that shift paths get hold repair, and its own paths to
# the scan flops and the partitions are false for setup there.
if {$sfl_mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# The partitions' scan inputs reach only the scan inputs of their chain
# heads, which scan_en deselects outside shift. The partition view cannot
# carry that case, so the flow, which leaves scan_en free, drops their setup
# checks rather than repairing wires that only shift uses.
if {$sfl_mode eq "flow"} {
    set_false_path -setup -to [get_pins -quiet u_port*/scan_in*]
}

set scan_clock  [expr {$sfl_mode eq "shift" ? "scan_clk" : "fclk"}]
set scan_period [expr {$sfl_mode eq "shift" ? $scan_clk_period : $fclk_period}]
set outside [at_mean_arrival $scan_clock]
set budget  [expr {0.50 * $scan_period}]
set_input_delay  {*}$outside -max $budget $scan_inputs
set_input_delay  {*}$outside -min 0.0     $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0     [get_ports scan_out*]

# In shift the functional ports still reach the partitions' pins and the
# top's port registers, so they take the scan budget too.
if {$sfl_mode eq "shift"} {
    set data_in  [ports_in {ring_* mc_in_* phy* apb_p*}]
    set data_out [ports_out {ring_* mc_out_* phy* apb_*}]
    set_input_delay  {*}$outside -max $budget $data_in
    set_input_delay  {*}$outside -min 0.0     $data_in
    set_output_delay {*}$outside -max $budget $data_out
    set_output_delay {*}$outside -min 0.0     $data_out
}

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# Resets enter two-flop synchronizers in every domain (and the clock muxes'
# asynchronous clears inside the partitions). Bound them to one fclk period
# so that every synchronizer sees a release within one cycle of the others.
set resets [get_ports {fabric_rst_n link_rst_n* apb_rst_n}]
if {$sfl_mode eq "shift"} {
    set resets [get_ports {fabric_rst_n apb_rst_n}]
}
set_input_delay 0.0 -clock [expr {$functional ? "fclk" : "scan_clk"}] $resets
set_max_delay $fclk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The APB handshake is the only logic between apb_clk and fclk: req and ack
# pass two-flop synchronizers and the request fields and read data are held
# stable while they do. A bound of one fclk period keeps the held fields
# ahead of the synchronized strobe.
if {$functional} {
    set_max_delay $fclk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks fclk]
    set_max_delay $fclk_period -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks fclk]
    set_false_path -hold -from [get_clocks fclk] -to [get_clocks apb_clk]
}
