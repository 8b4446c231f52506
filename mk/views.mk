# ----------------------------------------------------------------------------
# mk/views.mk                                   Hand-off views of both levels
# ----------------------------------------------------------------------------
# The netlist and parasitics of each level are its sign-off run's own. The
# Liberty and SDC are written on sign-off's export of the layout, not on the
# flow's database, because sign-off renames the escaped slashes that the
# clock tree builder leaves in the top's buffer names (clkbuf_0_u_apb\/_1362_),
# and its SPEF matches only the export.
VIEWS             = $(abspath $(BUILD)/views)
VIEW_PORT_VARIANT ?= eco
VIEW_TOP_VARIANT  ?= eco
VIEW_THREADS      ?= 4
VIEW_OPENROAD      = openroad -exit -no_splash -threads $(VIEW_THREADS)
VIEW_CORNERS       = SS TT FF
VIEW_MODES         = fabric link shift

# VIEW_ESTIMATES=1 writes development views of a level that is not routed
# or signed off: Liberty and SDC from placement estimates, the netlist from
# the database, and no GDS or SPEF where there is none. MANIFEST.txt then
# opens with a warning.
VIEW_ESTIMATES ?= 0

# ============================================================================
# Sources of each level
# ============================================================================
VIEW_PORT_RESULTS  = $(abspath $(BUILD)/sfl_port/results/asap7/sfl_port/$(VIEW_PORT_VARIANT))
VIEW_PORT_ODB     ?= $(VIEW_PORT_RESULTS)/6_final.odb
VIEW_PORT_GDS     ?= $(VIEW_PORT_RESULTS)/6_final.gds
VIEW_PORT_SIGNOFF ?= $(abspath $(BUILD)/signoff_port)
VIEW_PORT_SDC      = constraints/sfl_port_view.sdc
VIEW_PORT_CLOCKS   = fclk lclk scan_clk
VIEW_PORT_MACROS   =

# The top's GDS is the flow's merge with the partition's and the SRAMs'
# cells. Its timing model reads the partition's view of the same corner.
VIEW_TOP_RESULTS   = $(abspath $(BUILD)/sfl_top/results/asap7/sfl_top/$(VIEW_TOP_VARIANT))
VIEW_TOP_ODB      ?= $(VIEW_TOP_RESULTS)/6_final.odb
VIEW_TOP_GDS      ?= $(VIEW_TOP_RESULTS)/6_final.gds
VIEW_TOP_SIGNOFF  ?= $(abspath $(BUILD)/signoff_top)
VIEW_TOP_SDC       = constraints/sfl_top_view.sdc
VIEW_TOP_CLOCKS    = fclk lclk* apb_clk scan_clk
VIEW_TOP_PORT_LIBS ?= $(VIEWS)/sfl_port
VIEW_TOP_MACROS    = $(VIEW_TOP_PORT_LIBS)/sfl_port_{corner}.lib \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)

# ============================================================================
# Views of one level
# ============================================================================
# $(1) is the level's name and $(2) its prefix (PORT or TOP). Every file
# that is missing fails the level, unless VIEW_ESTIMATES=1. The views are
# written into LEVEL.partial, which takes the level's name only once all of
# them are there, so that a failed run leaves no folder that looks whole.
view_signoff_files = $(addprefix $(VIEW_$(1)_SIGNOFF)/,layout/final.odb layout/final.v \
	$(foreach corner,$(VIEW_CORNERS),parasitics/$(corner).spef))
view_signed_off    = $(if $(filter-out $(wildcard $(view_signoff_files)),$(view_signoff_files)),,yes)
view_timing_odb    = $(if $(view_signed_off),$(VIEW_$(1)_SIGNOFF)/layout/final.odb,$(VIEW_$(1)_ODB))
view_spef          = $(if $(view_signed_off),$(VIEW_$(1)_SIGNOFF)/parasitics/{corner}.spef)

define view_level
rm -rf $(VIEWS)/$(1) $(VIEWS)/$(1).partial
mkdir -p $(VIEWS)/$(1).partial $(VIEWS)/logs
@missing=''; \
for file in $(VIEW_$(2)_ODB) $(VIEW_$(2)_GDS) $(call view_signoff_files,$(2)); do \
  test -f $$file || missing="$$missing $$file"; \
done; \
if [ -n "$$missing" ] && { [ "$(VIEW_ESTIMATES)" != 1 ] || [ ! -f $(VIEW_$(2)_ODB) ]; }; then \
  for file in $$missing; do echo "views: $(1): missing $$file"; done; \
  echo "views: $(1): make signoff writes the layout and sign-off files; VIEW_ESTIMATES=1 writes development views without them"; \
  exit 1; \
fi; \
for file in $$missing; do echo "WARNING development view, not signed off: no $$file" >> $(VIEWS)/$(1).partial/files; done; \
if [ -z "$(call view_signed_off,$(2))" ]; then \
  echo "WARNING development view, not signed off: Liberty and SDC from placement estimates" >> $(VIEWS)/$(1).partial/files; \
fi

# GDS
if [ -f $(VIEW_$(2)_GDS) ]; then \
  cp $(VIEW_$(2)_GDS) $(VIEWS)/$(1).partial/$(1).gds; \
  echo "$(1).gds  $(VIEW_$(2)_GDS)" >> $(VIEWS)/$(1).partial/files; \
