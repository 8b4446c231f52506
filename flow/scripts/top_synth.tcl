# ----------------------------------------------------------------------------
# top_synth.tcl                               Top synthesis, partitions boxed
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] synth.tcl]

# slang leaves EB_DEPTH on every black-box partition instance, and OpenSTA's
# netlist reader rejects a parameter on a cell. Drop it and write again.
setparam -unset EB_DEPTH t:sfl_port
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
