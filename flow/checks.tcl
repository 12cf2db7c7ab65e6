# gates that stop a stage with a non-zero exit

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# A constraint whose object list comes back empty only warns, so the
# reader's messages are caught and any such warning stops the flow. The
# wording of those warnings comes from the hook (unmatched_messages).
source $::env(FLOW_HOOKS)/constraint_messages.tcl

proc read_constraints {file_name} {
  global unmatched_messages
  if {![file exists $file_name]} {
    flow_fail "no constraints file $file_name"
  }
  tee -variable sdc_log [list read_sdc $file_name]
  set unmatched {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp $unmatched_messages $line]} {
      lappend unmatched $line
    }
  }
  if {$unmatched ne {}} {
    flow_fail "constraints that match nothing in $file_name:\n[join $unmatched \n]"
  }
}

proc check_constrained {report_file} {
  tee -variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
  set out [open $report_file w]
  puts $out $setup_log
  close $out
  if {[regexp {Warning} $setup_log]} {
    flow_fail "check_setup found gaps (see $report_file):\n$setup_log"
  }
}

proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    flow_fail "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 9]"
  }
  puts "check: every supply pin is on a supply net"
}

proc check_macros {} {
  global macro_pin_track
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $macro_pin_track offset pitch
  set offset [expr {round($offset * $dbu)}]
  set pitch [expr {round($pitch * $dbu)}]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[lsearch {R0 MX MY R180} [$inst getOrient]] < 0} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || ([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - $offset) % $pitch != 0} {
        lappend faults "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {$faults ne {}} {
    flow_fail "illegal macros:\n[join $faults \n]"
  }
  puts "check: $count macros fixed, on the site grid and M4 tracks, inside the core and apart"
}

proc check_legal_placement {report_file} {
  if {[catch {check_placement -verbose -report_file_name $report_file} message]} {
    flow_fail "check_placement: $message"
  }
  if {[file exists $report_file] && [file size $report_file] > 0} {
    flow_fail "check_placement found faults (see $report_file)"
  }
  puts "check: placement is legal"
}
