# ==============================================================================
# bump_sources.tcl   IR-drop feed points under the chip's bumps
# ==============================================================================

# Run in openroad with ODB_FILE. Prints the [power] sources for sign-off.
#
# Each rail has bumps on a 50 um square lattice, VDD and VSS interleaved, with
# a VDD bump at the die centre. Each bump lands on a 16 um pad. The feed
# points are on the M9 straps of the pad's net under the pad, three along
# each strap, so that the drop across the pad's own straps is counted.

set bump_pitch 50.0
set pad_size   16.0

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_west  [expr {[$die xMin] / double($dbu)}]
set die_east  [expr {[$die xMax] / double($dbu)}]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
set centre_x  [expr {($die_west + $die_east) / 2.0}]
set centre_y  [expr {($die_south + $die_north) / 2.0}]

# M9 straps of each net, as {west east south north} in um
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                                 [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# Bump centres of a rail, offset from the VDD lattice
proc bumps {offset} {
  global bump_pitch die_west die_east die_south die_north centre_x centre_y
  set found {}
  set first_x [expr {$centre_x + $offset - ceil(($centre_x + $offset - $die_west) / $bump_pitch) * $bump_pitch}]
  set first_y [expr {$centre_y + $offset - ceil(($centre_y + $offset - $die_south) / $bump_pitch) * $bump_pitch}]
  for {set x $first_x} {$x <= $die_east} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y <= $die_north} {set y [expr {$y + $bump_pitch}]} {
      if {$x >= $die_west && $y >= $die_south} {
        lappend found [list $x $y]
      }
    }
  }
  return $found
}

set offsets [dict create VDD 0.0 VSS [expr {$bump_pitch / 2.0}]]
set half    [expr {$pad_size / 2.0}]

puts "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach bump [bumps [dict get $offsets $net]] {
    lassign $bump x y
    foreach strap $straps($net) {
      lassign $strap west east south north
      set middle [expr {($west + $east) / 2.0}]
      if {$middle < $x - $half || $middle > $x + $half} continue
      foreach along [list [expr {$y - $half + 1.0}] $y [expr {$y + $half - 1.0}]] {
        if {$along >= $south && $along <= $north} {
          lappend points [format {["M9", %.3f, %.3f]} $middle $along]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M9 strap of $net lies under a bump"
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
