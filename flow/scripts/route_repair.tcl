# ==============================================================================
# route_repair.tcl   Nets of routing markers routed again
# ==============================================================================

# Sign-off's routing check can find a marker that the router's last
# iteration did not count. Every signal net that a line of the marker file
# (MARKERS) names loses its wires and is routed again along its guides, with
# every other wire held. Names are the words of each line that are nets of
# the database.
set start [clock seconds]
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set_thread_count $::env(ECO_ROUTE_THREADS)

set channel [open $::env(MARKERS)]
set lines [split [string trim [read $channel]] \n]
close $channel
set names {}
foreach line $lines {
  set found 0
  foreach word [regexp -all -inline {[^\s,;:()=]+} $line] {
    set net [$block findNet $word]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend names $word
    incr found
  }
  if {$found == 0} {
    utl::error FLW 1 "route repair: no signal net in the marker line: $line"
  }
}
set names [lsort -unique $names]

grt::have_routes
global_route -start_incremental
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 2 "route repair: net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
  lappend nets $net
}
global_route -end_incremental -verbose
foreach net $nets {
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 4 "route repair: net [$net getName] has no global route"
  }
}
utl::report "route repair: [llength $nets] nets lose their wires and are routed again: $names"

detailed_route -output_drc $::env(REPORTS_DIR)/7_repair_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]
utl::report "route repair: $violations routing violations after detailed routing"
if {$violations != 0 || ![design_is_routed]} {
  write_db [file rootname $::env(OUTPUT_ODB)]_failed.odb
  utl::error FLW 5 "route repair: $violations violations, or unrouted nets, after detailed routing"
}

global_connect
write_db $::env(OUTPUT_ODB)
utl::report [format "Time for the route repair: %d s" [expr {[clock seconds] - $start}]]
