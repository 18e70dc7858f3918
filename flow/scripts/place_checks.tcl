# ==============================================================================
# place_checks.tcl   Constraints, macros and supplies of the placed design
# ==============================================================================

# Run in openroad with PLACED_ODB, SDC_FILE and the slow corner's LIB_FILES

set failures {}

proc fail {message} {
  puts "  FAIL  $message"
  lappend ::failures $message
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Each object query of the SDC is asked again one pattern at a time, so that
# a pattern that matches nothing is caught even beside others that match
puts "Constraints"

set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [::original_COMMAND {*}$args]
    set patterns {}
    set plain 1
    foreach word $args {
      if {[string match -* $word]} {
        if {$word ni {-hierarchical -hier -quiet}} { set plain 0 }
      } else {
        lappend patterns {*}$word
      }
    }
    if {$plain} {
      foreach pattern $patterns {
        if {[llength [::original_COMMAND -quiet $pattern]] == 0} {
          lappend ::empty_queries "COMMAND $pattern"
        }
      }
    } elseif {[llength $result] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}

read_sdc $::env(SDC_FILE)

foreach query $::empty_queries {
  fail "matches nothing: $query"
}
puts "  [llength $::empty_queries] queries match nothing"

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# The timer lists endpoints that only a maximum delay from an unclocked input
# constrains. Those have a path, so only endpoints with none are failures.
puts "Endpoints"

estimate_parasitics -placement

set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {![llength [find_timing_paths -to $pins -path_delay max]]} {
      lappend unconstrained $name
    }
  }
}
foreach name $unconstrained {
  fail "unconstrained endpoint $name"
}
puts "  [llength $unconstrained] unconstrained endpoints"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

puts "Macros"

set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
puts "  [llength $macros] macros checked"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

puts "Supplies"

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins are not on their net"
}

# Cells are not yet on their rows, so the grid is checked without them
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    fail "$net fails check_power_grid"
  }
}
puts "  $loose supply pins off their net"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "place_checks: FAIL ([llength $failures])"
  exit 1
}
puts "place_checks: PASS"
