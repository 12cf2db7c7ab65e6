# dpde metal-only ECO: spare cells rewired on a routed database, with no
# cell added, removed, moved or resized
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(METAL_ECO_START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]

# Edits, one a line: a spare's pin and the net it joins, given either as a
# driver's pin or as a net by name, which is made when it does not exist.
set edits {}
set stream [open $::env(METAL_ECO_EDITS)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq {} || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(pin|net)\s+(\S+)(?:\s+(\S+))?$} $line -> name pin kind target target_pin]} {
    flow_fail "metal ECO: unread edit '$line'"
  }
  if {![string match $spare_prefix* $name]} {
    flow_fail "metal ECO: $name is not a spare cell"
  }
  lappend edits [list $name $pin $kind $target $target_pin]
}
close $stream

global_route -start_incremental
set touched [dict create]
set rewired [dict create]
foreach edit $edits {
  lassign $edit name pin kind target target_pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "metal ECO: no cell $name"
  }
  if {$kind eq "pin"} {
    set driver [$block findInst $target]
    if {$driver eq "NULL" || [$driver findITerm $target_pin] eq "NULL"} {
      flow_fail "metal ECO: no pin $target/$target_pin"
    }
    set net [[$driver findITerm $target_pin] getNet]
  } else {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
    }
  }

  # The spare's do-not-touch mark is lifted for the edit and set again.
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep_net
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched [$net getName] $net
  dict set rewired $name 1
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/6_metal_eco_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
global_connect
puts "metal ECO: [llength $edits] pins of [dict size $rewired] spares rewired, [dict size $touched] nets routed again"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
