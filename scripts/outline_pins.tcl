# ==============================================================================
# outline_pins.tcl   Outline, starting utilization and pin order
# ==============================================================================

# Run in openroad. ODB is the floorplan database, with pins and macros placed
# and no cell added by placement yet, or a routed database with ROUTED=1.
# PIN_ORDER names the committed pin order, views/prc_pins.csv unless given.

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

set pin_order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER)
  : [file join [file dirname [file normalize [info script]]] .. views prc_pins.csv]}]

lappend lines "Outline and pins of [file tail $::env(ODB)], pin order [file tail $pin_order_file]"
lappend lines [format "  %-46s %14s %14s" item measured limit]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
row "die width to height" [format %.4f $ratio] "1.6 +- 1%" [expr {abs($ratio / 1.6 - 1.0) <= 0.01}]

# Standard cells, taps and macros over the core. The starting utilization
# is judged on the floorplan only: ROUTED=1 names a routed database, whose
# fill covers the core.
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  lappend lines [format "  %-46s %14s %14s  %s" "core utilization, percent" "-" "52 +- 2" \
    "not judged on a routed database"]
} else {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  row "core utilization, percent" [format %.2f $utilization] "52 +- 2" [expr {abs($utilization - 52.0) <= 2.0}]
}

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------

# Edge that the pin touches, its layer and its centre in database units
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$bterm getIoType]]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    dict set pins [$bterm getName] [list none none 0 0 $direction]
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
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  dict set pins [$bterm getName] [list $edge $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $direction]
}

proc edge_of {name} {
  if {![dict exists $::pins $name]} {
    return missing
  }
  lindex [dict get $::pins $name] 0
}

proc x_of {name} {
  lindex [dict get $::pins $name] 2
}

proc y_of {name} {
  lindex [dict get $::pins $name] 3
}

# First few offending names under a row
proc list_names {names} {
  foreach name [lrange $names 0 4] {
    lappend ::lines "    $name"
  }
  if {[llength $names] > 5} {
    lappend ::lines "    and [expr {[llength $names] - 5}] more"
  }
}

set groups {
  ingress  west  {s_axis_* slice_address*}
  egress   east  {m_axis_*}
  rl_in    north {rl_in_*}
  rl_out   south {rl_out_*}
  clock    south {clk_core scan_clk}
  div_sync south {div_sync}
  reset    south {rst_*}
  scan     south {scan_mode scan_en scan_in* scan_out*}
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
  set wrong [lmap name $members {expr {[edge_of $name] ne $side ? $name : [continue]}}]
  row "$group pins on the $side edge" "[expr {[llength $members] - [llength $wrong]}] of [llength $members]" \
    all [expr {[llength $members] && ![llength $wrong]}]
  list_names $wrong
  dict set grouped $group $members
}

set stray [lmap name [dict keys $pins] {
  expr {[lsearch -exact [concat {*}[dict values $grouped]] $name] < 0 ? $name : [continue]}
}]
row "ports in no group" [llength $stray] 0 [expr {![llength $stray]}]
list_names $stray

set counts {}
foreach side {west north south east} {
  lappend counts [llength [lmap name [dict keys $pins] {expr {[edge_of $name] eq $side ? 1 : [continue]}}]]
}
row "pins on the west, north, south, east edges" [join $counts /] 91/257/297/39 \
  [expr {$counts eq {91 257 297 39}}]

# ------------------------------------------------------------------------------
# Return link
# ------------------------------------------------------------------------------

set bus {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bus "_data\[$bit\]"
}
lappend bus _valid

set missing    {}
set misaligned {}
set disordered {}
set previous   ""
foreach suffix $bus {
  if {[edge_of rl_in$suffix] ne "north" || [edge_of rl_out$suffix] ne "south"} {
    lappend missing rl_in$suffix
    continue
  }
  if {[x_of rl_in$suffix] != [x_of rl_out$suffix]} {
    lappend misaligned rl_in$suffix
  }
  if {$previous ne "" && ([x_of rl_in$suffix] <= [lindex $previous 0] || [x_of rl_out$suffix] <= [lindex $previous 1])} {
    lappend disordered rl_in$suffix
  }
  set previous [list [x_of rl_in$suffix] [x_of rl_out$suffix]]
}
row "bus pins missing or off their edge" [llength $missing] 0 [expr {![llength $missing]}]
list_names $missing
row "rl_in and rl_out at different x" [llength $misaligned] 0 [expr {![llength $misaligned]}]
list_names $misaligned
row "bus pins out of bit order, valid last" [llength $disordered] 0 [expr {![llength $disordered]}]
list_names $disordered

