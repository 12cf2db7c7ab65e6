# dpde constraints: scan shift
set dpde_mode shift
# scan_en is left free, so that its tree to the SE pins, the clock gates
# and the scan output gates is timed against the shift clocks
set scan_enable free
set test_mode 1
set bist_active free
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/dpde_clocks.sdc
source $constraints_dir/dpde_cases.sdc
source $constraints_dir/dpde_ports.sdc
source $constraints_dir/dpde_crossings.sdc
