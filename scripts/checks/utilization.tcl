source flow/common.tcl

set database $::env(CHECK_DB)
set planned_utilization $core_utilization
set planned_macros 14
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}
}

# COUNT
# Cells and macros, without fill, decap and the pad ring.
set core [$block getCoreArea]
set core_area [area $core]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] \
      && ![string match sg13g2_decap* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] lies outside the core"
  }
}
if {$macros != $planned_macros} {
  lappend problems "$macros macros, $planned_macros planned"
}

# REPORT
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f x %.1f um, %.3f mm2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / 1e6}]]
puts [format "macros %d, %.3f mm2" $macros [expr {$macro_area / 1e6}]]
puts [format "cells %d, %.3f mm2" $cells [expr {$cell_area / 1e6}]]
puts [format "utilization %.1f%%, plan %.0f%% at RTL freeze (%+.1f points)" [expr {100 * $utilization}] \
  [expr {100 * $planned_utilization}] [expr {100 * ($utilization - $planned_utilization)}]]
puts [format "instances %d, plan about %d (%+.0f%%)" [expr {$cells + $macros}] $planned_instances \
  [expr {100.0 * ($cells + $macros - $planned_instances) / $planned_instances}]]
foreach problem [lrange $problems 0 19] {
  puts "problem  $problem"
}
if {[llength $problems] || $cells == 0} {
  puts "FAIL  utilization  cells or macros missing, unplaced or outside the core: [llength $problems]"
  exit 1
}
puts [format "PASS  utilization  %.1f%% with %d instances" [expr {100 * $utilization}] [expr {$cells + $macros}]]
