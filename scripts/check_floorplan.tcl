# Holds the placed dpde and the layout settings to the floorplan and scan targets.
# Run: scripts/check_floorplan.py PLACED_DEF, or openroad -exit -no_init
# scripts/check_floorplan.tcl with BUILD_DIR (build/dpde) and PLATFORM_DIR.
# PLACED_DEF, FLOORPLAN_DEF and CHAIN_TABLE override single files.

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set env_build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/dpde"}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set ::env(BUILD_DIR) $env_build
source $repo_dir/flow/settings.tcl

proc input_file {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}
set placed_def [input_file PLACED_DEF $build_dir/3_place.def]
set floorplan_def [input_file FLOORPLAN_DEF $build_dir/2_floorplan.def]
set chain_table [input_file CHAIN_TABLE $build_dir/scan_chains.txt]

set passed 0
set failed 0

proc verdict {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

foreach file_name [list $placed_def $floorplan_def $chain_table] {
  if {![file exists $file_name]} {
    verdict inputs 0 "$file_name is missing"
    finish
  }
}

# settings
verdict settings [expr {$start_utilization == 0.46 && $outline_ratio == 1.6 && $scan_chains == 16 \
  && $top_signal_layer eq "M7" && [lindex [split $signal_layers -] end] eq "M7" \
  && [lindex [split $clock_layers -] end] eq "M7"}] \
  "utilization $start_utilization, outline $outline_ratio:1, $scan_chains chains, signal layers $signal_layers, clock layers $clock_layers"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

read_def $placed_def
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Starting utilization is counted on the floorplan's components, which are
# the synthesized cells with their scan twins, the macros and the taps.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set listed 0
set in_components 0
set stream [open $floorplan_def]
while {[gets $stream line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      verdict utilization 0 "no LEF for $master_name"
      finish
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr listed
    }
  }
}
close $stream
set start [expr {$used / $core_area}]
verdict utilization [expr {$listed > 0 && abs($start - $start_utilization) <= 0.005}] \
  [format "%.1f%% of the %.1f um2 core at the floorplan (%d cells and macros)" [expr {100.0 * $start}] $core_area $listed]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio / $outline_ratio - 1.0) <= 0.01}] \
  [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

# macros
proc plain {name} {
  return [string map {\\ ""} $name]
}

set macros {}
set capture {}
set gram {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [plain [$inst getName]]
  if {[regexp {gen_capture_mem\[([0-9]+)\]} $name -> index]} {
    lappend capture [list $index $inst]
  } elseif {[regexp {gen_gram_mem\[([0-9]+)\]} $name -> index]} {
    lappend gram [list $index $inst]
  }
}
set turned {}
foreach inst $macros {
  if {[lsearch {R0 MY MX R180} [$inst getOrient]] < 0} {
    lappend turned "[plain [$inst getName]] [$inst getOrient]"
  }
}
verdict orientation [expr {[llength $macros] == 14 && $turned eq {}}] \
  "[llength $macros] macros, turned otherwise: [expr {$turned eq {} ? "none" : $turned}]"

set capture [lsort -integer -index 0 $capture]
set faults {}
if {[llength $capture] != 8} {
  lappend faults "[llength $capture] capture macros"
} else {
  set row_y [[[lindex $capture 0 1] getBBox] yMin]
  for {set pa 0} {$pa < 8} {incr pa} {
    set inst [lindex $capture $pa 1]
    set box [$inst getBBox]
    set want [expr {$pa % 2 == 0 ? "R180" : "MX"}]
    if {[$inst getOrient] ne $want} {
      lappend faults "PA$pa is [$inst getOrient], not $want"
    }
    if {[$box yMin] != $row_y} {
      lappend faults "PA$pa is off the row"
    }
    if {$pa > 0 && [$box xMin] <= [[[lindex $capture [expr {$pa - 1}] 1] getBBox] xMax]} {
      lappend faults "PA$pa is not east of PA[expr {$pa - 1}]"
    }
    if {$pa % 2 == 1} {
      set channel [um [expr {[$box xMin] - [[[lindex $capture [expr {$pa - 1}] 1] getBBox] xMax]}]]
      if {$channel < $pin_channel_min} {
        lappend faults [format "pin channel of PA%d and PA%d is %.2f um" [expr {$pa - 1}] $pa $channel]
      }
    }
  }
  if {[um [expr {$row_y - [$core yMin]}]] > $input_band + 1.0} {
    lappend faults "capture row starts [um [expr {$row_y - [$core yMin]}]] um above the core's south edge"
  }
}
foreach entry $gram {
  if {[$core yMax] - [[[lindex $entry 1] getBBox] yMax] > round(0.1 * $dbu)} {
    lappend faults "Gram macro [lindex $entry 0] is off the north edge"
  }
}
verdict capture_row [expr {$faults eq {}}] [expr {$faults eq {} ? "PA0 to PA7 west to east, R180 and MX pairs, Gram store on the north edge" : [join $faults "; "]}]

# Keep-outs: no cell within a halo of a macro
set intruders 0
set example ""
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      set example [plain [$inst getName]]
      break
    }
  }
}
verdict halos [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro[expr {$example eq {} ? {} : ", such as $example"}]"

# Soft blockages hold the pin channels: each one sits between two macros
# that face each other across it.
set loose {}
set channels [dict create]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  set west {}
  set east {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > [$area yMin] || [$box yMax] < [$area yMax]} {
      continue
    }
    if {abs([$box xMax] - [$area xMin]) <= round(0.1 * $dbu)} {
      set west $inst
    }
    if {abs([$box xMin] - [$area xMax]) <= round(0.1 * $dbu)} {
      set east $inst
    }
  }
  if {$west eq {} || $east eq {}} {
    lappend loose [format "%.2f %.2f %.2f %.2f" [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]]
  } else {
    dict incr channels "$west $east"
  }
}
verdict channels [expr {[dict size $channels] == 6 && $loose eq {} && [lsort -unique [dict values $channels]] eq {1}}] \
  [expr {$loose eq {} ? "soft blockages in [dict size $channels] pin channels" : "soft blockages outside a channel: [join $loose {; }]"}]

