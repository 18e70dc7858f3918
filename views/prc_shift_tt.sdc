# ==============================================================================
# prc_shift_tt.sdc   Scan shift constraints of the prc slice, TT
# ==============================================================================

# Written from prc_shift.sdc by flow/handoff/sdc.tcl. The source counts each
# port delay from the register nearest the mean arrival of its clock, which
# /opt/signoff/sdc.tcl found on 7_eco.odb with extracted parasitics at TT.
# Here the delay of the rising edge from the clock's source to that register
# is added to each input delay and taken off each output delay, late for -max
# and early for -min. A divided clock's delay counts from its branch gate,
# because the timer adds the delay up to the gate itself. Tree delays in ps:
#
#   scan_clk  late  229.018  early  193.422  lanes[0].u_lane/lane_q[12]$_SDFFCE_PN1P_/CLK

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The tester clock reaches every register through the root mux and the same
# branch cells and trees as in function
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The tree is built
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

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

# scan_mode selects scan_clk at the clock root
set_case_analysis 1 [get_ports scan_mode]

# scan_en selects the scan input of every register. It is held at 1 on the
# registers' SE pins and not on the port, because the timer passes no clock
# edge through a branch gate whose test enable is a constant. The gates then
# pass scan_clk with their true delay, as they do in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The tester drives every input 1 ns after its clock edge and samples every
# output 4 ns before the next one
set_input_delay  -clock scan_clk -max 4229.018  [get_ports {scan_in[*] scan_en div_sync s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid slice_address[*] m_axis_tready rl_in_data[*] rl_in_valid}]
set_input_delay  -clock scan_clk -min 1193.422  [get_ports {scan_in[*] scan_en div_sync s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid slice_address[*] m_axis_tready rl_in_data[*] rl_in_valid}]
set_output_delay -clock scan_clk -max 3770.982  [all_outputs]
set_output_delay -clock scan_clk -min -193.422  [all_outputs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The resets stay asynchronous in shift. The wire to each synchronizer's first
# stage is bounded to one tester period, and hold is not checked on it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_half_n rst_q_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_half_n rst_q_n}]

