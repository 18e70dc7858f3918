# ==============================================================================
# repair.tcl   Timing of the ECO on extracted parasitics, one corner
# ==============================================================================

set step  $::env(ECO_STEP)
set start [clock seconds]
set_thread_count $::env(ECO_THREADS)

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
read_spef $::env(SPEF_FILE)
est::set_parasitics_src placement

proc misses {check margin} {
  llength [sta::find_timing_paths -path_delay $check -slack_max $margin \
    -group_path_count 10000000 -endpoint_path_count 1]
}

proc report_state {label} {
  utl::report "ECO $label: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    slew/capacitance violations [sta::max_slew_violation_count] / [sta::max_capacitance_violation_count]"
}

# ------------------------------------------------------------------------------
# Cells of the ECO
# ------------------------------------------------------------------------------

# The ECO's own cells are read from the cell list of the edit step. Every
# other cell is held, so that repair may buffer its nets but neither resize
# nor move it.
set eco_cells {}
set channel [open $::env(CELL_LIST)]
foreach line [split [read $channel] \n] {
  lassign [split $line \t] kind name master
  if {$kind eq "added"} {
    dict set eco_cells $name 1
  }
}
close $channel

set held {}
set already {}
set before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [[$inst getMaster] getName]
  if {[dict exists $eco_cells $name]} continue
  if {[$inst isDoNotTouch]} {
    lappend already $inst
  } else {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
utl::report "ECO: [dict size $eco_cells] cells of the ECO, [llength $held] cells held"

proc report_state {label} {
  utl::report "ECO $label: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    slew/capacitance violations [sta::max_slew_violation_count] / [sta::max_capacitance_violation_count]"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

report_state "before repair"
report_check_types -max_slew -max_capacitance -violators
if {$step eq "hold"} {
  unset_dont_use [get_lib_cells {*/HB*}]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  # A slew or capacitance miss that an ECO cell drives is mended by a
  # stronger cell of the same kind. Buffering would need the held loads.
  set resized 1
  for {set round 0} {$resized && $round < 4} {incr round} {
    set resized 0
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set violators [sta::redirect_string_end]
    set drivers {}
    foreach line [split $violators \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set separator [string last / $name]
      set inst_name [string map {/ \\/ [ \\[ ] \\]} [string range $name 0 [expr {$separator - 1}]]]
      set pin [get_pins -quiet "$inst_name/[string range $name [expr {$separator + 1}] end]"]
      if {[llength $pin] != 1} {
        utl::report "ECO: slew or capacitance miss at $name, which is no instance pin"
        continue
      }
      set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
      if {$driver eq "NULL"} continue
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    dict for {name inst} $drivers {
      if {![dict exists $eco_cells $name]} {
        # A released driver keeps its size: the ECO cells that it drives get
        # a buffer beside it, which takes their wire off its net
        set loads {}
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [dict exists $eco_cells [[$load getInst] getName]]} {
              lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }
          }
        }
        if {[llength $loads] == 0} {
          utl::report "ECO: slew or capacitance miss on a net of $name, which the ECO keeps"
          continue
        }
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R \
          -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
          -buffer_name eco1_slew_buffer -net_name eco1_slew_net
        utl::report "ECO: a buffer beside $name for [llength $loads] pins of the ECO"
        set resized 1
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)x(\d+)(\w*)_(ASAP7_75t_\w+)$} $master -> kind strength fraction suffix]} continue
      set stronger ""
      foreach next {2 3 4 5 6 8 10 12 16} {
        if {$next <= $strength} continue
        set candidate [[ord::get_db] findMaster ${kind}x${next}_${suffix}]
        if {$candidate ne "NULL"} {
          set stronger $candidate
          break
        }
      }
      if {$stronger eq ""} continue
      utl::report "ECO: $name from $master to [$stronger getName]"
      $inst swapMaster $stronger
      set resized 1
    }
  }
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -verbose
  }
}
report_state "after repair"
report_check_types -max_slew -max_capacitance -violators

foreach inst $held {
  $inst setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# New and resized cells on fill
# ------------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
foreach inst $changed {
  if {[dict exists $before [$inst getName]] && ![dict exists $eco_cells [$inst getName]]} {
    error "ECO: repair changed [$inst getName] of the released layout"
  }
}
utl::report "ECO: [llength $changed] cells new or resized by the $step repair"

set channel [open $::env(CELL_LIST) a]
set nets {}
if {[llength $changed] > 0} {
  foreach inst $changed {
    $inst setPlacementStatus NONE
  }
  source [file join [file dirname [info script]] place.tcl]
  foreach entry [place_cells $changed] {
    puts $channel "removed\t[lindex $entry 0]\t[lindex $entry 1]"
  }
  filler_placement -prefix ECO1_${step}_FILL_ [split $::env(FILL_CELLS)]
  check_placement -verbose
  global_connect

  foreach inst $changed {
    if {![dict exists $before [$inst getName]]} {
      puts $channel "added\t[$inst getName]\t[[$inst getMaster] getName]"
    }
    # The repair's route checks held wires against the cells that it placed
    puts $channel "placed\t[$inst getName]\t[[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
}
close $channel

# Their nets lose their wires and join the list of nets to route
set channel [open $::env(CHANGED_NETS) a]
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
utl::report "ECO: [dict size $nets] nets to route after the $step repair"

write_db $::env(OUTPUT_ODB)
utl::report "ECO: $step step in [expr {[clock seconds] - $start}] s"
