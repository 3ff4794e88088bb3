source flow/common.tcl
source flow/scan_chains.tcl

open_stage 4_scan

# GLOBAL PLACEMENT
# A first placement gives the registers their places, the scan chains are
# stitched by those places, and a second, incremental pass settles the
# lockup latches and their ties.
set_global_routing_layer_adjustment $signal_layers 0.3
global_placement -density $place_density -overflow $place_overflow \
  -pad_left $place_pad_left -pad_right $place_pad_right -routability_driven
stitch_scan_chains
global_placement -incremental -density $place_density -overflow $place_overflow \
  -pad_left $place_pad_left -pad_right $place_pad_right

check_constraints
estimate_parasitics -placement
report_to global_place_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
}

save_stage 5_1_global_place 1
