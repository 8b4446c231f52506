# ----------------------------------------------------------------------------
# tests/cases/check_floorplan_bad.mk        Wrong partition settings, must fail
# ----------------------------------------------------------------------------
# The outline is square, the pins sit on M4 and routing reaches M7, so
# scripts/check_floorplan.tcl must report all three and fail.
export DIE_AREA          = 0 0 100.0 100.0
export CORE_AREA         = 1.08 1.08 98.92 98.92
export IO_PLACER_V       = M4 M5
export MAX_ROUTING_LAYER = M7
