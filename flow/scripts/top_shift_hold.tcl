# ----------------------------------------------------------------------------
# top_shift_hold.tcl                    Shift-mode hold repair on the tree
# ----------------------------------------------------------------------------
# Runs between the tree step and global routing (make top-shift-hold), in a
# session of its own that reads the shift SDC alone: a session that has read
# the flow SDC keeps its functional input delays and case analysis, which
# would time paths that shift does not have.
#
# In shift both clock branches run from scan_clk through the DFT muxes, and
# the apb_clk branch reaches its registers about 350 ps before the fclk
# branch, which is delayed to the partitions' insertion. The flow SDC never
# times that: run T33 read -422.7 ps at SS from u_apb/req into
# u_apb/u_req_sync, and the APB outputs missed their shift-mode hold
# budget. The shift SDC holds scan_en and scan_mode at 1, so only the scan
# paths, the crossings that shift times and the chain-end ports are
# repaired here. The tree step's database is kept as 4_1_pre_shift.odb and
# the repaired one replaces 4_cts.odb, marked with a block property so that
# a second call leaves it as it is.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block sfl_shift_hold] ne "NULL"} {
    utl::info FLW 971 "4_cts.odb already has the shift-mode hold repair"
    exit
}
file copy -force $results/4_cts.odb $results/4_1_pre_shift.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc shift_figures {tag} {
    utl::info FLW 970 [format "shift mode %s: setup WNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $tag \
        [worst_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

shift_figures "before repair"
report_checks -path_delay min -group_path_count 5 -format end

# The partitions' input pins stay out of this repair. Their shift-mode hold
# misses (run T33's tree: 1,650 PHY receive pins at up to -47.5 ps and 564
# top-to-partition pins at up to -60.5 ps) lie on functional paths, where
# hold delay would cost fabric-mode setup that the shift SDC cannot see.
# This exception scopes the repair only; it is not in any sign-off SDC.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name == sfl_port" *] -filter "direction == input"]
shift_figures "without the partition pins"

# Shift setup has 10 ns of period, so hold may cost it. The input ports'
# nets are held (top_input_nets_hold): run T43's shift repair put its hold
# cells between functional inputs such as mc_in_data[89] and their port
# buffers, where fabric-mode setup paid for them (-241.8 ps at SS behind
# hold69633 on mc_in_data[161]).
source [file join [file dirname [info script]] top_tree_repair.tcl]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
top_input_nets_hold 1
repair_timing_helper -hold -allow_setup_violations -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
top_input_nets_hold 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

shift_figures "after repair"
report_checks -path_delay min -fields {fanout cap slew} -digits 1

global_connect
odb::dbBoolProperty_create $block sfl_shift_hold 1
write_db $results/4_cts.odb
