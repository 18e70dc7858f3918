# ==============================================================================
# slvt_share.tcl   Share of SLVT standard cells
# ==============================================================================

# Run in openroad or tclsh. ODB names a database, or NETLIST a Verilog
# netlist. Taps, fillers and decaps have no function and are not counted.

set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
set physical  {^(TAPCELL|FILLER|FILLERxp5|DECAP)}

set masters {}
if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  read_db $source
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict incr masters [$master getName]
  }
} elseif {[info exists ::env(NETLIST)]} {
  set source $::env(NETLIST)
  set channel [open $source]
  set netlist [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $netlist] {
    dict incr masters $name
  }
} else {
  puts "slvt_share: FAIL (neither ODB nor NETLIST given)"
  exit 1
}

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------

set counts {L 0 R 0 SL 0 other 0}
set unknown {}
dict for {name count} $masters {
  if {[regexp $physical $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour $count
  } else {
    dict incr counts other $count
    lappend unknown $name
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

puts "SLVT share of [file tail $source]"
puts [format "  %-8s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT other other} {
  set count [dict get $counts $flavour]
  puts [format "  %-8s %8d %7.1f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "  %-8s %8d" total $total]
if {[llength $unknown]} {
  puts "  masters of no known flavour: [lsort $unknown]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$total == 0} {
  puts "slvt_share: FAIL (no standard cell found)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {[llength $unknown] || $share > $limit_pct} {
  puts [format "slvt_share: FAIL (%.1f%%, limit %.1f%%)" $share $limit_pct]
  exit 1
}
puts [format "slvt_share: PASS (%.1f%%, limit %.1f%%)" $share $limit_pct]
