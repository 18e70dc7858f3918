# ==============================================================================
# pins.tcl   Pin placement by edge and bit order
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set ::die_width  [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

# Every fourth routing track. M5 runs north to south and M4 east to west,
# both at 48 nm from an offset of 12 nm.
set pitch          0.192
set ::track_offset 0.012
set ::track_step   0.048

proc on_track {value} {
  expr {$::track_offset + round(($value - $::track_offset) / $::track_step) * $::track_step}
}

# Port names in bit order, bit 0 first
proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

proc place_on_edge {names edge first step} {
  set position $first
  foreach name $names {
    switch $edge {
      north {place_pin -pin_name $name -layer M5 -location [list [on_track $position] $::die_height] -pin_size {0.024 0.096} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list [on_track $position] 0] -pin_size {0.024 0.096} -force_to_die_boundary}
      west  {place_pin -pin_name $name -layer M4 -location [list 0 [on_track $position]] -pin_size {0.096 0.024} -force_to_die_boundary}
      east  {place_pin -pin_name $name -layer M4 -location [list $::die_width [on_track $position]] -pin_size {0.096 0.024} -force_to_die_boundary}
    }
    set position [expr {$position + $step}]
  }
}

# ------------------------------------------------------------------------------
# Return link, north and south
# ------------------------------------------------------------------------------

# The neighbour's bit order, bit 0 westmost and valid east of bit 255, with
# bit 128 on the vertical centre line. Both edges use the same x.
set return_in  [concat [bits {rl_in_data[*]}]  [bits rl_in_valid]]
set return_out [concat [bits {rl_out_data[*]}] [bits rl_out_valid]]

set centre_x [expr {$::die_width / 2.0}]
set bus_west [expr {$centre_x - 128 * $pitch}]

place_on_edge $return_in  north $bus_west $pitch
place_on_edge $return_out south $bus_west $pitch

# ------------------------------------------------------------------------------
# Clocks, control and test, south edge west of the bus
# ------------------------------------------------------------------------------

# Listed east to west. The clock pins sit nearest the centre, where the root
# is placed, with two free places after each.
set control [list \
  clk_core - - scan_clk - - \
  div_sync rst_core_n rst_half_n rst_q_n scan_mode scan_en]
foreach chain [lsort -integer [lmap name [bits {scan_in[*]}] {regsub {.*\[(\d+)\]} $name {\1}}]] {
  lappend control "scan_out\[$chain\]" "scan_in\[$chain\]"
}

set position [expr {$bus_west - 4 * $pitch}]
foreach name $control {
  if {$name ne "-"} {
    place_on_edge [list $name] south $position 0
  }
  set position [expr {$position - $pitch}]
}

# ------------------------------------------------------------------------------
# Ingress and slice address, west; egress, east
# ------------------------------------------------------------------------------

# Centred on the horizontal centre line, listed north to south
set ingress [concat \
  [bits s_axis_tvalid] [bits s_axis_tready] [bits s_axis_tlast] \
  [bits {s_axis_tuser[*]}] [bits {s_axis_tkeep[*]}] [bits {s_axis_tdata[*]}] \
  [bits {slice_address[*]}]]
set egress [concat \
  [bits m_axis_tvalid] [bits m_axis_tready] [bits m_axis_tlast] \
  [bits {m_axis_tuser[*]}] [bits {m_axis_tdata[*]}]]

set centre_y [expr {$::die_height / 2.0}]

place_on_edge $ingress west [expr {$centre_y + ([llength $ingress] - 1) * $pitch / 2.0}] -$pitch
place_on_edge $egress  east [expr {$centre_y + ([llength $egress] - 1) * $pitch / 2.0}] -$pitch

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports left unplaced: $unplaced"
}
