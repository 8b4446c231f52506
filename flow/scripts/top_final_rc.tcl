# ----------------------------------------------------------------------------
# top_final_rc.tcl                            Final report: layer RC, net names
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Net names
# ============================================================================
# Yosys refuses a netlist in which a net and a cell share a name, and
# signoff reads the final netlist through it, so such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
utl::info FLW 977 "$renamed nets renamed apart from cells of the same name"
