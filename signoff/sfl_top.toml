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
    ["M9", 34.480, 19.000],
    ["M9", 34.480, 25.000],
    ["M9", 34.480, 31.000],
    ["M9", 34.480, 69.000],
    ["M9", 34.480, 75.000],
    ["M9", 34.480, 81.000],
    ["M9", 34.480, 119.000],
    ["M9", 34.480, 125.000],
    ["M9", 34.480, 131.000],
    ["M9", 34.480, 169.000],
    ["M9", 34.480, 175.000],
    ["M9", 34.480, 181.000],
    ["M9", 34.480, 219.000],
    ["M9", 34.480, 225.000],
    ["M9", 34.480, 231.000],
    ["M9", 34.480, 269.000],
    ["M9", 34.480, 275.000],
    ["M9", 34.480, 281.000],
    ["M9", 84.480, 19.000],
    ["M9", 84.480, 25.000],
    ["M9", 84.480, 31.000],
    ["M9", 84.480, 69.000],
    ["M9", 84.480, 75.000],
    ["M9", 84.480, 81.000],
    ["M9", 84.480, 119.000],
    ["M9", 84.480, 125.000],
    ["M9", 84.480, 131.000],
    ["M9", 84.480, 169.000],
    ["M9", 84.480, 175.000],
    ["M9", 84.480, 181.000],
    ["M9", 84.480, 219.000],
    ["M9", 84.480, 225.000],
    ["M9", 84.480, 231.000],
    ["M9", 84.480, 269.000],
    ["M9", 84.480, 275.000],
    ["M9", 84.480, 281.000],
    ["M9", 134.480, 19.000],
    ["M9", 134.480, 25.000],
    ["M9", 134.480, 31.000],
    ["M9", 134.480, 69.000],
    ["M9", 134.480, 75.000],
    ["M9", 134.480, 81.000],
    ["M9", 134.480, 119.000],
    ["M9", 134.480, 125.000],
    ["M9", 134.480, 131.000],
    ["M9", 134.480, 169.000],
    ["M9", 134.480, 175.000],
    ["M9", 134.480, 181.000],
    ["M9", 134.480, 219.000],
    ["M9", 134.480, 225.000],
    ["M9", 134.480, 231.000],
    ["M9", 134.480, 269.000],
    ["M9", 134.480, 275.000],
    ["M9", 134.480, 281.000],
    ["M9", 184.480, 19.000],
    ["M9", 184.480, 25.000],
    ["M9", 184.480, 31.000],
    ["M9", 184.480, 69.000],
    ["M9", 184.480, 75.000],
    ["M9", 184.480, 81.000],
    ["M9", 184.480, 119.000],
    ["M9", 184.480, 125.000],
    ["M9", 184.480, 131.000],
    ["M9", 184.480, 169.000],
    ["M9", 184.480, 175.000],
    ["M9", 184.480, 181.000],
    ["M9", 184.480, 219.000],
    ["M9", 184.480, 225.000],
    ["M9", 184.480, 231.000],
    ["M9", 184.480, 269.000],
    ["M9", 184.480, 275.000],
    ["M9", 184.480, 281.000],
    ["M9", 234.480, 19.000],
    ["M9", 234.480, 25.000],
    ["M9", 234.480, 31.000],
    ["M9", 234.480, 69.000],
    ["M9", 234.480, 75.000],
    ["M9", 234.480, 81.000],
    ["M9", 234.480, 119.000],
    ["M9", 234.480, 125.000],
    ["M9", 234.480, 131.000],
    ["M9", 234.480, 169.000],
    ["M9", 234.480, 175.000],
    ["M9", 234.480, 181.000],
    ["M9", 234.480, 219.000],
    ["M9", 234.480, 225.000],
    ["M9", 234.480, 231.000],
    ["M9", 234.480, 269.000],
    ["M9", 234.480, 275.000],
    ["M9", 234.480, 281.000],
    ["M9", 284.480, 19.000],
    ["M9", 284.480, 25.000],
    ["M9", 284.480, 31.000],
    ["M9", 284.480, 69.000],
    ["M9", 284.480, 75.000],
    ["M9", 284.480, 81.000],
    ["M9", 284.480, 119.000],
    ["M9", 284.480, 125.000],
    ["M9", 284.480, 131.000],
    ["M9", 284.480, 169.000],
    ["M9", 284.480, 175.000],
    ["M9", 284.480, 181.000],
    ["M9", 284.480, 219.000],
    ["M9", 284.480, 225.000],
    ["M9", 284.480, 231.000],
    ["M9", 284.480, 269.000],
    ["M9", 284.480, 275.000],
    ["M9", 284.480, 281.000],
    ["M9", 334.480, 19.000],
    ["M9", 334.480, 25.000],
    ["M9", 334.480, 31.000],
    ["M9", 334.480, 69.000],
    ["M9", 334.480, 75.000],
    ["M9", 334.480, 81.000],
    ["M9", 334.480, 119.000],
    ["M9", 334.480, 125.000],
    ["M9", 334.480, 131.000],
    ["M9", 334.480, 169.000],
    ["M9", 334.480, 175.000],
    ["M9", 334.480, 181.000],
    ["M9", 334.480, 219.000],
    ["M9", 334.480, 225.000],
    ["M9", 334.480, 231.000],
    ["M9", 334.480, 269.000],
    ["M9", 334.480, 275.000],
    ["M9", 334.480, 281.000],
    ["M9", 384.480, 19.000],
    ["M9", 384.480, 25.000],
    ["M9", 384.480, 31.000],
    ["M9", 384.480, 69.000],
    ["M9", 384.480, 75.000],
    ["M9", 384.480, 81.000],
    ["M9", 384.480, 119.000],
    ["M9", 384.480, 125.000],
    ["M9", 384.480, 131.000],
    ["M9", 384.480, 169.000],
    ["M9", 384.480, 175.000],
    ["M9", 384.480, 181.000],
    ["M9", 384.480, 219.000],
    ["M9", 384.480, 225.000],
    ["M9", 384.480, 231.000],
    ["M9", 384.480, 269.000],
    ["M9", 384.480, 275.000],
    ["M9", 384.480, 281.000],
    ["M9", 434.480, 19.000],
    ["M9", 434.480, 25.000],
    ["M9", 434.480, 31.000],
    ["M9", 434.480, 69.000],
    ["M9", 434.480, 75.000],
    ["M9", 434.480, 81.000],
    ["M9", 434.480, 119.000],
    ["M9", 434.480, 125.000],
    ["M9", 434.480, 131.000],
    ["M9", 434.480, 169.000],
    ["M9", 434.480, 175.000],
    ["M9", 434.480, 181.000],
    ["M9", 434.480, 219.000],
    ["M9", 434.480, 225.000],
    ["M9", 434.480, 231.000],
    ["M9", 434.480, 269.000],
    ["M9", 434.480, 275.000],
    ["M9", 434.480, 281.000],
    ["M9", 484.480, 19.000],
    ["M9", 484.480, 25.000],
    ["M9", 484.480, 31.000],
    ["M9", 484.480, 69.000],
    ["M9", 484.480, 75.000],
    ["M9", 484.480, 81.000],
    ["M9", 484.480, 119.000],
    ["M9", 484.480, 125.000],
    ["M9", 484.480, 131.000],
    ["M9", 484.480, 169.000],
    ["M9", 484.480, 175.000],
    ["M9", 484.480, 181.000],
    ["M9", 484.480, 219.000],
    ["M9", 484.480, 225.000],
    ["M9", 484.480, 231.000],
    ["M9", 484.480, 269.000],
    ["M9", 484.480, 275.000],
    ["M9", 484.480, 281.000],
    ["M9", 534.480, 19.000],
    ["M9", 534.480, 25.000],
    ["M9", 534.480, 31.000],
    ["M9", 534.480, 69.000],
    ["M9", 534.480, 75.000],
    ["M9", 534.480, 81.000],
    ["M9", 534.480, 119.000],
    ["M9", 534.480, 125.000],
    ["M9", 534.480, 131.000],
    ["M9", 534.480, 169.000],
    ["M9", 534.480, 175.000],
    ["M9", 534.480, 181.000],
    ["M9", 534.480, 219.000],
    ["M9", 534.480, 225.000],
    ["M9", 534.480, 231.000],
    ["M9", 534.480, 269.000],
    ["M9", 534.480, 275.000],
    ["M9", 534.480, 281.000],
]
sources.VSS = [
    ["M9", 57.080, 44.000],
    ["M9", 57.080, 50.000],
    ["M9", 57.080, 56.000],
    ["M9", 57.080, 94.000],
    ["M9", 57.080, 100.000],
    ["M9", 57.080, 106.000],
    ["M9", 57.080, 144.000],
    ["M9", 57.080, 150.000],
    ["M9", 57.080, 156.000],
    ["M9", 57.080, 194.000],
    ["M9", 57.080, 200.000],
    ["M9", 57.080, 206.000],
    ["M9", 57.080, 244.000],
    ["M9", 57.080, 250.000],
    ["M9", 57.080, 256.000],
    ["M9", 57.080, 294.000],
    ["M9", 57.080, 300.000],
    ["M9", 57.080, 306.000],
    ["M9", 107.080, 44.000],
    ["M9", 107.080, 50.000],
    ["M9", 107.080, 56.000],
    ["M9", 107.080, 94.000],
    ["M9", 107.080, 100.000],
    ["M9", 107.080, 106.000],
    ["M9", 107.080, 144.000],
    ["M9", 107.080, 150.000],
    ["M9", 107.080, 156.000],
    ["M9", 107.080, 194.000],
    ["M9", 107.080, 200.000],
    ["M9", 107.080, 206.000],
    ["M9", 107.080, 244.000],
    ["M9", 107.080, 250.000],
    ["M9", 107.080, 256.000],
    ["M9", 107.080, 294.000],
    ["M9", 107.080, 300.000],
    ["M9", 107.080, 306.000],
    ["M9", 157.080, 44.000],
    ["M9", 157.080, 50.000],
    ["M9", 157.080, 56.000],
    ["M9", 157.080, 94.000],
    ["M9", 157.080, 100.000],
    ["M9", 157.080, 106.000],
    ["M9", 157.080, 144.000],
    ["M9", 157.080, 150.000],
    ["M9", 157.080, 156.000],
    ["M9", 157.080, 194.000],
    ["M9", 157.080, 200.000],
    ["M9", 157.080, 206.000],
    ["M9", 157.080, 244.000],
    ["M9", 157.080, 250.000],
    ["M9", 157.080, 256.000],
    ["M9", 157.080, 294.000],
    ["M9", 157.080, 300.000],
    ["M9", 157.080, 306.000],
    ["M9", 207.080, 44.000],
    ["M9", 207.080, 50.000],
    ["M9", 207.080, 56.000],
    ["M9", 207.080, 94.000],
    ["M9", 207.080, 100.000],
    ["M9", 207.080, 106.000],
    ["M9", 207.080, 144.000],
    ["M9", 207.080, 150.000],
    ["M9", 207.080, 156.000],
    ["M9", 207.080, 194.000],
    ["M9", 207.080, 200.000],
    ["M9", 207.080, 206.000],
    ["M9", 207.080, 244.000],
    ["M9", 207.080, 250.000],
    ["M9", 207.080, 256.000],
    ["M9", 207.080, 294.000],
    ["M9", 207.080, 300.000],
    ["M9", 207.080, 306.000],
    ["M9", 257.080, 44.000],
    ["M9", 257.080, 50.000],
    ["M9", 257.080, 56.000],
    ["M9", 257.080, 94.000],
    ["M9", 257.080, 100.000],
    ["M9", 257.080, 106.000],
    ["M9", 257.080, 144.000],
    ["M9", 257.080, 150.000],
    ["M9", 257.080, 156.000],
    ["M9", 257.080, 194.000],
    ["M9", 257.080, 200.000],
    ["M9", 257.080, 206.000],
    ["M9", 257.080, 244.000],
    ["M9", 257.080, 250.000],
    ["M9", 257.080, 256.000],
    ["M9", 257.080, 294.000],
    ["M9", 257.080, 300.000],
    ["M9", 257.080, 306.000],
    ["M9", 307.080, 44.000],
    ["M9", 307.080, 50.000],
    ["M9", 307.080, 56.000],
    ["M9", 307.080, 94.000],
    ["M9", 307.080, 100.000],
    ["M9", 307.080, 106.000],
    ["M9", 307.080, 144.000],
    ["M9", 307.080, 150.000],
    ["M9", 307.080, 156.000],
    ["M9", 307.080, 194.000],
    ["M9", 307.080, 200.000],
    ["M9", 307.080, 206.000],
    ["M9", 307.080, 244.000],
    ["M9", 307.080, 250.000],
    ["M9", 307.080, 256.000],
    ["M9", 307.080, 294.000],
    ["M9", 307.080, 300.000],
    ["M9", 307.080, 306.000],
    ["M9", 357.080, 44.000],
    ["M9", 357.080, 50.000],
    ["M9", 357.080, 56.000],
    ["M9", 357.080, 94.000],
    ["M9", 357.080, 100.000],
    ["M9", 357.080, 106.000],
    ["M9", 357.080, 144.000],
    ["M9", 357.080, 150.000],
    ["M9", 357.080, 156.000],
    ["M9", 357.080, 194.000],
    ["M9", 357.080, 200.000],
    ["M9", 357.080, 206.000],
    ["M9", 357.080, 244.000],
    ["M9", 357.080, 250.000],
    ["M9", 357.080, 256.000],
    ["M9", 357.080, 294.000],
    ["M9", 357.080, 300.000],
    ["M9", 357.080, 306.000],
    ["M9", 407.080, 44.000],
    ["M9", 407.080, 50.000],
    ["M9", 407.080, 56.000],
    ["M9", 407.080, 94.000],
    ["M9", 407.080, 100.000],
    ["M9", 407.080, 106.000],
    ["M9", 407.080, 144.000],
    ["M9", 407.080, 150.000],
    ["M9", 407.080, 156.000],
    ["M9", 407.080, 194.000],
    ["M9", 407.080, 200.000],
    ["M9", 407.080, 206.000],
    ["M9", 407.080, 244.000],
    ["M9", 407.080, 250.000],
    ["M9", 407.080, 256.000],
    ["M9", 407.080, 294.000],
    ["M9", 407.080, 300.000],
    ["M9", 407.080, 306.000],
    ["M9", 457.080, 44.000],
    ["M9", 457.080, 50.000],
    ["M9", 457.080, 56.000],
    ["M9", 457.080, 94.000],
    ["M9", 457.080, 100.000],
    ["M9", 457.080, 106.000],
    ["M9", 457.080, 144.000],
    ["M9", 457.080, 150.000],
    ["M9", 457.080, 156.000],
    ["M9", 457.080, 194.000],
    ["M9", 457.080, 200.000],
    ["M9", 457.080, 206.000],
    ["M9", 457.080, 244.000],
    ["M9", 457.080, 250.000],
    ["M9", 457.080, 256.000],
    ["M9", 457.080, 294.000],
    ["M9", 457.080, 300.000],
    ["M9", 457.080, 306.000],
    ["M9", 507.080, 44.000],
    ["M9", 507.080, 50.000],
    ["M9", 507.080, 56.000],
    ["M9", 507.080, 94.000],
    ["M9", 507.080, 100.000],
    ["M9", 507.080, 106.000],
    ["M9", 507.080, 144.000],
    ["M9", 507.080, 150.000],
    ["M9", 507.080, 156.000],
    ["M9", 507.080, 194.000],
    ["M9", 507.080, 200.000],
    ["M9", 507.080, 206.000],
    ["M9", 507.080, 244.000],
    ["M9", 507.080, 250.000],
    ["M9", 507.080, 256.000],
    ["M9", 507.080, 294.000],
    ["M9", 507.080, 300.000],
    ["M9", 507.080, 306.000],
]
