source flow/common.tcl
source flow/scan_chains.tcl

open_stage 4_scan
set block [ord::get_db_block]

# PORT REGISTERS
# The link budgets leave no time for a wire between a port register and its
# pad, so each input and output register of the link lanes is fixed on the
# outermost row or site of the core, in front of its pad.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_beside_pad {register pad side} {
  global core site_width row_height block
  set outline [$pad getBBox]
  set width [[$register getMaster] getWidth]
  set along_x [expr {([$outline xMin] + [$outline xMax] - $width) / 2}]
  set along_y [expr {([$outline yMin] + [$outline yMax]) / 2}]
  switch $side {
    west  { set x [$core xMin]; set y $along_y }
    east  { set x [expr {[$core xMax] - $width}]; set y $along_y }
    south { set x $along_x; set y [$core yMin] }
    north { set x $along_x; set y [expr {[$core yMax] - $row_height}] }
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      $register setOrient [$row getOrient]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      return
    }
  }
  error "no row in front of pad [$pad getName] for [$register getName]"
}

set fixed 0
foreach pad [read_pad_list] {
  lassign $pad side position signal cell
  if {![regexp {^(host|drive)_(rx|tx)_} $signal - - lane]} continue
  set register [expr {$lane eq "rx" ? [scan_head_register $signal] : [scan_tail_register $signal]}]
  place_beside_pad $register [pad_of_port $signal] $side
  incr fixed
}
puts "Port registers: $fixed fixed in front of their pads"

# GLOBAL PLACEMENT
# A first placement gives the registers their places and the scan chains are
# stitched by those places. The second, incremental pass settles the lockup
# latches and their ties and is timing driven: its repairs put buffers on the
# long nets, which the chain ends must not see before the stitch.
set_global_routing_layer_adjustment $signal_layers 0.3
global_placement -density $place_density -overflow $place_overflow \
  -pad_left $place_pad_left -pad_right $place_pad_right -routability_driven
stitch_scan_chains

# The equivalence check goes through this netlist: the timing-driven repairs
# below change logic that the synthesis stages no longer describe.
save_netlist 5_1_stitched
global_placement -incremental -density $place_density -overflow $place_overflow \
  -pad_left $place_pad_left -pad_right $place_pad_right {*}[expr {$place_timing_driven ? "-timing_driven" : ""}]

check_constraints
estimate_parasitics -placement
report_to global_place_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
}

save_stage 5_1_global_place 1
