# ----------------------------------------------------------------------------
# top_mode_timing.tcl                         Placed timing of each mode at SS
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$sram.lib
}
read_liberty $::env(PORT_VIEWS)/sfl_port_slow.lib

read_db $::env(TOP_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# One mode per session, as sign-off reads them
set mode   $::env(TOP_MODE)
set report [open $::env(TOP_REPORT).$mode w]
read_sdc constraints/sfl_top_$mode.sdc

foreach clock {fclk apb_clk scan_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        continue
    }
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set wns   [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report [format "%-8s %-9s setup WNS %10s" $mode $clock $wns]
}
puts $report [format "%-8s %-9s setup TNS %10.1f" $mode all [total_negative_slack -max]]
puts $report [format "%-8s %-9s hold  WNS %10.1f" $mode all [worst_slack -min]]
close $report

report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end > $::env(TOP_REPORT).$mode.ends
report_checks -path_delay max -fields {fanout cap} -digits 1 > $::env(TOP_REPORT).$mode.worst
