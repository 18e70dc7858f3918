# ==============================================================================
# model_check.tcl   Slice model against flat timing of the netlist
# ==============================================================================

# Run in sta with LIB_FILES, NETLIST, SPEF, SDC, PORTS, MODEL, MIN_MODEL,
# MODE, CORNER, BOUND, MEDIAN_BOUND and WORK, as flow/handoff.mk sets them.
# The netlist is timed first. The script then runs itself again in a second
# sta, where the model stands in a wrapper with the same ports, read as the
# chip reads it (MODEL with -max, MIN_MODEL with -min), and compares the two
# there.

source [file join [file dirname [info script]] boundary.tcl]
set role [expr {[info exists ::env(MODEL_CHECK_ROLE)] ? $::env(MODEL_CHECK_ROLE) : "netlist"}]
set case        $::env(MODE)_[string tolower $::env(CORNER)]
set flat_record [file join $::env(WORK) model_check_$case.flat]

suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The wrapper takes its ports from the netlist's declarations
proc write_wrapper {netlist wrapper} {
  set channel [open $netlist]
  set ports {}
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
  }
  close $channel
  if {![llength $ports]} {
    error "no port declarations in $netlist"
  }
  set channel [open $wrapper w]
  puts $channel "module prc_context ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  prc u_prc ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $channel "endmodule"
  close $channel
}

if {$role eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design prc
  read_spef $::env(SPEF)
} else {
  read_liberty -max $::env(MODEL)
  read_liberty -min $::env(MIN_MODEL)
  set wrapper [file join $::env(WORK) model_check_$case.v]
  write_wrapper $::env(NETLIST) $wrapper
  read_verilog $wrapper
  link_design prc_context
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Both sides get the hand-off boundary, with its driving cells and loads, and
# zero port delays against the clock port. The clock port gets the slew that
# the model was made with instead of a driver, since the chip's own tree
# drives it. The wrapper has no inner pins or cells to constrain.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] ni $data_inputs} continue
    set port
  }]
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
set inner [expr {$role eq "model" ? {get_pins|get_cells} : {}}]
set exceptions [read_boundary $::env(SDC) $boundary_skipped $inner]

set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set clock_ports [lmap port [all_inputs] {
  if {[get_full_name $port] in $data_inputs} continue
  set port
}]
set slews {}
set channel [open $::env(PORTS)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  dict set slews [lindex $fields 0] [lrange $fields 2 5]
}
close $channel
foreach port $clock_ports {
  if {![dict exists $slews [get_full_name $port]]} {
    error "[get_full_name $port] is not in $::env(PORTS)"
  }
  lassign [dict get $slews [get_full_name $port]] max_rise max_fall min_rise min_fall
  set_input_transition -max -rise $max_rise $port
  set_input_transition -max -fall $max_fall $port
  set_input_transition -min -rise $min_rise $port
  set_input_transition -min -fall $min_fall $port
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "expected one clock port, found [llength $clocks]"
}
set clock [get_full_name [lindex $clocks 0]]
set_input_delay  0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]

# Ports under a path exception are asynchronous and not compared
set excepted {}
foreach exception $exceptions {
  foreach query [regexp -all -inline {\[get_ports [^\]]*\]} $exception] {
    foreach port [uplevel #0 [list eval [string range $query 1 end-1]]] {
      dict set excepted [get_full_name $port] 1
    }
  }
}

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

set measured {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $excepted $name]} continue
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  dict set measured $name [list [get_property $port direction] $values]
}

# Input hold is judged on the registers alone, with the hold checks at the
# outputs moved out of reach. Paths from an input through to an output are
# judged at the output.
set_output_delay -min 1000000 -clock $clock [all_outputs]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[dict exists $excepted $name]} continue
  lassign [dict get $measured $name] direction values
  set values [lreplace $values 2 3 [get_property $port slack_min_rise] [get_property $port slack_min_fall]]
  dict set measured $name [list $direction $values]
}

