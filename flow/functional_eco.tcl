# dpde functional ECO on the routed database of a release
# ECO_START_DB is the released final database, ECO_EDITS the gates and
# registers written by scripts/eco_cones.py, ECO_SCAN_TABLE the release's
# chain table, FLOW_HOOKS the folder of the tool's own repair and wiring
# check calls. The result is this build's 5_route.odb, so that the hold
# ECO and final stages of the main flow follow unchanged.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl

# design at SS and FF
define_corners ss ff
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $::env(ECO_START_DB)

# As in routing, the constraints come before the global routes' parasitics,
# so that release 1.1's layout rebuilds as released.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the release's cells and places, to prove afterwards that none moved
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco: [dict size $start_places] cells in the release"
set handle [open $build_dir/eco_release_cells.txt w]
puts $handle [join [dict keys $start_places] "\n"]
close $handle

remove_fillers
global_route -start_incremental

# registers by name without the synthesis suffix or the escapes of the
# netlist's bus brackets
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_register_key {name} {
  return [string map {\\ {}} [lindex [split $name "\$"] 0]]
}
set register_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
    dict set register_of [eco_register_key [$inst getName]] $inst
  }
}
puts "eco: [dict size $register_of] registers in the release"


# edit helpers
set new_nets [dict create]
set new_insts {}
set new_registers {}
set old_d_nets {}
set touched_nets [dict create]

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the net at the end of the longest chain of buffers from a net, and the
# chain's length
proc eco_deepest {net} {
  set best [list $net 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [eco_deepest $output] deeper depth
    if {$depth + 1 > [lindex $best 1]} {
      set best [list $deeper [expr {$depth + 1}]]
    }
  }
  return $best
}

# A load that only carries the scan chain: a scan input, or a hold buffer
# that the hold ECO put in front of scan inputs, followed to its loads.
proc eco_scan_load {load} {
  if {[$load isOutputSignal]} {
    return 0
  }
  if {[[$load getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$load getInst]
  if {![string match "hold*" [$inst getName]] || ![string match "BUF*" [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach next [$net getITerms] {
    if {$next ne [$inst findITerm Y] && ![eco_scan_load $next]} {
      return 0
    }
  }
  return 1
}

# Resolve a reference of the edit list to a net of the database.
proc eco_net {reference} {
  global new_nets register_of block touched_nets
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block [eco_escaped "eco_$name"]]
        if {$net eq "NULL"} {
          error "eco: net eco_$name exists already"
        }
        dict set new_nets $name $net
      }
      set net [dict get $new_nets $name]
    }
    reg {
      if {![dict exists $register_of $name]} {
        error "eco: no register $name in the database"
      }
      set net [eco_output_net [dict get $register_of $name] $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      # The release delays each input behind its buffer for hold, so a new
      # gate reads the input at the end of the longest buffer chain, where
      # the release's own registers read it.
      set net [lindex [eco_deepest [$bterm getNet]] 0]
    }
    output {
      # The module's one output leaves from a gate. Its flops' outputs also
      # leave it, but only into the scan chain.
      set outputs [dict create]
      foreach inst [$block getInsts] {
        if {![string match "$name.*" [$inst getName]]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {![string match "$name.*" [[$load getInst] getName]] && ![eco_scan_load $load]} {
              dict set outputs [[$iterm getNet] getName] [$iterm getNet]
            }
          }
        }
      }
      if {[dict size $outputs] != 1} {
        error "eco: $name has [dict size $outputs] outputs, [dict keys $outputs]"
      }
      set net [lindex [dict values $outputs] 0]
    }
    default {
      error "eco: reference $reference"
    }
  }
  dict set touched_nets [$net getName] 1
  return $net
}

proc eco_new_register {name master sibling} {
  global block register_of new_insts new_registers scan_flop_map
  if {![dict exists $register_of $sibling]} {
    error "eco: no register $sibling for the clock of $name"
  }
  set neighbour [dict get $register_of $sibling]
  regexp {^(.*)(_ASAP7_75t_\w+)$} $master -> base suffix
  set inst [odb::dbInst_create $block [eco_master "[dict get $scan_flop_map $base]$suffix"] [eco_escaped $name]]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set register_of [eco_register_key $name] $inst
  lappend new_insts $inst
  lappend new_registers [list $inst $neighbour]
}

proc eco_new_gate {name master connections} {
  global block new_insts
  if {![regsub {\.([^.]*)$} $name {.eco\1} cell_name]} {
    set cell_name "eco$name"
  }
  set inst [odb::dbInst_create $block [eco_master $master] [eco_escaped $cell_name]]
  if {$inst eq "NULL"} {
    error "eco: cell $cell_name exists already"
  }
  foreach connection $connections {
    set pin [lindex $connection 0]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [eco_net [lrange $connection 1 end]]
  }
  lappend new_insts $inst
}

proc eco_rebind {name reference} {
  global register_of old_d_nets
  set inst [dict get $register_of $name]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_d_nets $old
  }
  $iterm connect [eco_net $reference]
}

