# A trial of the metal-only procedure on release 1.3: a spare NAND2 of the
# register port's group 0 takes two LOADING bits, and the group's reg_clk
# spare flop captures its output. Nothing observable changes.
spare_north_west_0_NAND2xp5_0 A pin u_regs.loading\[9\]$_DFFE_PP_ QN
spare_north_west_0_NAND2xp5_0 B pin u_regs.loading\[5\]$_DFFE_PP_ QN
spare_north_west_0_NAND2xp5_0 Y net metal_trial_nand
spare_north_west_0_SDFHx1_1 D net metal_trial_nand
