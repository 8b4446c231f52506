# ----------------------------------------------------------------------------
# sfl_top.toml                                Top-level sign-off configuration
# ----------------------------------------------------------------------------
include  = "signoff/sfl_top.limits.toml"
design   = "design.json"

# The top holds about 192,000 placed cells with its partitions, so every
# tool gets four times its usual time.
patience = 4

# Build folder and flow variants of both levels, given as -D NAME=VALUE
[vars]
build         = "build"
variant       = "base"
synth_variant = "base"
port_variant  = "base"

# ============================================================================
# Implementation: layout, modes, macros and crossings
# ============================================================================
[files]
synth = "$build/sfl_top/results/asap7/sfl_top/$synth_variant/1_2_yosys.v"
odb   = "$build/sfl_top/results/asap7/sfl_top/$variant/6_final.odb"
gds   = "$build/sfl_top/results/asap7/sfl_top/$variant/6_final.gds"

[[mode]]
name = "fabric"
sdc  = ["constraints/sfl_top_fabric.sdc"]

[[mode]]
name = "link"
sdc  = ["constraints/sfl_top_link.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfl_top_shift.sdc"]

# Partition abstract, written from the partition's own database
[[macro]]
name = "sfl_port"
lef  = "$build/sfl_top/port_views/sfl_port.lef"
gds  = "$build/sfl_port/results/asap7/sfl_port/$port_variant/6_final.gds"
lib  = { slow = "$build/sfl_top/port_views/sfl_port_slow.lib", typical = "$build/sfl_top/port_views/sfl_port_typical.lib", fast = "$build/sfl_top/port_views/sfl_port_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Budgets for ports that the specification's limits leave open in a mode:
# the chain ends outside shift, and the functional ports during shift.
[[timing.port]]
name       = ["scan_*"]
modes      = ["fabric", "link"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["ring_*", "apb_*", "mc_*", "phy*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the clock tree"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another; they hold the shifted bit through the launch clock's high phase"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register field sits in bits 15:0 and an access starts in the setup phase, so the upper write bytes, their strobes, penable and pprot are not read (interface, section 5)"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
          "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31:16 of the read data carry only the identification word 0x53464C01, whose zero bits in that half are these nine; every other register reads zero there"

[[crossing]]
scheme = "other"
from   = ["fabric_rst_n", "link_rst_n*"]
to     = ["u_port*.fab_rst_n", "u_port*.link_rst_n"]
modes  = ["fabric", "link"]
reason = "each partition takes both resets at its pins and releases them through reset synchronizers of its own clocks, which the partition's own sign-off run checks"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n", "apb_rst_n"]
modes  = ["fabric", "link"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb/req", "u_apb/ack", "u_apb/irq_pending", "rst_apb"]
modes  = ["fabric", "link"]
reason = "APB request and acknowledge, interrupt and fabric reset between apb_clk and fclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb/req_addr", "u_apb/req_wdata", "u_apb/req_strb", "u_apb/req_write", "u_apb/rdata", "u_apb/slverr"]
modes  = ["fabric", "link"]
reason = "request fields and read data held stable while the request or acknowledge passes its synchronizer"

# ============================================================================
# Power and drop
# ============================================================================
# The fakeram Liberty's power does not follow the SRAM's size, so each
# instance also carries the estimate of the requirements.
# Feed points: flip-chip bumps of each rail on a 50 um grid, three points on
# the M9 strap under each pad, written by flow/scripts/top_bumps.tcl
# (make top-bumps) from the floorplan's grid.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64  = 2.5
macro_mw.fakeram7_256x32 = 1.5
sources.VDD = [
    ["M9", 34.480, 3.720],
    ["M9", 34.480, 9.720],
    ["M9", 34.480, 15.720],
    ["M9", 34.480, 53.720],
    ["M9", 34.480, 59.720],
    ["M9", 34.480, 65.720],
    ["M9", 34.480, 103.720],
    ["M9", 34.480, 109.720],
    ["M9", 34.480, 115.720],
    ["M9", 34.480, 153.720],
    ["M9", 34.480, 159.720],
    ["M9", 34.480, 165.720],
    ["M9", 34.480, 203.720],
    ["M9", 34.480, 209.720],
    ["M9", 34.480, 215.720],
    ["M9", 34.480, 253.720],
    ["M9", 34.480, 259.720],
    ["M9", 34.480, 265.720],
    ["M9", 34.480, 303.720],
    ["M9", 34.480, 309.720],
    ["M9", 34.480, 315.720],
    ["M9", 84.480, 3.720],
    ["M9", 84.480, 9.720],
    ["M9", 84.480, 15.720],
    ["M9", 84.480, 53.720],
    ["M9", 84.480, 59.720],
    ["M9", 84.480, 65.720],
    ["M9", 84.480, 103.720],
    ["M9", 84.480, 109.720],
    ["M9", 84.480, 115.720],
    ["M9", 84.480, 153.720],
    ["M9", 84.480, 159.720],
    ["M9", 84.480, 165.720],
    ["M9", 84.480, 203.720],
    ["M9", 84.480, 209.720],
    ["M9", 84.480, 215.720],
    ["M9", 84.480, 253.720],
    ["M9", 84.480, 259.720],
    ["M9", 84.480, 265.720],
    ["M9", 84.480, 303.720],
    ["M9", 84.480, 309.720],
    ["M9", 84.480, 315.720],
    ["M9", 134.480, 3.720],
    ["M9", 134.480, 9.720],
    ["M9", 134.480, 15.720],
    ["M9", 134.480, 53.720],
    ["M9", 134.480, 59.720],
    ["M9", 134.480, 65.720],
    ["M9", 134.480, 103.720],
    ["M9", 134.480, 109.720],
    ["M9", 134.480, 115.720],
    ["M9", 134.480, 153.720],
    ["M9", 134.480, 159.720],
    ["M9", 134.480, 165.720],
    ["M9", 134.480, 203.720],
    ["M9", 134.480, 209.720],
    ["M9", 134.480, 215.720],
    ["M9", 134.480, 253.720],
    ["M9", 134.480, 259.720],
    ["M9", 134.480, 265.720],
    ["M9", 134.480, 303.720],
    ["M9", 134.480, 309.720],
    ["M9", 134.480, 315.720],
    ["M9", 184.480, 3.720],
    ["M9", 184.480, 9.720],
    ["M9", 184.480, 15.720],
    ["M9", 184.480, 53.720],
    ["M9", 184.480, 59.720],
    ["M9", 184.480, 65.720],
    ["M9", 184.480, 103.720],
    ["M9", 184.480, 109.720],
    ["M9", 184.480, 115.720],
    ["M9", 184.480, 153.720],
    ["M9", 184.480, 159.720],
    ["M9", 184.480, 165.720],
    ["M9", 184.480, 203.720],
    ["M9", 184.480, 209.720],
    ["M9", 184.480, 215.720],
    ["M9", 184.480, 253.720],
    ["M9", 184.480, 259.720],
    ["M9", 184.480, 265.720],
    ["M9", 184.480, 303.720],
    ["M9", 184.480, 309.720],
    ["M9", 184.480, 315.720],
    ["M9", 234.480, 3.720],
    ["M9", 234.480, 9.720],
    ["M9", 234.480, 15.720],
    ["M9", 234.480, 53.720],
    ["M9", 234.480, 59.720],
    ["M9", 234.480, 65.720],
    ["M9", 234.480, 103.720],
    ["M9", 234.480, 109.720],
    ["M9", 234.480, 115.720],
    ["M9", 234.480, 153.720],
    ["M9", 234.480, 159.720],
    ["M9", 234.480, 165.720],
    ["M9", 234.480, 203.720],
    ["M9", 234.480, 209.720],
    ["M9", 234.480, 215.720],
    ["M9", 234.480, 253.720],
    ["M9", 234.480, 259.720],
    ["M9", 234.480, 265.720],
    ["M9", 234.480, 303.720],
    ["M9", 234.480, 309.720],
    ["M9", 234.480, 315.720],
    ["M9", 284.480, 3.720],
    ["M9", 284.480, 9.720],
    ["M9", 284.480, 15.720],
    ["M9", 284.480, 53.720],
    ["M9", 284.480, 59.720],
    ["M9", 284.480, 65.720],
    ["M9", 284.480, 103.720],
    ["M9", 284.480, 109.720],
    ["M9", 284.480, 115.720],
    ["M9", 284.480, 153.720],
    ["M9", 284.480, 159.720],
    ["M9", 284.480, 165.720],
    ["M9", 284.480, 203.720],
    ["M9", 284.480, 209.720],
    ["M9", 284.480, 215.720],
    ["M9", 284.480, 253.720],
    ["M9", 284.480, 259.720],
    ["M9", 284.480, 265.720],
    ["M9", 284.480, 303.720],
    ["M9", 284.480, 309.720],
    ["M9", 284.480, 315.720],
    ["M9", 334.480, 3.720],
    ["M9", 334.480, 9.720],
    ["M9", 334.480, 15.720],
    ["M9", 334.480, 53.720],
    ["M9", 334.480, 59.720],
    ["M9", 334.480, 65.720],
    ["M9", 334.480, 103.720],
    ["M9", 334.480, 109.720],
    ["M9", 334.480, 115.720],
    ["M9", 334.480, 153.720],
    ["M9", 334.480, 159.720],
    ["M9", 334.480, 165.720],
    ["M9", 334.480, 203.720],
    ["M9", 334.480, 209.720],
    ["M9", 334.480, 215.720],
    ["M9", 334.480, 253.720],
    ["M9", 334.480, 259.720],
    ["M9", 334.480, 265.720],
    ["M9", 334.480, 303.720],
    ["M9", 334.480, 309.720],
    ["M9", 334.480, 315.720],
    ["M9", 384.480, 3.720],
    ["M9", 384.480, 9.720],
    ["M9", 384.480, 15.720],
    ["M9", 384.480, 53.720],
    ["M9", 384.480, 59.720],
    ["M9", 384.480, 65.720],
    ["M9", 384.480, 103.720],
    ["M9", 384.480, 109.720],
    ["M9", 384.480, 115.720],
    ["M9", 384.480, 153.720],
    ["M9", 384.480, 159.720],
    ["M9", 384.480, 165.720],
    ["M9", 384.480, 203.720],
    ["M9", 384.480, 209.720],
    ["M9", 384.480, 215.720],
    ["M9", 384.480, 253.720],
    ["M9", 384.480, 259.720],
    ["M9", 384.480, 265.720],
    ["M9", 384.480, 303.720],
    ["M9", 384.480, 309.720],
    ["M9", 384.480, 315.720],
    ["M9", 434.480, 3.720],
    ["M9", 434.480, 9.720],
    ["M9", 434.480, 15.720],
    ["M9", 434.480, 53.720],
    ["M9", 434.480, 59.720],
    ["M9", 434.480, 65.720],
    ["M9", 434.480, 103.720],
    ["M9", 434.480, 109.720],
    ["M9", 434.480, 115.720],
    ["M9", 434.480, 153.720],
    ["M9", 434.480, 159.720],
    ["M9", 434.480, 165.720],
    ["M9", 434.480, 203.720],
    ["M9", 434.480, 209.720],
    ["M9", 434.480, 215.720],
    ["M9", 434.480, 253.720],
    ["M9", 434.480, 259.720],
    ["M9", 434.480, 265.720],
    ["M9", 434.480, 303.720],
    ["M9", 434.480, 309.720],
    ["M9", 434.480, 315.720],
    ["M9", 484.480, 3.720],
    ["M9", 484.480, 9.720],
    ["M9", 484.480, 15.720],
    ["M9", 484.480, 53.720],
    ["M9", 484.480, 59.720],
    ["M9", 484.480, 65.720],
    ["M9", 484.480, 103.720],
    ["M9", 484.480, 109.720],
    ["M9", 484.480, 115.720],
    ["M9", 484.480, 153.720],
    ["M9", 484.480, 159.720],
    ["M9", 484.480, 165.720],
    ["M9", 484.480, 203.720],
    ["M9", 484.480, 209.720],
    ["M9", 484.480, 215.720],
    ["M9", 484.480, 253.720],
    ["M9", 484.480, 259.720],
    ["M9", 484.480, 265.720],
    ["M9", 484.480, 303.720],
    ["M9", 484.480, 309.720],
    ["M9", 484.480, 315.720],
    ["M9", 534.480, 3.720],
    ["M9", 534.480, 9.720],
    ["M9", 534.480, 15.720],
    ["M9", 534.480, 53.720],
    ["M9", 534.480, 59.720],
    ["M9", 534.480, 65.720],
    ["M9", 534.480, 103.720],
    ["M9", 534.480, 109.720],
    ["M9", 534.480, 115.720],
    ["M9", 534.480, 153.720],
    ["M9", 534.480, 159.720],
    ["M9", 534.480, 165.720],
    ["M9", 534.480, 203.720],
    ["M9", 534.480, 209.720],
    ["M9", 534.480, 215.720],
    ["M9", 534.480, 253.720],
    ["M9", 534.480, 259.720],
    ["M9", 534.480, 265.720],
    ["M9", 534.480, 303.720],
    ["M9", 534.480, 309.720],
    ["M9", 534.480, 315.720],
]
sources.VSS = [
    ["M9", 57.080, 28.720],
    ["M9", 57.080, 34.720],
    ["M9", 57.080, 40.720],
    ["M9", 57.080, 78.720],
    ["M9", 57.080, 84.720],
    ["M9", 57.080, 90.720],
    ["M9", 57.080, 128.720],
    ["M9", 57.080, 134.720],
    ["M9", 57.080, 140.720],
    ["M9", 57.080, 178.720],
    ["M9", 57.080, 184.720],
    ["M9", 57.080, 190.720],
    ["M9", 57.080, 228.720],
    ["M9", 57.080, 234.720],
    ["M9", 57.080, 240.720],
    ["M9", 57.080, 278.720],
    ["M9", 57.080, 284.720],
    ["M9", 57.080, 290.720],
    ["M9", 107.080, 28.720],
    ["M9", 107.080, 34.720],
    ["M9", 107.080, 40.720],
    ["M9", 107.080, 78.720],
    ["M9", 107.080, 84.720],
    ["M9", 107.080, 90.720],
    ["M9", 107.080, 128.720],
    ["M9", 107.080, 134.720],
    ["M9", 107.080, 140.720],
    ["M9", 107.080, 178.720],
    ["M9", 107.080, 184.720],
    ["M9", 107.080, 190.720],
    ["M9", 107.080, 228.720],
    ["M9", 107.080, 234.720],
    ["M9", 107.080, 240.720],
    ["M9", 107.080, 278.720],
    ["M9", 107.080, 284.720],
    ["M9", 107.080, 290.720],
    ["M9", 157.080, 28.720],
    ["M9", 157.080, 34.720],
    ["M9", 157.080, 40.720],
    ["M9", 157.080, 78.720],
    ["M9", 157.080, 84.720],
    ["M9", 157.080, 90.720],
    ["M9", 157.080, 128.720],
    ["M9", 157.080, 134.720],
    ["M9", 157.080, 140.720],
    ["M9", 157.080, 178.720],
    ["M9", 157.080, 184.720],
    ["M9", 157.080, 190.720],
    ["M9", 157.080, 228.720],
    ["M9", 157.080, 234.720],
    ["M9", 157.080, 240.720],
    ["M9", 157.080, 278.720],
    ["M9", 157.080, 284.720],
    ["M9", 157.080, 290.720],
    ["M9", 207.080, 28.720],
    ["M9", 207.080, 34.720],
    ["M9", 207.080, 40.720],
    ["M9", 207.080, 78.720],
    ["M9", 207.080, 84.720],
    ["M9", 207.080, 90.720],
    ["M9", 207.080, 128.720],
    ["M9", 207.080, 134.720],
    ["M9", 207.080, 140.720],
    ["M9", 207.080, 178.720],
    ["M9", 207.080, 184.720],
    ["M9", 207.080, 190.720],
    ["M9", 207.080, 228.720],
    ["M9", 207.080, 234.720],
    ["M9", 207.080, 240.720],
    ["M9", 207.080, 278.720],
    ["M9", 207.080, 284.720],
    ["M9", 207.080, 290.720],
    ["M9", 257.080, 28.720],
    ["M9", 257.080, 34.720],
    ["M9", 257.080, 40.720],
    ["M9", 257.080, 78.720],
    ["M9", 257.080, 84.720],
    ["M9", 257.080, 90.720],
    ["M9", 257.080, 128.720],
    ["M9", 257.080, 134.720],
    ["M9", 257.080, 140.720],
    ["M9", 257.080, 178.720],
    ["M9", 257.080, 184.720],
    ["M9", 257.080, 190.720],
    ["M9", 257.080, 228.720],
    ["M9", 257.080, 234.720],
    ["M9", 257.080, 240.720],
    ["M9", 257.080, 278.720],
    ["M9", 257.080, 284.720],
    ["M9", 257.080, 290.720],
    ["M9", 307.080, 28.720],
    ["M9", 307.080, 34.720],
    ["M9", 307.080, 40.720],
    ["M9", 307.080, 78.720],
    ["M9", 307.080, 84.720],
    ["M9", 307.080, 90.720],
    ["M9", 307.080, 128.720],
    ["M9", 307.080, 134.720],
    ["M9", 307.080, 140.720],
    ["M9", 307.080, 178.720],
    ["M9", 307.080, 184.720],
    ["M9", 307.080, 190.720],
    ["M9", 307.080, 228.720],
    ["M9", 307.080, 234.720],
    ["M9", 307.080, 240.720],
    ["M9", 307.080, 278.720],
    ["M9", 307.080, 284.720],
    ["M9", 307.080, 290.720],
    ["M9", 357.080, 28.720],
    ["M9", 357.080, 34.720],
    ["M9", 357.080, 40.720],
    ["M9", 357.080, 78.720],
    ["M9", 357.080, 84.720],
    ["M9", 357.080, 90.720],
    ["M9", 357.080, 128.720],
    ["M9", 357.080, 134.720],
    ["M9", 357.080, 140.720],
    ["M9", 357.080, 178.720],
    ["M9", 357.080, 184.720],
    ["M9", 357.080, 190.720],
    ["M9", 357.080, 228.720],
    ["M9", 357.080, 234.720],
    ["M9", 357.080, 240.720],
    ["M9", 357.080, 278.720],
    ["M9", 357.080, 284.720],
    ["M9", 357.080, 290.720],
    ["M9", 407.080, 28.720],
    ["M9", 407.080, 34.720],
    ["M9", 407.080, 40.720],
    ["M9", 407.080, 78.720],
    ["M9", 407.080, 84.720],
    ["M9", 407.080, 90.720],
    ["M9", 407.080, 128.720],
    ["M9", 407.080, 134.720],
    ["M9", 407.080, 140.720],
    ["M9", 407.080, 178.720],
    ["M9", 407.080, 184.720],
    ["M9", 407.080, 190.720],
    ["M9", 407.080, 228.720],
    ["M9", 407.080, 234.720],
    ["M9", 407.080, 240.720],
    ["M9", 407.080, 278.720],
    ["M9", 407.080, 284.720],
    ["M9", 407.080, 290.720],
    ["M9", 457.080, 28.720],
    ["M9", 457.080, 34.720],
    ["M9", 457.080, 40.720],
    ["M9", 457.080, 78.720],
    ["M9", 457.080, 84.720],
    ["M9", 457.080, 90.720],
    ["M9", 457.080, 128.720],
    ["M9", 457.080, 134.720],
    ["M9", 457.080, 140.720],
    ["M9", 457.080, 178.720],
    ["M9", 457.080, 184.720],
    ["M9", 457.080, 190.720],
    ["M9", 457.080, 228.720],
    ["M9", 457.080, 234.720],
    ["M9", 457.080, 240.720],
    ["M9", 457.080, 278.720],
    ["M9", 457.080, 284.720],
    ["M9", 457.080, 290.720],
    ["M9", 507.080, 28.720],
    ["M9", 507.080, 34.720],
    ["M9", 507.080, 40.720],
    ["M9", 507.080, 78.720],
    ["M9", 507.080, 84.720],
    ["M9", 507.080, 90.720],
    ["M9", 507.080, 128.720],
    ["M9", 507.080, 134.720],
    ["M9", 507.080, 140.720],
    ["M9", 507.080, 178.720],
    ["M9", 507.080, 184.720],
    ["M9", 507.080, 190.720],
    ["M9", 507.080, 228.720],
    ["M9", 507.080, 234.720],
    ["M9", 507.080, 240.720],
    ["M9", 507.080, 278.720],
    ["M9", 507.080, 284.720],
    ["M9", 507.080, 290.720],
]
