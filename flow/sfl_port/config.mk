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

# ============================================================================
# Corners and cells
# ============================================================================
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT    = LVT RVT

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
export DIE_AREA           = 0 0 57.24 169.83
export CORE_AREA          = 1.08 1.08 56.16 168.75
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
export IO_PLACER_H          = M4
export IO_PLACER_V          = M3 M5
export PRE_IO_PLACEMENT_TCL = $(SFL_HOOKS)/port_pins.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY              = 0.66
export POST_DETAIL_PLACE_TCL      = $(SFL_HOOKS)/port_place.tcl
export SFL_REPAIR_MAX_UTILIZATION = 70
export TNS_END_PERCENT            = 100

# ============================================================================
# Run control
# ============================================================================
export NUM_CORES           ?= 6
export OR_SEED              = 7
export SKIP_REPORT_METRICS ?= 1
