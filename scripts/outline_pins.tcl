# ==============================================================================
# outline_pins.tcl   Outline, starting utilization and pin order
# ==============================================================================

# Run in openroad. ODB is the floorplan database, with pins and macros placed
# and no cell added by placement yet.

set lines    {}
set failures 0

proc row {item value limit pass} {
  if {!$pass} {
    incr ::failures
  }
  lappend ::lines [format "  %-46s %14s %14s  %s" $item $value $limit [expr {$pass ? "pass" : "FAIL"}]]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

lappend lines "Outline and pins of [file tail $::env(ODB)]"
lappend lines [format "  %-46s %14s %14s" item measured limit]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
row "die width to height" [format %.4f $ratio] "1.6 +- 1%" [expr {abs($ratio / 1.6 - 1.0) <= 0.01}]

# Standard cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
row "core utilization, percent" [format %.2f $utilization] "52 +- 2" [expr {abs($utilization - 52.0) <= 2.0}]

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------

# Pin centre and the die edge that the pin touches
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    dict set pins [$bterm getName] {none 0}
    continue
  }
  set box  [[lindex $bpins 0] getBBox]
  set edge none
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  }
  dict set pins [$bterm getName] [list $edge [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc edge_of {name} {
  if {![dict exists $::pins $name]} {
    return missing
  }
  lindex [dict get $::pins $name] 0
}

proc x_of {name} {
  lindex [dict get $::pins $name] 1
}

set groups {
  ingress  west  {s_axis_* slice_address*}
  egress   east  {m_axis_*}
  rl_in    north {rl_in_*}
  rl_out   south {rl_out_*}
  control  south {clk_core scan_clk div_sync rst_* scan_*}
}
set grouped {}
foreach {group side patterns} $groups {
  set members {}
  foreach name [dict keys $pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $name
        break
      }
    }
  }
  set wrong [lsearch -all -inline -not -exact [lmap name $members {edge_of $name}] $side]
  row "$group pins on the $side edge" "[expr {[llength $members] - [llength $wrong]}] of [llength $members]" \
    all [expr {[llength $members] && ![llength $wrong]}]
  dict set grouped $group $members
}

set stray [lmap name [dict keys $pins] {
  expr {[lsearch -exact [concat {*}[dict values $grouped]] $name] < 0 ? $name : [continue]}
}]
row "ports in no group" [llength $stray] 0 [expr {![llength $stray]}]
foreach name [lrange $stray 0 9] {
  lappend lines "    $name"
}

# ------------------------------------------------------------------------------
# Return-link order
# ------------------------------------------------------------------------------

set bus {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bus "_data\[$bit\]"
}
lappend bus _valid

set missing 0
set misaligned 0
set disordered 0
set previous ""
foreach suffix $bus {
  if {[edge_of rl_in$suffix] ne "north" || [edge_of rl_out$suffix] ne "south"} {
    incr missing
    continue
  }
  if {[x_of rl_in$suffix] != [x_of rl_out$suffix]} {
    incr misaligned
  }
  if {$previous ne "" && [x_of rl_in$suffix] <= $previous} {
    incr disordered
  }
  set previous [x_of rl_in$suffix]
}
row "bus pins missing or off their edge" $missing 0 [expr {$missing == 0}]
row "rl_in and rl_out at different x" $misaligned 0 [expr {$misaligned == 0}]
row "bus pins out of bit order, valid last" $disordered 0 [expr {$disordered == 0}]

if {$missing == 0} {
  set spacings {}
  for {set index 1} {$index < [llength $bus]} {incr index} {
    lappend spacings [expr {[x_of rl_in[lindex $bus $index]] - [x_of rl_in[lindex $bus $index-1]]}]
  }
  set pitch [lindex [lsort -integer $spacings] [expr {[llength $spacings] / 2}]]
  set middle [expr {([x_of {rl_in_data[0]}] + [x_of rl_in_valid]) / 2.0}]
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set offset [expr {($middle - $centre) / $dbu}]
  row "bus offset from the centre line, um" [format %.3f $offset] \
    [format "+- %.3f" [expr {double($pitch) / $dbu}]] [expr {abs($middle - $centre) <= $pitch}]

  # Clock, control and scan pins west of the bus
  set bus_west [x_of {rl_out_data[0]}]
  set east [lmap name [dict get $grouped control] {
    expr {[x_of $name] >= $bus_west ? $name : [continue]}
  }]
  row "control pins west of the bus" "[expr {[llength [dict get $grouped control]] - [llength $east]}] of [llength [dict get $grouped control]]" \
    all [expr {![llength $east]}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lappend lines "outline_pins: [expr {$failures ? "FAIL" : "PASS"}]"
puts [join $lines \n]
if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
exit [expr {$failures ? 1 : 0}]
