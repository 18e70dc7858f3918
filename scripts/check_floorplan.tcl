# ==============================================================================
# check_floorplan.tcl   Floorplan, pin, macro and scan targets of the layout
# ==============================================================================

# Run in openroad. FLOORPLAN_ODB is the database after the power grid and
# PLACED_ODB the one after global placement, when the chains are stitched.

set failures {}
set checked  0

# Failures are printed as they occur, passes only counted
proc check {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    puts "  FAIL  $message"
    lappend ::failures $message
  }
}

proc figure {message} {
  puts "  $message"
}

proc load {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {value} {
  expr {$value / double($::dbu)}
}

set floorplan [load $::env(FLOORPLAN_ODB)]
set placed    [load $::env(PLACED_ODB)]
set ::dbu     [$placed getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

puts "Outline and utilization"

set die  [$placed getDieArea]
set core [$placed getCoreArea]

set die_ratio  [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
figure [format "die %.3f x %.3f um, %.4f:1" [um [$die dx]] [um [$die dy]] $die_ratio]
figure [format "core %.3f x %.3f um, %.4f:1" [um [$core dx]] [um [$core dy]] $core_ratio]
check {abs($die_ratio - 1.6) < 0.005}  "die at 1.6:1"
check {abs($core_ratio - 1.6) < 0.005} "core at 1.6:1"

# Standard cells, taps and macros over the core, at the floorplan
set cell_area  0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure [format "utilization %.2f%% at the floorplan (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
check {abs($utilization - 52.0) <= 1.0} "utilization within 1 point of 52%"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

puts "Macros"

set core_north [$core yMax]
set core_south [$core yMin]
set centre_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y   [expr {([$die yMin] + [$die yMax]) / 2}]

set north {}
set south {}
foreach inst [$placed getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  if {[$box yMax] > $centre_y} {
    lappend north [list $inst [$box xMin]]
  } else {
    lappend south [list $inst [$box xMin]]
  }
}

# Pins on the west edge in R0 and MX, on the east edge in MY and R180
proc pin_side {inst} {
  expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

proc check_row {row entries orientations expected} {
  set entries [lsort -integer -index 1 $entries]
  set names [lmap entry $entries {regsub -all {\\} [[lindex $entry 0] getName] {}}]
  set order [lmap name $names {
    expr {[regexp {doppler|delay} $name] ? "coefficient" : [regexp {^lanes\[(\d)\]} $name -> lane] ? "history$lane" : [regexp {^units\[(\d)\]} $name -> unit] ? "weight$unit" : "other"}
  }]
  check {$order eq $expected} "$row row, west to east: [lsort -unique $order]"

  set previous ""
  foreach entry $entries {
    set inst [lindex $entry 0]
    set box  [$inst getBBox]
    check {[$inst getOrient] in $orientations} "[$inst getName] in [$inst getOrient], $row row"

    # The clock pin, in the corner at the top of the pin edge in R0, faces the
    # middle of the die
    set clock [[$inst findITerm clk] getBBox]
    set clock_y [expr {([$clock yMin] + [$clock yMax]) / 2}]
    set middle  [expr {([$box yMin] + [$box yMax]) / 2}]
    check {($row eq "north") == ($clock_y < $middle)} "[$inst getName] clock pin faces the middle"

    # Neighbours either stand back to back or face a channel with their pins
    if {$previous ne ""} {
      set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      check {$gap >= 0} "[$inst getName] does not overlap [$previous getName]"
      if {$gap > 0 && $gap < 30 * $::dbu} {
        check {[pin_side $previous] eq "east" && [pin_side $inst] eq "west"} \
          [format "[$previous getName] and [$inst getName] face a %.2f um channel with their pins" [um $gap]]
      } elseif {$gap == 0} {
        check {[pin_side $previous] eq "west" && [pin_side $inst] eq "east"} "[$previous getName] and [$inst getName] stand back to back"
      }
    }
    set previous $inst
  }
}

check_row north $north {MX R180} \
  {coefficient history0 history1 history2 history3 weight0 weight0 weight0 weight0}
check_row south $south {R0 MY} \
  {coefficient history4 history5 history6 history7 weight1 weight1 weight1 weight1}

# Keep-outs: no row comes within the halo of a macro, except where two macros
# abut
set halo [expr {round(2.0 * $::dbu)}]
set close_rows 0
foreach inst [$placed getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$placed getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo
        && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr close_rows
    }
  }
}
check {$close_rows == 0} "no row within 2 um of a macro ($close_rows found)"

# ------------------------------------------------------------------------------
# Cells placed by hand
# ------------------------------------------------------------------------------

puts "Clock root and return link"

# The clock root at the die centre, with its kit cells
set root {
  u_root_mux/u_select_inv  INVx2_ASAP7_75t_L
  u_root_mux/u_cell        AO22x2_ASAP7_75t_L
  u_core_branch/u_cell     BUFx4_ASAP7_75t_L
  u_half_gate/u_cell       ICGx2_ASAP7_75t_L
  u_q_gate/u_cell          ICGx2_ASAP7_75t_L
}
foreach {name master} $root {
  set inst [$placed findInst [string map {/ \\/} "u_clock_reset/$name"]]
  if {$inst eq "NULL"} {
    check 0 "clock root cell u_clock_reset/$name present"
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $centre_x, ([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  check {[[$inst getMaster] getName] eq $master} "u_clock_reset/$name is $master"
  check {$distance <= 5.0 * $::dbu} "u_clock_reset/$name within 5 um of the die centre"
}

# Rank 1 in the top rows and rank 2 in the bottom rows, under their pins
set band [expr {round(5.0 * $::dbu)}]
set ranks [dict create 1 0 2 0]
foreach inst [$placed getInsts] {
  set name [$inst getName]
  if {[regexp {^u_return_link\\?/rank1_} $name]} {
    set rank 1
  } elseif {[regexp {^u_return_link\\?/rl_out_} $name]} {
    set rank 2
  } else {
    continue
  }
  dict incr ranks $rank
  set box [$inst getBBox]
  if {$rank == 1} {
    check {[$box yMax] >= [$core yMax] - $band} "$name in the top rows"
  } else {
    check {[$box yMin] <= [$core yMin] + $band} "$name in the bottom rows"
  }
}
figure "return link: [dict get $ranks 1] flops in rank 1, [dict get $ranks 2] in rank 2"
check {[dict get $ranks 1] == 257 && [dict get $ranks 2] == 257} "257 flops in each return-link rank"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

puts "Pins"

proc pin_box {name} {
  set bterm [$::placed findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  [lindex [$bterm getBPins] 0] getBBox
}

proc edge_of {name} {
  set box [pin_box $name]
  set die [$::placed getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}

set sides {
  west  {s_axis_* slice_address*}
  east  {m_axis_*}
  north {rl_in_*}
  south {rl_out_* clk_core scan_clk div_sync rst_* scan_*}
}
set wrong {}
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected none
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq "none"} {
        set expected $side
      }
    }
  }
  if {[edge_of $name] ne $expected} {
    lappend wrong "$name ([edge_of $name], not $expected)"
  }
}
check {[llength $wrong] == 0} "every pin on its edge [lrange $wrong 0 4]"

proc centre_x {name} {
  set box [pin_box $name]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Neighbour's bit order, same x on both edges, centred
set ordered 1
set aligned 1
set last -1
for {set bit 0} {$bit <= 256} {incr bit} {
  set suffix [expr {$bit < 256 ? "_data\[$bit\]" : "_valid"}]
  set x [centre_x rl_in$suffix]
  if {$x <= $last} { set ordered 0 }
  if {$x != [centre_x rl_out$suffix]} { set aligned 0 }
  set last $x
}
check {$ordered} "rl_in bit 0 westmost, valid east of bit 255"
check {$aligned} "rl_in and rl_out at the same x, bit by bit"

set bus_middle [expr {([centre_x {rl_in_data[0]}] + [centre_x rl_in_valid]) / 2.0}]
figure [format "return link centred %.3f um from the vertical centre line" [um [expr {$bus_middle - $centre_x}]]]
check {abs($bus_middle - $centre_x) <= 0.024 * $::dbu} "return link centred within half a track"

set bus_west [centre_x {rl_out_data[0]}]
set east_of_bus {}
foreach pattern {clk_core scan_clk div_sync rst_* scan_*} {
  foreach bterm [$placed getBTerms] {
    if {[string match $pattern [$bterm getName]] && [centre_x [$bterm getName]] >= $bus_west} {
      lappend east_of_bus [$bterm getName]
    }
  }
}
check {[llength $east_of_bus] == 0} "clock, control and scan pins west of the bus $east_of_bus"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

puts "Scan chains"

set scan_flops 0
set plain_flops {}
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
check {[llength $plain_flops] == 0} "every flop is a scan flop ([llength $plain_flops] are not)"

# Follow each chain from its scan_in port, register to register through SI
# and QN, to its scan_out port and its gate. Repair may put buffers or
# inverters in a link.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|AND2)} [[$inst getMaster] getName]
}

proc reach {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {$depth < 8 && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reach [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc follow {net} {
  set length 0
  set last ""
  while 1 {
    set found [reach $net 0]
    set flops [lsearch -all -inline -index 0 $found flop]
    if {[llength $flops] != 1} {
      set ends [lmap entry [lsearch -all -inline -index 0 $found port] {lindex $entry 1}]
      return [list $length $ends $last]
    }
    set inst [lindex $flops 0 1]
    incr length
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $length {} $last]
    }
  }
}

set lengths {}
set chained 0
set open_chains {}
set bad_ends {}
foreach bterm [$placed getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  lassign [follow [$bterm getNet]] length ends last
  if {$length == 0} continue
  lappend lengths $length
  incr chained $length
  if {[llength $ends] != 1} {
    lappend open_chains [$bterm getName]
  }
  if {[regexp {_reset\\?/stage1} $last]} {
    lappend bad_ends [$bterm getName]
  }
}
check {[llength $lengths] == 16} "16 chains ([llength $lengths] found)"
check {[llength $open_chains] == 0} "every chain ends at a scan_out port $open_chains"
check {$chained == $scan_flops} "every scan flop on a chain ($chained of $scan_flops)"
if {[llength $lengths]} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  figure "[llength $lengths] chains of $shortest to $longest flops"
  check {$longest - $shortest <= 1} "chains balanced"
}
check {[llength $bad_ends] == 0} "no chain ends on a synchronizer's first stage $bad_ends"

# ------------------------------------------------------------------------------
# Routing layers and threshold voltages
# ------------------------------------------------------------------------------

puts "Layers and cells"

check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

set above {}
foreach net [$placed getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend above [$net getName]
      }
    }
  }
}
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} {
        lappend above [$bterm getName]
      }
    }
  }
}
check {[llength $above] == 0} "M8 and M9 carry supply only [lsort -unique $above]"

set cells 0
set slvt  0
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
figure [format "SLVT %.1f%% of %d cells" $share $cells]
check {$share <= 35.0} "SLVT at most 35% of cells"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures] of $checked)"
  exit 1
}
puts "check_floorplan: PASS ($checked)"
