# Latest arrival at SS of every driver pin, and the required time of every
# register data pin, of a final layout on its own extraction: the timing
# that the metal-only patch is chosen by
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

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
read_db $build_dir/6_final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Arrivals are the worst over both corners, which is SS for every path that
# matters here; an unconstrained pin is written as a dash.
set out [open $::env(ARRIVALS_OUT) w]
puts $out "# pin arrival_ps required_ps: latest arrival at driver pins, required time at register inputs"
set drivers 0
set sinks 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set pin [get_pins $name]
      set arrival [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$arrival eq "" || ($fall ne "" && $fall > $arrival)} {
        set arrival $fall
      }
      puts $out "$name [expr {$arrival eq {} ? {-} : [format %.1f $arrival]}] -"
      incr drivers
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      set pin [get_pins $name]
      set slack [get_property $pin slack_max]
      set arrival [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$arrival eq "" || ($fall ne "" && $fall > $arrival)} {
        set arrival $fall
      }
      if {$slack eq "" || $arrival eq "" || abs($slack) > 1e6} {
        puts $out "$name - -"
      } else {
        puts $out "$name [format %.1f $arrival] [format %.1f [expr {$arrival + $slack}]]"
      }
      incr sinks
    }
  }
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input"} {
    if {[catch {get_property $port arrival_max_rise} arrival]} {
      set arrival {}
    }
    puts $out "[get_full_name $port] [expr {$arrival eq {} ? {-} : [format %.1f $arrival]}] -"
  }
}
close $out
puts "net arrivals: $drivers driver pins and $sinks data pins written"
