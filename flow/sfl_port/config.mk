# ----------------------------------------------------------------------------
# flow/sfl_port/config.mk                   ORFS settings of the port partition
# ----------------------------------------------------------------------------
SFL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SFL_HOOKS = $(SFL_ROOT)/flow/scripts

export DESIGN_NAME     = sfl_port
export DESIGN_NICKNAME = sfl_port
export PLATFORM        = asap7

# ============================================================================
# Sources and constraints
# ============================================================================
SFL_PORT_RTL ?= $(addprefix $(SFL_ROOT)/rtl/lib/, \
                  sfl_sync.sv sfl_rst_sync.sv sfl_clkgate.sv sfl_clkor.sv sfl_clkmux2.sv) \
                $(SFL_ROOT)/rtl/port/sfl_port_pkg.sv \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(SFL_ROOT)/rtl/port/*.sv)))
export VERILOG_FILES      = $(SFL_PORT_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS   = --no-implicit-memories $(if $(SFL_EB_DEPTH),-GEB_DEPTH=$(SFL_EB_DEPTH))

# SFL_EB_DEPTH overrides the elastic-buffer depth of this synthesis only, for
# the cell count of the depth choice. The RTL's own default stands otherwise.
SFL_EB_DEPTH ?=

export SDC_FILE               = $(SFL_ROOT)/constraints/sfl_port_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The link sequencer keeps the RTL's state encoding. Recoded, it gained two
# unnamed registers (_187_, _188_ in run P17), and signoff's rtl check could
# then match neither hold_f nor port_rst_f to the RTL.
export SFL_NO_FSM = 1

# ============================================================================
# Corners and cells
# ============================================================================
export CORNER          = WC
export CORNERS         = slow fast
export ASAP7_USE_VT    = LVT RVT

# SLVT is read from the floorplan on, for the clock cells alone. mk/flow.mk
# bars every SLVT cell from synthesis and repair, and the clock scripts
# place them by name.
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS  += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# Fill beside the SLVT clock cells needs SLVT fillers (DPL-0050); the
# platform adds the RVT ones.
export FILL_CELLS       = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))

# DONT_USE_CELLS is given on make's command line (mk/flow.mk), because the
# platform's config overwrites any value set here.

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_SCRIPT            = $(SFL_HOOKS)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SFL_CLOCKGATE_MIN_FLOPS = 8

# ============================================================================
# Floorplan
# ============================================================================
# The outline holds the synthesized area, scan flops and placement buffers
# at 58% in about 1:3, on the site grid, with a 1.08 um pin band all round.
export DIE_AREA           = 0 0 57.24 154.44
export CORE_AREA          = 1.08 1.08 56.16 153.36
export PLACE_SITE         = asap7sc7p5t

export POST_FLOORPLAN_TCL = $(SFL_HOOKS)/scan_swap.tcl
export PDN_TCL            = $(SFL_HOOKS)/port_pdn.tcl
export POST_PDN_TCL       = $(SFL_HOOKS)/port_clock_cells.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5

# Timing repair waits for placement, where wire lengths are known. At the
# floorplan it only cost run time.
export REMOVE_ABC_BUFFERS = 1

# ============================================================================
# Pins
# ============================================================================
# port_pins.tcl fixes every signal pin from pin_places.tcl, so that the
# pin placer that follows it places none.
export IO_PLACER_H          = M4
export IO_PLACER_V          = M3 M5
export PRE_IO_PLACEMENT_TCL = $(SFL_HOOKS)/port_pins.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY              = 0.66

# repair_design aims 20% under the 320 ps slew limit at placement and at
# global routing. At none, four routed pins of run P8 reached 349 ps at SS,
# the worst a scan input that the stitched chain drives.
export SLEW_MARGIN                = 20

# scan_en drives every scan flop. Its tree is built by location ahead of
# repair_design (port_scan_enable_tree.tcl): leaves of at most 40 loads
# within 20 um, and branches of at most eight.
export PRE_RESIZE_TCL             = $(SFL_HOOKS)/port_scan_enable_tree.tcl
export SFL_SCAN_EN_LEAF           = 40
export SFL_SCAN_EN_SPAN           = 20
export SFL_SCAN_EN_BRANCH         = 8
export POST_DETAIL_PLACE_TCL      = $(SFL_HOOKS)/port_place.tcl
export SFL_REPAIR_MAX_UTILIZATION = 70
export SFL_PLACE_TNS_END_PERCENT  = 100

# ============================================================================
# Scan chains and clock tree
# ============================================================================
# The clock mux is centred and resized before the tree, with a trunk of its
# own down to the clock gates. The tree builder starts below the trunk
# (port_clock_trunk.tcl sets CTS_ARGS), the groups are balanced after it,
# and the four scan chains are stitched on the built tree. The port budgets
# follow the tree's mean arrival only once it exists, so the stock repair
# after the tree gives way to the one in port_post_cts.tcl.
export PRE_CTS_TCL            = $(SFL_HOOKS)/port_pre_cts.tcl
export POST_CTS_TCL           = $(SFL_HOOKS)/port_post_cts.tcl
export SFL_FLOW_SDC           = $(SFL_ROOT)/constraints/sfl_port_flow.sdc
export SFL_SCAN_CHAINS        = 4
export SFL_SCAN_FIRST         = 0
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1

# Below each clock gate: leaf clusters of at most 30 registers within
# 18 um, driven by the gate itself up to two leaves and through one buffer
# for each eight leaves beyond that (port_clock_gates.tcl). Run P19's
# clusters of 25 registers over 25 um read up to 77.6 ps of clock slew at
# TT where the router's tree reached half of them through 2 kohm.
export SFL_GATE_CLUSTER = 30
export SFL_GATE_SPAN    = 18
export SFL_GATE_DIRECT  = 2
export SFL_GATE_LEAVES  = 8

# Both corners are repaired. Hold keeps 10 ps over the SDC's 8 ps
# uncertainty, because hold inside a partition reads a few ps worse in flat
# timing of the top than alone.
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export SFL_CTS_SETUP_MOVES = 300

# Buffers ahead of the lclk gate after the tree, at most this many
export SFL_LCLK_BRANCH_STEPS = 4

# Setup repair after the tree and after global routing works on the worst
# fifth of the failing endpoints. Over all of them it took 25 minutes a
# stage and left the worst slack where it was.
export TNS_END_PERCENT = 20

# ============================================================================
# Routing and finishing
# ============================================================================
# Clock nets take M4 and M5, signals M2 to M5. The kit has no antenna rules,
# so the repair loops find nothing and stay at one round.
export MIN_CLK_ROUTING_LAYER        = M4
export PRE_GLOBAL_ROUTE_TCL         = $(SFL_HOOKS)/port_fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# ============================================================================
# Run control
# ============================================================================
export NUM_CORES           ?= 6
export OR_SEED              = 7
export SKIP_REPORT_METRICS ?= 1
