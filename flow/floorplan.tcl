# dpde floorplan
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build_dir/1_synth.v
link_design dpde
read_constraints $sdc_file
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Cell area counts every flop outside the TAP as its scan twin, because the
# swap comes after the outline is fixed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  lassign [scan_cell_suffix [$master getName]] base suffix
  if {[dict exists $scan_flop_map $base] && ![string match $scan_exclude_pattern [scan_plain_name [$inst getName]]]} {
    set twin [$db findMaster "[dict get $scan_flop_map $base]$suffix"]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline: frozen numbers. The core inside the margin must still hold the
# cells and macros at the starting utilization.
lassign $die_size die_width die_height
set site_master {}
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
set rows [expr {$core_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
  flow_fail [format "core height %.3f um is not a whole number of rows" $core_height]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um (%.3f:1)" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
if {$utilization > $start_utilization + 0.005} {
  flow_fail [format "cells and macros fill %.1f%% of the frozen core, over the starting %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $start_utilization}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# scan flops
scan_swap_flops

# macros
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_index {inst array_name} {
  if {![regexp "${array_name}\\\[(\[0-9\]+)\\\]" [scan_plain_name [$inst getName]] -> index]} {
    error "floorplan: [$inst getName] has no index in $array_name"
  }
  return $index
}

# Put a macro's lower left corner at x y (um), then move it down onto the
# M4 tracks so that every pin meets a track.
proc place_memory {inst x y orient} {
  global site_width macro_pin_track dbu
  $inst setOrient $orient
  set x [expr {round($x / $site_width) * $site_width}]
  $inst setLocation [um $x] [um $y]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin [$iterm getBBox]
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign $macro_pin_track offset pitch
  set shift [expr {($centre - [um $offset]) % [um $pitch]}]
  lassign [$inst getLocation] lx ly
  $inst setLocation $lx [expr {$ly - $shift}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-50s %-4s at %8.3f %8.3f" [scan_plain_name [$inst getName]] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# bottom and top of a placed macro, in um
proc macro_rows {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Capture row: PA0 to PA7 west to east in facing pairs, R180 west and MX
# east, so both pin edges meet in the pair's channel with the write pins
# south and rd_out north. The row fills the core width.
set capture [find_macros fakeram_256x64]
if {[llength $capture] != 8} {
  flow_fail "expected 8 capture macros, found [llength $capture]"
}
set capture [lsort -command {apply {{a b} {expr {[macro_index $a gen_capture_mem] - [macro_index $b gen_capture_mem]}}}} $capture]
set capture_master [[lindex $capture 0] getMaster]
set capture_width [expr {double([$capture_master getWidth]) / $dbu}]
set pin_channel [expr {($core_width - 8 * $capture_width - 3 * $back_gap) / 4.0}]
if {$pin_channel < $pin_channel_min} {
  flow_fail [format "capture pin channels of %.2f um, under %.2f um" $pin_channel $pin_channel_min]
}
set capture_y [expr {$core_y0 + $input_band}]
set pair_pitch [expr {2 * $capture_width + $pin_channel + $back_gap}]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [expr {$core_x0 + $pair * $pair_pitch}]
  set east_x [expr {$west_x + $capture_width + $pin_channel}]
  place_memory [lindex $capture [expr {2 * $pair}]] $west_x $capture_y R180
  place_memory [lindex $capture [expr {2 * $pair + 1}]] $east_x $capture_y MX
  lappend channels [concat [list [expr {$west_x + $capture_width}] $east_x] [macro_rows [lindex $capture [expr {2 * $pair}]]]]
}
set capture_top [expr {double([[[lindex $capture 0] getBBox] yMax]) / $dbu}]

# North band: Gram store in two facing pairs around the centre, rdata at the
# bottom; solver macro in the north-east corner with its pins facing west.
set gram [find_macros fakeregfile_128x64]
if {[llength $gram] != 4} {
  flow_fail "expected 4 Gram macros, found [llength $gram]"
}
set gram [lsort -command {apply {{a b} {expr {[macro_index $a gen_gram_mem] - [macro_index $b gen_gram_mem]}}}} $gram]
set gram_master [[lindex $gram 0] getMaster]
set gram_width [expr {double([$gram_master getWidth]) / $dbu}]
set gram_height [expr {double([$gram_master getHeight]) / $dbu}]
set gram_bank [expr {4 * $gram_width + 2 * $gram_channel + $back_gap}]
set gram_x [expr {$core_x0 + $gram_centre * $core_width - $gram_bank / 2}]
set gram_y [expr {$core_y1 - $gram_height}]
place_memory [lindex $gram 0] $gram_x $gram_y MY
place_memory [lindex $gram 1] [expr {$gram_x + $gram_width + $gram_channel}] $gram_y R0
set gram_x2 [expr {$gram_x + 2 * $gram_width + $gram_channel + $back_gap}]
place_memory [lindex $gram 2] $gram_x2 $gram_y MY
place_memory [lindex $gram 3] [expr {$gram_x2 + $gram_width + $gram_channel}] $gram_y R0
lappend channels [concat [list [expr {$gram_x + $gram_width}] [expr {$gram_x + $gram_width + $gram_channel}]] [macro_rows [lindex $gram 0]]]
lappend channels [concat [list [expr {$gram_x2 + $gram_width}] [expr {$gram_x2 + $gram_width + $gram_channel}]] [macro_rows [lindex $gram 2]]]

set solver [find_macros fakeregfile_64x64]
if {[llength $solver] != 1} {
  flow_fail "expected 1 solver macro, found [llength $solver]"
}
set solver_master [[lindex $solver 0] getMaster]
place_memory [lindex $solver 0] \
  [expr {$solver_centre - double([$solver_master getWidth]) / $dbu / 2.0}] \
  [expr {$core_y1 - double([$solver_master getHeight]) / $dbu}] R0

# Middle band: coupling macro west of centre, pins facing east to the
# coefficient cache and the reflection lanes.
set coupling [find_macros fakeram7_256x32]
if {[llength $coupling] != 1} {
  flow_fail "expected 1 coupling macro, found [llength $coupling]"
}
set coupling_master [[lindex $coupling 0] getMaster]
set coupling_width [expr {double([$coupling_master getWidth]) / $dbu}]
set coupling_y [expr {$capture_top + $macro_halo + $middle_gap}]
set coupling_x1 [expr {$core_x0 + $coupling_edge * $core_width}]

# On a low core the macro reaches up beside the Gram store, and its pins
# then need a full channel in front of the first Gram macro.
if {$coupling_y + double([$coupling_master getHeight]) / $dbu + $macro_halo > $gram_y - $macro_halo} {
  set coupling_x1 [expr {min($coupling_x1, $gram_x - $gram_channel)}]
}
set coupling_x [expr {$coupling_x1 - $coupling_width}]
place_memory [lindex $coupling 0] $coupling_x $coupling_y MY

check_macros

# rows and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $short_row_limit

# Pin channels keep their middle free for the pin wires; the read-data
# registers sit at the channel mouths.
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set blockage [odb::dbBlockage_create $block [um $x0] [um [expr {$y0 + $channel_mouth}]] \
    [um $x1] [um [expr {$y1 - $channel_mouth}]]]
  $blockage setSoft
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $mesh_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

if {$edge_macro_m5_pitch != $macro_m5_pitch} {
  # A macro takes the first grid that names it. -instances takes regular
  # expressions: each name is quoted whole.
  set edge_names {}
  foreach inst [list [lindex $capture 0] [lindex $capture end]] {
    lappend edge_names "^[regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&}]\$"
  }
  define_pdn_grid -name edge_memories -macro -instances $edge_names -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid edge_memories -layer M5 -width $m5_width \
    -spacing [expr {$edge_macro_m5_pitch / 2.0 - $m5_width}] -pitch $edge_macro_m5_pitch
  add_pdn_connect -grid edge_memories -layers {M4 M5}
  add_pdn_connect -grid edge_memories -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
}
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $macro_m5_spacing -pitch $macro_m5_pitch
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
pdngen

# pins
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins sit on M5 slots of one pin pitch along the south and north edges.
# The pitch comes down by whole tracks where the DFE's pins would not fit.
set dfe_pins [concat dfe_cap_valid [bus dfe_cap_data 512] \
  dfe_coef_ready dfe_coef_valid dfe_coef_first dfe_coef_last [bus dfe_coef_data 32]]
while {[llength $dfe_pins] * $pin_pitch > $die_width - 2 * $pin_corner} {
  set pin_pitch [expr {$pin_pitch - $m5_track_pitch}]
  if {$pin_pitch < $pin_pitch_min} {
    flow_fail "[llength $dfe_pins] DFE pins do not fit the south edge of $die_width um"
  }
}
set slot_count [expr {int(floor(($die_width - 2 * $pin_corner) / $pin_pitch))}]
set slot_x0 [expr {($die_width - ($slot_count - 1) * $pin_pitch) / 2.0}]
set slot_x0 [expr {$m5_track_offset + round(($slot_x0 - $m5_track_offset) / $m5_track_pitch) * $m5_track_pitch}]

proc slot_x {slot} {
  global slot_x0 pin_pitch
  return [expr {$slot_x0 + $slot * $pin_pitch}]
}

proc put_pin {name edge slot} {
  global die_height pin_layer pin_depth placed_pins
  if {$edge eq "south"} {
    set y [expr {$pin_depth / 2.0}]
  } else {
    set y [expr {$die_height - $pin_depth / 2.0}]
  }
  place_pin -pin_name $name -layer $pin_layer -location [list [slot_x $slot] $y] -pin_size [list 0.024 $pin_depth]
  dict set placed_pins $name $edge
}

# Pins of a group take free slots one after another from a start slot.
proc put_pin_run {names edge slot step} {
  upvar #0 used_slots_$edge used
  foreach name $names {
    while {[dict exists $used $slot]} {
      incr slot $step
    }
    put_pin $name $edge $slot
    dict set used $slot $name
    incr slot $step
  }
}

set placed_pins [dict create]
set used_slots_south [dict create]
set used_slots_north [dict create]

# DFE edge, in the DFE's own order
puts [format "floorplan: pins at a pitch of %.3f um" $pin_pitch]
put_pin_run $dfe_pins south [expr {($slot_count - [llength $dfe_pins]) / 2}] 1

# register port west, clock and reset at the centre, TAP east. These take
# every other slot, so the scan pins can move next to their chains' stripes
# once placement has made the stripes.
set reg_pins [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr 10] [bus reg_wdata 32] \
  reg_ack [bus reg_rdata 32] reg_irq]
put_pin_run $reg_pins north 0 2
put_pin_run {clk rst_n scan_en} north [expr {2 * ($slot_count / 4) - 2}] 2
put_pin_run {tdo tdi tms trst_n tck} north [expr {2 * (($slot_count - 1) / 2)}] -2

# scan pairs, evenly spread until stitching
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] quarter {0.25 0.75} {
    set slot [expr {int(round(($die_width * ($chain + $quarter) / $scan_chains - $slot_x0) / $pin_pitch))}]
    put_pin_run [list $name] north [expr {$slot | 1}] 1
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed_pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne {}} {
  flow_fail "ports without a place: $missing"
}

# checks
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    flow_fail "power grid of $net: $message"
  }
}

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