# Supply over the sort strip: the DFE sort crosses the input band and the
# capture row on M6, so the grid's M6 straps and stack landings there must
# leave it sort_tracks free tracks at every vertical cut.
set strip_top [[[lindex $capture 0 1] getBBox] yMax]
set mesh_layers {}
set m6_shapes {}
set stacks [dict create]
set m5_straps [dict create]
set pin_vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] via_x via_y
        set layers {}
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          lappend layers $layer
          if {$layer eq "M6"} {
            lappend m6_shapes [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
              [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
          }
        }
        if {[lsearch $layers V4] >= 0} {
          lappend pin_vias [list $net_name $via_x $via_y]
        }
        if {[lsearch $layers V7] >= 0} {
          dict lappend stacks "$net_name [expr {([$wire xMin] + [$wire xMax]) / 2}]" [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[lsearch $mesh_layers $layer] < 0} {
        lappend mesh_layers $layer
      }
      if {$layer eq "M6"} {
        lappend m6_shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
      if {$layer eq "M5" && [$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} {
        dict lappend m5_straps "$net_name [expr {([$wire xMin] + [$wire xMax]) / 2}]" [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}

set m6 [[ord::get_db_tech] findLayer M6]
set track_ys {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m6} {
    foreach y [$grid getGridY] {
      if {$y > [$core yMin] && $y < $strip_top} {
        lappend track_ys $y
      }
    }
  }
}
set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set strip_shapes {}
foreach shape $m6_shapes {
  lassign $shape x0 y0 x1 y1
  if {$y0 - $clearance < $strip_top && $y1 + $clearance > [$core yMin]} {
    lappend strip_shapes [list $x0 $x1 [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
  }
}

# blocked tracks at one cut: merge the shapes' spans, then count tracks in them
proc free_tracks {x} {
  global strip_shapes track_ys
  set spans {}
  foreach shape $strip_shapes {
    lassign $shape x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1} {
      lappend spans [list $y0 $y1]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set free 0
  set index 0
  foreach y $track_ys {
    while {$index < [llength $spans] && [lindex $spans $index 1] <= $y} {
      incr index
    }
    set hit 0
    for {set j $index} {$j < [llength $spans] && [lindex $spans $j 0] < $y} {incr j} {
      if {[lindex $spans $j 1] > $y} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      incr free
    }
  }
  return $free
}

set worst_free [llength $track_ys]
set worst_x [$core xMin]
for {set x [$core xMin]} {$x < [$core xMax]} {incr x [expr {round(0.25 * $dbu)}]} {
  set free [free_tracks $x]
  if {$free < $worst_free} {
    set worst_free $free
    set worst_x $x
  }
}
verdict sort_strip [expr {$worst_free >= $sort_tracks && [llength $track_ys] > 0}] \
  [format "%d of %d M6 tracks over the input band and capture row free of the grid at the worst cut (x %.2f um), at least %d needed" \
    $worst_free [llength $track_ys] [um $worst_x] $sort_tracks]

# Every M5 strap is fed from M8 at least once a mesh pitch along its length.
set pieces 0
set worst_gap 0
set worst_strap ""
dict for {strap spans} $m5_straps {
  set strap_stacks [expr {[dict exists $stacks $strap] ? [dict get $stacks $strap] : {}}]
  foreach span $spans {
    lassign $span y0 y1
    incr pieces
    set ys [list $y0 $y1]
    foreach y $strap_stacks {
      if {$y >= $y0 && $y <= $y1} {
        lappend ys $y
      }
    }
    set ys [lsort -integer $ys]
    for {set i 1} {$i < [llength $ys]} {incr i} {
      set gap [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]]}]
      if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_strap [format "%s at x %.2f from y %.2f" [lindex $strap 0] [um [lindex $strap 1]] [um [lindex $ys [expr {$i - 1}]]]]
      }
    }
  }
}
verdict feeds [expr {$pieces > 0 && $worst_gap <= round($mesh_pitch * $dbu)}] \
  [format "%d M5 strap pieces, longest run without a stack to M8 %.2f um (%s; at most %.2f)" \
    $pieces [um $worst_gap] $worst_strap $mesh_pitch]

# Every M4 supply pin of every macro reaches the M5 straps at several
# crossings: vias from M4 to M5 in each pin row, counted per macro and net.
set least_vias {}
set short_rows {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set rows [dict create]
    foreach via $pin_vias {
      lassign $via via_net x y
      if {$via_net eq $net_name && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict incr rows $y
      }
    }
    set pin_rows 0
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M4"} {
          incr pin_rows
        }
      }
    }
    set counts [lsort -integer [dict values $rows]]
    set least [expr {[llength $counts] ? [lindex $counts 0] : 0}]
    if {$least_vias eq {} || $least < [lindex $least_vias 0]} {
      set least_vias [list $least "[plain [$inst getName]] $net_name"]
    }
    if {[dict size $rows] < $pin_rows} {
      lappend short_rows "[plain [$inst getName]] $net_name: [dict size $rows] of $pin_rows pins"
    }
  }
}
verdict macro_pins [expr {$short_rows eq {} && [lindex $least_vias 0] >= 3}] \
  [expr {$short_rows eq {} ? "every M4 supply pin of the [llength $macros] macros has at least [lindex $least_vias 0] vias to M5 (fewest at [lindex $least_vias 1])" : [join [lrange $short_rows 0 4] "; "]}]

