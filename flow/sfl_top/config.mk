# ----------------------------------------------------------------------------
# config.mk                                   ORFS settings for sfl_top
# ----------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS  := $(PROJECT_ROOT)/flow/scripts

export PLATFORM        = asap7
export DESIGN_NAME     = sfl_top
export DESIGN_NICKNAME = sfl_top

# ============================================================================
# Partition and SRAM views
# ============================================================================

# The partition's abstract comes from its own placed database (make
# top-port-views). PORT_VIEWS holds sfl_port.lef and a Liberty per corner.
export PORT_VIEWS ?= $(PROJECT_ROOT)/build/sfl_top/port_views
export PORT_LEF    = $(PORT_VIEWS)/sfl_port.lef
PORT_SLOW_LIB      = $(PORT_VIEWS)/sfl_port_slow.lib
PORT_FAST_LIB      = $(PORT_VIEWS)/sfl_port_fast.lib

SRAM_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
SRAM_LEFS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The partition's Liberty stays out of ADDITIONAL_LIBS: Yosys would then take
# it for the module and reject the EB_DEPTH parameter that slang keeps on
# each instance. SYNTH_BLACKBOXES keeps the RTL's ports and parameter.
export ADDITIONAL_LEFS = $(PORT_LEF) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_SCRIPT            = $(TOP_SCRIPTS)/top_synth.tcl
export SYNTH_ARGS              = -noabc
export SFL_CLOCKGATE_MIN_FLOPS = 8
export SYNTH_BLACKBOXES        = sfl_port
export SYNTH_HDL_FRONTEND      = slang
# Register arrays are mapped one element a word (flow/scripts/synth.tcl).
export SFL_MEMORY_NOWIDEN      = 1
export SFL_NO_FSM              = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =

# The flow optimizes with the fabric budgets, the tightest of the modes, and
# scan_en free. The sign-off modes read their own SDCs. ORFS unsets SDC_FILE
# after placement, so the clock-tree hook reads TOP_FLOW_SDC.
export SDC_FILE     = $(PROJECT_ROOT)/constraints/sfl_top_flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)

# ============================================================================
# Corners
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_SLOW_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_FAST_LIB) $(SRAM_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# Die: eight partition slots with 10 um channels and 10 um edges across the
# width, and from south to north a 6 um port-buffer strip, the partition row,
# a 65 um register band, the SRAM row (84 um) with 2 um halos and a 6 um
# band for the north-edge pin buffers and the trunk root.
# The line buffer's crossbar sits between the bank pins and the partitions,
# and over the SRAMs only M6 runs east to west, so the logic band lies under
# the row and its height sets the crossbar's horizontal tracks. Two router
# passes left 23,705 tracks over capacity with a 25 um band, 1,008 with
# 45 um and 743 with 65 um. The 45 um band of run T23 reached no overflow
# at global route, but the detailed router's first pass left 125,593
# violations, half of them on M2 in the band's centre, so the band is 65 um.
# The 30 um gap of each bank pair gives the bank pins twice the vertical
# tracks of a 14 um one.
PORT_SIZE := $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(PORT_LEF) 2>/dev/null)
export SLOT_CHANNEL       = 10
export SLOT_EDGE          = 10
export SOUTH_STRIP        = 6
export REGISTER_BAND      = 65
export SRAM_HALO          = 2
export SRAM_PAIR_GAP      = 30
export NORTH_BAND         = 6
# The band's lowest PORT_PIN_STRIP um above each partition holds cells at
# PORT_PIN_STRIP_DENSITY percent at most (top_macros.tcl).
export PORT_PIN_STRIP         = 10
export PORT_PIN_STRIP_DENSITY = 20
DIE_WIDTH  := $(shell echo "$(PORT_SIZE)" | awk '{ printf "%.3f", 8 * $$1 + 7 * $(SLOT_CHANNEL) + 2 * $(SLOT_EDGE) }')
DIE_HEIGHT := $(shell echo "$(PORT_SIZE)" | awk '{ printf "%.3f", $(SOUTH_STRIP) + $$2 + $(REGISTER_BAND) + 84 + 2 * $(SRAM_HALO) + $(NORTH_BAND) }')
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
CORE_MARGIN_UM := 1.08
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                   $(shell echo "$(DIE_WIDTH) $(DIE_HEIGHT)" | awk '{ printf "%.3f %.3f", $$1 - $(CORE_MARGIN_UM), $$2 - $(CORE_MARGIN_UM) }')

