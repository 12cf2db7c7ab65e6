# dpde constraints: functional mode
set dpde_mode func
set scan_enable 0
set test_mode 0
set bist_active 0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/dpde_clocks.sdc
source $constraints_dir/dpde_cases.sdc
source $constraints_dir/dpde_ports.sdc
source $constraints_dir/dpde_crossings.sdc