# routing layers
set faults {}
foreach layer {M1 M5 M6 M8 M9} {
  if {[lsearch $mesh_layers $layer] < 0} {
    lappend faults "no $layer supply wires"
  }
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# Signal wires, on a routed layout, are read from the DEF's NETS section:
# the database gives no layer per wire shape in this tool.
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
set def_channel [open $placed_def]
set in_nets 0
set net_name ""
while {[gets $def_channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS \d+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  regexp {^\s*- (\S+)} $line -> net_name
  if {[regexp {(?:ROUTED|NEW) (\w+) } $line -> layer] && [lsearch -exact $above $layer] >= 0} {
    lappend faults "net $net_name on $layer"
    if {[llength $faults] > 9} {
      break
    }
  }
}
close $def_channel
verdict layers [expr {$faults eq {}}] [expr {$faults eq {} ? "signals up to $top_signal_layer, supply on [lsort $mesh_layers]" : [join [lrange $faults 0 9] "; "]}]

# pins
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc pin_x {name} {
  set box [pin_box $name]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set dfe_order [list dfe_cap_valid]
for {set bit 0} {$bit < 512} {incr bit} {
  lappend dfe_order "dfe_cap_data\[$bit\]"
}
lappend dfe_order dfe_coef_ready dfe_coef_valid dfe_coef_first dfe_coef_last
for {set bit 0} {$bit < 32} {incr bit} {
  lappend dfe_order "dfe_coef_data\[$bit\]"
}

set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $name]
  if {$box eq {}} {
    lappend faults "$name has no pin"
    continue
  }
  set south [expr {[$box yMin] == [$die yMin]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  if {[string match dfe_* $name] && !$south} {
    lappend faults "$name is off the south edge"
  } elseif {![string match dfe_* $name] && !$north} {
    lappend faults "$name is off the north edge"
  }
}
verdict pin_sides [expr {$faults eq {}}] [expr {$faults eq {} ? "DFE pins south, the rest north" : [join [lrange $faults 0 9] "; "]}]

set faults {}
set previous -1
foreach name $dfe_order {
  if {[pin_box $name] eq {}} {
    lappend faults "$name is missing"
    continue
  }
  set x [pin_x $name]
  if {$x <= $previous} {
    lappend faults "$name is not east of the pin before it"
  }
  set previous $x
}
verdict dfe_order [expr {$faults eq {}}] [expr {$faults eq {} ? "[llength $dfe_order] pins west to east in the DFE's order" : [join [lrange $faults 0 9] "; "]}]

set faults {}
set centre [pin_x clk]
foreach name {clk rst_n} {
  if {abs([pin_x $name] - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 10} {
    lappend faults "$name is off the centre"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match reg_* $name] && [pin_x $name] >= $centre} {
    lappend faults "$name is east of clk"
  }
  if {[lsearch {tck trst_n tms tdi tdo} $name] >= 0 && [pin_x $name] <= $centre} {
    lappend faults "$name is west of clk"
  }
}
verdict north_pins [expr {$faults eq {}}] [expr {$faults eq {} ? "register port west, clk and rst_n central, TAP east" : [join [lrange $faults 0 9] "; "]}]

# scan chains, traced through the netlist
source $flow_dir/scan.tcl

proc scan_next {net chain} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list out $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The TAP's spare flops are unscanned like the TAP's own.
set unscanned [list $scan_exclude_pattern]
if {[info exists spare_unscanned_pattern]} {
  lappend unscanned $spare_unscanned_pattern
}
set all_scan [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[string match SDF* $master]} {
    dict set all_scan $inst 1
  } elseif {[regexp {^DFF} $master] && ![tcl::mathfunc::max {*}[lmap pattern $unscanned {string match $pattern $name}]]} {
    incr plain_flops
  }
}
verdict scan_cells [expr {$plain_flops == 0 && [dict size $all_scan] > 0}] \
  "[dict size $all_scan] scan flops, $plain_flops flops outside the TAP without scan"

set lengths {}
set traced [dict create]
set stripes [dict create]
set faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clock {}
  set clocks {}
  set last {}
  set lockups 0
  set ended 0
  while {!$ended} {
    set next [scan_next $net $chain]
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks or breaks after [llength $clocks] clocks and $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      out {
        set ended 1
      }
      lockup {
        incr lockups
        set net [[$object findITerm Q] getNet]
        set pending_lockup 1
      }
      flop {
        if {[dict exists $traced $object]} {
          lappend faults "chain $chain loops"
          break
        }
        dict set traced $object $chain
        lassign [scan_centre $object] x y
        if {![dict exists $stripes $chain]} {
          dict set stripes $chain [list $x $x]
        }
        lassign [dict get $stripes $chain] west east
        dict set stripes $chain [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
        set root [scan_clock_root [[$object findITerm CLK] getNet] 0]
        if {$root ne $clock} {
          if {$clock ne {} && ![info exists pending_lockup]} {
            lappend faults "chain $chain goes from $clock to $root without a lockup latch"
          }
          set clock $root
          lappend clocks $root
        }
        unset -nocomplain pending_lockup
        set last $object
        set net [[$object findITerm QN] getNet]
        incr length
      }
    }
  }
  if {$lockups != [llength $clocks] - 1} {
    lappend faults "chain $chain has $lockups lockup latches for clocks $clocks"
  }
  if {$clocks ne {} && $clocks ne [lrange $scan_clock_order 0 [expr {[llength $clocks] - 1}]] \
      && [lsearch $scan_clock_order [lindex $clocks 0]] != 0} {
    lappend faults "chain $chain visits $clocks"
  }
  if {$last ne {} && [string match $sync_first_stage_pattern [plain [$last getName]]]} {
    lappend faults "chain $chain ends on [plain [$last getName]]"
  }
  lappend lengths $length
}
if {[dict size $traced] != [dict size $all_scan]} {
  lappend faults "[expr {[dict size $all_scan] - [dict size $traced]}] scan flops are on no chain"
}
set shortest [::tcl::mathfunc::min {*}$lengths]
set longest [::tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
if {$spread > 0.01} {
  lappend faults [format "lengths %d to %d differ by %.1f%%" $shortest $longest [expr {100.0 * $spread}]]
}

# Each chain's scan pair stands on the north edge above its own stripe.
set misplaced {}
set margin [expr {round(1.0 * $dbu)}]
dict for {chain stripe} $stripes {
  lassign $stripe west east
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[pin_box $name] eq {} || [pin_x $name] < $west - $margin || [pin_x $name] > $east + $margin} {
      lappend misplaced "$name outside [um $west] to [um $east] um"
    }
  }
}
verdict scan_pins [expr {$misplaced eq {} && [dict size $stripes] == $scan_chains}] \
  [expr {$misplaced eq {} ? "every scan pair above its chain's stripe" : [join [lrange $misplaced 0 9] "; "]}]

# the written chain table must agree with the netlist
set table_lengths {}
set stream [open $chain_table]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain ([0-9]+) \S+ \S+ ([0-9]+)} $line -> chain length]} {
    dict set table_lengths $chain $length
  }
}
close $stream
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $table_lengths $chain] || [dict get $table_lengths $chain] != [lindex $lengths $chain]} {
    lappend faults "chain table disagrees on chain $chain"
  }
}
verdict scan_chains [expr {$faults eq {}}] [expr {$faults eq {} ? \
  [format "%d chains of %d to %d flops (%.2f%%), lockup latch at every clock change" $scan_chains $shortest $longest [expr {100.0 * $spread}]] : \
  [join [lrange $faults 0 9] "; "]}]

finish
