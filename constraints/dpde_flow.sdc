# dpde constraints for synthesis and placement: functional clocks, with the
# scan enable and test mode left free so that shift paths are repaired too
set dpde_mode flow
set scan_enable free
set test_mode free
set bist_active free
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/dpde_clocks.sdc
source $constraints_dir/dpde_cases.sdc
source $constraints_dir/dpde_ports.sdc
source $constraints_dir/dpde_crossings.sdc
