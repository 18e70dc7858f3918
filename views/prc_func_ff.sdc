# ==============================================================================
# prc_func_ff.sdc   Functional-mode constraints of the prc slice, FF
# ==============================================================================

# Written from prc_func.sdc by flow/handoff/sdc.tcl. The source counts each
# port delay from the register nearest the mean arrival of its clock, which
# /opt/signoff/sdc.tcl found on 7_eco.odb with extracted parasitics at FF.
# Here the delay of the rising edge from the clock's source to that register
# is added to each input delay and taken off each output delay, late for -max
# and early for -min. A divided clock's delay counts from its branch gate,
# because the timer adds the delay up to the gate itself. Tree delays in ps:
#
#   clk_q     late  115.336  early   97.883  lanes[1].u_lane/fifo_slot[0][30]$_DFFE_PP_/CLK
#   clk_half  late  127.866  early  108.218  lanes[4].u_lane/product_low[27]$_DFF_P_/CLK
#   clk_core  late  180.166  early  149.285  units[1].u_unit/high_a[0][31]$_DFFE_PP_/CLK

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

# The tree is built
set_propagated_clock [all_clocks]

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
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Ingress, clk_q
# ------------------------------------------------------------------------------

set_input_delay  -clock clk_q -max 1715.336  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid slice_address[*]}]
set_input_delay  -clock clk_q -min 197.883   [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid slice_address[*]}]
set_output_delay -clock clk_q -max 1484.664  [get_ports s_axis_tready]
set_output_delay -clock clk_q -min -97.883   [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Egress and return link, clk_half
# ------------------------------------------------------------------------------

set_output_delay -clock clk_half -max 582.134   [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay -clock clk_half -min -108.218  [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay  -clock clk_half -max 837.866   [get_ports m_axis_tready]
set_input_delay  -clock clk_half -min 108.218   [get_ports m_axis_tready]

set_input_delay  -clock clk_half -max 1017.866  [get_ports {rl_in_data[*] rl_in_valid}]
set_input_delay  -clock clk_half -min 108.218   [get_ports {rl_in_data[*] rl_in_valid}]
set_output_delay -clock clk_half -max 762.134   [get_ports {rl_out_data[*] rl_out_valid}]
set_output_delay -clock clk_half -min -108.218  [get_ports {rl_out_data[*] rl_out_valid}]

# ------------------------------------------------------------------------------
# Divider phase, clk_core
# ------------------------------------------------------------------------------

set_input_delay -clock clk_core -max 630.166   [get_ports div_sync]
set_input_delay -clock clk_core -min 149.285   [get_ports div_sync]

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

