# ==============================================================================
# clock_tree_post.tcl   SRAM clocks, branch balance and repair
# ==============================================================================

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set branches {
  clk_core u_clock_reset/u_core_branch/u_cell
  clk_half u_clock_reset/u_half_gate/u_cell
  clk_q    u_clock_reset/u_q_gate/u_cell
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets of a tree that drive register clock pins, found through its
# buffers and inverters, each with its depth in nets below the root (the
# root net has depth 0)
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend pending $output [expr {$depth + 1}]
      }
    }
    if {$leaf} {
      dict set leaves $net $depth
    }
  }
  return $leaves
}

proc branch_net {cell} {
  output_net [sta::sta_to_db_inst [get_cells $cell]]
}

# ------------------------------------------------------------------------------
# Stray sinks
# ------------------------------------------------------------------------------

# The tree builder's clustering can leave a register on a leaf net whose
# buffer lies far away: one clk_q flop sat 108 um from its leaf buffer in
# run 14, and its clock pin had 71 ps of slew at TT against the kit's 60 ps.
# A register more than 40 um from its leaf buffer moves to the nearest leaf
# net of the same tree.
set stray_limit [expr {40 * $dbu}]
dict for {clock cell} $branches {
  set leaves [dict keys [leaf_nets [branch_net $cell]]]
  set leaf_places {}
  foreach leaf $leaves {
    dict set leaf_places $leaf [centre [[[$leaf getFirstOutput] getInst] getBBox]]
  }
  foreach leaf $leaves {
    lassign [dict get $leaf_places $leaf] leaf_x leaf_y
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [centre [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $stray_limit} continue

      set best $leaf
      set best_distance $distance
      dict for {other place} $leaf_places {
        lassign $place other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      utl::report [format "Stray sink %s on %s: %.1f um from its leaf buffer, now %.1f um" \
        [[$iterm getInst] getName] $clock [expr {$distance / double($dbu)}] [expr {$best_distance / double($dbu)}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Scan order by leaf
# ------------------------------------------------------------------------------

# Legalized with the SRAM clock gates below
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# Each SRAM's clock gate stands beside its clock pin, fed one level above the
# nearest leaf buffer of its clock. A long wire from a leaf net gave the pin
# 100 ps of slew, and a gate fed at the leaf buffers' own level would clock
# the macro after the flops that launch its inputs: run 13's SRAMs, clocked
# 1 to 15 ps after them, took 935 hold buffers for their 50 ps of input hold.
# One level earlier gained 17 to 31 ps at FF in releases 1.x with a BUFx12f
# there. The gate is slower than that buffer: at lanes[1]'s history SRAM
# ICGx8DC took 45.7 ps at FF where the BUFx12f took 31.3 ps (runs 21 and
# 22), and with the feed net's added load the macro was clocked 22.6 ps
# later than in 1.x. Run 21's SRAM inputs took 81 hold buffers against 2.
#
# The leaf buffers are those of the tree's common depth, the depth of most
# of its leaf nets, and they are found for each tree before any gate is
# connected. A gate's own CLK pin would otherwise make its feed net count
# as a leaf net: in run 29 lanes[7]'s history gate took the tree buffer
# that fed lanes[4] to [6]'s gates for its nearest leaf buffer, was fed two
# levels above that, and clocked its macro about 55 ps ahead of every other
# clk_half sink.
set root_of {}
set tree_leaves {}
dict for {clock cell} $branches {
  set root [branch_net $cell]
  dict set root_of [$root getName] $clock
  set depths [leaf_nets $root]
  set count {}
  dict for {leaf depth} $depths {
    dict incr count $depth
  }
  set common -1
  dict for {depth leaves} $count {
    if {$common < 0 || $leaves > [dict get $count $common]} {
      set common $depth
    }
  }
  if {$common < 2} {
    error "$clock: the common leaf depth is $common, too shallow for a gate fed two levels above it"
  }
  set drivers {}
  dict for {leaf depth} $depths {
    if {$depth == $common} {
      lappend drivers [[$leaf getFirstOutput] getInst]
    }
  }
  dict set tree_leaves $clock $drivers
  utl::report "$clock: leaf nets by depth $count, gates fed at depth [expr {$common - 2}]"
}

foreach entry $::sram_clocks {
  lassign $entry inst_name gate_name net_name
  if {![dict exists $root_of $net_name]} {
    error "$inst_name was clocked by $net_name, which is no branch net"
  }
  set clock [dict get $root_of $net_name]
  set inst  [$block findInst $inst_name]
  set gate  [$block findInst $gate_name]
  set pin   [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y

  set best ""
  set best_distance 0
  foreach driver [dict get $tree_leaves $clock] {
    lassign [centre [$driver getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]

  set upper [[$feed getFirstOutput] getInst]
  if {![string match clkbuf* [$upper getName]] || ![string match BUF* [[$upper getMaster] getName]]} {
    error "$inst_name: [$upper getName] above the leaf buffer is no tree buffer"
  }
  set feed [[$upper findITerm A] getNet]
  [$gate findITerm CLK] connect $feed

  # Past the end of the macro nearest the pin, not in the channel. The
  # channel's short rails reach only one or two M5 straps, and with a leaf
  # buffer beside it run 11 read 2.04% of drop on VSS there.
  set master [$gate getMaster]
  set box [$inst getBBox]
  set clearance [expr {3 * $dbu}]
  if {[$box yMax] - $y < $y - [$box yMin]} {
    set place_y [expr {[$box yMax] + $clearance}]
  } else {
    set place_y [expr {[$box yMin] - $clearance - [$master getHeight]}]
  }
  $gate setLocation [expr {$x - [$master getWidth] / 2}] $place_y
  $gate setPlacementStatus PLACED

  utl::report [format "%s: gate %s on %s, fed from %s, %.1f um away" $inst_name $gate_name $clock [$feed getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# Every branch gets its own tree, so the three insertion delays differ by the
# depth that each fanout needs. The early branches are delayed at their root
# by a chain of buffers, but only where a mean arrival at the slow corner is
# more than 40 ps behind the latest. Below that the 80 ps limit on the
# arrival difference holds with the skews seen, and no branch is delayed
# towards its insertion limit for nothing.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_means {} {
  set means {}
  foreach clock {clk_core clk_half clk_q} {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  return $means
}

set delay_cell   BUFx4_ASAP7_75t_L
set balance_step 40.0

set means [branch_means]
utl::report "Mean arrival before balance (ps): $means"
set latest [tcl::mathfunc::max {*}[dict values $means]]

dict for {clock cell} $branches {
  set root [sta::sta_to_db_inst [get_cells $cell]]
  lassign [centre [$root getBBox]] x y
  set added 0
  while {$latest - [dict get $means $clock] > $balance_step && $added < 12} {
    incr added
    # The branch cell is kept from repair, and insert_buffer adds no
    # buffer after a dont_touch driver (RSZ-3003)
    set kept [$root isDoNotTouch]
    $root setDoNotTouch 0
    insert_buffer -net [[branch_net $cell] getName] -buffer_cell $delay_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
      -buffer_name ${clock}_balance_$added -net_name ${clock}_balance_$added
    $root setDoNotTouch $kept
    estimate_parasitics -placement
    set means [branch_means]
  }
  utl::report "$clock: $added balance buffers"
}
utl::report "Mean arrival after balance (ps): $means"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# ------------------------------------------------------------------------------
# Setup repair on the built tree
# ------------------------------------------------------------------------------

# Hold is repaired afterwards in a session of the fast corner alone
# (hold_repair.tcl). With both corners loaded, the divided clocks carry the
# slow corner's latency up to their gates at the fast corner too, which made
# 95 ps of hold misses that do not exist.

# The constraints are read again, so that the port delays count from the
# mean arrival of the built trees
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/stage_summary.tcl
