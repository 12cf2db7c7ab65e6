# dpde port drivers, loads and budgets (ps, fF), by interface

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports dfe_coef_*]

# Budgets count from the mean clock arrival at the registers, so they are
# taken once the clocks, case analysis and loads above are in place.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]
set tck_outside [at_mean_arrival tck]

# DFE, which abuts the south edge
set dfe_inputs [get_ports {dfe_cap_valid dfe_cap_data[*] dfe_coef_ready}]
set dfe_outputs [get_ports {dfe_coef_valid dfe_coef_first dfe_coef_last dfe_coef_data[*]}]
set_input_delay {*}$clk_outside -max 380 $dfe_inputs
set_input_delay {*}$clk_outside -min 0 $dfe_inputs
set_output_delay {*}$clk_outside -max 380 $dfe_outputs
set_output_delay {*}$clk_outside -min 0 $dfe_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg_clk_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_clk_outside -min 0 $reg_inputs
set_output_delay {*}$reg_clk_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_clk_outside -min 0 $reg_outputs

# resets: the core reset at 40% of the core clock, the register port's
# reset with the rest of that port
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$reg_clk_outside -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports reg_rst_n]

# scan: 5 ns in shift, 40% of the core clock in the other modes
if {$dpde_mode eq "shift"} {
  set scan_budget 5000
} else {
  set scan_budget [expr {0.4 * $clk_period}]
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out[*]]

# The scan outputs are gated with scan_en after stitching. The flow times
# at the functional clocks, where that path through the gates does not
# exist, so it is cut there and timed in shift alone.
if {$dpde_mode eq "flow"} {
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out[*]]
}

# In shift the input and output budgets of scan_en and scan_out take the
# whole period, so their combinational path through the gates gets two
# cycles. The tester never strobes scan_out within one shift period after
# scan_en changes, as tests/gate/scan_enable_protocol.sv asserts.
if {$dpde_mode eq "shift"} {
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out[*]]
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports scan_out[*]]
}

# TAP: tdo changes on the falling edge of tck, and the chip's TAP network
# samples it on its own falling edge, so its budget counts from that edge.
set_input_delay {*}$tck_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] [get_ports trst_n]
set_input_delay {*}$tck_outside -min 0 [get_ports trst_n]
set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]