export POST_FLOORPLAN_TCL   = $(TOP_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export PDN_TCL              = $(TOP_SCRIPTS)/top_pdn.tcl
export MAX_ROUTING_LAYER    = M7

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_passthrough.tcl
export POST_GLOBAL_PLACE_TCL        = $(TOP_SCRIPTS)/top_strip_release.tcl
# At 0.45 the band's centre reached 50% to 62% cell area after the tree
# while its east and west ends stayed empty (run T24).
export PLACE_DENSITY                = 0.38
export TNS_END_PERCENT              = 5

# The timing-driven passes only weight nets: a kept repair_design at 19%
# overlap replaced 19,000 buffers at once. The routability passes stay off,
# because their inflation of the cells at the SRAM pins diverged in every
# run and left 19% to 24% overlap.
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Scan chains are stitched after the clock tree (top_post_cts.tcl), when the
# stitcher can keep the flops of one leaf together. Stitched by placement
# alone, 6,600 of T16's hold buffers sat on scan inputs between leaves.
export TOP_SCAN_CHAINS = 4
export TOP_SCAN_FIRST  = 32

# ============================================================================
# Clock tree
# ============================================================================

# The fclk trunk and the tap buffers are placed by top_clock_trunk.tcl, which
# hands the tap nets to the tree builder. Timing repair waits for the
# propagated clocks and the port budgets that follow them (top_post_cts.tcl).
# Clock nets that drive no register (the trunks and the tree's upper
# levels) are routed on M6 and M7, and the tree steps estimate them there.
# On the estimated M5 of run T35 the fclk trunk took 336 ps to the
# partition pins against the 230 ps of its budget.
export MIN_CLK_ROUTING_LAYER  = M6
export TOP_CLOCK_WIRE_LAYER   = M6
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CLOCK_BUFFER       = BUFx16f_ASAP7_75t_SL
export TOP_TREE_BUFFERS       = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export TOP_GATE_SINKS         = 24
export TOP_GATE_SPAN_UM       = 30
export TOP_GATE_CELL          = ICGx2_ASAP7_75t_SL
export TOP_PORT_BUFFER        = BUFx4_ASAP7_75t_L
export TOP_PORT_REPEATER_UM   = 100
export TOP_PORT_LATENCY       = $(WORK_HOME)/port_latency.tcl
export TOP_DELAY_BUFFER       = BUFx2_ASAP7_75t_R
export TOP_BALANCE_PS         = 20
export TOP_PORT_BALANCE_PS    = 15
export TOP_SHIFT_BALANCE_PS   = 60
export TOP_LEAF_ROUNDS        = 4
export TOP_LEAF_BUFFER        = BUFx4_ASAP7_75t_L
export TOP_SRAM_CLOCK_BUFFER  = BUFx8_ASAP7_75t_L
# Tree-step repair (top_tree_repair.tcl): setup passes, hold within setup
# slack, repair_design and the last setup passes.
export TOP_TREE_REPAIR_PASSES = 4
export TOP_LAST_SETUP_PASSES  = 2
export TOP_REPAIR_PASSES      = 10
export TOP_HOLD_BUFFER_PERCENT = 40
# repair_design works on placement estimates, which fall short of the
# extraction on long nets. On run T47's final database the extracted wire
# capacitance of a sample of 2,256 nets was 1.20 times the estimate for
# nets of 3 to 30 fF, and 2,910 pins read over the 320 ps slew limit at SS
# (median 351 ps, 90th percentile 413 ps) where the estimate found 26.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 20

# ============================================================================
# Routing
# ============================================================================

# Timing is repaired once after the tree (top_post_cts.tcl) and again on the
# routed database by the ECO stage (top_eco.tcl), not at global route.
export MIN_ROUTING_LAYER       = M2
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_SCRIPTS)/top_route_layers.tcl
export PRE_DETAIL_ROUTE_TCL    = $(TOP_SCRIPTS)/top_route_ndr.tcl

# The router's last passes each clear about one track at the centre of the
# SRAM row (run T23: 348 tracks over after 5 passes, 55 after 10, 6 after
# 15, 5 after 20 and none after 24, at 4 to 6 minutes a pass), so it stops
# after 20 and hands what is left to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose

# One antenna round after each router: every further round reruns the
# detailed router's first passes over the whole die.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# The detailed router stops after 30 passes, so that a route that does not
# converge still leaves a database to read.
export DETAILED_ROUTE_END_ITERATION = 30

# ============================================================================
# Final layout
# ============================================================================

# The partition's GDS comes from its own routed run. Until it exists, the
# partition cell stays empty in the merged GDS, as the fakerams always do.
PORT_GDS ?= $(PROJECT_ROOT)/build/sfl_port/results/asap7/sfl_port/base/6_final.gds
ifneq ($(wildcard $(PORT_GDS)),)
export ADDITIONAL_GDS  = $(PORT_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
$(warning no partition GDS at $(PORT_GDS): sfl_port stays empty in the top's GDS)
export GDS_ALLOW_EMPTY = (fakeram.*|sfl_port)
endif

# M8 and M9 carry the mesh but have no resistance in the platform, which
# stops the final report's drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_rc.tcl

# ============================================================================
# Run control
# ============================================================================

export OR_SEED             = 7
export NUM_CORES           = 6
export SKIP_REPORT_METRICS = 1
export HOLD_SLACK_MARGIN   = 10
