# scan insertion on the database: flop swap after the floorplan, stitching by location after global placement

proc scan_cell_suffix {name} {
  if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $name -> base suffix]} {
    return [list $name ""]
  }
  return [list $base $suffix]
}

proc scan_plain_name {name} {
  return [string map {\\ ""} $name]
}

proc scan_net_of {block iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}_[$iterm getInst]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: port $port is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_net"]
    $bterm connect $net
  }
  return $net
}

# flop swap
proc scan_swap_flops {} {
  global scan_flop_map scan_exclude_pattern scan_enable_port inverter_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $scan_enable_port]
  set swapped 0
  set inverted 0
  set skipped 0
  set serial 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [scan_cell_suffix [$master getName]] base suffix
    set name [scan_plain_name [$inst getName]]
    set is_flop [regexp {^(DFF|SDF)} $base]
    if {!$is_flop} {
      continue
    }
    if {[string match $scan_exclude_pattern $name]} {
      incr skipped
      continue
    }
    if {![dict exists $scan_flop_map $base]} {
      error "scan: $name is a $base, which has no scan twin"
    }
    set scan_master [$db findMaster "[dict get $scan_flop_map $base]$suffix"]
    if {$scan_master eq "NULL"} {
      error "scan: no master [dict get $scan_flop_map $base]$suffix"
    }

    # The scan twin has two more pins, so the flop is made anew on the same
    # nets. A flop with Q gets an inverter at D, so the QN of the scan flop
    # keeps the logic polarity of the old Q.
    set inst_name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set has_q [expr {[$master findMTerm QN] eq "NULL"}]
    set out_net [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    [$inst findITerm CLK] connect $clock_net
    if {$has_q} {
      incr serial
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] "scan_polarity_$serial"]
      set inverted_net [odb::dbNet_create $block "scan_polarity_net_$serial"]
      [$inverter findITerm A] connect $data_net
      [$inverter findITerm Y] connect $inverted_net
      [$inst findITerm D] connect $inverted_net
      incr inverted
    } else {
      [$inst findITerm D] connect $data_net
    }
    if {$out_net ne "NULL"} {
      [$inst findITerm QN] connect $out_net
    }

    # Until stitching each flop shifts from its own output, so that
    # placement sees no chain wires.
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect [scan_net_of $block [$inst findITerm QN] scan_self]
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops ($inverted with an inverter at D), $skipped left out in the TAP"
  return $swapped
}

# clock root of a register pin, through buffers, inverters, gates and ICGs
proc scan_clock_root {net depth} {
  if {$depth > 40 || $net eq "NULL"} {
    return {}
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  if {$roots ne {}} {
    return $roots
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  lassign [scan_cell_suffix [[$inst getMaster] getName]] base suffix
  if {[string match ICG* $base]} {
    return [scan_clock_root [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|TIE)} $base]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach root [scan_clock_root [$iterm getNet] [expr {$depth + 1}]] {
      if {[lsearch $roots $root] < 0} {
        lappend roots $root
      }
    }
  }
  return $roots
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy walk through a set of flops from a start point, nearest first.
proc scan_nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      lassign [lindex $item 1] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    lassign [lindex $item 1] x y
    set items [lreplace $items $best $best]
  }
  return $order
}

# Puts a scan port on the north edge at the free M5 track nearest to x,
# at least half a pin pitch from every other pin there.
proc scan_place_port {name x} {
  global pin_layer pin_depth pin_pitch m5_track_offset m5_track_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMax] == [$die yMax]} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  set track [expr {round(($x - $m5_track_offset) / $m5_track_pitch)}]
  for {set step 0} {$step < 10000} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set candidate_x [expr {$m5_track_offset + $candidate * $m5_track_pitch}]
      if {$candidate_x < $pin_pitch || $candidate_x > double([$die xMax]) / $dbu - $pin_pitch} {
        continue
      }
      set free 1
      foreach other $taken {
        if {abs($other - $candidate_x) < $pin_pitch / 2.0} {
          set free 0
          break
        }
      }
      if {$free} {
        place_pin -pin_name $name -layer $pin_layer \
          -location [list $candidate_x [expr {double([$die yMax]) / $dbu - $pin_depth / 2.0}]] \
          -pin_size [list 0.024 $pin_depth]
        return $candidate_x
      }
    }
  }
  error "scan: no free place for $name on the north edge"
}

proc scan_place_port_at {name x} {
  global pin_layer pin_depth
  set block [ord::get_db_block]
  set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$top - $pin_depth / 2.0}]] \
    -pin_size [list 0.024 $pin_depth]
}

