# ==============================================================================
# edit.tcl   Netlist edits and placement of functional ECO 1
# ==============================================================================

source [file join [file dirname [info script]] place.tcl]

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

set changed_nets {}
set removed_cells {}
set added_cells {}
set new_nets {}

proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc database_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

proc touch_net {net} {
  dict set ::changed_nets [$net getName] 1
}

# ------------------------------------------------------------------------------
# Patch commands
# ------------------------------------------------------------------------------

# New scan flops take the released flops' master
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}
set clock_siblings {}

proc eco_register {kind name type} {
  if {$kind ne "new"} return
  set inst [odb::dbInst_create $::block $::flop_master [escaped $name]]
  lappend ::new_flops $inst
  lappend ::added_cells $inst
}

proc eco_gate {name type} {
  set master [$::db findMaster $type]
  if {$master eq "NULL"} {
    error "ECO: no master $type"
  }
  set inst [odb::dbInst_create $::block $master "eco1_[string trim $name _]"]
  lappend ::added_cells $inst
}

proc eco_cell {name} {
  if {[string match eco_* $name] || [regexp {^_\d+_$} $name]} {
    set inst [$::block findInst "eco1_[string trim $name _]"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return [database_inst $name]
}

proc new_net {name} {
  set net_name "eco1_net_[regsub -all {[^A-Za-z0-9_]} $name _]"
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    dict set ::new_nets $net_name 1
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    touch_net $old
    lappend ::orphan_candidates $old
    $iterm disconnect
  }
  $iterm connect $net
  touch_net $net
}

set orphan_candidates {}

proc eco_drive {name pin net_name} {
  connect [eco_cell $name] $pin [new_net $net_name]
}

proc eco_load {name pin kind args} {
  set inst [eco_cell $name]
  switch $kind {
    new {
      set net [new_net [lindex $args 0]]
    }
    pin {
      lassign $args driver driver_pin
      set net [[[database_inst $driver] findITerm $driver_pin] getNet]
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
    }
    data {
      lassign $args register register_pin
      set net [[[database_inst $register] findITerm $register_pin] getNet]
    }
    default {
      error "ECO: source $kind of $name/$pin"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: no net for $name/$pin ($kind $args)"
  }
  connect $inst $pin $net
}

proc eco_clock {name sibling} {
  dict set ::clock_siblings [escaped $name] [database_inst $sibling]
}

source $::env(CONES_TCL)

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# A net that lost its last load takes its driver with it, down the cone.
# Flops, macros, clock cells and tie cells stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set pending $orphan_candidates
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[catch {$net getName}] || [has_loads $net] || [$net getSigType] ne "SIGNAL"} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} continue
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF|ICG|TIE|fakeram|BUFx16f)} $master] || [string match clk* [$inst getName]]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed_cells [list [$inst getName] $master]
  foreach input $inputs {
    touch_net $input
  }
  touch_net $net
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
  }
  set pending [concat $pending $inputs]
}

# ------------------------------------------------------------------------------
# Locations
# ------------------------------------------------------------------------------

# Each new cell goes to the centre of the pins that it connects to, new
# cells nearest the released logic first
set unplaced $added_cells
for {set round 0} {$round < 8 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set centre [pin_centre $inst]
    if {$centre eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "ECO: no location for [llength $unplaced] new cells"
}

# ------------------------------------------------------------------------------
# Clock and scan of the new flops
# ------------------------------------------------------------------------------

set ::branch_cells {}
foreach {cell domain} {
  u_clock_reset/u_half_gate/u_cell   half
  u_clock_reset/u_q_gate/u_cell      q
  u_clock_reset/u_core_branch/u_cell core
} {
  dict set ::branch_cells [escaped $cell] $domain
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[dict exists $::branch_cells [$source getName]]} {
      return [dict get $::branch_cells [$source getName]]
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
  }
  error "ECO: no clock branch found for [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Scan chains, traced from the scan inputs through hold buffers. Each link
# keeps the pin of its first hop: the next flop's SI, or the input of the
# first buffer towards it.
proc next_flops {net} {
  set found {}
  set pending {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [list $iterm $iterm]
    }
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] iterm first
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $first]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending [list $load $first]
        }
      }
    }
  }
  return $found
}