# the edits
source $::env(ECO_EDITS)
puts "eco: [llength $new_insts] new cells, [llength $new_registers] of them registers, [dict size $new_nets] new nets"

# Gates that drove only a rebuilt register's old input are now unused, and
# so is their own fan-in where nothing else reads it.
set removed {}
set dead {}
foreach net $old_d_nets {
  lappend dead [$net getName]
}
while {$dead ne {}} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set used 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG|DLL|DHL|TAP)} [$master getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead [[$iterm getNet] getName]
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] unused cells removed"

# placement of the new cells
# Each new cell starts at the mean of the placed cells it connects to; cells
# that connect only to new ones follow in later passes. Then every release
# cell is locked and the new ones are legalized into free sites.
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [string match clknet* [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $start_places [$peer getName]] || [dict exists $placed [$peer getName]]} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {$xs eq {}} {
      continue
    }
    set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    if {[llength $xs] > 2} {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  error "eco: [expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
}

# Release cells are locked around each legalization, so only new cells move.
proc eco_legalize {} {
  global block start_places
  set status_of [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status_of [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $status_of {
    [$block findInst $name] setPlacementStatus $status
  }
}

eco_legalize

# scan: each new register goes into the chain of the nearest flop on its
# clock, just ahead of that flop. A chain takes a second new register only
# when every chain with that clock has one already, and registers on the
# clocks with fewest chains choose first.
set table_in $::env(ECO_SCAN_TABLE)
set chain_lines {}
set entry_of [dict create]
set chains_of [dict create]
set handle [open $table_in]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name clock]} {
    dict set entry_of $name [list $chain $position $clock]
    dict set chains_of $clock $chain 1
  }
}
set ordered {}
foreach item $new_registers {
  lassign $item inst sibling
  set clock [lindex [dict get $entry_of [eco_plain [$sibling getName]]] 2]
  lappend ordered [list [dict size [dict get $chains_of $clock]] $clock $inst]
}
set added_to [dict create]
set inserted {}
foreach item [lsort -integer -index 0 $ordered] {
  lassign $item - clock inst
  lassign [$inst getLocation] x y
  set fewest 1000000
  dict for {chain -} [dict get $chains_of $clock] {
    set count [expr {[dict exists $added_to $chain] ? [dict get $added_to $chain] : 0}]
    set fewest [expr {min($fewest, $count)}]
  }
  set best {}
  set best_distance 0
  dict for {name entry} $entry_of {
    lassign $entry chain position entry_clock
    set count [expr {[dict exists $added_to $chain] ? [dict get $added_to $chain] : 0}]
    if {$entry_clock ne $clock || $count > $fewest} {
      continue
    }
    set other [$block findInst $name]
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no chain left for [$inst getName]"
  }
  lassign [dict get $entry_of [eco_plain [$best getName]]] chain position
  dict incr added_to $chain
  set si [$best findITerm SI]
  set link [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $link
  $si connect [eco_output_net $inst QN]
  dict set touched_nets [$link getName] 1
  dict set touched_nets [[[$inst findITerm QN] getNet] getName] 1
  lappend inserted [list [eco_plain [$inst getName]] [eco_plain [$best getName]] $chain]
  puts [format "eco: [$inst getName] into chain $chain ahead of [$best getName], %.1f um away" [expr {double($best_distance) / $dbu}]]
}

# chain table with the new registers
set table_out $build_dir/scan_chains.txt
set out [open $table_out w]
set insert_before [dict create]
foreach item $inserted {
  dict set insert_before [lindex $item 1] [lindex $item 0]
}
set counts [dict create]
set positions [dict create]
foreach line $lines {
  if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name clock]} {
    if {[dict exists $insert_before $name]} {
      dict incr counts "$chain $clock"
    }
  }
}
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\S+)$} $line -> chain scan_in scan_out length clocks]} {
    set parts {}
    set added 0
    foreach part [split $clocks ,] {
      lassign [split $part :] clock count
      if {[dict exists $counts "$chain $clock"]} {
        set extra [dict get $counts "$chain $clock"]
        incr count $extra
        incr added $extra
      }
      lappend parts "$clock:$count"
    }
    puts $out "chain $chain $scan_in $scan_out [expr {$length + $added}] [join $parts ,]"
  } elseif {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name clock]} {
    dict incr positions $chain 0
    if {[dict exists $insert_before $name]} {
      puts $out "$chain [dict get $positions $chain] [dict get $insert_before $name] $clock"
      dict incr positions $chain
    }
    puts $out "$chain [dict get $positions $chain] $name $clock"
    dict incr positions $chain
  } elseif {[string match "# scan chains of dpde*" $line]} {
    puts $out "# scan chains of dpde, written by flow/place.tcl and extended by flow/functional_eco.tcl"
  } elseif {$line ne "" || [lindex $lines end] ne $line} {
    puts $out $line
  }
}
close $out

