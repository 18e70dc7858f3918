# ==============================================================================
# preplace.tcl   Return-link ranks and clock root placed by hand
# ==============================================================================

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The macros cut each row into segments. Only the segment of each row that
# holds the die's vertical centreline is used, so that every row below is
# one y and the bus column and the clock root lie inside it.
set die        [$block getDieArea]
set centre_dbu [expr {([$die xMin] + [$die xMax]) / 2}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $centre_dbu && [$box xMax] >= $centre_dbu} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {
  expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
}}} $rows]

# Occupied site spans of each row, in database units
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put a cell at the first free site at or east of x (um) in the row, and fix it
proc place_fixed {inst row x} {
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set width [[$inst getMaster] getWidth]
  set left  [expr {$row_x + round(($x * $::dbu - $row_x) / double($site_width)) * $site_width}]
  set spans [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span start end
      if {$left < $end && $left + $width > $start} {
        set left [expr {$row_x + int(ceil(($end - $row_x) / double($site_width))) * $site_width}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $row_y [list $left [expr {$left + $width}]]
}

proc pin_x {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

# ------------------------------------------------------------------------------
# Return-link ranks
# ------------------------------------------------------------------------------

# Rank 1 fills the top rows of the bus column and rank 2 the bottom rows,
# each bit under its own pin, so that the middle of the column is left to
# the crossbar wires. Consecutive bits go to consecutive rows, which spaces
# the flops of one row 14 pins apart.
set band_rows 14

proc place_rank {pattern port_prefix valid_port band} {
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    if {[regexp {_data\[(\d+)\]} $name -> bit]} {
      set port "${port_prefix}\[$bit\]"
    } else {
      set bit  256
      set port $valid_port
    }
    set row [lindex $band [expr {$bit % [llength $band]}]]
    set inst [sta::sta_to_db_inst $cell]
    set half_width [expr {[[$inst getMaster] getWidth] / 2.0 / $::dbu}]
    place_fixed $inst $row [expr {[pin_x $port] - $half_width}]
  }
}

set top_band    [lreverse [lrange $rows end-[expr {$band_rows - 1}] end]]
set bottom_band [lrange $rows 0 [expr {$band_rows - 1}]]

place_rank {u_return_link/rank1_*}  rl_in_data  rl_in_valid  $top_band
place_rank {u_return_link/rl_out_*} rl_out_data rl_out_valid $bottom_band

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

# The mux and the three branch cells sit side by side at the die centre,
# where the three trees start
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $::dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

set centre_row [lindex $rows 0]
foreach row $rows {
  if {[lindex [$row getOrigin] 1] <= $centre_y} {
    set centre_row $row
  }
}

set root_cells [lmap name {
  u_clock_reset/u_root_mux/u_select_inv
  u_clock_reset/u_root_mux/u_cell
  u_clock_reset/u_core_branch/u_cell
  u_clock_reset/u_half_gate/u_cell
  u_clock_reset/u_q_gate/u_cell
} {sta::sta_to_db_inst [get_cells $name]}]

set root_width 0
foreach inst $root_cells {
  incr root_width [[$inst getMaster] getWidth]
}

set x [expr {$centre_x - $root_width / 2.0 / $::dbu}]
foreach inst $root_cells {
  place_fixed $inst $centre_row $x
  set x [expr {[[$inst getBBox] xMax] / double($::dbu)}]
}
