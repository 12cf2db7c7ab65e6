rtl/dpde_pkg.sv
rtl/dpde_sync.sv
rtl/dpde_reset_sync.sv
rtl/dpde_cycle_counter.sv
rtl/dpde_regs.sv
rtl/dpde_control.sv
rtl/dpde_coef_link.sv
tests/unit/control/tb_control.sv
