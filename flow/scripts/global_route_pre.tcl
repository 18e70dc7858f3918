# ==============================================================================
# global_route_pre.tcl   Setup-only repair after global routing
# ==============================================================================

# Hold was repaired at the fast corner alone after the tree. With both
# corners loaded, the divided clocks carry the slow corner's latency up to
# their gates at the fast corner too, so the stage's repair is held to setup.
rename repair_timing_helper repair_timing_both_checks
proc repair_timing_helper {args} {
  repair_timing_both_checks -setup {*}$args
}
