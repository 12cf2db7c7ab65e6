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