global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# repair of the new paths
# Release cells keep their size, so that none has to move; repair buffers
# and sizes only the new cells. The repair hook moves no cell, rebuilds no
# logic and repairs hold only where it misses, so that the hold ECO after
# routing finds the new paths met.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
repair_design
set hook_dir $::env(FLOW_HOOKS)
source $hook_dir/functional_eco_repair.tcl
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# The setup repair sizes release cells despite dont_touch, on release paths
# that only the global routes' estimate makes fail. Each such cell gets its
# own master and place back.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    continue
  }
  set master [dict get $start_masters $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [eco_master $master]
    incr restored
  }
  $inst setLocation {*}[dict get $start_places $name]
}
puts "eco: $restored release cells sized by the repair set back"
global_route -start_incremental
eco_legalize

# Every net whose pins changed is routed again from scratch.
set rerouted 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set touched 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $touched nets touched, $rerouted of them still wired and unrouted here"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion_repaired.rpt
check_legal_placement $report_dir/5_eco_legal.rpt

# no release cell moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [$inst getLocation] ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
if {$moved ne {}} {
  error "eco: [llength $moved] release cells moved, first [lrange $moved 0 4]"
}

estimate_parasitics -global_routing
set timing_report $report_dir/5_eco_global_timing.rpt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1}
write_db $build_dir/5_eco_placed.odb

# macro pin columns, as in routing
set tech [ord::get_db_tech]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set columns [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    dict lappend columns [list [$box xMin] [$box xMax]] [$box yMin] [$box yMax]
  }
  dict for {span ys} $columns {
    if {[llength $ys] < 2 * $pin_column_least} {
      continue
    }
    lassign $span x0 x1
    foreach layer {M5 V4} {
      lappend pin_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        $x0 [tcl::mathfunc::min {*}$ys] $x1 [tcl::mathfunc::max {*}$ys]]
    }
  }
}

detailed_route -output_drc $report_dir/5_eco_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

filler_placement $filler_cells
global_connect

# what changed, for the run record and sign-off's frozen goals
set summary [open $report_dir/5_eco_changes.txt w]
puts $summary "new cells [llength $new_insts] (registers [llength $new_registers])"
puts $summary "removed cells [llength $removed]"
puts $summary "nets routed again $rerouted"
foreach name $removed {
  puts $summary "removed $name"
}
close $summary
source $hook_dir/wiring_faults.tcl
puts "eco: $wiring_faults wiring faults"

# The hold repair that follows legalizes its buffers with the release's
# cells locked, and flow/eco_release.tcl frees them again.
set locked [open $build_dir/eco_locked.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    puts $locked [$inst getName]
  }
}
close $locked
write_db $build_dir/5_route.odb
