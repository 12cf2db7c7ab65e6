# registers whose next state the abort changes; name[* takes every bit
# register block: request kind, transfer sequence, sticky bits, STATUS read
u_regs.host_kind[*
u_regs.port_state[*
u_regs.host_req
u_regs.reg_ack
u_regs.access_error
u_regs.start_refused
u_regs.reg_rdata[6]
# control: host answer, sequencer, phase pulses and counters
u_control.host_state[*
u_control.host_ack
u_control.host_refused
u_control.host_rdata[*
u_control.estimate_state[*
u_control.capture[*
u_control.arm
u_control.accum_start
u_control.accum_first
u_control.solve_start
u_control.done_toggle
u_control.u_load_cycles.counting
u_control.u_accum_cycles.counting
u_control.u_solve_cycles.counting
# capture, accumulation schedule, solver and link
u_datapath.u_capture.armed
u_datapath.u_seq.running
u_datapath.u_seq.busy
u_solver.phase[*
u_solver.copy_reading
u_solver.coef_valid
u_solver.copy_valid[*
u_solver.load_issued
u_solver.load_valid
u_solver.sol_re
u_solver.sol_we
u_coef_link.dfe_coef_valid
u_coef_link.skid_valid
u_coef_link.dfe_coef_first
u_coef_link.dfe_coef_last
