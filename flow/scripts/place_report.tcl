# ==============================================================================
# place_report.tcl   Worst paths by clock group after placement
# ==============================================================================

# Run in openroad with PLACED_ODB, SDC_FILE and the slow corner's LIB_FILES.
# Clocks are ideal before the tree, so hold figures are only indicative.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(PROJECT_ROOT)/flow/scripts/layer_rc.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc worst {label args} {
  puts "== $label"
  report_checks {*}$args -path_delay max -format summary
  report_checks {*}$args -path_delay min -format summary
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------------------

set clocks {clk_core clk_half clk_q}
foreach launch $clocks {
  foreach capture $clocks {
    worst "$launch to $capture" -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# ------------------------------------------------------------------------------
# Paths of the plan's budgets
# ------------------------------------------------------------------------------

worst "crossbar, lane to operand" \
  -from [get_cells {lanes*/lane_i* lanes*/lane_q*}] -to [get_cells u_xbar/*]
worst "weight SRAM read" \
  -through [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x32" units*] -filter "direction == output"]
worst "history SRAM read" \
  -through [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x32" lanes*] -filter "direction == output"]
worst "coefficient SRAM read" \
  -through [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == output"]
worst "return link in" -from [get_ports {rl_in_*}]
worst "return link out" -to [get_ports {rl_out_*}]
worst "div_sync" -from [get_ports div_sync]
worst "ingress inputs" -from [get_ports {s_axis_* slice_address*}]
worst "s_axis_tready" -to [get_ports s_axis_tready]
worst "egress outputs" -to [get_ports {m_axis_*}]
worst "branch gate enables" -to [get_pins {u_clock_reset/u_half_gate/u_cell/ENA u_clock_reset/u_q_gate/u_cell/ENA}]

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
      && [[$inst getMaster] getType] eq "CORE"} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "%-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
