# ==============================================================================
# model.tcl   Timing model of the slice for one mode and corner
# ==============================================================================

# Run in openroad with ODB, SPEF, LIB_FILES, SDC, PORTS, LIBRARY, OUTPUT and
# MIN_OUTPUT, as flow/handoff.mk sets them. Only one corner may be loaded, or
# the fast model gets the slow clock-to-output delays.

suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# No port gets a driving cell. On the clock port it would add its delay to
# every arc (about 9 ps at SS), and on an input it would add to the setup
# and take from the hold of that input the delay of a driver that the chip
# times itself. Every input, the clock too, gets the slew of the budget's driver
# instead, from the port record.
source [file join [file dirname [info script]] boundary.tcl]
read_boundary $::env(SDC) [concat $boundary_skipped set_driving_cell]

set slews {}
set channel [open $::env(PORTS)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {[lindex $fields 1] eq "input"} {
    dict set slews [lindex $fields 0] [lrange $fields 2 5]
  }
}
close $channel

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $slews $name]} {
    error "$name is not in $::env(PORTS)"
  }
  lassign [dict get $slews $name] max_rise max_fall min_rise min_fall
  set_input_transition -max -rise $max_rise $port
  set_input_transition -max -fall $max_fall $port
  set_input_transition -min -rise $min_rise $port
  set_input_transition -min -fall $min_fall $port
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set raw_model $::env(OUTPUT).raw
write_timing_model -library_name $::env(LIBRARY) -cell_name prc $raw_model

# ------------------------------------------------------------------------------
# Early arrivals at the outputs
# ------------------------------------------------------------------------------

# The writer times every arc to an output late alone. The min model takes
# the same tables moved by the early minus the late arrival at the port, and
# its transitions by the early minus the late slew there. The arrivals are
# found as the writer finds them, with no load on the outputs.
set_load 0 [all_outputs]

set clock_names {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_names [get_full_name $clock]
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_full_name $clock]
  }
}

# Earliest and latest arrival at each output and transition, keyed by the
# launching clock and edge, or by "input" for paths from an input delay. The
# clock is read from the text of the path's tag, and an arc without both
# arrivals stops the script.
proc output_arrivals {} {
  find_timing_paths -unconstrained -path_delay min_max -to [all_outputs] -group_path_count 1
  set result {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set iterator [$vertex path_iterator $rf $side]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set key input
          if {[regexp {\s(\S+) ([\^v]) clk_src} [$path tag] -> clock edge] && $clock in $::clock_names} {
            set key "$clock $edge"
          }
          set arrival [sta::time_sta_ui [$path arrival]]
          if {[dict exists $result $name $key $rf $side]} {
            set known [dict get $result $name $key $rf $side]
            set arrival [expr {$side eq "min" ? min($known, $arrival) : max($known, $arrival)}]
          }
          dict set result $name $key $rf $side $arrival
        }
        $iterator finish
      }
    }
  }
  return $result
}

proc early_shift {arrivals port key rf} {
  if {![dict exists $arrivals $port $key $rf min] || ![dict exists $arrivals $port $key $rf max]} {
    error "no $rf arrival at $port from $key"
  }
  expr {[dict get $arrivals $port $key $rf min] - [dict get $arrivals $port $key $rf max]}
}

set channel [open $raw_model]
set lines [split [read $channel] \n]
close $channel

# Arcs of the written model: clock-to-output and input-to-output
set arcs {}
set pin ""
set related ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    continue
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  if {[regexp {^\s*timing_type : (rising_edge|falling_edge|combinational);} $line -> type]} {
    dict set arcs $pin $related $type 1
  }
}

