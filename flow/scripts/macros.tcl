# ==============================================================================
# macros.tcl   SRAM rows along the north and south edges
# ==============================================================================

# Every SRAM has its pins on one side edge and its clock pin in the corner at
# the top of that edge (R0). Macros stand in pairs whose pin edges face a
# shared channel, and back to back between pairs. The north row is mirrored
# top to bottom, so that every clock pin faces the middle of the die.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_west     [expr {[$core xMin] / double($::dbu)}]
set core_east     [expr {[$core xMax] / double($::dbu)}]
set ::core_south  [expr {[$core yMin] / double($::dbu)}]
set ::core_north  [expr {[$core yMax] / double($::dbu)}]

# Room for the pins' wires and their hold buffers between a facing pair
set channel 10.0

# ------------------------------------------------------------------------------
# Macros by function
# ------------------------------------------------------------------------------

set coefficient {}
set history     {}
set weight      {}

foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set name [get_full_name $cell]
  if {[regexp {u_doppler/} $name]} {
    dict set coefficient 0 $name
  } elseif {[regexp {u_delay/} $name]} {
    dict set coefficient 1 $name
  } elseif {[regexp {^lanes\[(\d)\]} $name -> lane]} {
    dict set history $lane $name
  } elseif {[regexp {^units\[(\d)\].*banks\[(\d)\].*memories\[(\d)\]} $name -> unit bank memory]} {
    dict set weight $unit [expr {2 * $bank + $memory}] $name
  } else {
    error "SRAM $name has no place in the floorplan"
  }
}

if {[dict size $coefficient] != 2 || [dict size $history] != 8 || [dict size $weight] != 2
    || [dict size [dict get $weight 0]] != 4 || [dict size [dict get $weight 1]] != 4} {
  error "expected 2 coefficient, 8 history and 2 x 4 weight SRAMs"
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Each entry: macro, orientation, row and the gap before it. Pins west are
# R0 (south) and MX (north), pins east MY (south) and R180 (north).
proc place_row {entries start direction} {
  set x $start
  foreach {name orientation row gap} $entries {
    set inst   [sta::sta_to_db_inst [get_cells $name]]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    if {$direction eq "east"} {
      set x [expr {$x + $gap}]
      set left $x
      set x [expr {$x + $width}]
    } else {
      set x [expr {$x - $gap}]
      set left [expr {$x - $width}]
      set x $left
    }
    # place_macro moves a macro by up to half an M4 pitch to put its pins on
    # track, so start that far inside the core
    set bottom [expr {$row eq "north" ? $::core_north - $height - 0.024 : $::core_south + 0.024}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
  }
}

# West of the bus, from the west edge: coefficient SRAM, then the history
# SRAMs of lanes 0 to 3 (north) and 4 to 7 (south)
set north_west [list \
  [dict get $coefficient 0] R180 north 0 \
  [dict get $history 0] MX   north $channel \
  [dict get $history 1] R180 north 0 \
  [dict get $history 2] MX   north $channel \
  [dict get $history 3] R180 north 0]
set south_west [list \
  [dict get $coefficient 1] MY south 0 \
  [dict get $history 4] R0 south $channel \
  [dict get $history 5] MY south 0 \
  [dict get $history 6] R0 south $channel \
  [dict get $history 7] MY south 0]

place_row $north_west $core_west east
place_row $south_west $core_west east

# East of the bus, back to the east edge: unit 0's weight SRAMs (north) and
# unit 1's (south), each bank's pair around a channel
set north_east [list \
  [dict get $weight 0 3] MX   north 0 \
  [dict get $weight 0 2] R180 north $channel \
  [dict get $weight 0 1] MX   north 0 \
  [dict get $weight 0 0] R180 north $channel]
set south_east [list \
  [dict get $weight 1 3] R0 south 0 \
  [dict get $weight 1 2] MY south $channel \
  [dict get $weight 1 1] R0 south 0 \
  [dict get $weight 1 0] MY south $channel]

place_row $north_east $core_east west
place_row $south_east $core_east west

# ------------------------------------------------------------------------------
# Fixed for the macro placer and the rest of the flow
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
