# Static drop of one supply net with some layers made ideal, so that the
# drop splits into the steps of the grid. A diagnostic, not a check: the
# sign-off's IR item judges the grid.
set db_file $::env(IR_DB)
set power_file $::env(IR_POWER)
set bumps_file $::env(IR_BUMPS)
set net_name $::env(IR_NET)
set ideal $::env(IR_IDEAL)
set out $::env(IR_OUT)

# kit RC table per square at minimum width, vias per cut; M8 and M9 take M7's
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}

read_lef $::env(IR_TECH_LEF)
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
dict for {layer value} $ohms {
  if {[lsearch -exact $ideal $layer] >= 0} {
    set value 1e-6
  }
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set power [dict create]
set file [open $power_file]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $file
# the specification's assumed macro power comes on top of their Liberty figures
set macro_watts {fakeram_256x64 3e-3 fakeram7_256x32 2e-3 fakeregfile_128x64 2e-3 fakeregfile_64x64 2e-3}
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts 0.0
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [expr {$watts + [dict get $macro_watts $master]}]
  }
  if {$watts > 0} {
    incr matched
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}

# sources: 1.6 um squares on the top straps under each bump
set text [read [open $bumps_file]]
regexp "\n$net_name = \\\[(\[^\n\]*)\\\]\n" $text -> entries
set net [$block findNet $net_name]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
set bpin [odb::dbBPin_create $bterm]
set count 0
foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $entries] {
  set half [expr {round(0.8 * $dbu)}]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr count
}
$bpin setPlacementStatus FIRM
puts "instances with power: $matched of [dict size $power]"
puts "sources: $count on $net_name, ideal: $ideal"
analyze_power_grid -net $net_name -voltage_file $out