set clocked [output_arrivals]
set shifts {}
set slews {}
set inputs {}
dict for {output entries} $arcs {
  set vertex [lindex [[sta::get_port_pin_error port $output] vertices] 0]
  foreach rf {rise fall} {
    dict set slews $output $rf [sta::time_sta_ui [expr {[$vertex slew $rf min] - [$vertex slew $rf max]}]]
  }
  dict for {related types} $entries {
    foreach type [dict keys $types] {
      if {$type eq "combinational"} {
        dict set inputs $related 1
        continue
      }
      if {![dict exists $clock_ports $related]} {
        error "$output: $related is not a clock port"
      }
      set key "[dict get $clock_ports $related] [expr {$type eq "rising_edge" ? "^" : "v"}]"
      foreach rf {rise fall} {
        dict set shifts $output $related $type $rf [early_shift $clocked $output $key $rf]
      }
    }
  }
}

# Input-to-output arcs, one input at a time with an unclocked input delay
foreach input [dict keys $inputs] {
  set_input_delay 0 [get_ports $input]
  set unclocked [output_arrivals]
  unset_input_delay [get_ports $input]
  dict for {output entries} $arcs {
    if {![dict exists $entries $input combinational]} continue
    foreach rf {rise fall} {
      dict set shifts $output $input combinational $rf [early_shift $unclocked $output input $rf]
    }
  }
}

# ------------------------------------------------------------------------------
# Input loads
# ------------------------------------------------------------------------------

# The writer gives each input its late load alone. Early paths in the chip
# would then see the driver slowed by the larger load, so the early load is
# added as a range, and the min model takes it as its load.
set scene [sta::cmd_scene]
set loads {}
foreach port [all_inputs] {
  set net [[[sta::get_port_pin_error port [get_full_name $port]] term] net]
  dict set loads [get_full_name $port] [list \
    [format %.4f [sta::capacitance_sta_ui [$net capacitance $scene min]]] \
    [format %.4f [sta::capacitance_sta_ui [$net capacitance $scene max]]]]
}

# ------------------------------------------------------------------------------
# Max and min models
# ------------------------------------------------------------------------------

proc moved_values {line shift} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    error "unexpected table line: $line"
  }
  set moved [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
  return "$head[join $moved ,]$tail"
}

set late_lines {}
set early_lines {}
set pin ""
set related ""
set type ""
set table ""
set extended 0
set moved 0
foreach line $lines {
  set early_line $line
  if {[regexp {^(\s*library\s*\()([^)]*)(\).*)$} $line -> head name tail]} {
    set early_line "$head$::env(LIBRARY)_min$tail"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^\s*values\(} $line] && $type in {rising_edge falling_edge combinational}} {
    set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
    if {[string match cell_* $table]} {
      set shift [dict get $shifts $pin $related $type $rf]
    } else {
      set shift [dict get $slews $pin $rf]
    }
    set early_line [moved_values $line $shift]
    incr moved
  } elseif {[dict exists $loads $pin] && [regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent written]} {
    lassign [dict get $loads $pin] early late
    if {abs($late - $written) > 0.001} {
      error "$pin: written load $written, late load $late"
    }
    set range "${indent}rise_capacitance_range ($early, $late);"
    lappend late_lines $line $range [string map {rise fall} $range]
    lappend early_lines "${indent}capacitance : $early;" $range [string map {rise fall} $range]
    incr extended
    continue
  }
  lappend late_lines $line
  lappend early_lines $early_line
}
if {$extended != [dict size $loads]} {
  error "load ranges for $extended of [dict size $loads] inputs"
}

set worst 0.0
dict for {output entries} $shifts {
  dict for {related types} $entries {
    dict for {type rfs} $types {
      dict for {rf shift} $rfs {
        set worst [expr {min($worst, $shift)}]
      }
    }
  }
}
puts [format "model: %d tables moved to early, largest move %.3f ps" $moved $worst]

foreach {file result} [list $::env(OUTPUT) $late_lines $::env(MIN_OUTPUT) $early_lines] {
  set channel [open $file w]
  puts -nonewline $channel [join $result \n]
  close $channel
}
file delete $raw_model
