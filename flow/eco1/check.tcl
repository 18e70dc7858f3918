# ==============================================================================
# check.tcl   Router's checks around the ECO's routes
# ==============================================================================

# The scratch copy holds the other nets as special wiring, against which the
# router does not keep corner or end-of-line spacing. Its checker is run on
# the spliced database over the ECO's nets (the files in ECO_NETS), and each
# marker that touches one of them is handed to the next round. On the
# layers of ECO_KEEPOUT_LAYERS the marker becomes a keep-out, grown by
# ECO_KEEPOUT_UM (KEEPOUTS), and its ECO nets are routed again. Below them a
# keep-out can close a pin's access, so every net of the marker is routed
# again, and the router then sees the pair as ordinary wiring. Exit status:
# 0 with no such marker, 3 with some, 1 on error.
read_db $::env(OUTPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_ROUTE_THREADS)
set_routing_layers -signal M2-M7

proc find_net {block name} {
  set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

set ours {}
set x1 1e18
set y1 1e18
set x2 -1e18
set y2 -1e18
foreach file $::env(ECO_NETS) {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set ours [string map {\\ {}} $name] [$net getName]
    set box [$net getTermBBox]
    if {[$box xMin] > [$box xMax]} continue
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  close $channel
}
if {[dict size $ours] == 0} {
  utl::error FLW 1 "ECO check: none of the nets in $::env(ECO_NETS) is in the database"
}
set margin [expr {2 * $dbu}]
drt::check_drc -output_file $::env(CHECK_REPORT) \
  -box [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]]

# A report of three lines a marker: type, sources, box
set grow [expr {round([expr {$::env(ECO_KEEPOUT_UM)}] * $dbu)}]
set touching 0
set markers 0
set types {}
set rerouted {}
set keepouts [open $::env(KEEPOUTS) a]
set channel [open $::env(CHECK_REPORT)]
set nets {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
    incr markers
    set nets {}
    continue
  }
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    }
    continue
  }
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
          $line -> bx1 by1 bx2 by2 layer]} {
    utl::error FLW 2 "ECO check: unread line in $::env(CHECK_REPORT): $line"
  }
  set mine [lmap net $nets {expr {[dict exists $ours $net] ? $net : [continue]}}]
  if {[llength $mine] == 0} continue
  incr touching
  dict incr types "$type/$layer"
  foreach net $mine {
    dict set rerouted [dict get $ours $net] 1
  }
  if {$layer in $::env(ECO_KEEPOUT_LAYERS)} {
    puts $keepouts [list $layer \
      [expr {round($bx1 * $dbu) - $grow}] [expr {round($by1 * $dbu) - $grow}] \
      [expr {round($bx2 * $dbu) + $grow}] [expr {round($by2 * $dbu) + $grow}]]
    continue
  }
  foreach name $nets {
    set net [find_net $block $name]
    if {$net eq "NULL"} {
      utl::error FLW 3 "ECO check: net $name of a marker is not in the database"
    }
    dict set rerouted [$net getName] 1
  }
}
close $channel
close $keepouts

set output [open $::env(MARKER_NETS) w]
foreach name [dict keys $rerouted] {
  puts $output $name
}
close $output
set kinds [join [lmap {kind count} $types {string cat "$kind $count"}] ", "]
utl::report "ECO check: $touching of $markers markers in the box touch the ECO's nets ([dict size $rerouted] nets)[expr {$touching ? ": $kinds" : ""}]"
exit [expr {$touching == 0 ? 0 : 3}]
