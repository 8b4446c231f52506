# ----------------------------------------------------------------------------
# sfl_top.toml                                Top-level sign-off configuration
# ----------------------------------------------------------------------------
include = "signoff/sfl_top.limits.toml"
design  = "design.json"

# Build folder, given as -D build=PATH for a run elsewhere
[vars]
build = "build"

# ============================================================================
# Implementation: layout, modes, macros and crossings
# ============================================================================
[files]
synth = "$build/sfl_top/results/asap7/sfl_top/base/1_2_yosys.v"
odb   = "$build/sfl_top/results/asap7/sfl_top/base/6_final.odb"
gds   = "$build/sfl_top/results/asap7/sfl_top/base/6_final.gds"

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
gds  = "$build/sfl_port/results/asap7/sfl_port/base/6_final.gds"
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
reason = "scan flops are swapped in after the floorplan and chained after placement"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n", "apb_rst_n", "link_rst_n*"]
modes  = ["fabric", "link"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb/req", "u_apb/ack", "u_apb/irq_pending", "rst"]
modes  = ["fabric", "link"]
reason = "APB request and acknowledge, interrupt and fabric reset between apb_clk and fclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb/req_addr", "u_apb/req_wdata", "u_apb/req_strb", "u_apb/req_write", "u_apb/rdata", "u_apb/slverr"]
modes  = ["fabric", "link"]
reason = "request fields and read data held stable while the request or acknowledge passes its synchronizer"
