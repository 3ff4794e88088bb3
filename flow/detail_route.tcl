source flow/common.tcl

open_stage 7_1_global_route
set_propagated_clock [all_clocks]
read_guides $build_dir/7_1_global_route.guide

# FILL
# Fill cells only: the decap cells break rule M1.b next to some cells. They go
# in before routing, so that the router sees them.
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
# A call that stops with violations left is followed by more, each going on
# from the wires of the last, since the crowded street mouths can take more
# than one call to close.
for {set call 1} {$call <= $route_calls} {incr call} {
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  if {[detailed_route_num_drvs] == 0} break
}

# ANTENNAS
check_antennas -report_file $build_dir/reports/route_antennas.txt

# REPORTS
check_constraints
extract_routed $build_dir/7_2_route.spef
report_to route_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
}

save_stage 7_2_route 1
