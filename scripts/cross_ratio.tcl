# ==============================================================================
# cross_ratio.tcl   Cross-ratio path report of the functional clocks
# ==============================================================================

# Without CORNER the script runs itself once for each corner, because a
# generated clock's latency mixes the corners when several are loaded in one
# session.

set project_root [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT)
                        : [file dirname [file dirname [file normalize [info script]]]]}]
set report_dir   [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR)
                        : "$project_root/build/prc/reports"}]
set sdc_file     [file join $project_root constraints prc_func.sdc]
set clocks       {clk_core clk_half clk_q}
file mkdir $report_dir

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

if {[info exists ::env(CORNER)]} {
  set corner     $::env(CORNER)
  set corner_key [string toupper $corner]
  set data_file  [file join $report_dir cross_ratio_${corner}.data]
  file delete -force $data_file

  read_db $::env(ODB)
  foreach lib $::env(${corner_key}_LIB_FILES) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF_$corner_key)]} {
    read_spef $::env(SPEF_$corner_key)
  } elseif {[info exists ::env(RC_FILE)]} {
    source $::env(RC_FILE)
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max

  # Late arrival of the rising edge at each register and macro clock pin
  set arrival {}
  foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\m(\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict set arrival $pin $clock [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }

  # The worst path to each endpoint of every group, for setup and for hold
  set result {}
  foreach launch $clocks {
    foreach capture $clocks {
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        set slack ""
        set difference ""
        foreach end $ends {
          if {[$end is_unconstrained]} continue
          set end_slack [$end slack]
          if {$slack eq "" || $end_slack < $slack} {
            set slack $end_slack
          }
          if {$check ne "setup"} continue
          set capture_pin [[$end target_clk_path] pin]
          foreach pin [[$end path] pins] {
            if {[dict exists $arrival $pin $launch] && [dict exists $arrival $capture_pin $capture]} {
              set value [expr {abs([dict get $arrival $capture_pin $capture] - [dict get $arrival $pin $launch])}]
              if {$difference eq "" || $value > $difference} {
                set difference $value
              }
              break
            }
          }
        }
        dict set result "$launch $capture" $check $slack
        if {$check eq "setup"} {
          dict set result "$launch $capture" endpoints [llength $ends]
          dict set result "$launch $capture" difference $difference
        }
      }
    }
  }

  set channel [open $data_file w]
  puts $channel $result
  close $channel
  exit 0
}

# ------------------------------------------------------------------------------
# Both corners
# ------------------------------------------------------------------------------

set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set log_dir  [file join [file dirname $report_dir] logs]
file mkdir $log_dir
set failures {}

set corners {}
foreach corner {slow fast} {
  set ::env(CORNER) $corner
  set log [file join $log_dir cross_ratio_${corner}.log]
  set data_file [file join $report_dir cross_ratio_${corner}.data]
  if {[catch {exec timeout 3600 $openroad -exit -no_init -threads 4 [file normalize [info script]] >$log 2>@1}]
      || ![file exists $data_file]} {
    lappend failures "no result at the $corner corner, see $log"
    dict set corners $corner {}
    continue
  }
  set channel [open $data_file]
  dict set corners $corner [read $channel]
  close $channel
}
unset ::env(CORNER)

# ------------------------------------------------------------------------------
# Exceptions in the functional constraints
# ------------------------------------------------------------------------------

# An exception whose every object is a port is a port exception and leaves
# the clock-to-clock paths alone. Any other is taken to reach them.
set channel [open $sdc_file]
set sdc_lines [split [read $channel] \n]
close $channel