if {$role eq "netlist"} {
  set channel [open $flat_record w]
  puts $channel $measured
  close $channel
  set ::env(MODEL_CHECK_ROLE) model
  if {[catch {exec sta -no_init -no_splash -threads 1 -exit [info script] >@stdout 2>@stderr}]} {
    exit 1
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set channel [open $flat_record]
set flat [read $channel]
close $channel

# Late arcs come from the max model and early arcs from the min model. The
# difference is the model's slack less the flat slack, so a positive one is
# optimistic for setup on a late arc and for hold on an early arc.
set labels {{input setup} {input setup} {input hold} {input hold}
            {output late} {output late} {output early} {output early}}
set groups {late {{input setup} {output late}} early {{input hold} {output early}}}
set check_of {{input setup} setup {output late} setup {input hold} hold {output early} hold}
set worst {}
set optimistic {}
set differences {late {} early {}}
set failures {}
dict for {name entry} $flat {
  lassign $entry direction flat_values
  if {![dict exists $measured $name]} {
    lappend failures "$name is not a port of the model"
    continue
  }
  set model_values [lindex [dict get $measured $name] 1]
  foreach flat_value $flat_values model_value $model_values index {0 1 2 3} {
    set label [lindex $labels [expr {($direction eq "output" ? 4 : 0) + $index}]]
    if {$flat_value eq "INF" || $model_value eq "INF"} {
      if {$flat_value ne $model_value} {
        lappend failures "$name $label: slack $flat_value flat, $model_value with the model"
      }
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    if {![dict exists $worst $label] || abs($difference) > abs([lindex [dict get $worst $label] 0])} {
      dict set worst $label [list $difference $name]
    }
    if {![dict exists $optimistic $label] || $difference > [lindex [dict get $optimistic $label] 0]} {
      dict set optimistic $label [list $difference $name]
    }
    set group [expr {$label in [dict get $groups late] ? "late" : "early"}]
    dict lappend differences $group [expr {abs($difference)}]
    if {abs($difference) > $::env(BOUND)} {
      lappend failures [format "%s %s: slack %.3f flat, %.3f with the model" $name $label $flat_value $model_value]
    }
  }
}
if {[dict size $measured] != [dict size $flat]} {
  lappend failures "[dict size $flat] ports timed flat, [dict size $measured] with the model"
}

# Which way the model errs, in words
proc direction {label difference} {
  set check [dict get $::check_of $label]
  set verdict [expr {$difference > 0 ? "optimistic" : "pessimistic"}]
  if {[string match output* $label]} {
    set way [expr {($difference > 0) == ($check eq "hold") ? "later" : "earlier"}]
    return "model $way than flat, $verdict for $check"
  }
  set way [expr {$difference > 0 ? "looser" : "tighter"}]
  return "model check $way than flat, $verdict for $check"
}

set case "$::env(MODE) $::env(CORNER)"
foreach label {{input setup} {output late} {input hold} {output early}} {
  if {![dict exists $worst $label]} {
    lappend failures "no $label arc compared"
    continue
  }
  lassign [dict get $worst $label] difference name
  lassign [dict get $optimistic $label] most_optimistic optimistic_name
  puts [format "model-check %s: %-12s largest difference %7.3f ps at %s, %s; most optimistic %+.3f ps at %s" \
    $case $label [expr {abs($difference)}] $name [direction $label $difference] \
    $most_optimistic $optimistic_name]
}

# A lumped port load costs a few ps on a few long port nets. An error of
# the whole model, such as a wrong corner or a driver on the clock port,
# moves every arc, so the median is judged too, for the late and the early
# arcs apart.
set arcs 0
dict for {group values} $differences {
  set count [llength $values]
  incr arcs $count
  if {!$count} {
    lappend failures "no $group arcs compared"
    continue
  }
  set sorted [lsort -real $values]
  set median [lindex $sorted [expr {$count / 2}]]
  puts [format "model-check %s: %-5s arcs %4d, largest difference %7.3f ps, median %.3f ps" \
    $case $group $count [lindex $sorted end] $median]
  if {$median > $::env(MEDIAN_BOUND)} {
    lappend failures [format "%s median difference %.3f ps over %s ps" $group $median $::env(MEDIAN_BOUND)]
  }
}
puts [format "model-check %s: %d arcs on %d ports (%d excepted), bounds %s ps an arc and %s ps for the median" \
  $case $arcs [dict size $flat] [dict size $excepted] $::env(BOUND) $::env(MEDIAN_BOUND)]
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures] || !$arcs} {
  puts "model-check $case: FAIL, [llength $failures] failures"
  exit 1
}
puts "model-check $case: PASS"