# Offset of a group's middle from the die's centre line, within the
# group's own pin pitch
proc centre_row {label names axis centre} {
  set positions [lsort -real [lmap name $names {expr {$axis eq "x" ? [x_of $name] : [y_of $name]}}]]
  if {[llength $positions] < 2} {
    row "$label offset from the centre line, um" n/a "" 0
    return
  }
  set spacings {}
  for {set index 1} {$index < [llength $positions]} {incr index} {
    lappend spacings [expr {[lindex $positions $index] - [lindex $positions $index-1]}]
  }
  set pitch  [lindex [lsort -real $spacings] [expr {[llength $spacings] / 2}]]
  set middle [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
  row "$label offset from the centre line, um" [format %.3f [expr {($middle - $centre) / $::dbu}]] \
    [format "+- %.3f" [expr {$pitch / $::dbu}]] [expr {abs($middle - $centre) <= $pitch}]
}

set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

if {![llength $missing]} {
  centre_row bus [lmap suffix $bus {string cat rl_in $suffix}] x $centre_x
} else {
  row "bus offset from the centre line, um" n/a "" 0
}

# ------------------------------------------------------------------------------
# Ingress and egress, centred on their edges
# ------------------------------------------------------------------------------

foreach {group side} {ingress west egress east} {
  set members [lmap name [dict get $grouped $group] {expr {[edge_of $name] eq $side ? $name : [continue]}}]
  centre_row $group $members y $centre_y
}

# ------------------------------------------------------------------------------
# Clock, control and scan pins west of the bus
# ------------------------------------------------------------------------------

foreach group {clock div_sync reset scan} {
  set members [dict get $grouped $group]
  if {[edge_of {rl_out_data[0]}] ne "south"} {
    row "$group pins west of the bus" n/a all 0
    continue
  }
  set bus_west [x_of {rl_out_data[0]}]
  set east [lmap name $members {expr {[edge_of $name] ne "south" || [x_of $name] >= $bus_west ? $name : [continue]}}]
  row "$group pins west of the bus" "[expr {[llength $members] - [llength $east]}] of [llength $members]" \
    all [expr {[llength $members] && ![llength $east]}]
  list_names $east
}

# ------------------------------------------------------------------------------
# Committed pin order
# ------------------------------------------------------------------------------

# Order along each edge of the layout, west to east and south to north
set layout_order {}
foreach side {west north south east} {
  set entries {}
  foreach name [dict keys $pins] {
    if {[edge_of $name] ne $side} continue
    lappend entries [list $name [expr {$side in {north south} ? [x_of $name] : [y_of $name]}]]
  }
  set order 0
  foreach entry [lsort -real -index 1 [lsort -dictionary -index 0 $entries]] {
    dict set layout_order [lindex $entry 0] $order
    incr order
  }
}

# Every line is a comment, the header or a complete row. Anything else,
# and a missing file, fails the check.
set committed {}
set unread {}
if {![file readable $pin_order_file]} {
  lappend unread "no file $pin_order_file"
} else {
  set channel [open $pin_order_file]
  set header ""
  set number 0
  foreach line [split [string trimright [read $channel] \n] \n] {
    incr number
    if {[string match #* $line]} continue
    if {$header eq ""} {
      set header $line
      if {$header ne "pin,direction,edge,layer,x_um,y_um,order"} {
        lappend unread "line $number: $line"
      }
      continue
    }
    set fields [split $line ,]
    lassign $fields name direction side layer x y order
    if {[llength $fields] != 7 || $side ni {west north south east} || $direction ni {input output inout}
        || ![string is double -strict $x] || ![string is double -strict $y]
        || ![string is digit -strict $order] || [dict exists $committed $name]} {
      lappend unread "line $number: $line"
      continue
    }
    dict set committed $name [list $direction $side $layer $x $y $order]
  }
  close $channel
  if {$header eq ""} {
    lappend unread "no header"
  }
}
row "pin order lines not read" [llength $unread] 0 [expr {![llength $unread]}]
list_names $unread
row "pins in the pin order" [dict size $committed] [dict size $pins] \
  [expr {[dict size $committed] == [dict size $pins] && ![llength $unread]}]

set absent [lmap name [dict keys $pins] {expr {[dict exists $committed $name] ? [continue] : $name}}]
set extra  [lmap name [dict keys $committed] {expr {[dict exists $pins $name] ? [continue] : $name}}]

# Places are compared within 1 nm
set tolerance  [expr {0.001 * $dbu + 1e-6}]
set sides      {}
set layers     {}
set moved      {}
set orders     {}
set directions {}
dict for {name entry} $committed {
  if {![dict exists $pins $name]} continue
  lassign $entry direction side layer x y order
  lassign [dict get $pins $name] actual_side actual_layer actual_x actual_y actual_direction
  if {$actual_side ne $side} {
    lappend sides "$name: $actual_side, committed $side"
  }
  if {$actual_layer ne $layer} {
    lappend layers "$name: $actual_layer, committed $layer"
  }
  if {abs($x * $dbu - $actual_x) > $tolerance || abs($y * $dbu - $actual_y) > $tolerance} {
    lappend moved [format "%s: at %.3f %.3f, committed %s %s" $name [expr {$actual_x / $dbu}] [expr {$actual_y / $dbu}] $x $y]
  }
  set actual_order [expr {[dict exists $layout_order $name] ? [dict get $layout_order $name] : "none"}]
  if {$actual_order ne $order} {
    lappend orders "$name: order $actual_order on the $actual_side edge, committed $order on the $side edge"
  }
  if {$actual_direction ne $direction} {
    lappend directions "$name: $actual_direction, committed $direction"
  }
}
row "layout pins not in the pin order" [llength $absent] 0 [expr {![llength $absent]}]
list_names $absent
row "pin order pins not in the layout" [llength $extra] 0 [expr {![llength $extra]}]
list_names $extra
row "pins off their committed edge" [llength $sides] 0 [expr {![llength $sides]}]
list_names $sides
row "pins off their committed layer" [llength $layers] 0 [expr {![llength $layers]}]
list_names $layers
row "pins more than 1 nm from their place" [llength $moved] 0 [expr {![llength $moved]}]
list_names $moved
row "pins out of the committed order" [llength $orders] 0 [expr {![llength $orders]}]
list_names $orders
row "pins of another direction" [llength $directions] 0 [expr {![llength $directions]}]
list_names $directions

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