set exceptions {}
set comment {}
set command ""
set first_line 0
set number 0
foreach line $sdc_lines {
  incr number
  if {$command eq ""} {
    if {[regexp {^\s*#\s?(.*)$} $line -> text]} {
      lappend comment $text
      continue
    }
    set first_line $number
  }
  append command [string trimright $line \\] " "
  if {[string match {*\\} [string trimright $line]]} continue

  set words [string trim $command]
  set command ""
  if {![regexp {^(set_false_path|set_multicycle_path|set_clock_groups|set_max_delay|set_min_delay)\M} $words -> kind]} {
    set comment {}
    continue
  }
  set queries [regexp -all -inline {\[\s*(get_\w+|all_\w+)} $words]
  set objects [lsort -unique [lmap {match query} $queries {set query}]]
  set port_only [expr {[llength $objects] && [llength [lsearch -all -inline -not -regexp $objects {^(get_ports|all_inputs|all_outputs)$}]] == 0}]
  if {$kind eq "set_clock_groups"} {
    set port_only [expr {![regexp {clk_core|clk_half|clk_q|\*} $words]}]
  }
  if {!$port_only} {
    lappend exceptions [list $kind $first_line $words [join $comment " "]]
  }
  set comment {}
}

set multicycles {}
foreach exception $exceptions {
  lassign $exception kind line words text
  if {$kind eq "set_multicycle_path"} {
    lappend multicycles $exception
    if {$text eq ""} {
      lappend failures "multicycle path without a reason at line $line"
    }
  } else {
    lappend failures "$kind at line $line reaches paths between the functional clocks"
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc ps {seconds} {
  if {$seconds eq ""} {
    return "none"
  }
  format %.1f [expr {$seconds * 1e12}]
}

set exception_free [expr {[llength $exceptions] == [llength $multicycles]}]

set header {Launch Capture {Setup SS} {Hold SS} {Setup FF} {Hold FF} Endpoints {Arrival diff.} {Timed, none false}}
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    set row [list "``$launch``" "``$capture``"]
    set timed 1
    set difference ""
    foreach corner {slow fast} {
      foreach check {setup hold} {
        set slack ""
        if {[dict exists $corners $corner "$launch $capture" $check]} {
          set slack [dict get $corners $corner "$launch $capture" $check]
        }
        lappend row [ps $slack]
        if {$launch ne $capture && ($slack eq "" || $slack < 0)} {
          set timed 0
          lappend failures [expr {$slack eq "" ? "$launch to $capture has no timed $check path at the $corner corner"
                                                 : "$launch to $capture misses $check at the $corner corner"}]
        }
      }
      if {[dict exists $corners $corner "$launch $capture" difference]} {
        set value [dict get $corners $corner "$launch $capture" difference]
        if {$value ne "" && ($difference eq "" || $value > $difference)} {
          set difference $value
        }
      }
    }
    set endpoints 0
    if {[dict exists $corners slow "$launch $capture" endpoints]} {
      set endpoints [dict get $corners slow "$launch $capture" endpoints]
    }
    lappend row $endpoints [ps $difference]
    if {$launch eq $capture} {
      lappend row "reference"
    } else {
      lappend row [expr {$timed && $exception_free ? "yes" : "NO"}]
    }
    lappend rows $row
  }
}

set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
proc table_line {widths cells} {
  string trimright [join [lmap width $widths cell $cells {format "%-*s" $width $cell}] " "]
}

set text {}
lappend text ".. [string repeat = 78]"
lappend text ".. cross_ratio.rst   Cross-ratio paths of the functional clocks"
lappend text ".. [string repeat = 78]"
lappend text ""
lappend text "==================="
lappend text "Cross-ratio paths"
lappend text "==================="
lappend text ""
lappend text "Every path group between the three functional clocks is listed below with"
lappend text "its worst slack in ps at SS and FF, from [file tail $::env(ODB)] with"
lappend text "propagated clocks. The endpoints are counted at SS. The arrival difference"
lappend text "is the largest difference between the launch and capture clock arrivals on"
lappend text "the worst setup path to each endpoint. A group of one clock is a reference."
lappend text ""
lappend text ".. table:: Cross-ratio path groups"
lappend text ""
lappend text "   $rule"
lappend text "   [table_line $widths $header]"
lappend text "   $rule"
foreach row $rows {
  lappend text "   [table_line $widths $row]"
}
lappend text "   $rule"
lappend text ""
if {[llength $multicycles]} {
  lappend text "The functional constraints hold these multicycle paths, each with its reason:"
  lappend text ""
  foreach exception $multicycles {
    lassign $exception kind line words reason
    lappend text "* line $line, ``$words``: [expr {$reason eq "" ? "no reason given" : $reason}]"
  }
} else {
  lappend text "The functional constraints hold no multicycle path, no false path and no"
  lappend text "clock group between these clocks."
}

set report [file join $report_dir cross_ratio.rst]
set channel [open $report w]
puts $channel [join $text \n]
close $channel
if {[info exists ::env(RECORD)]} {
  file copy -force $report $::env(RECORD)
}

puts [join [lrange $text 16 end] \n]
foreach failure $failures {
  puts "  FAIL  $failure"
}
if {[llength $failures]} {
  puts "cross_ratio: FAIL ([llength $failures])"
  exit 1
}
puts "cross_ratio: PASS"
