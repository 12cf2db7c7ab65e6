# repair of the functional ECO's new paths (flow/functional_eco.tcl)

# Without these options the setup repair sizes and moves release cells
# despite their do-not-touch mark.
repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves -skip_placing_again \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_last_gasp

# Only ends that miss get hold buffers. Without -hold_missed_only the repair
# pads narrow ends as well, hundreds of buffers for a few missing ends.
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only -max_buffer_percent 1
