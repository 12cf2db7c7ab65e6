# dpde case analysis by mode; the mode file sets scan_enable, test_mode and
# bist_active to 0, 1 or free

# scan enable
if {$scan_enable ne "free"} {
  # The scan enable is a mode pin that holds the functional paths in func,
  # capture and mbist. Shift leaves it free, so its tree is timed there.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# Test mode is the TAP's own unscanned flop, static for a whole scan
# session. Its cell has only an inverted output, so the pin takes the
# complement of the mode.
if {$test_mode ne "free"} {
  set test_mode_register [get_cells u_tap?test_mode*]
  foreach pin [get_pins -of_objects $test_mode_register -filter "direction == output"] {
    set_case_analysis [expr {[string match */QN [get_full_name $pin]] ? !$test_mode : $test_mode}] $pin
  }
}

# Every macro wrapper registers the BIST select locally. Holding those flops
# apart keeps the functional paths to the macros in func and the BIST paths
# in mbist, each mode timing what runs in it.
if {$bist_active ne "free"} {
  set bist_registers [get_cells *mem?bist_active*]
  foreach pin [get_pins -of_objects $bist_registers -filter "direction == output"] {
    set_case_analysis [expr {[string match */QN [get_full_name $pin]] ? !$bist_active : $bist_active}] $pin
  }
}
