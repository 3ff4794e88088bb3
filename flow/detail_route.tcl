source flow/common.tcl

open_stage 7_1_global_route
set_propagated_clock [all_clocks]
read_guides $build_dir/7_1_global_route.guide

# FILL
# Fill cells only: the decap cells break rule M1.b next to some cells. They go
# in before routing, so that the router sees them.
filler_placement $fill_cells
check_placement -verbose

# TRUNK TRACKS
# A wide trunk wire that runs beside a supply via stack, on Metal4 along a
# stripe or on Metal5 along a rail under a stripe, is drawn at the minimum
# width where it passes each via (runs 15 and 16: the lclk root net along
# the lowest rows, the clk trunk up the spine). Inside the trunks' global
# routes, keep-outs beside every stripe on Metal4 and around every rail
# under a stripe on Metal5 leave the trunks only tracks at their own
# spacing from the vias. They hold only while this stage routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set beside [expr {round($trunk_via_keepout_um * $dbu)}]
set around [expr {round($trunk_rail_keepout_um * $dbu)}]
set columns [list]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1 || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box getDY] < [$core dy] / 2} continue
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
}
set keepouts [list]
set trunk_nets [lmap net [$block getNets] { if {[$net getNonDefaultRule] eq "NULL"} continue; set net }]
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    set area [$guide getBox]
    foreach column $columns {
      lassign $column left right
      if {$right + $beside < [$area xMin] || $left - $beside > [$area xMax]} continue
      lappend keepouts [odb::dbObstruction_create $block $metal4 [expr {$left - $beside}] [$area yMin] $left [$area yMax]]
      lappend keepouts [odb::dbObstruction_create $block $metal4 $right [$area yMin] [expr {$right + $beside}] [$area yMax]]
      set first [expr {[$core yMin] + (max([$area yMin] - [$core yMin], 0) / $row_height) * $row_height}]
      for {set y $first} {$y <= [$area yMax] + $row_height} {incr y $row_height} {
        lappend keepouts [odb::dbObstruction_create $block $metal5 [expr {$left - $beside}] [expr {$y - $around}] \
          [expr {$right + $beside}] [expr {$y + $around}]]
      }
    }
  }
}
puts "trunk track keep-outs: [llength $keepouts] in the global routes of [llength $trunk_nets] nets"

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
# A call that stops with violations left is followed by more, each going on
# from the wires of the last, since the crowded street mouths can take more
# than one call to close.
# The nets with the wide rule go first, so that they take their tracks
# beside the pins before other wires crowd them and the router narrows them.
set wide_nets [lmap net [[ord::get_db_block] getNets] { if {[$net getNonDefaultRule] eq "NULL"} continue; $net getName }]
for {set call 1} {$call <= $route_calls} {incr call} {
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -first_nets $wide_nets
  if {[detailed_route_num_drvs] == 0} break
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# TRUNK TAPERS
# Tapers of the trunks away from their pins take the wide rule again, and
# further calls mend any fault that a wider piece makes.
source flow/trunk_tapers.tcl
if {[widen_trunk_tapers]} {
  for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
    if {[detailed_route_num_drvs] == 0} break
  }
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
