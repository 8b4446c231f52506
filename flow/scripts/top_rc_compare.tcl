# ----------------------------------------------------------------------------
# top_rc_compare.tcl                   Estimated against extracted wire load
# ----------------------------------------------------------------------------
# Reads a routed database with its SPEF and writes, for every 40th signal
# net of two or more pins, the wire capacitance that placement estimates
# give and the extracted one, and the slew violators under each.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set out_dir $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Net sample
set nets {}
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
    }
    incr count
    if {$count % 40 == 0} {
        lappend nets [$net getName]
    }
}

proc wire_caps {nets} {
    set caps {}
    foreach name $nets {
        sta::redirect_string_begin
        catch {report_net -digits 5 $name}
        set text [sta::redirect_string_end]
        if {[regexp {Wire capacitance: ([0-9.e-]+)} $text -> cap]} {
            lappend caps $cap
        } else {
            lappend caps -1
        }
    }
    return $caps
}

# Estimates, then extraction
estimate_parasitics -placement
set estimated [wire_caps $nets]
report_check_types -max_slew -violators > $out_dir/rc_estimated_slew.rpt

read_spef $out_dir/6_final.spef
set extracted [wire_caps $nets]
report_check_types -max_slew -violators > $out_dir/rc_extracted_slew.rpt

set file [open $out_dir/rc_compare.tsv w]
puts $file "net\testimated_ff\textracted_ff"
foreach name $nets est $estimated ext $extracted {
    puts $file "$name\t$est\t$ext"
}
close $file
puts "rc_compare: [llength $nets] nets written to $out_dir/rc_compare.tsv"
