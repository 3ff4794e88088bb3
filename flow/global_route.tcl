source flow/common.tcl

open_stage 6_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]

# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna areas, so the router cannot see the
# gates behind their input pins, nor the long wires from their outputs to the
# gates they drive. A diode goes beside every SRAM input and beside every gate
# input that an SRAM output drives, and legalization puts it in the nearest
# free site. Nets from tie cells are left out, since the tie cell's own
# diffusion is on the net from the first metal.
proc place_diode {net x y side} {
  global block diode_master row_height core
  set name "sram_diode_[incr ::diode_count]"
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  set y [expr {$side eq "up" ? $y + $::macro_halo_dbu : ($side eq "down" ? $y - $::macro_halo_dbu - $row_height : $y)}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  dict set ::diode_pins $diode [list $x $y]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_halo_dbu [expr {round($macro_halo_um * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set diode_count 0
set diode_pins [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set side [expr {[$macro getOrient] eq "MX" ? "up" : "down"}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    if {[$iterm isInputSignal]} {
      place_diode $net $x $y $side
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      lassign [$load getAvgXY] - load_x load_y
      place_diode $net $load_x $load_y beside
    }
  }
}
global_connect
detailed_placement

# A diode that legalization moved far from its pin, across a macro in the
# context stack, protected nothing and put 0.17 pF on the pin's net, so it
# comes out again.
set far_diodes 0
dict for {diode place} $diode_pins {
  lassign $place x y
  lassign [$diode getLocation] diode_x diode_y
  if {abs($diode_x - $x) + abs($diode_y - $y) > $diode_reach_um * [$block getDbUnitsPerMicron]} {
    [$diode findITerm A] disconnect
    odb::dbInst_destroy $diode
    incr far_diodes
  }
}
check_placement -verbose
puts "SRAM antenna diodes: $diode_count, $far_diodes of them removed as too far from their pins"

# ROUTING RESOURCES
# Crowding Metal2 slows the detailed router most, so the lower layers keep
# more of their tracks free.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_to global_route_timing_before_repair.txt {
  report_clock_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# REPAIR
# Routes that go round the crowded spine lengthen some nets; slew, setup and
# hold are repaired on the routed estimates and the routes follow the edits.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose

# REPORTS
check_constraints
estimate_parasitics -global_routing
report_to global_route_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
}

write_guides $build_dir/7_1_global_route.guide
save_stage 7_1_global_route
