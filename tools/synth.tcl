# dpde synthesis at the SS corner (0.63 V, 100 C)
# SYNTH_THREADS=N gatesyn tools/synth.tcl BUILD_DIR RTL_FILE..

set build_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries: LVT base, SLVT allowed, the macros' views last
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the layout puts in the scan
# flops, lockup latches and clock gates itself.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DLL* DHL* ICGx*DC_*}
set_thread_count $::env(SYNTH_THREADS)

# Each constant output gets a tie cell of its own. The scan outputs are held
# low until the chains are stitched, and the stitching removes a port's own
# tie cell; a shared tie cell behind buffers would leave buffers driving
# nets named after the ports.
set_tie_cells -per_port

# Registers keep their names and polarity, so the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its cells apart, so cells and area count per unit.
set_keep_hierarchy -all -across

# The clock gate wrapper is written as a latch and a gate for simulation.
# Here it becomes the kit's integrated clock gate, so that the tree builder
# and the timer see one gating cell with its own checks.
set binding_dir [file join [file dirname [info script]] bindings]
set design_files [lsearch -all -inline -not -glob $rtl_files */dpde_icg.sv]
lappend design_files $binding_dir/dpde_icg.sv

read_rtl -top dpde {*}$design_files
link_design dpde

# The reset synchronizers keep the form of their test mode mux. Built
# across the module border, the mux took a consensus term (raw reset AND
# stage 2) into the register block's logic, which let the raw reset reach
# its flops whatever the test mode and failed the reset crossing check.
set_dont_touch [get_cells {u_core_reset u_reg_reset}]

read_sdc -read_dir /opt/signoff constraints/dpde_flow.sdc

synthesize -stages $build_dir/synth_stages
report_results
report_cell_usage
write_netlist -flat -paths $build_dir/1_synth.v