fi

# Abstract, and the database's netlist where sign-off has none
VIEW_ODB=$(VIEW_$(2)_ODB) VIEW_LEF=$(VIEWS)/$(1).partial/$(1).lef \
  VIEW_NETLIST=$(if $(call view_signed_off,$(2)),,$(VIEWS)/$(1).partial/$(1).v) \
  $(VIEW_OPENROAD) flow/scripts/level_abstract.tcl > $(VIEWS)/logs/$(1)_abstract.log 2>&1 \
  || { tail -20 $(VIEWS)/logs/$(1)_abstract.log; exit 1; }
echo "$(1).lef  $(VIEW_$(2)_ODB) (write_abstract_lef -bloat_occupied_layers)" >> $(VIEWS)/$(1).partial/files

# Netlist
$(if $(call view_signed_off,$(2)), \
  cp $(VIEW_$(2)_SIGNOFF)/layout/final.v $(VIEWS)/$(1).partial/$(1).v; \
  echo "$(1).v  $(VIEW_$(2)_SIGNOFF)/layout/final.v" >> $(VIEWS)/$(1).partial/files, \
  echo "$(1).v  $(VIEW_$(2)_ODB) (write_verilog)" >> $(VIEWS)/$(1).partial/files)

# Liberty, one session for each corner
for corner in $(VIEW_CORNERS); do \
  log=$(VIEWS)/logs/$(1)_$$corner.log; \
  VIEW_CORNER=$$corner VIEW_ODB=$(call view_timing_odb,$(2)) \
    VIEW_SPEF=$$(echo '$(call view_spef,$(2))' | sed "s/{corner}/$$corner/") VIEW_ESTIMATES=$(VIEW_ESTIMATES) \
    VIEW_SDC=$(VIEW_$(2)_SDC) VIEW_CLOCKS='$(VIEW_$(2)_CLOCKS)' VIEW_MACRO_LIBS='$(VIEW_$(2)_MACROS)' \
    VIEW_LIB=$(VIEWS)/$(1).partial/$(1)_$$corner.lib VIEW_LIBRARY=$(1)_$$corner FLOW_HOME=$(FLOW_HOME) \
    $(VIEW_OPENROAD) flow/scripts/level_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
  echo "$(1)_$$corner.lib  $(call view_timing_odb,$(2)) with $(or $(call view_spef,$(2)),placement estimates) and $(VIEW_$(2)_SDC) (write_timing_model)" \
    | sed "s/{corner}/$$corner/" >> $(VIEWS)/$(1).partial/files; \
done

# Parasitics
$(if $(call view_signed_off,$(2)), \
  for corner in $(VIEW_CORNERS); do \
    cp $(VIEW_$(2)_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/$(1).partial/$(1)_$$corner.spef; \
    echo "$(1)_$$corner.spef  $(VIEW_$(2)_SIGNOFF)/parasitics/$$corner.spef" >> $(VIEWS)/$(1).partial/files; \
  done)

# Mode SDCs, each read on the layout and written out flat
for mode in $(VIEW_MODES); do \
  log=$(VIEWS)/logs/$(1)_$$mode.sdc.log; \
  VIEW_ODB=$(call view_timing_odb,$(2)) VIEW_SPEF='$(call view_spef,$(2))' VIEW_ESTIMATES=$(VIEW_ESTIMATES) \
    VIEW_SDC=constraints/$(1)_$$mode.sdc VIEW_SDC_OUT=$(VIEWS)/$(1).partial/$(1)_$$mode.sdc \
    VIEW_MACRO_LIBS='$(VIEW_$(2)_MACROS)' FLOW_HOME=$(FLOW_HOME) \
    $(VIEW_OPENROAD) flow/scripts/level_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
  echo "$(1)_$$mode.sdc  constraints/$(1)_$$mode.sdc on $(call view_timing_odb,$(2)) at $(VIEW_CORNERS) (write_sdc)" \
    >> $(VIEWS)/$(1).partial/files; \
done

# Manifest
{ echo "$(1) hand-off views"; \
  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
  if [ -f $(VIEW_$(2)_SIGNOFF)/report.json ]; then \
    python3 -c 'import json, sys; print("sign-off", json.load(open(sys.argv[1]))["verdict"], "in", sys.argv[2])' \
      $(VIEW_$(2)_SIGNOFF)/report.json $(VIEW_$(2)_SIGNOFF); \
  else \
    echo "sign-off: no run in $(VIEW_$(2)_SIGNOFF)"; \
  fi; \
  echo; grep '^WARNING' $(VIEWS)/$(1).partial/files; grep -v '^WARNING' $(VIEWS)/$(1).partial/files | awk '{ file = $$1; $$1 = ""; printf "%-21s%s\n", file, $$0 }'; \
} > $(VIEWS)/$(1).partial/MANIFEST.txt
rm $(VIEWS)/$(1).partial/files
mv $(VIEWS)/$(1).partial $(VIEWS)/$(1)
cat $(VIEWS)/$(1)/MANIFEST.txt
endef

# ============================================================================
# Targets
# ============================================================================
views:
	$(MAKE) --no-print-directory views-port
	$(MAKE) --no-print-directory views-top

views-port:
	$(call view_level,sfl_port,PORT)

views-top:
	$(call view_level,sfl_top,TOP)

.PHONY: views views-port views-top