# With the scan pins at fixed places, a pin can stand just beyond its
# stripe. The stripe then takes the neighbour's flop nearest the pin, on the
# pin's side of it, and gives the neighbour its own flop nearest the border,
# so the counts stay equal and the chain reaches under both its pins.
proc scan_reach_pins {stripes} {
  global scan_pin_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [[$block getDieArea] yMax]
  set last [expr {[llength $stripes] - 1}]
  for {set chain 0} {$chain <= $last} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set pin_x [expr {round([dict get $scan_pin_x $name] * $dbu)}]
      set own [lsort -integer -index {1 0} [lindex $stripes $chain]]
      if {$pin_x > [lindex $own end 1 0] && $chain < $last} {
        set other [expr {$chain + 1}]
        set east 1
      } elseif {$pin_x < [lindex $own 0 1 0] && $chain > 0} {
        set other [expr {$chain - 1}]
        set east 0
      } else {
        continue
      }
      set best -1
      set best_distance 0
      set index 0
      foreach entry [lindex $stripes $other] {
        lassign [lindex $entry 1] x y
        if {($east && $x >= $pin_x) || (!$east && $x <= $pin_x)} {
          set distance [expr {abs($x - $pin_x) + abs($top - $y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      if {$best < 0} {
        error "scan: no flop of chain $other lies beyond $name"
      }
      set taken [lindex $stripes $other $best]
      set given [lindex $own [expr {$east ? [llength $own] - 1 : 0}]]
      lset stripes $other [lreplace [lindex $stripes $other] $best $best $given]
      set own [lreplace $own [lsearch -exact $own $given] [lsearch -exact $own $given] $taken]
      lset stripes $chain [lsort -integer -index {1 0} $own]
      lset stripes $other [lsort -integer -index {1 0} [lindex $stripes $other]]
    }
  }
  return $stripes
}

# stitching
proc scan_stitch {table_file} {
  global scan_chains scan_enable_port scan_group_size scan_buffer scan_root_buffer
  global lockup_master sync_first_stage_pattern scan_clock_order scan_out_gate scan_pin_x
  set db [ord::get_db]
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # flops with their place and clock
  set entries {}
  set clock_of [dict create]
  foreach inst [scan_flops] {
    set roots [scan_clock_root [[$inst findITerm CLK] getNet] 0]
    if {[llength $roots] != 1 || [lsearch $scan_clock_order [lindex $roots 0]] < 0} {
      error "scan: [scan_plain_name [$inst getName]] is clocked by '$roots', not by one of $scan_clock_order"
    }
    lappend entries [list $inst [scan_centre $inst] [lindex $roots 0]]
    dict set clock_of $inst [lindex $roots 0]
  }
  set total [llength $entries]
  if {$total < $scan_chains} {
    error "scan: only $total scan flops for $scan_chains chains"
  }

  # stripes of equal count, west to east
  set entries [lsort -integer -index {1 0} $entries]
  set stripes {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {($chain * $total) / $scan_chains}]
    set last [expr {(($chain + 1) * $total) / $scan_chains - 1}]
    lappend stripes [lrange $entries $first $last]
  }
  if {[dict size $scan_pin_x] > 0} {
    set stripes [scan_reach_pins $stripes]
  }

  set tables {}
  set enable_net [scan_port_net $block $scan_enable_port]
  set lockups 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lindex $stripes $chain]
    set stripe_west [lindex $stripe 0 1 0]
    set stripe_east [lindex $stripe end 1 0]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double($stripe_east - $stripe_west) / $dbu}]
    # A later layout of the block keeps the released scan pins (scan_pin_x).
    foreach {name share} [list "scan_in\[$chain\]" 0.25 "scan_out\[$chain\]" 0.75] {
      if {[dict exists $scan_pin_x $name]} {
        scan_place_port_at $name [dict get $scan_pin_x $name]
      } else {
        scan_place_port $name [expr {double($stripe_west) / $dbu + $share * $width}]
      }
    }
    set middle_x [lindex $stripe [expr {[llength $stripe] / 2}] 1 0]

    # South down the west half, north up the east half, then the later clocks.
    set order {}
    set domains {}
    foreach clock $scan_clock_order {
      set members {}
      foreach entry $stripe {
        if {[lindex $entry 2] eq $clock} {
          lappend members $entry
        }
      }
      if {$members eq {}} {
        continue
      }
      if {$order eq {}} {
        set down {}
        set up {}
        foreach entry $members {
          if {[lindex $entry 1 0] < $middle_x} {
            lappend down $entry
          } else {
            lappend up $entry
          }
        }
        set down [lsort -integer -decreasing -index {1 1} $down]
        set up [lsort -integer -index {1 1} $up]
        set part {}
        foreach entry [concat $down $up] {
          lappend part [lindex $entry 0]
        }
      } else {
        lassign [scan_centre [lindex $order end]] x y
        set part [scan_nearest_order $members $x $y]
      }
      lappend domains [list $clock [llength $order] [llength $part]]
      set order [concat $order $part]
    }

    # Neither the chain nor a clock's part of it may end on the first stage
    # of a synchronizer, because scan_out or the lockup latch after it would
    # then take a metastable stage's output.
    foreach domain $domains {
      lassign $domain domain_clock start count
      set last [expr {$start + $count - 1}]
      set tail [lindex $order $last]
      if {![string match $sync_first_stage_pattern [scan_plain_name [$tail getName]]]} {
        continue
      }
      set index [expr {$last - 1}]
      while {$index >= $start && [string match $sync_first_stage_pattern [scan_plain_name [[lindex $order $index] getName]]]} {
        incr index -1
      }
      if {$index < $start} {
        error "scan: chain $chain has only first synchronizer stages of $domain_clock at a part's end"
      }
      set swap [lindex $order $index]
      set order [lreplace $order $index $index $tail]
      set order [lreplace $order $last $last $swap]
    }

    # chain wires
    set previous_net [scan_port_net $block "scan_in\[$chain\]"]
    set previous_clock [lindex $domains 0 0]
    set previous_inst {}
    set rows {}
    set position 0
    foreach inst $order {
      set clock [dict get $clock_of $inst]
      if {$clock ne $previous_clock} {
        # lockup latch, open while the earlier clock is low
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
        set latch_net [odb::dbNet_create $block "scan_lockup_net_$chain"]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm Q] connect $latch_net
        lassign [scan_centre $previous_inst] px py
        lassign [scan_centre $inst] nx ny
        $latch setLocation [expr {($px + $nx) / 2}] [expr {($py + $ny) / 2}]
        $latch setPlacementStatus PLACED
        lappend rows [list $chain lockup [scan_plain_name [$latch getName]] $previous_clock]
        set previous_net $latch_net
        incr lockups
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous_clock $clock
      set previous_inst $inst
      lappend rows [list $chain $position [scan_plain_name [$inst getName]] $clock]
      incr position
    }

    # scan_out takes over from the tie cell that held it low
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$out_bterm eq "NULL"} {
      error "scan: port scan_out\[$chain\] is missing"
    }
    set old_net [$out_bterm getNet]
    $out_bterm disconnect

    # The chain's last flop is often a datapath register without reset, so
    # scan_out is gated with scan_en to stay low in functional mode, as the
    # RTL holds it.
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
    set gate_net [odb::dbNet_create $block "scan_out_gate_net_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gate_net
    lassign [scan_centre $previous_inst] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    $out_bterm connect $gate_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set driver [$old_net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] && [$old_net getITermCount] == 1} {
        odb::dbInst_destroy [$driver getInst]
      }
      if {[$old_net getITermCount] == 0} {
        odb::dbNet_destroy $old_net
      }
    }

    # Scan enable: one root buffer at the stripe's north end, and one
    # buffer for each run of neighbouring flops along the chain.
    set root [odb::dbInst_create $block [$db findMaster $scan_root_buffer] "scan_enable_root_$chain"]
    set root_net [odb::dbNet_create $block "scan_enable_root_net_$chain"]
    [$root findITerm A] connect $enable_net
    [$root findITerm Y] connect $root_net
    $root setLocation [expr {($stripe_west + $stripe_east) / 2}] [expr {[$die yMax] - 5000}]
    $root setPlacementStatus PLACED
    for {set start 0} {$start < [llength $order]} {incr start $scan_group_size} {
      set group [lrange $order $start [expr {$start + $scan_group_size - 1}]]
      set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_enable_${chain}_$start"]
      set group_net [odb::dbNet_create $block "scan_enable_net_${chain}_$start"]
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $group_net
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        set se [$inst findITerm SE]
        $se disconnect
        $se connect $group_net
        lassign [scan_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }

    lappend tables [list $chain [llength $order] $domains $rows]
  }

  # placeholder nets left without a load
  foreach net [$block getNets] {
    if {[string match scan_self_* [$net getName]] && [$net getITermCount] <= 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  scan_write_table $table_file $tables
  set lengths {}
  foreach table $tables {
    lappend lengths [lindex $table 1]
  }
  puts "scan: $total flops in $scan_chains chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
  return $tables
}

# chain table
proc scan_write_table {file_name tables} {
  set out [open $file_name w]
  puts $out "# scan chains of dpde, written by the layout flow (flow/scan.tcl)"
  puts $out "# chain <n> <scan_in> <scan_out> <length> <clocks>"
  puts $out "# <n> <position> <instance> <clock>, shifted from scan_in; every scan flop inverts (QN)"
  puts $out "# <n> lockup <instance> <clock>, a latch open while <clock> is low"
  foreach table $tables {
    lassign $table chain length domains rows
    set clocks {}
    foreach domain $domains {
      lappend clocks "[lindex $domain 0]:[lindex $domain 2]"
    }
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [join $clocks ,]"
    foreach row $rows {
      puts $out [join $row " "]
    }
  }
  close $out
}

# Chain order by clock leaf, after the tree is built. Each clock's part of a
# chain keeps its flops, and is walked again so that the flops of one leaf
# net follow each other: a shift path then has no skew to make up, except
# where the chain passes from one leaf to the next. Buffers that repair put
# on the old scan wires and that drive nothing afterwards are removed.
proc scan_order_by_leaf {table_in table_out} {
  global sync_first_stage_pattern
  set block [ord::get_db_block]

  # chains as written at stitching
  set chains [dict create]
  set lockups [dict create]
  set stream [open $table_in]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> chain position name clock]} {
      dict lappend chains $chain [list $name $clock]
    } elseif {[regexp {^([0-9]+) lockup (\S+) (\S+)$} $line -> chain name clock]} {
      dict set lockups $chain $name
    }
  }
  close $stream

  set tables {}
  set transitions 0
  dict for {chain members} $chains {
    set first_inst [$block findInst [lindex $members 0 0]]
    set head_net [[$first_inst findITerm SI] getNet]

    # parts by clock, in shift order
    set parts {}
    set clock_of [dict create]
    foreach member $members {
      lassign $member name clock
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: chain $chain names $name, which the layout does not have"
      }
      dict set clock_of $inst $clock
      if {$parts eq {} || [lindex $parts end 0] ne $clock} {
        lappend parts [list $clock {}]
      }
      lset parts end 1 [concat [lindex $parts end 1] [list $inst]]
    }

    # each part walked leaf by leaf, nearest first, from where the chain stands
    lassign [scan_centre $first_inst] x y
    set order {}
    set domains {}
    foreach part $parts {
      lassign $part clock insts
      set leaves [dict create]
      foreach inst $insts {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst [scan_centre $inst]]
      }
      set walk {}
      while {[dict size $leaves] > 0} {
        set nearest {}
        set nearest_distance -1
        dict for {leaf items} $leaves {
          foreach item $items {
            lassign [lindex $item 1] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
              set nearest $leaf
              set nearest_distance $distance
            }
          }
        }
        set run [scan_nearest_order [dict get $leaves $nearest] $x $y]
        dict unset leaves $nearest
        set walk [concat $walk $run]
        lassign [scan_centre [lindex $walk end]] x y
      }

      # A part must not end on a synchronizer's first stage.
      set last [expr {[llength $walk] - 1}]
      if {[string match $sync_first_stage_pattern [scan_plain_name [[lindex $walk $last] getName]]]} {
        set index [expr {$last - 1}]
        while {$index >= 0 && [string match $sync_first_stage_pattern [scan_plain_name [[lindex $walk $index] getName]]]} {
          incr index -1
        }
        if {$index < 0} {
          error "scan: chain $chain has only first synchronizer stages of $clock"
        }
        set swap [lindex $walk $index]
        set walk [lreplace $walk $index $index [lindex $walk $last]]
        set walk [lreplace $walk $last $last $swap]
      }
      lappend domains [list $clock [llength $order] [llength $walk]]
      set order [concat $order $walk]
    }

    # chain wires again
    set previous_net $head_net
    set previous_inst {}
    set previous_clock [lindex $domains 0 0]
    set rows {}
    set position 0
    foreach inst $order {
      set clock [dict get $clock_of $inst]
      if {$clock ne $previous_clock} {
        set latch [$block findInst [dict get $lockups $chain]]
        foreach {pin net} [list D $previous_net CLK [[$previous_inst findITerm CLK] getNet]] {
          [$latch findITerm $pin] disconnect
          [$latch findITerm $pin] connect $net
        }
        lassign [scan_centre $previous_inst] px py
        lassign [scan_centre $inst] nx ny
        $latch setLocation [expr {($px + $nx) / 2}] [expr {($py + $ny) / 2}]
        lappend rows [list $chain lockup [scan_plain_name [$latch getName]] $previous_clock]
        set previous_net [[$latch findITerm Q] getNet]
      } elseif {$previous_inst ne {} && [[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
        incr transitions
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous_clock $clock
      set previous_inst $inst
      lappend rows [list $chain $position [scan_plain_name [$inst getName]] $clock]
      incr position
    }
    set gate_input [[$block findInst "scan_out_gate_$chain"] findITerm A]
    $gate_input disconnect
    $gate_input connect $previous_net
    lappend tables [list $chain [llength $order] $domains $rows]
  }

  # buffers left driving nothing
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getITermCount] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }

  scan_write_table $table_out $tables
  puts "scan: chains walked by clock leaf, $transitions changes of leaf along them, $removed idle buffers removed"
}
