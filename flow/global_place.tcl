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
  if {$signal eq "test_mode"} {
    set test_mode_side $side
  }
  if {![regexp {^(host|drive)_(rx|tx)_} $signal - - lane]} continue
  set register [expr {$lane eq "rx" ? [scan_head_register $signal] : [scan_tail_register $signal]}]
  place_beside_pad $register [pad_of_port $signal] $side
  incr fixed
}
puts "Port registers: $fixed fixed in front of their pads"

# TEST MODE BUFFER
# Repair leaves a net driven by a pad cell as it is, and the test_mode pad
# drove its six selects across the die at 1.24 ns of slew. A buffer in
# front of the pad takes the loads, so that repair builds the rest of the
# tree on a net of its own.
set test_mode_net [pad_core_net test_mode]
set test_mode_loads [lmap pin [$test_mode_net getITerms] { if {![$pin isInputSignal]} continue; set pin }]
# Nets take names of their own, because a netlist reader refuses a wire
# and a cell of the same name.
set test_mode_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $test_mode_buffer_cell] test_mode_root]
set test_mode_root [odb::dbNet_create $block test_mode_root_net]
foreach pin $test_mode_loads {
  $pin disconnect
  $pin connect $test_mode_root
}
[$test_mode_buffer findITerm A] connect $test_mode_net
[$test_mode_buffer findITerm X] connect $test_mode_root
place_beside_pad $test_mode_buffer [pad_of_port test_mode] $test_mode_side
$test_mode_buffer setDoNotTouch 1
puts "Test mode: [llength $test_mode_loads] loads behind [$test_mode_buffer getName]"

# MACRO PIN REGISTERS
# The SRAM read leaves under 2 ns after the macro's clock to output, and
# timing-driven placement pulls each read register toward its many loads in
# the spine, up to a millimetre from its pin. So every register that drives
# an SRAM input or takes an SRAM output directly is fixed in the street in
# front of its pin, filling the rows nearest the pin edge first.
proc pin_registers {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_x [lindex [$iterm getAvgXY] 1]
    if {[$iterm isInputSignal]} {
      set driver [net_driver $net]
      if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        dict lappend found [$driver getInst] $pin_x
      }
    } else {
      set loads [lmap load [$net getITerms] { if {$load eq $iterm} continue; set load }]
      if {[llength $loads] == 1 && [is_flop [[lindex $loads 0] getInst]]} {
        dict lappend found [[lindex $loads 0] getInst] $pin_x
      }
    }
  }
  return $found
}

