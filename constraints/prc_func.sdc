# ==============================================================================
# prc_func.sdc   Functional-mode constraints of the prc slice
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 888.9 [get_ports clk_core]

# The divided clocks are defined on the branch gates, whose enables pass every
# second and every fourth clk_core pulse. Each keeps the clk_core high phase.
create_generated_clock -name clk_half \
  -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clock_reset/u_half_gate/u_cell/GCLK]
create_generated_clock -name clk_q \
  -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} \
  [get_pins u_clock_reset/u_q_gate/u_cell/GCLK]

set_clock_uncertainty -setup 27  [get_clocks clk_core]
set_clock_uncertainty -setup 53  [get_clocks clk_half]
set_clock_uncertainty -setup 107 [get_clocks clk_q]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_half clk_q}]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_mode selects clk_core at the clock root
set_case_analysis 0 [get_ports scan_mode]

# Scan inputs are held low by the test controller outside shift
set_case_analysis 0 [get_ports {scan_in[*]}]

# Sign-off holds scan_en low. The layout flow leaves it free, so that every
# clock passes the branch gates' test enable and the shift paths get hold
# repair.
if {![info exists ::env(LAYOUT_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow scan_en changes only between shift and capture, and scan_out
  # is read only in shift. Both are bounded to half a tester period, with no
  # hold check on scan_en.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
  set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ingress, clk_q
# ------------------------------------------------------------------------------

set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid slice_address[*]}]
set ingress_clock  [at_mean_arrival clk_q]

set_input_delay  {*}$ingress_clock -max 1600 $ingress_inputs
set_input_delay  {*}$ingress_clock -min 100  $ingress_inputs
set_output_delay {*}$ingress_clock -max 1600 [get_ports s_axis_tready]
set_output_delay {*}$ingress_clock -min 0    [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Egress and return link, clk_half
# ------------------------------------------------------------------------------

set half_clock [at_mean_arrival clk_half]

set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]

set_output_delay {*}$half_clock -max 710 $egress_outputs
set_output_delay {*}$half_clock -min 0   $egress_outputs
set_input_delay  {*}$half_clock -max 710 [get_ports m_axis_tready]
set_input_delay  {*}$half_clock -min 0   [get_ports m_axis_tready]

set_input_delay  {*}$half_clock -max 890 [get_ports {rl_in_data[*] rl_in_valid}]
set_input_delay  {*}$half_clock -min 0   [get_ports {rl_in_data[*] rl_in_valid}]
set_output_delay {*}$half_clock -max 890 [get_ports {rl_out_data[*] rl_out_valid}]
set_output_delay {*}$half_clock -min 0   [get_ports {rl_out_data[*] rl_out_valid}]

# ------------------------------------------------------------------------------
# Divider phase, clk_core
# ------------------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]

set_input_delay {*}$core_clock -max 450 [get_ports div_sync]
set_input_delay {*}$core_clock -min 0   [get_ports div_sync]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously by the chip and enters a two-stage
# synchronizer on its own clock. The wire to the first stage is bounded to one
# period of that clock, and hold is not checked on an asynchronous input.
set_max_delay 888.9  -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports rst_half_n]
set_max_delay 3555.6 -ignore_clock_latency -from [get_ports rst_q_n]
set_false_path -hold -from [get_ports {rst_core_n rst_half_n rst_q_n}]
