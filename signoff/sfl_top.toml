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
# each M9 strap of the rail under each 16 um pad, written by
# flow/scripts/top_bumps.tcl (make top-bumps) from the floorplan's grid.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64  = 2.5
macro_mw.fakeram7_256x32 = 1.5
sources.VDD = [
    ["M9", 29.480, 3.720],
    ["M9", 29.480, 9.720],
    ["M9", 29.480, 15.720],
    ["M9", 35.880, 3.720],
    ["M9", 35.880, 9.720],
    ["M9", 35.880, 15.720],
    ["M9", 42.280, 3.720],
    ["M9", 42.280, 9.720],
    ["M9", 42.280, 15.720],
    ["M9", 29.480, 53.720],
    ["M9", 29.480, 59.720],
    ["M9", 29.480, 65.720],
    ["M9", 35.880, 53.720],
    ["M9", 35.880, 59.720],
    ["M9", 35.880, 65.720],
    ["M9", 42.280, 53.720],
    ["M9", 42.280, 59.720],
    ["M9", 42.280, 65.720],
    ["M9", 29.480, 103.720],
    ["M9", 29.480, 109.720],
    ["M9", 29.480, 115.720],
    ["M9", 35.880, 103.720],
    ["M9", 35.880, 109.720],
    ["M9", 35.880, 115.720],
    ["M9", 42.280, 103.720],
    ["M9", 42.280, 109.720],
    ["M9", 42.280, 115.720],
    ["M9", 29.480, 153.720],
    ["M9", 29.480, 159.720],
    ["M9", 29.480, 165.720],
    ["M9", 35.880, 153.720],
    ["M9", 35.880, 159.720],
    ["M9", 35.880, 165.720],
    ["M9", 42.280, 153.720],
    ["M9", 42.280, 159.720],
    ["M9", 42.280, 165.720],
    ["M9", 29.480, 203.720],
    ["M9", 29.480, 209.720],
    ["M9", 29.480, 215.720],
    ["M9", 35.880, 203.720],
    ["M9", 35.880, 209.720],
    ["M9", 35.880, 215.720],
    ["M9", 42.280, 203.720],
    ["M9", 42.280, 209.720],
    ["M9", 42.280, 215.720],
    ["M9", 29.480, 253.720],
    ["M9", 29.480, 259.720],
    ["M9", 29.480, 265.720],
    ["M9", 35.880, 253.720],
    ["M9", 35.880, 259.720],
    ["M9", 35.880, 265.720],
    ["M9", 42.280, 253.720],
    ["M9", 42.280, 259.720],
    ["M9", 42.280, 265.720],
    ["M9", 29.480, 303.720],
    ["M9", 29.480, 309.720],
    ["M9", 29.480, 315.720],
    ["M9", 35.880, 303.720],
    ["M9", 35.880, 309.720],
    ["M9", 35.880, 315.720],
    ["M9", 42.280, 303.720],
    ["M9", 42.280, 309.720],
    ["M9", 42.280, 315.720],
    ["M9", 80.680, 3.720],
    ["M9", 80.680, 9.720],
    ["M9", 80.680, 15.720],
    ["M9", 87.080, 3.720],
    ["M9", 87.080, 9.720],
    ["M9", 87.080, 15.720],
    ["M9", 80.680, 53.720],
    ["M9", 80.680, 59.720],
    ["M9", 80.680, 65.720],
    ["M9", 87.080, 53.720],
    ["M9", 87.080, 59.720],
    ["M9", 87.080, 65.720],
    ["M9", 80.680, 103.720],
    ["M9", 80.680, 109.720],
    ["M9", 80.680, 115.720],
    ["M9", 87.080, 103.720],
    ["M9", 87.080, 109.720],
    ["M9", 87.080, 115.720],
    ["M9", 80.680, 153.720],
    ["M9", 80.680, 159.720],
    ["M9", 80.680, 165.720],
    ["M9", 87.080, 153.720],
    ["M9", 87.080, 159.720],
    ["M9", 87.080, 165.720],
    ["M9", 80.680, 203.720],
    ["M9", 80.680, 209.720],
    ["M9", 80.680, 215.720],
    ["M9", 87.080, 203.720],
    ["M9", 87.080, 209.720],
    ["M9", 87.080, 215.720],
    ["M9", 80.680, 253.720],
    ["M9", 80.680, 259.720],
    ["M9", 80.680, 265.720],
    ["M9", 87.080, 253.720],
    ["M9", 87.080, 259.720],
    ["M9", 87.080, 265.720],
    ["M9", 80.680, 303.720],
    ["M9", 80.680, 309.720],
    ["M9", 80.680, 315.720],
    ["M9", 87.080, 303.720],
    ["M9", 87.080, 309.720],
    ["M9", 87.080, 315.720],
    ["M9", 131.880, 3.720],
    ["M9", 131.880, 9.720],
    ["M9", 131.880, 15.720],
    ["M9", 138.280, 3.720],
    ["M9", 138.280, 9.720],
    ["M9", 138.280, 15.720],
    ["M9", 131.880, 53.720],
    ["M9", 131.880, 59.720],
    ["M9", 131.880, 65.720],
    ["M9", 138.280, 53.720],
    ["M9", 138.280, 59.720],
    ["M9", 138.280, 65.720],
    ["M9", 131.880, 103.720],
    ["M9", 131.880, 109.720],
    ["M9", 131.880, 115.720],
    ["M9", 138.280, 103.720],
    ["M9", 138.280, 109.720],
    ["M9", 138.280, 115.720],
    ["M9", 131.880, 153.720],
    ["M9", 131.880, 159.720],
    ["M9", 131.880, 165.720],
    ["M9", 138.280, 153.720],
    ["M9", 138.280, 159.720],
    ["M9", 138.280, 165.720],
    ["M9", 131.880, 203.720],
    ["M9", 131.880, 209.720],
    ["M9", 131.880, 215.720],
    ["M9", 138.280, 203.720],
    ["M9", 138.280, 209.720],
    ["M9", 138.280, 215.720],
    ["M9", 131.880, 253.720],
    ["M9", 131.880, 259.720],
    ["M9", 131.880, 265.720],
    ["M9", 138.280, 253.720],
    ["M9", 138.280, 259.720],
    ["M9", 138.280, 265.720],
    ["M9", 131.880, 303.720],
    ["M9", 131.880, 309.720],
    ["M9", 131.880, 315.720],
    ["M9", 138.280, 303.720],
    ["M9", 138.280, 309.720],
    ["M9", 138.280, 315.720],
    ["M9", 183.080, 3.720],
    ["M9", 183.080, 9.720],
    ["M9", 183.080, 15.720],
    ["M9", 189.480, 3.720],
    ["M9", 189.480, 9.720],
    ["M9", 189.480, 15.720],
    ["M9", 183.080, 53.720],
    ["M9", 183.080, 59.720],
    ["M9", 183.080, 65.720],
    ["M9", 189.480, 53.720],
    ["M9", 189.480, 59.720],
    ["M9", 189.480, 65.720],
    ["M9", 183.080, 103.720],
    ["M9", 183.080, 109.720],
    ["M9", 183.080, 115.720],
    ["M9", 189.480, 103.720],
    ["M9", 189.480, 109.720],
    ["M9", 189.480, 115.720],
    ["M9", 183.080, 153.720],
    ["M9", 183.080, 159.720],
    ["M9", 183.080, 165.720],
    ["M9", 189.480, 153.720],
    ["M9", 189.480, 159.720],
    ["M9", 189.480, 165.720],
    ["M9", 183.080, 203.720],
    ["M9", 183.080, 209.720],
    ["M9", 183.080, 215.720],
    ["M9", 189.480, 203.720],
    ["M9", 189.480, 209.720],
    ["M9", 189.480, 215.720],
    ["M9", 183.080, 253.720],
    ["M9", 183.080, 259.720],
    ["M9", 183.080, 265.720],
    ["M9", 189.480, 253.720],
    ["M9", 189.480, 259.720],
    ["M9", 189.480, 265.720],
    ["M9", 183.080, 303.720],
    ["M9", 183.080, 309.720],
    ["M9", 183.080, 315.720],
    ["M9", 189.480, 303.720],
    ["M9", 189.480, 309.720],
    ["M9", 189.480, 315.720],
    ["M9", 234.280, 3.720],
    ["M9", 234.280, 9.720],
    ["M9", 234.280, 15.720],
    ["M9", 240.680, 3.720],
    ["M9", 240.680, 9.720],
    ["M9", 240.680, 15.720],
    ["M9", 234.280, 53.720],
    ["M9", 234.280, 59.720],
    ["M9", 234.280, 65.720],
    ["M9", 240.680, 53.720],
    ["M9", 240.680, 59.720],
    ["M9", 240.680, 65.720],
    ["M9", 234.280, 103.720],
    ["M9", 234.280, 109.720],
    ["M9", 234.280, 115.720],
    ["M9", 240.680, 103.720],
    ["M9", 240.680, 109.720],
    ["M9", 240.680, 115.720],
    ["M9", 234.280, 153.720],
    ["M9", 234.280, 159.720],
    ["M9", 234.280, 165.720],
    ["M9", 240.680, 153.720],
    ["M9", 240.680, 159.720],
    ["M9", 240.680, 165.720],
    ["M9", 234.280, 203.720],
    ["M9", 234.280, 209.720],
    ["M9", 234.280, 215.720],
    ["M9", 240.680, 203.720],
    ["M9", 240.680, 209.720],
    ["M9", 240.680, 215.720],
    ["M9", 234.280, 253.720],
    ["M9", 234.280, 259.720],
    ["M9", 234.280, 265.720],
    ["M9", 240.680, 253.720],
    ["M9", 240.680, 259.720],
    ["M9", 240.680, 265.720],
    ["M9", 234.280, 303.720],
    ["M9", 234.280, 309.720],
    ["M9", 234.280, 315.720],
    ["M9", 240.680, 303.720],
    ["M9", 240.680, 309.720],
    ["M9", 240.680, 315.720],
    ["M9", 279.080, 3.720],
    ["M9", 279.080, 9.720],
    ["M9", 279.080, 15.720],
    ["M9", 285.480, 3.720],
    ["M9", 285.480, 9.720],
    ["M9", 285.480, 15.720],
    ["M9", 291.880, 3.720],
    ["M9", 291.880, 9.720],
    ["M9", 291.880, 15.720],
    ["M9", 279.080, 53.720],
    ["M9", 279.080, 59.720],
    ["M9", 279.080, 65.720],
    ["M9", 285.480, 53.720],
    ["M9", 285.480, 59.720],
    ["M9", 285.480, 65.720],
    ["M9", 291.880, 53.720],
    ["M9", 291.880, 59.720],
    ["M9", 291.880, 65.720],
    ["M9", 279.080, 103.720],
    ["M9", 279.080, 109.720],
    ["M9", 279.080, 115.720],
    ["M9", 285.480, 103.720],
    ["M9", 285.480, 109.720],
    ["M9", 285.480, 115.720],
    ["M9", 291.880, 103.720],
    ["M9", 291.880, 109.720],
    ["M9", 291.880, 115.720],
    ["M9", 279.080, 153.720],
    ["M9", 279.080, 159.720],
    ["M9", 279.080, 165.720],
    ["M9", 285.480, 153.720],
    ["M9", 285.480, 159.720],
    ["M9", 285.480, 165.720],
    ["M9", 291.880, 153.720],
    ["M9", 291.880, 159.720],
    ["M9", 291.880, 165.720],
    ["M9", 279.080, 203.720],
    ["M9", 279.080, 209.720],
    ["M9", 279.080, 215.720],
    ["M9", 285.480, 203.720],
    ["M9", 285.480, 209.720],
    ["M9", 285.480, 215.720],
    ["M9", 291.880, 203.720],
    ["M9", 291.880, 209.720],
    ["M9", 291.880, 215.720],
    ["M9", 279.080, 253.720],
    ["M9", 279.080, 259.720],
    ["M9", 279.080, 265.720],
    ["M9", 285.480, 253.720],
    ["M9", 285.480, 259.720],
    ["M9", 285.480, 265.720],
    ["M9", 291.880, 253.720],
    ["M9", 291.880, 259.720],
    ["M9", 291.880, 265.720],
    ["M9", 279.080, 303.720],
    ["M9", 279.080, 309.720],
    ["M9", 279.080, 315.720],
    ["M9", 285.480, 303.720],
    ["M9", 285.480, 309.720],
    ["M9", 285.480, 315.720],
    ["M9", 291.880, 303.720],
    ["M9", 291.880, 309.720],
    ["M9", 291.880, 315.720],
    ["M9", 330.280, 3.720],
    ["M9", 330.280, 9.720],
    ["M9", 330.280, 15.720],
    ["M9", 336.680, 3.720],
    ["M9", 336.680, 9.720],
    ["M9", 336.680, 15.720],
    ["M9", 330.280, 53.720],
    ["M9", 330.280, 59.720],
    ["M9", 330.280, 65.720],
    ["M9", 336.680, 53.720],
    ["M9", 336.680, 59.720],
    ["M9", 336.680, 65.720],
    ["M9", 330.280, 103.720],
    ["M9", 330.280, 109.720],
    ["M9", 330.280, 115.720],
    ["M9", 336.680, 103.720],
    ["M9", 336.680, 109.720],
    ["M9", 336.680, 115.720],
    ["M9", 330.280, 153.720],
    ["M9", 330.280, 159.720],
    ["M9", 330.280, 165.720],
    ["M9", 336.680, 153.720],
    ["M9", 336.680, 159.720],
    ["M9", 336.680, 165.720],
    ["M9", 330.280, 203.720],
    ["M9", 330.280, 209.720],
    ["M9", 330.280, 215.720],
    ["M9", 336.680, 203.720],
    ["M9", 336.680, 209.720],
    ["M9", 336.680, 215.720],
    ["M9", 330.280, 253.720],
    ["M9", 330.280, 259.720],
    ["M9", 330.280, 265.720],
    ["M9", 336.680, 253.720],
    ["M9", 336.680, 259.720],
    ["M9", 336.680, 265.720],
    ["M9", 330.280, 303.720],
    ["M9", 330.280, 309.720],
    ["M9", 330.280, 315.720],
    ["M9", 336.680, 303.720],
    ["M9", 336.680, 309.720],
    ["M9", 336.680, 315.720],
    ["M9", 381.480, 3.720],
    ["M9", 381.480, 9.720],
    ["M9", 381.480, 15.720],
    ["M9", 387.880, 3.720],
    ["M9", 387.880, 9.720],
    ["M9", 387.880, 15.720],
    ["M9", 381.480, 53.720],
    ["M9", 381.480, 59.720],
    ["M9", 381.480, 65.720],
    ["M9", 387.880, 53.720],
    ["M9", 387.880, 59.720],
    ["M9", 387.880, 65.720],
    ["M9", 381.480, 103.720],
    ["M9", 381.480, 109.720],
    ["M9", 381.480, 115.720],
    ["M9", 387.880, 103.720],
    ["M9", 387.880, 109.720],
    ["M9", 387.880, 115.720],
    ["M9", 381.480, 153.720],
    ["M9", 381.480, 159.720],
    ["M9", 381.480, 165.720],
    ["M9", 387.880, 153.720],
    ["M9", 387.880, 159.720],
    ["M9", 387.880, 165.720],
    ["M9", 381.480, 203.720],
    ["M9", 381.480, 209.720],
    ["M9", 381.480, 215.720],
    ["M9", 387.880, 203.720],
    ["M9", 387.880, 209.720],
    ["M9", 387.880, 215.720],
    ["M9", 381.480, 253.720],
    ["M9", 381.480, 259.720],
    ["M9", 381.480, 265.720],
    ["M9", 387.880, 253.720],
    ["M9", 387.880, 259.720],
    ["M9", 387.880, 265.720],
    ["M9", 381.480, 303.720],
    ["M9", 381.480, 309.720],
    ["M9", 381.480, 315.720],
    ["M9", 387.880, 303.720],
    ["M9", 387.880, 309.720],
    ["M9", 387.880, 315.720],
    ["M9", 432.680, 3.720],
    ["M9", 432.680, 9.720],
    ["M9", 432.680, 15.720],
    ["M9", 439.080, 3.720],
    ["M9", 439.080, 9.720],
    ["M9", 439.080, 15.720],
    ["M9", 432.680, 53.720],
    ["M9", 432.680, 59.720],
    ["M9", 432.680, 65.720],
    ["M9", 439.080, 53.720],
    ["M9", 439.080, 59.720],
    ["M9", 439.080, 65.720],
    ["M9", 432.680, 103.720],
    ["M9", 432.680, 109.720],
    ["M9", 432.680, 115.720],
    ["M9", 439.080, 103.720],
    ["M9", 439.080, 109.720],
    ["M9", 439.080, 115.720],
    ["M9", 432.680, 153.720],
    ["M9", 432.680, 159.720],
    ["M9", 432.680, 165.720],
    ["M9", 439.080, 153.720],
    ["M9", 439.080, 159.720],
    ["M9", 439.080, 165.720],
    ["M9", 432.680, 203.720],
    ["M9", 432.680, 209.720],
    ["M9", 432.680, 215.720],
    ["M9", 439.080, 203.720],
    ["M9", 439.080, 209.720],
    ["M9", 439.080, 215.720],
    ["M9", 432.680, 253.720],
    ["M9", 432.680, 259.720],
    ["M9", 432.680, 265.720],
    ["M9", 439.080, 253.720],
    ["M9", 439.080, 259.720],
    ["M9", 439.080, 265.720],
    ["M9", 432.680, 303.720],
    ["M9", 432.680, 309.720],
    ["M9", 432.680, 315.720],
    ["M9", 439.080, 303.720],
    ["M9", 439.080, 309.720],
    ["M9", 439.080, 315.720],
    ["M9", 483.880, 3.720],
    ["M9", 483.880, 9.720],
    ["M9", 483.880, 15.720],
    ["M9", 490.280, 3.720],
    ["M9", 490.280, 9.720],
    ["M9", 490.280, 15.720],
    ["M9", 483.880, 53.720],
    ["M9", 483.880, 59.720],
    ["M9", 483.880, 65.720],
    ["M9", 490.280, 53.720],
    ["M9", 490.280, 59.720],
    ["M9", 490.280, 65.720],
    ["M9", 483.880, 103.720],
    ["M9", 483.880, 109.720],
    ["M9", 483.880, 115.720],
    ["M9", 490.280, 103.720],
    ["M9", 490.280, 109.720],
    ["M9", 490.280, 115.720],
    ["M9", 483.880, 153.720],
    ["M9", 483.880, 159.720],
    ["M9", 483.880, 165.720],
    ["M9", 490.280, 153.720],
    ["M9", 490.280, 159.720],
    ["M9", 490.280, 165.720],
    ["M9", 483.880, 203.720],
    ["M9", 483.880, 209.720],
    ["M9", 483.880, 215.720],
    ["M9", 490.280, 203.720],
    ["M9", 490.280, 209.720],
    ["M9", 490.280, 215.720],
    ["M9", 483.880, 253.720],
    ["M9", 483.880, 259.720],
    ["M9", 483.880, 265.720],
    ["M9", 490.280, 253.720],
    ["M9", 490.280, 259.720],
    ["M9", 490.280, 265.720],
    ["M9", 483.880, 303.720],
    ["M9", 483.880, 309.720],
    ["M9", 483.880, 315.720],
    ["M9", 490.280, 303.720],
    ["M9", 490.280, 309.720],
    ["M9", 490.280, 315.720],
    ["M9", 528.680, 3.720],
    ["M9", 528.680, 9.720],
    ["M9", 528.680, 15.720],
    ["M9", 535.080, 3.720],
    ["M9", 535.080, 9.720],
    ["M9", 535.080, 15.720],
    ["M9", 541.480, 3.720],
    ["M9", 541.480, 9.720],
    ["M9", 541.480, 15.720],
    ["M9", 528.680, 53.720],
    ["M9", 528.680, 59.720],
    ["M9", 528.680, 65.720],
    ["M9", 535.080, 53.720],
    ["M9", 535.080, 59.720],
    ["M9", 535.080, 65.720],
    ["M9", 541.480, 53.720],
    ["M9", 541.480, 59.720],
    ["M9", 541.480, 65.720],
    ["M9", 528.680, 103.720],
    ["M9", 528.680, 109.720],
    ["M9", 528.680, 115.720],
    ["M9", 535.080, 103.720],
    ["M9", 535.080, 109.720],
    ["M9", 535.080, 115.720],
    ["M9", 541.480, 103.720],
    ["M9", 541.480, 109.720],
    ["M9", 541.480, 115.720],
    ["M9", 528.680, 153.720],
    ["M9", 528.680, 159.720],
    ["M9", 528.680, 165.720],
    ["M9", 535.080, 153.720],
    ["M9", 535.080, 159.720],
    ["M9", 535.080, 165.720],
    ["M9", 541.480, 153.720],
    ["M9", 541.480, 159.720],
    ["M9", 541.480, 165.720],
    ["M9", 528.680, 203.720],
    ["M9", 528.680, 209.720],
    ["M9", 528.680, 215.720],
    ["M9", 535.080, 203.720],
    ["M9", 535.080, 209.720],
    ["M9", 535.080, 215.720],
    ["M9", 541.480, 203.720],
    ["M9", 541.480, 209.720],
    ["M9", 541.480, 215.720],
    ["M9", 528.680, 253.720],
    ["M9", 528.680, 259.720],
    ["M9", 528.680, 265.720],
    ["M9", 535.080, 253.720],
    ["M9", 535.080, 259.720],
    ["M9", 535.080, 265.720],
    ["M9", 541.480, 253.720],
    ["M9", 541.480, 259.720],
    ["M9", 541.480, 265.720],
    ["M9", 528.680, 303.720],
    ["M9", 528.680, 309.720],
    ["M9", 528.680, 315.720],
    ["M9", 535.080, 303.720],
    ["M9", 535.080, 309.720],
    ["M9", 535.080, 315.720],
    ["M9", 541.480, 303.720],
    ["M9", 541.480, 309.720],
    ["M9", 541.480, 315.720],
]
sources.VSS = [
    ["M9", 51.880, 28.720],
    ["M9", 51.880, 34.720],
    ["M9", 51.880, 40.720],
    ["M9", 58.280, 28.720],
    ["M9", 58.280, 34.720],
    ["M9", 58.280, 40.720],
    ["M9", 51.880, 78.720],
    ["M9", 51.880, 84.720],
    ["M9", 51.880, 90.720],
    ["M9", 58.280, 78.720],
    ["M9", 58.280, 84.720],
    ["M9", 58.280, 90.720],
    ["M9", 51.880, 128.720],
    ["M9", 51.880, 134.720],
    ["M9", 51.880, 140.720],
    ["M9", 58.280, 128.720],
    ["M9", 58.280, 134.720],
    ["M9", 58.280, 140.720],
    ["M9", 51.880, 178.720],
    ["M9", 51.880, 184.720],
    ["M9", 51.880, 190.720],
    ["M9", 58.280, 178.720],
    ["M9", 58.280, 184.720],
    ["M9", 58.280, 190.720],
    ["M9", 51.880, 228.720],
    ["M9", 51.880, 234.720],
    ["M9", 51.880, 240.720],
    ["M9", 58.280, 228.720],
    ["M9", 58.280, 234.720],
    ["M9", 58.280, 240.720],
    ["M9", 51.880, 278.720],
    ["M9", 51.880, 284.720],
    ["M9", 51.880, 290.720],
    ["M9", 58.280, 278.720],
    ["M9", 58.280, 284.720],
    ["M9", 58.280, 290.720],
    ["M9", 103.080, 28.720],
    ["M9", 103.080, 34.720],
    ["M9", 103.080, 40.720],
    ["M9", 109.480, 28.720],
    ["M9", 109.480, 34.720],
    ["M9", 109.480, 40.720],
    ["M9", 103.080, 78.720],
    ["M9", 103.080, 84.720],
    ["M9", 103.080, 90.720],
    ["M9", 109.480, 78.720],
    ["M9", 109.480, 84.720],
    ["M9", 109.480, 90.720],
    ["M9", 103.080, 128.720],
    ["M9", 103.080, 134.720],
    ["M9", 103.080, 140.720],
    ["M9", 109.480, 128.720],
    ["M9", 109.480, 134.720],
    ["M9", 109.480, 140.720],
    ["M9", 103.080, 178.720],
    ["M9", 103.080, 184.720],
    ["M9", 103.080, 190.720],
    ["M9", 109.480, 178.720],
    ["M9", 109.480, 184.720],
    ["M9", 109.480, 190.720],
    ["M9", 103.080, 228.720],
    ["M9", 103.080, 234.720],
    ["M9", 103.080, 240.720],
    ["M9", 109.480, 228.720],
    ["M9", 109.480, 234.720],
    ["M9", 109.480, 240.720],
    ["M9", 103.080, 278.720],
    ["M9", 103.080, 284.720],
    ["M9", 103.080, 290.720],
    ["M9", 109.480, 278.720],
    ["M9", 109.480, 284.720],
    ["M9", 109.480, 290.720],
    ["M9", 154.280, 28.720],
    ["M9", 154.280, 34.720],
    ["M9", 154.280, 40.720],
    ["M9", 160.680, 28.720],
    ["M9", 160.680, 34.720],
    ["M9", 160.680, 40.720],
    ["M9", 154.280, 78.720],
    ["M9", 154.280, 84.720],
    ["M9", 154.280, 90.720],
    ["M9", 160.680, 78.720],
    ["M9", 160.680, 84.720],
    ["M9", 160.680, 90.720],
    ["M9", 154.280, 128.720],
    ["M9", 154.280, 134.720],
    ["M9", 154.280, 140.720],
    ["M9", 160.680, 128.720],
    ["M9", 160.680, 134.720],
    ["M9", 160.680, 140.720],
    ["M9", 154.280, 178.720],
    ["M9", 154.280, 184.720],
    ["M9", 154.280, 190.720],
    ["M9", 160.680, 178.720],
    ["M9", 160.680, 184.720],
    ["M9", 160.680, 190.720],
    ["M9", 154.280, 228.720],
    ["M9", 154.280, 234.720],
    ["M9", 154.280, 240.720],
    ["M9", 160.680, 228.720],
    ["M9", 160.680, 234.720],
    ["M9", 160.680, 240.720],
    ["M9", 154.280, 278.720],
    ["M9", 154.280, 284.720],
    ["M9", 154.280, 290.720],
    ["M9", 160.680, 278.720],
    ["M9", 160.680, 284.720],
    ["M9", 160.680, 290.720],
    ["M9", 205.480, 28.720],
    ["M9", 205.480, 34.720],
    ["M9", 205.480, 40.720],
    ["M9", 211.880, 28.720],
    ["M9", 211.880, 34.720],
    ["M9", 211.880, 40.720],
    ["M9", 205.480, 78.720],
    ["M9", 205.480, 84.720],
    ["M9", 205.480, 90.720],
    ["M9", 211.880, 78.720],
    ["M9", 211.880, 84.720],
    ["M9", 211.880, 90.720],
    ["M9", 205.480, 128.720],
    ["M9", 205.480, 134.720],
    ["M9", 205.480, 140.720],
    ["M9", 211.880, 128.720],
    ["M9", 211.880, 134.720],
    ["M9", 211.880, 140.720],
    ["M9", 205.480, 178.720],
    ["M9", 205.480, 184.720],
    ["M9", 205.480, 190.720],
    ["M9", 211.880, 178.720],
    ["M9", 211.880, 184.720],
    ["M9", 211.880, 190.720],
    ["M9", 205.480, 228.720],
    ["M9", 205.480, 234.720],
    ["M9", 205.480, 240.720],
    ["M9", 211.880, 228.720],
    ["M9", 211.880, 234.720],
    ["M9", 211.880, 240.720],
    ["M9", 205.480, 278.720],
    ["M9", 205.480, 284.720],
    ["M9", 205.480, 290.720],
    ["M9", 211.880, 278.720],
    ["M9", 211.880, 284.720],
    ["M9", 211.880, 290.720],
    ["M9", 250.280, 28.720],
    ["M9", 250.280, 34.720],
    ["M9", 250.280, 40.720],
    ["M9", 256.680, 28.720],
    ["M9", 256.680, 34.720],
    ["M9", 256.680, 40.720],
    ["M9", 263.080, 28.720],
    ["M9", 263.080, 34.720],
    ["M9", 263.080, 40.720],
    ["M9", 250.280, 78.720],
    ["M9", 250.280, 84.720],
    ["M9", 250.280, 90.720],
    ["M9", 256.680, 78.720],
    ["M9", 256.680, 84.720],
    ["M9", 256.680, 90.720],
    ["M9", 263.080, 78.720],
    ["M9", 263.080, 84.720],
    ["M9", 263.080, 90.720],
    ["M9", 250.280, 128.720],
    ["M9", 250.280, 134.720],
    ["M9", 250.280, 140.720],
    ["M9", 256.680, 128.720],
    ["M9", 256.680, 134.720],
    ["M9", 256.680, 140.720],
    ["M9", 263.080, 128.720],
    ["M9", 263.080, 134.720],
    ["M9", 263.080, 140.720],
    ["M9", 250.280, 178.720],
    ["M9", 250.280, 184.720],
    ["M9", 250.280, 190.720],
    ["M9", 256.680, 178.720],
    ["M9", 256.680, 184.720],
    ["M9", 256.680, 190.720],
    ["M9", 263.080, 178.720],
    ["M9", 263.080, 184.720],
    ["M9", 263.080, 190.720],
    ["M9", 250.280, 228.720],
    ["M9", 250.280, 234.720],
    ["M9", 250.280, 240.720],
    ["M9", 256.680, 228.720],
    ["M9", 256.680, 234.720],
    ["M9", 256.680, 240.720],
    ["M9", 263.080, 228.720],
    ["M9", 263.080, 234.720],
    ["M9", 263.080, 240.720],
    ["M9", 250.280, 278.720],
    ["M9", 250.280, 284.720],
    ["M9", 250.280, 290.720],
    ["M9", 256.680, 278.720],
    ["M9", 256.680, 284.720],
    ["M9", 256.680, 290.720],
    ["M9", 263.080, 278.720],
    ["M9", 263.080, 284.720],
    ["M9", 263.080, 290.720],
    ["M9", 301.480, 28.720],
    ["M9", 301.480, 34.720],
    ["M9", 301.480, 40.720],
    ["M9", 307.880, 28.720],
    ["M9", 307.880, 34.720],
    ["M9", 307.880, 40.720],
    ["M9", 301.480, 78.720],
    ["M9", 301.480, 84.720],
    ["M9", 301.480, 90.720],
    ["M9", 307.880, 78.720],
    ["M9", 307.880, 84.720],
    ["M9", 307.880, 90.720],
    ["M9", 301.480, 128.720],
    ["M9", 301.480, 134.720],
    ["M9", 301.480, 140.720],
    ["M9", 307.880, 128.720],
    ["M9", 307.880, 134.720],
    ["M9", 307.880, 140.720],
    ["M9", 301.480, 178.720],
    ["M9", 301.480, 184.720],
    ["M9", 301.480, 190.720],
    ["M9", 307.880, 178.720],
    ["M9", 307.880, 184.720],
    ["M9", 307.880, 190.720],
    ["M9", 301.480, 228.720],
    ["M9", 301.480, 234.720],
    ["M9", 301.480, 240.720],
    ["M9", 307.880, 228.720],
    ["M9", 307.880, 234.720],
    ["M9", 307.880, 240.720],
    ["M9", 301.480, 278.720],
    ["M9", 301.480, 284.720],
    ["M9", 301.480, 290.720],
    ["M9", 307.880, 278.720],
    ["M9", 307.880, 284.720],
    ["M9", 307.880, 290.720],
    ["M9", 352.680, 28.720],
    ["M9", 352.680, 34.720],
    ["M9", 352.680, 40.720],
    ["M9", 359.080, 28.720],
    ["M9", 359.080, 34.720],
    ["M9", 359.080, 40.720],
    ["M9", 352.680, 78.720],
    ["M9", 352.680, 84.720],
    ["M9", 352.680, 90.720],
    ["M9", 359.080, 78.720],
    ["M9", 359.080, 84.720],
    ["M9", 359.080, 90.720],
    ["M9", 352.680, 128.720],
    ["M9", 352.680, 134.720],
    ["M9", 352.680, 140.720],
    ["M9", 359.080, 128.720],
    ["M9", 359.080, 134.720],
    ["M9", 359.080, 140.720],
    ["M9", 352.680, 178.720],
    ["M9", 352.680, 184.720],
    ["M9", 352.680, 190.720],
    ["M9", 359.080, 178.720],
    ["M9", 359.080, 184.720],
    ["M9", 359.080, 190.720],
    ["M9", 352.680, 228.720],
    ["M9", 352.680, 234.720],
    ["M9", 352.680, 240.720],
    ["M9", 359.080, 228.720],
    ["M9", 359.080, 234.720],
    ["M9", 359.080, 240.720],
    ["M9", 352.680, 278.720],
    ["M9", 352.680, 284.720],
    ["M9", 352.680, 290.720],
    ["M9", 359.080, 278.720],
    ["M9", 359.080, 284.720],
    ["M9", 359.080, 290.720],
    ["M9", 403.880, 28.720],
    ["M9", 403.880, 34.720],
    ["M9", 403.880, 40.720],
    ["M9", 410.280, 28.720],
    ["M9", 410.280, 34.720],
    ["M9", 410.280, 40.720],
    ["M9", 403.880, 78.720],
    ["M9", 403.880, 84.720],
    ["M9", 403.880, 90.720],
    ["M9", 410.280, 78.720],
    ["M9", 410.280, 84.720],
    ["M9", 410.280, 90.720],
    ["M9", 403.880, 128.720],
    ["M9", 403.880, 134.720],
    ["M9", 403.880, 140.720],
    ["M9", 410.280, 128.720],
    ["M9", 410.280, 134.720],
    ["M9", 410.280, 140.720],
    ["M9", 403.880, 178.720],
    ["M9", 403.880, 184.720],
    ["M9", 403.880, 190.720],
    ["M9", 410.280, 178.720],
    ["M9", 410.280, 184.720],
    ["M9", 410.280, 190.720],
    ["M9", 403.880, 228.720],
    ["M9", 403.880, 234.720],
    ["M9", 403.880, 240.720],
    ["M9", 410.280, 228.720],
    ["M9", 410.280, 234.720],
    ["M9", 410.280, 240.720],
    ["M9", 403.880, 278.720],
    ["M9", 403.880, 284.720],
    ["M9", 403.880, 290.720],
    ["M9", 410.280, 278.720],
    ["M9", 410.280, 284.720],
    ["M9", 410.280, 290.720],
    ["M9", 455.080, 28.720],
    ["M9", 455.080, 34.720],
    ["M9", 455.080, 40.720],
    ["M9", 461.480, 28.720],
    ["M9", 461.480, 34.720],
    ["M9", 461.480, 40.720],
    ["M9", 455.080, 78.720],
    ["M9", 455.080, 84.720],
    ["M9", 455.080, 90.720],
    ["M9", 461.480, 78.720],
    ["M9", 461.480, 84.720],
    ["M9", 461.480, 90.720],
    ["M9", 455.080, 128.720],
    ["M9", 455.080, 134.720],
    ["M9", 455.080, 140.720],
    ["M9", 461.480, 128.720],
    ["M9", 461.480, 134.720],
    ["M9", 461.480, 140.720],
    ["M9", 455.080, 178.720],
    ["M9", 455.080, 184.720],
    ["M9", 455.080, 190.720],
    ["M9", 461.480, 178.720],
    ["M9", 461.480, 184.720],
    ["M9", 461.480, 190.720],
    ["M9", 455.080, 228.720],
    ["M9", 455.080, 234.720],
    ["M9", 455.080, 240.720],
    ["M9", 461.480, 228.720],
    ["M9", 461.480, 234.720],
    ["M9", 461.480, 240.720],
    ["M9", 455.080, 278.720],
    ["M9", 455.080, 284.720],
    ["M9", 455.080, 290.720],
    ["M9", 461.480, 278.720],
    ["M9", 461.480, 284.720],
    ["M9", 461.480, 290.720],
    ["M9", 506.280, 28.720],
    ["M9", 506.280, 34.720],
    ["M9", 506.280, 40.720],
    ["M9", 512.680, 28.720],
    ["M9", 512.680, 34.720],
    ["M9", 512.680, 40.720],
    ["M9", 506.280, 78.720],
    ["M9", 506.280, 84.720],
    ["M9", 506.280, 90.720],
    ["M9", 512.680, 78.720],
    ["M9", 512.680, 84.720],
    ["M9", 512.680, 90.720],
    ["M9", 506.280, 128.720],
    ["M9", 506.280, 134.720],
    ["M9", 506.280, 140.720],
    ["M9", 512.680, 128.720],
    ["M9", 512.680, 134.720],
    ["M9", 512.680, 140.720],
    ["M9", 506.280, 178.720],
    ["M9", 506.280, 184.720],
    ["M9", 506.280, 190.720],
    ["M9", 512.680, 178.720],
    ["M9", 512.680, 184.720],
    ["M9", 512.680, 190.720],
    ["M9", 506.280, 228.720],
    ["M9", 506.280, 234.720],
    ["M9", 506.280, 240.720],
    ["M9", 512.680, 228.720],
    ["M9", 512.680, 234.720],
    ["M9", 512.680, 240.720],
    ["M9", 506.280, 278.720],
    ["M9", 506.280, 284.720],
    ["M9", 506.280, 290.720],
    ["M9", 512.680, 278.720],
    ["M9", 512.680, 284.720],
    ["M9", 512.680, 290.720],
]
