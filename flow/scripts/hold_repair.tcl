# ==============================================================================
# hold_repair.tcl   Hold repair at the fast corner alone
# ==============================================================================

# Run in openroad with INPUT_ODB, OUTPUT_ODB, FAST_LIB_FILES, SDC_FILE,
# HOLD_SLACK_MARGIN and DONT_USE_CELLS, as the Makefile sets them

read_db $::env(INPUT_ODB)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
source $::env(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# The platform's *xp* pattern also bars the HB delay cells. Freed for hold
# alone, they took the hold buffers on run 10's tree from 8,374 to 5,448.
unset_dont_use [get_lib_cells {*/HB*}]

report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $::env(OUTPUT_ODB)
