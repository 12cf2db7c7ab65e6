# dpde clocks, uncertainty and derates (ps); the mode file sets dpde_mode

# clk and reg_clk come from the tester at 100 MHz in scan shift, in phase
if {$dpde_mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period 943
  set reg_clk_period 4000
}

# The 1.2 GHz speed grade (dpde_fast) is the same block at 833 ps; its flow
# and sign-off set DPDE_CLK_PERIOD in the environment.
if {$dpde_mode ne "shift" && [info exists ::env(DPDE_CLK_PERIOD)]} {
  set clk_period $::env(DPDE_CLK_PERIOD)
}
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# uncertainty: setup 3% of the period, hold 8 ps
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_clk_period}] [get_clocks reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk tck}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays and checks carry 10%.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
set_timing_derate -early -cell_check 1.10 $macro_cells
set_timing_derate -late -cell_check 1.10 $macro_cells
