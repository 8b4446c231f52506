# ----------------------------------------------------------------------------
# top_port_views.tcl                          Partition abstract for the top
# ----------------------------------------------------------------------------
# Run once per corner: with both corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavour [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $flavour]
    }
}

read_db $::env(PORT_ODB)
read_sdc $::env(PORT_SDC)
source flow/scripts/tied_gates.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The model would count the clock ports' driving cell into every arc.
set_input_transition 0 [get_ports {fclk lclk scan_clk}]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(PORT_VIEWS)
write_timing_model -library_name sfl_port_$corner $::env(PORT_VIEWS)/sfl_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(PORT_VIEWS)/sfl_port.lef
}
