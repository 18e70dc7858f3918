# ==============================================================================
# stage_summary.tcl   Slack, area and clock skew after a stage
# ==============================================================================

# report_metrics is skipped in this flow, so each stage from the tree on
# prints its own figures
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
foreach scene {slow fast} {
  puts "Worst slack at the $scene corner"
  report_check_types -scenes $scene -max_delay -min_delay -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -format slack_only
report_design_area
