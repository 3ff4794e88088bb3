source flow/common.tcl

open_stage 5_1_global_place

# REPAIR
# Slew, capacitance and fanout within the library's limits; the ports keep
# their pads as drivers, so no port buffers. The test controls are held by
# case analysis in the flow's mode, and repair would leave their nets whole:
# scan_en reaches every scan flop and needs its buffer tree all the same.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
check_constraints
estimate_parasitics -placement
report_to place_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
}
report_to place_design.txt {
  report_design_area
  report_cell_usage
}

save_stage 5_2_place 1
