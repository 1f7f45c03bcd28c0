source flow/setup.tcl
load_stage 3_pdn

# first placement, which the chains follow
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad -random_seed $seed

source flow/scan_stitch.tcl
global_connect

# again from there, with the chains and their gates
global_placement -incremental -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad -random_seed $seed

save_stage 4_gplace
