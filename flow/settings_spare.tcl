# dpde_spare layout settings: release 1.1's function at 943 ps with spare
# cells for metal-only ECOs, by stage, where they differ from release 1.0's

# scan
# Chains are walked again by clock leaf once the tree stands, and the scan
# pins stand where release 1.0 has them, as in the speed grade.
set scan_order_by_leaf 1
source $flow_dir/scan_pins_release_1_0.tcl

# spare cells
# Groups of three rows, each placed at the nearest free spot within these
# distances of its aim, before global placement.
set spare_table $flow_dir/spare_groups.txt
set spare_prefix spare_
set spare_rows_per_group 3
set spare_search_rows 30
set spare_search_x 12.0

# The TAP's spare flops are unscanned, as the TAP's own flops are.
set spare_unscanned_pattern {spare_tap_*}

# macro clocks
# The aim is taken again once the macro buffers load the tree, each macro
# takes a net that puts it at least the lead ahead, and delay buffers
# bring it back towards the aim (ps).
set macro_clock_pad_buffer BUFx2_ASAP7_75t_L
set macro_clock_pad_room 10.0
set macro_clock_pad_tolerance 3.0
set macro_clock_pad_guess 15.0
set macro_clock_pad_most 4
set macro_clock_pad_tries 20
