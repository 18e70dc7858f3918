# ==============================================================================
# check.tcl   Router's checks around the ECO's routes
# ==============================================================================

# The scratch copy holds the other nets as special wiring, against which the
# router does not keep every spacing rule. Its checker is run on the spliced
# database over the ECO's nets, and every other net in a violation with one
# of them is named, so that the next round routes it too.
read_db $::env(OUTPUT_ODB)
set block [ord::get_db_block]
set_thread_count $::env(ECO_ROUTE_THREADS)
set_routing_layers -signal M2-M7

set changed {}
set x1 1e18
set y1 1e18
set x2 -1e18
set y2 -1e18
set channel [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set changed [string map {\\ {}} $name] 1
  set box [$net getTermBBox]
  if {[$box xMin] > [$box xMax]} continue
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
close $channel
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
drt::check_drc -output_file $::env(CHECK_REPORT) \
  -box [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]]

set ours 0
set blocking {}
set channel [open $::env(CHECK_REPORT)]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  set nets {}
  foreach source $sources {
    if {[string match net:* $source]} {
      lappend nets [string map {\\ {}} [string range $source 4 end]]
    }
  }
  set touched [llength [lmap net $nets {expr {[dict exists $changed $net] ? 1 : [continue]}}]]
  if {$touched == 0} continue
  incr ours
  foreach net $nets {
    if {![dict exists $changed $net]} {
      dict set blocking $net 1
    }
  }
}
close $channel

set output [open $::env(BLOCKING_NETS) w]
foreach name [dict keys $blocking] {
  set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  puts $output [$net getName]
}
close $output
utl::report "ECO check: $ours violations touch the ECO's nets, [dict size $blocking] other nets in them"
exit [expr {$ours == 0 ? 0 : ([dict size $blocking] > 0 ? 3 : 1)}]
