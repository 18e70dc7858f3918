# ==============================================================================
# place.tcl   Places new cells on fill, moving no other cell
# ==============================================================================

# Each new cell takes the run of fill nearest to the centre of the pins that
# it connects to, and only the fill cells under it are taken out. Returns
# the fill cells taken out, with their masters.
proc place_cells {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_orient {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }

  # Free intervals of each row: fill cells side by side
  set fill_by_row {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {row fills} $fill_by_row {
    dict set fill_by_row $row [lsort -integer -index 0 $fills]
  }

  set removed {}
  set widest_first [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $cells]
  foreach inst $widest_first {
    set target [pin_centre $inst]
    if {$target eq {}} {
      error "ECO: [$inst getName] connects to no placed cell"
    }
    lassign $target target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    dict for {row fills} $fill_by_row {
      set dy [expr {abs($row + $row_height / 2 - $target_y)}]
      if {$dy > 12 * $row_height} continue
      foreach run [fill_runs $fills] {
        lassign $run x1 x2
        if {$x2 - $x1 < $width} continue
        set x [expr {max($x1, min($target_x - $width / 2, $x2 - $width))}]
        set x [expr {$x1 + (($x - $x1) / $site_width) * $site_width}]
        set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $x]
        }
      }
    }
    if {$best eq {}} {
      error "ECO: no free run of fill for [$inst getName]"
    }

    lassign $best row x
    set left {}
    foreach fill [dict get $fill_by_row $row] {
      lassign $fill x1 x2 fill_inst
      if {$x2 > $x && $x1 < $x + $width} {
        lappend removed [list [$fill_inst getName] [[$fill_inst getMaster] getName]]
        odb::dbInst_destroy $fill_inst
      } else {
        lappend left $fill
      }
    }
    dict set fill_by_row $row $left
    $inst setOrient [dict get $row_orient $row]
    $inst setLocation $x $row
    $inst setPlacementStatus PLACED
    utl::report [format "ECO: placed %-40s %-24s at %8.3f %8.3f, %5.2f um from its pins' centre" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($row) / $dbu}] \
      [expr {double($best_cost) / $dbu}]]
  }
  utl::report "ECO: [llength $removed] fill cells taken out under [llength $cells] cells"
  return $removed
}

proc fill_runs {fills} {
  set result {}
  set run_start -1
  set run_end -1
  foreach fill $fills {
    lassign $fill x1 x2
    if {$x1 == $run_end} {
      set run_end $x2
    } else {
      if {$run_start >= 0} { lappend result [list $run_start $run_end] }
      set run_start $x1
      set run_end $x2
    }
  }
  if {$run_start >= 0} { lappend result [list $run_start $run_end] }
  return $result
}

# Centre of the placed pins that a cell connects to. Scan and clock pins
# are left out, so that a flop stays with its logic.
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      if {[[$other getMTerm] getName] in {SI SE CLK}} continue
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
