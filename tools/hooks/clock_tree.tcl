# clock trees (flow/cts.tcl), with the skew bound that keeps the builder
# from spending skew on timing
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_max_skew