set row_sites [dict create]
proc take_sites {row first count} {
  global row_sites
  for {set site $first} {$site < $first + $count} {incr site} {
    dict set row_sites [$row getId] $site 1
  }
}
proc sites_free {row first count} {
  global row_sites
  if {$first < 0 || $first + $count > [$row getSiteCount]} {
    return 0
  }
  for {set site $first} {$site < $first + $count} {incr site} {
    if {[dict exists $row_sites [$row getId] $site]} {
      return 0
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] != [$box yMin] || [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    set first [expr {([$box xMin] - [$row_box xMin]) / $site_width}]
    take_sites $row $first [expr {([$box xMax] - [$box xMin] + $site_width - 1) / $site_width}]
  }
}

set pin_street_dbu [expr {round($pin_street_um * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set pin_reach_dbu [expr {round($pin_register_reach_um * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set outline [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set edge [expr {$pins_up ? [$outline yMax] : [$outline yMin]}]
  set rows [list]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance [expr {$pins_up ? [$row_box yMin] - $edge : $edge - [$row_box yMax]}]
    if {$distance < 0 || $distance > $pin_street_dbu} continue
    if {[$row_box xMax] <= [$outline xMin] || [$row_box xMin] >= [$outline xMax]} continue
    lappend rows [list $row $distance]
  }
  set rows [lmap entry [lsort -integer -index 1 $rows] { lindex $entry 0 }]
  set registers [list]
  dict for {register pins} [pin_registers $macro] {
    # A BIST pattern register feeds pins along the whole edge and is left to the placer.
    if {[llength $pins] > 2} continue
    lappend registers [list $register [expr {round([tcl::mathop::+ {*}$pins] / [llength $pins])}]]
  }
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry register target
    set width [[$register getMaster] getWidth]
    set count [expr {($width + $site_width - 1) / $site_width}]
    set placed 0
    foreach row $rows {
      set row_box [$row getBBox]
      set centre [expr {($target - $width / 2 - [$row_box xMin]) / $site_width}]
      for {set step 0} {$step * $site_width <= $pin_reach_dbu} {incr step} {
        foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
          if {![sites_free $row $site $count]} continue
          take_sites $row $site $count
          $register setOrient [$row getOrient]
          $register setLocation [expr {[$row_box xMin] + $site * $site_width}] [$row_box yMin]
          $register setPlacementStatus FIRM
          set placed 1
          break
        }
        if {$placed} break
      }
      if {$placed} break
    }
    if {!$placed} {
      error "no room in front of [$macro getName] for [$register getName]"
    }
    incr fixed
  }
}
puts "Macro pin registers: $fixed fixed in front of their pins"

# PORT LCLK REGIONS
# Each port's lclk registers and clock gates, but for the pad registers, and
# the logic that feeds only them are held in a region of its band beside its
# transmit pads, next to the south trunk of lclk. Left to the placer, the
# host port's FIFO rows followed their clk readers into the north band and
# the drive port's stayed in the east band, so the feeders to them differed
# by 0.5 ns and moved with every RTL change. The region's height follows
# from the cells' area at the fill below.
set dbu [$block getDbUnitsPerMicron]
set bank_edges [dict create host [$core xMax] drive [$core xMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    dict set bank_edges host [expr {min([dict get $bank_edges host], [$box xMin])}]
  } else {
    dict set bank_edges drive [expr {max([dict get $bank_edges drive], [$box xMax])}]
  }
}
set halo [expr {round($macro_halo_um * $dbu)}]
set port_cells [dict create host {} drive {}]
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_(host|drive)_port\.} [$inst getName] - port]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  if {[is_flop $inst]} {
    set clock [lindex [scan_clock_of_register $inst] 0]
  } elseif {[[$inst getMaster] getName] eq $sram_clock_gate} {
    set clock [lindex [scan_clock_of [[$inst findITerm CLK] getNet]] 0 0]
  } else {
    continue
  }
  if {$clock eq "lclk"} {
    dict lappend port_cells $port $inst
  }
}

# The logic that feeds only a port's lclk cells joins them, or the placer
# keeps it outside the region. A cell is taken once every load on its
# outputs is taken.
foreach port {host drive} {
  set taken [dict create]
  foreach inst [dict get $port_cells $port] {
    dict set taken [$inst getName] 1
  }
  set queue [dict get $port_cells $port]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {CLK SCE SCD RESET_B} || [$pin getNet] eq "NULL"} continue
      set driver [net_driver [$pin getNet]]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[dict exists $taken [$cell getName]] || [is_flop $cell] || ![[$cell getMaster] isCore]
          || [[$cell getMaster] getName] eq $sram_clock_gate || [$cell getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set inside 1
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $taken [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set taken [$cell getName] 1
        dict lappend port_cells $port $cell
        lappend queue $cell
      }
    }
  }
}
foreach port {host drive} {
  set tx_registers [list]
  foreach pad [read_pad_list] {
    if {[regexp "^${port}_tx_" [lindex $pad 2]]} {
      lappend tx_registers [scan_tail_register [lindex $pad 2]]
    }
  }
  set lane_y [expr {[tcl::mathop::+ {*}[lmap register $tx_registers { lindex [$register getLocation] 1 }]] \
    / [llength $tx_registers]}]
  if {$port eq "host"} {
    set x_low [$core xMin]
    set x_high [expr {[dict get $bank_edges host] - $halo}]
  } else {
    set x_low [expr {[dict get $bank_edges drive] + $halo}]
    set x_high [$core xMax]
  }
  set area 0.0
  foreach inst [dict get $port_cells $port] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set height [expr {round($area / ($x_high - $x_low) / $port_region_fill)}]
  set y_low [expr {max([$core yMin], round($lane_y - $height / 2))}]
  set y_high [expr {min([$core yMax], $y_low + $height)}]
  set region [odb::dbRegion_create $block ${port}_lclk]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region ${port}_lclk]
  foreach inst [dict get $port_cells $port] {
    $group addInst $inst
  }
  puts [format "Port region %s: %d lclk cells, %.0f um2, %.1f %.1f %.1f %.1f um" $port \
    [llength [dict get $port_cells $port]] [expr {$area / $dbu / $dbu}] \
    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
    [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]
}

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

# The regions only guide global placement. Tree, repair and hold buffers
# that come later join no group, and legalization would keep them out.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# TEST MODE TREE
# The test_mode loads are constant in every mode that the flow times, so
# repair sees no slew on them, while sign-off holds the net to the slew
# limit all the same. Each group of neighbouring loads takes a leaf buffer
# of its own on the root buffer's net.
set test_mode_loads [lmap pin [$test_mode_root getITerms] { if {![$pin isInputSignal]} continue; set pin }]
set test_mode_groups [list]
foreach pin $test_mode_loads {
  lassign [[$pin getInst] getLocation] x y
  set joined 0
  for {set index 0} {$index < [llength $test_mode_groups]} {incr index} {
    lassign [lindex $test_mode_groups $index] group_x group_y members
    if {abs($x - $group_x) + abs($y - $group_y) <= $test_mode_reach_um * $dbu} {
      lset test_mode_groups $index [list $group_x $group_y [concat $members [list $pin]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend test_mode_groups [list $x $y [list $pin]]
  }
}
set index 0
foreach group $test_mode_groups {
  set members [lindex $group 2]
  set xs [lmap pin $members { lindex [[$pin getInst] getLocation] 0 }]
  set ys [lmap pin $members { lindex [[$pin getInst] getLocation] 1 }]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $test_mode_leaf_cell] test_mode_leaf_$index]
  set leaf_net [odb::dbNet_create $block test_mode_leaf_${index}_net]
  foreach pin $members {
    $pin disconnect
    $pin connect $leaf_net
  }
  [$leaf findITerm A] connect $test_mode_root
  [$leaf findITerm X] connect $leaf_net
  $leaf setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $leaf setPlacementStatus PLACED
  $leaf setDoNotTouch 1
  incr index
}
puts "Test mode tree: [llength $test_mode_loads] loads on $index leaf buffers"

check_constraints
estimate_parasitics -placement
report_to global_place_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
}

save_stage 5_1_global_place 1
