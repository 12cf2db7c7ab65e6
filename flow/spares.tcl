# spare cell groups for metal-only ECOs

proc spare_read_table {file_name} {
  set kinds [dict create]
  set regions [dict create]
  set groups {}
  set stream [open $file_name]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      kind {
        lassign $line word kind master count
        dict lappend kinds $kind [list $master $count]
      }
      region {
        lassign $line word name kind x0 y0 x1 y1 clocks
        dict set regions $name [list $kind $x0 $y0 $x1 $y1 [split $clocks ,]]
      }
      group {
        lassign $line word region x y
        lappend groups [list $region $x $y]
      }
      limit {
      }
      default {
        close $stream
        flow_fail "spares: unread line '$line' in $file_name"
      }
    }
  }
  close $stream
  return [list $kinds $regions $groups]
}

# free x ranges of each row height, rows minus everything placed and every
# placement blockage
proc spare_free_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set free [dict create]
  dict for {y pieces} $rows {
    set intervals {}
    foreach piece $pieces {
      lassign $piece x0 x1 orient top
      set cuts {}
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 > $y && $oy0 < $top && $ox1 > $x0 && $ox0 < $x1} {
          lappend cuts [list $ox0 $ox1]
        }
      }
      set start $x0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 > $start} {
          lappend intervals [list $start $cx0 $orient $x0]
        }
        set start [expr {max($start, $cx1)}]
      }
      if {$start < $x1} {
        lappend intervals [list $start $x1 $orient $x0]
      }
    }
    dict set free $y $intervals
  }
  return $free
}

# x ranges where a piece of the given width can start in one row
proc spare_starts {intervals width} {
  set starts {}
  foreach interval $intervals {
    lassign $interval x0 x1
    if {$x1 - $x0 >= $width} {
      lappend starts [list $x0 [expr {$x1 - $width}]]
    }
  }
  return $starts
}

proc spare_intersect {ranges_a ranges_b} {
  set common {}
  foreach a $ranges_a {
    foreach b $ranges_b {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low <= $high} {
        lappend common [list $low $high]
      }
    }
  }
  return $common
}

