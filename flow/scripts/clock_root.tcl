# ==============================================================================
# clock_root.tcl   Keep the clock root cells through repair
# ==============================================================================

# The root mux, its select inverter and the clk_core branch buffer are kit
# cells placed in the RTL. They are marked dont_touch, or repair would resize
# them and remove the buffer. The two branch gates stay unmarked. Every ICG
# is barred from use, so repair cannot change them, and a marked gate would
# stop repair from buffering scan_en, which drives their test enable too.
set root_gates [get_cells {u_clock_reset/u_half_gate/u_cell u_clock_reset/u_q_gate/u_cell}]
set root_cells [get_cells {u_clock_reset/u_root_mux/* u_clock_reset/u_core_branch/u_cell}]
if {[llength $root_gates] != 2 || [llength $root_cells] != 3} {
  error "expected 2 branch gates and 3 other clock root cells"
}
set_dont_touch $root_cells
