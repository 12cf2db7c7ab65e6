# global placement (flow/place.tcl), with the flow's seed
global_placement -timing_driven -density $place_density -random_seed $place_seed
