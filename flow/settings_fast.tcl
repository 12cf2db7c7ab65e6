# dpde_fast layout settings: the 1.2 GHz speed grade, by stage, where they
# differ from release 1.0's

# scan
# In release 1.0, 2,639 of the 6,196 hold buffers sat on shift paths whose
# two flops hang on different clock leaves. Each chain is walked again by
# leaf after the tree is built.
set scan_order_by_leaf 1

# The speed grade is pin-compatible with release 1.0, so its scan pins stand
# where release 1.0's do, whatever its own stripes.
source $flow_dir/scan_pins_release_1_0.tcl

# power grid
# The workload draws 13% more at 833 ps, and with one bump array for both
# rails the static drop at the solver macro (VDD) and Gram macro 2 (VSS)
# came to 2.52% and 2.54%, over the 2.4% limit. Over the macros the M5
# straps run at half the pitch, each with its stacks to M8, which halves
# the strap and stack steps that feed a macro's pins.
set macro_m5_pitch 1.08
set macro_m5_spacing [expr {$macro_m5_pitch / 2.0 - $m5_width}]
# The capture macros PA0 and PA7 at the west and east die edges keep
# release 1.0's pitch: their extra stacks at x = 1.62 and 213.84 um changed
# the M8 blockage of the abstract, and the speed grade's LEF must be release
# 1.0's byte for byte.
set edge_macro_m5_pitch 2.16
