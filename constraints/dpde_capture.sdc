# dpde constraints: at-speed scan capture
set dpde_mode capture
set scan_enable 0
set test_mode 1
set bist_active free
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/dpde_clocks.sdc
source $constraints_dir/dpde_cases.sdc
source $constraints_dir/dpde_ports.sdc
source $constraints_dir/dpde_crossings.sdc