proc place_spares {file_name} {
  global spare_rows_per_group spare_search_rows spare_search_x spare_prefix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [spare_read_table $file_name] kinds regions groups
  set free [spare_free_rows $block]
  set row_ys [lsort -integer [dict keys $free]]

  set index [dict create]
  set placed 0
  set worst_shift 0.0
  foreach group $groups {
    lassign $group region aim_x aim_y
    if {![dict exists $regions $region]} {
      flow_fail "spares: group in unknown region $region"
    }
    lassign [dict get $regions $region] kind
    set clocks [lindex [dict get $regions $region] 5]
    dict incr index $region
    set name "${spare_prefix}${region}_[expr {[dict get $index $region] - 1}]"

    # cells of the group, the widest first, spread over its rows
    set cells {}
    foreach entry [dict get $kinds $kind] {
      lassign $entry master_name count
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        flow_fail "spares: no master $master_name"
      }
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $master [$master getWidth]]
      }
    }
    set cells [lsort -integer -decreasing -index 1 $cells]
    set row_cells [lrepeat $spare_rows_per_group {}]
    set row_widths [lrepeat $spare_rows_per_group 0]
    foreach cell $cells {
      set narrowest 0
      for {set r 1} {$r < $spare_rows_per_group} {incr r} {
        if {[lindex $row_widths $r] < [lindex $row_widths $narrowest]} {
          set narrowest $r
        }
      }
      lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list [lindex $cell 0]]]
      lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $cell 1]}]
    }
    set width [tcl::mathfunc::max {*}$row_widths]

    # nearest start where every row of the group is free
    set want_x [expr {round(($aim_x * $dbu - $width / 2.0) / $site_width) * $site_width}]
    set want_y [expr {round($aim_y * $dbu - $spare_rows_per_group * $row_height / 2.0)}]
    set best {}
    set best_cost -1
    for {set j 0} {$j + $spare_rows_per_group <= [llength $row_ys]} {incr j} {
      set y [lindex $row_ys $j]
      if {abs($y - $want_y) > $spare_search_rows * $row_height} {
        continue
      }
      set ranges [list [list [expr {int($want_x - $spare_search_x * $dbu)}] [expr {int($want_x + $spare_search_x * $dbu)}]]]
      for {set r 0} {$r < $spare_rows_per_group} {incr r} {
        set row_y [lindex $row_ys [expr {$j + $r}]]
        if {$row_y != $y + $r * $row_height} {
          set ranges {}
          break
        }
        set ranges [spare_intersect $ranges [spare_starts [dict get $free $row_y] [expr {[lindex $row_widths $r] + $site_width}]]]
      }
      foreach range $ranges {
        lassign $range low high
        set x [expr {int(min(max($want_x, $low), $high))}]
        set cost [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best [list $x $j]
          set best_cost $cost
        }
      }
    }
    if {$best eq {}} {
      flow_fail [format "spares: no room for group %s near (%.1f, %.1f) um" $name $aim_x $aim_y]
    }
    lassign $best x j
    set worst_shift [expr {max($worst_shift, double($best_cost) / $dbu)}]

    # cells, abutted from the start of each row
    set group_insts {}
    set count [dict create]
    for {set r 0} {$r < $spare_rows_per_group} {incr r} {
      set row_y [lindex $row_ys [expr {$j + $r}]]
      # Rows beside a macro have their own site grid.
      foreach interval [dict get $free $row_y] {
        lassign $interval x0 x1 orient origin
        if {$x0 <= $x && $x < $x1} {
          break
        }
      }
      set cell_x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
      set row_x $cell_x
      foreach master [lindex $row_cells $r] {
        set short [lindex [split [$master getName] _] 0]
        dict incr count $short
        set inst [odb::dbInst_create $block $master "${name}_${short}_[expr {[dict get $count $short] - 1}]"]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        lappend group_insts $inst
        set cell_x [expr {$cell_x + [$master getWidth]}]
      }
      set pieces {}
      foreach interval [dict get $free $row_y] {
        lassign $interval x0 x1 piece_orient piece_origin
        if {$x0 <= $row_x && $cell_x <= $x1} {
          if {$x0 < $row_x} {
            lappend pieces [list $x0 $row_x $piece_orient $piece_origin]
          }
          if {$cell_x < $x1} {
            lappend pieces [list $cell_x $x1 $piece_orient $piece_origin]
          }
        } else {
          lappend pieces $interval
        }
      }
      dict set free $row_y $pieces
    }

    # tie nets
    set tie_nets [dict create]
    foreach inst $group_insts {
      set master_name [[$inst getMaster] getName]
      if {[string match TIELO* $master_name]} {
        dict set tie_nets 0 [odb::dbNet_create $block "${name}_tie_lo"]
        [$inst findITerm L] connect [dict get $tie_nets 0]
      } elseif {[string match TIEHI* $master_name]} {
        dict set tie_nets 1 [odb::dbNet_create $block "${name}_tie_hi"]
        [$inst findITerm H] connect [dict get $tie_nets 1]
      }
    }

    # inputs: clocks to the clock ports, set and reset high, the rest low;
    # SI and SE are left to scan stitching, outputs stay open
    set flop 0
    foreach inst $group_insts {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          set clock [lindex $clocks [expr {$flop % [llength $clocks]}]]
          incr flop
          $iterm connect [[$block findBTerm $clock] getNet]
        } elseif {$pin in {SI SE}} {
          continue
        } elseif {$pin in {SETN RESETN}} {
          $iterm connect [dict get $tie_nets 1]
        } else {
          $iterm connect [dict get $tie_nets 0]
        }
      }
    }

    # Stitching chains each scan flop from the net on its QN.
    foreach inst $group_insts {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm QN] connect [odb::dbNet_create $block "[$inst getName]_qn"]
      }
    }

    # Do-not-touch is set last, since odb refuses to connect such cells. The
    # flops stay without it, because stitching, the chain walk and the tree
    # builder connect their SI, SE and CLK, and hold repair buffers their
    # scan inputs; their masters are barred from the resizer or never on a
    # timed path, so they keep their size.
    foreach inst $group_insts {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    dict for {level net} $tie_nets {
      $net setDoNotTouch 1
    }
    incr placed [llength $group_insts]
  }
  puts [format "spares: %d cells in %d groups, placed at most %.2f um from their aim" $placed [llength $groups] $worst_shift]
}