set chains {}
set first_hops {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [next_flops $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "ECO: chain $chain forks after [llength $flops] flops"
    }
    lassign [lindex $next 0] flop first
    if {[llength $flops] > 0} {
      dict set first_hops [lindex $flops end] $first
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains $flops
  utl::report "ECO: scan chain $chain holds [llength $flops] flops"
}
set shortest [tcl::mathfunc::min {*}[lmap flops $chains {llength $flops}]]

# Each new flop joins its own chain of the shorter length, so that the
# chains stay within one flop of each other. It goes into the link that it
# lengthens least. The chains run through the domains by location, so a
# short chain may pass a new flop only in another domain: a link into
# another domain counts 15 um more, since shift then crosses between the
# branches.
set penalty [expr {15 * [$block getDbUnitsPerMicron]}]
set clock_sources {}
set options {}
foreach inst $new_flops {
  set sibling [dict get $clock_siblings [$inst getName]]
  set domain [clock_domain $sibling]

  # Clock from the nearest flop of the same domain
  set best ""
  set best_distance 1e12
  foreach candidate [$block getInsts] {
    if {![string match SDFH* [[$candidate getMaster] getName]] || $candidate eq $inst} continue
    if {[lsearch -exact $new_flops $candidate] >= 0} continue
    set d [distance $inst $candidate]
    if {$d < $best_distance && [clock_domain $candidate] eq $domain} {
      set best $candidate
      set best_distance $d
    }
  }
  connect $inst CLK [[$best findITerm CLK] getNet]
  dict set clock_sources $inst $best

  # Best link on each chain of the shorter length
  for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] != $shortest} continue
    set best_cost 1e18
    set best_flop ""
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set flop [lindex $flops $index]
      set following [lindex $flops [expr {$index + 1}]]
      set hop [[dict get $first_hops $flop] getInst]
      set d [expr {[distance $inst $flop] + [distance $inst $hop] - [distance $flop $hop]}]
      if {$d >= $best_cost} continue
      if {[clock_domain $flop] ne $domain || [clock_domain $following] ne $domain} {
        set d [expr {$d + $penalty}]
        if {$d >= $best_cost} continue
      }
      set best_cost $d
      set best_flop $flop
    }
    dict set options $inst $chain [list $best_cost $best_flop]
  }
}

# The chains go to the new flops in the assignment of least total cost
proc assign {flops used} {
  if {[llength $flops] == 0} {
    return [list 0 {}]
  }
  set inst [lindex $flops 0]
  set best [list 1e18 {}]
  dict for {chain option} [dict get $::options $inst] {
    if {$chain in $used} continue
    lassign [assign [lrange $flops 1 end] [concat $used $chain]] rest_cost rest
    set cost [expr {[lindex $option 0] + $rest_cost}]
    if {$cost < [lindex $best 0]} {
      set best [list $cost [concat [list $chain] $rest]]
    }
  }
  return $best
}
lassign [assign $new_flops {}] total assignment
if {[llength $assignment] != [llength $new_flops]} {
  error "ECO: [llength $new_flops] new flops and fewer free chains of length $shortest"
}

# The new flop goes in right after the flop of its link, ahead of any
# buffers that carry the link, so that they keep driving its long part
foreach inst $new_flops chain $assignment {
  set best_flop [lindex [dict get $options $inst $chain] 1]
  set hop [dict get $first_hops $best_flop]
  set added [expr {[distance $inst $best_flop] + [distance $inst [$hop getInst]] - [distance $best_flop [$hop getInst]]}]
  connect $inst SI [[$best_flop findITerm QN] getNet]
  connect [$hop getInst] [[$hop getMTerm] getName] [[$inst findITerm QN] getNet]
  connect $inst SE [[$best_flop findITerm SE] getNet]
  utl::report [format "ECO: %s on chain %d after %s (%s), %.1f um longer, clocked with %s" [$inst getName] $chain \
    [$best_flop getName] [clock_domain $best_flop] [expr {double($added) / [$block getDbUnitsPerMicron]}] \
    [[dict get $clock_sources $inst] getName]]
}

# ------------------------------------------------------------------------------
# Legal sites
# ------------------------------------------------------------------------------

set removed_fill [place_cells $added_cells]
foreach entry $removed_fill {
  lappend removed_cells $entry
}
check_placement -verbose

# Fill the gaps again
filler_placement -prefix ECO1_FILL_ [split $::env(FILL_CELLS)]
set refill 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr refill
  }
}
utl::report "ECO: $refill fill cells placed in the gaps"

# ------------------------------------------------------------------------------
# Database, changed nets and cell lists
# ------------------------------------------------------------------------------

global_connect

# Wires of every net whose pins changed are taken out; the route step
# routes those nets again
set channel [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel

set channel [open $::env(CELL_LIST) w]
foreach inst $added_cells {
  puts $channel "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed_cells {
  puts $channel "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}
close $channel
utl::report "ECO: [llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $changed_nets] nets to route"

write_db $::env(OUTPUT_ODB)
