source flow/common.tcl

open_stage 5_1_global_place

# PLACEMENT BUFFERS
# The timing-driven pass of global placement leaves its repair buffers in, up
# to some 10,000 of them, and on high-fanout nets they form chains: the clk
# reset reached the bank wrappers through 60 buffers in a row, 2.2 ns late.
# They are taken out here so that repair builds proper trees on legal places.
set placement_buffers [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
      && ![$inst isDoNotTouch]} {
    lappend placement_buffers [$inst getName]
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "Placement buffers: [llength $placement_buffers] removed"

# RESET TREES
# Repair splits a net into chains once it passes the fanout limit, and the
# clk reset reached the far host-context registers through 39 buffers in a
# row, 2 ns past the recovery check. Each reset net is therefore built as a
# balanced tree here: its loads are cut into groups of neighbours by halving
# the group's longer side, each group gets a buffer at its centre, and so on
# up to one root buffer beside the driver. The tree's buffers are kept from
# repair, which would otherwise gather them into chains again, so it only adds
# repeaters on the longer wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_place {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc plain_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Loads of a net, looking through plain buffers, which are marked for removal.
proc reset_loads {net} {
  set loads [list]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[plain_buffer $inst]} {
      lappend ::reset_old_buffers $inst
      lappend loads {*}[reset_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# A group is halved across its longer side until it has at most the fanout
# and fits the level's reach, so that no buffer serves loads on both sides of
# a bank.
proc split_group {items size reach} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $reach)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
    [split_group [lrange $sorted $half end] $size $reach]
}

proc reset_buffer {name master x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::reset_tree_buffers $inst
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  list $inst $net
}

set reset_nets [list]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || [plain_buffer [$driver getInst]]} continue
  set ::reset_old_buffers [list]
  set loads [reset_loads $net]
  set resets [llength [lmap pin $loads { if {[[$pin getMTerm] getName] ne "RESET_B"} continue; set pin }]]
  if {$resets >= $reset_tree_least_loads} {
    lappend reset_nets [list $net $loads $resets $::reset_old_buffers]
  }
}

set tree_count 0
set tree_buffers 0
set reset_tree_buffers [list]
foreach entry $reset_nets {
  lassign $entry net loads resets ::reset_old_buffers
  set root_name [[net_driver $net] getInst]
  set root_name [$root_name getName]
  foreach pin $loads {
    $pin disconnect
  }
  foreach inst $::reset_old_buffers {
    set old_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]]} {
      odb::dbNet_destroy $old_net
    }
  }

  # Levels up from the loads, each item a pin with its place.
  set items [lmap pin $loads { concat [list $pin] [pin_place $pin] }]
  set level 0
  while {[llength $items] > 1 || $level == 0} {
    set master [expr {$level == 0 ? $reset_leaf_buffer : $reset_buffer}]
    if {[llength $items] <= $reset_fanout} {
      set master $reset_root_buffer
      set groups [list $items]
    } else {
      set reach [expr {$reset_leaf_reach_um * $dbu * pow($reset_reach_growth, $level)}]
      set groups [split_group $items $reset_fanout $reach]
    }
    set next [list]
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group])}]
      if {$master eq $reset_root_buffer} {
        lassign [pin_place [net_driver $net]] x y
      }
      lassign [reset_buffer reset_tree_${tree_count}_${level}_$index $master $x $y] inst tree_net
      foreach item $group {
        [lindex $item 0] connect $tree_net
      }
      lappend next [list [$inst findITerm A] $x $y]
      incr index
      incr tree_buffers
    }
    set items $next
    incr level
  }
  [lindex $items 0 0] connect $net
  puts "Reset tree $tree_count: $root_name, [llength $loads] loads ($resets resets), $level levels, [llength $::reset_old_buffers] old buffers removed"
  incr tree_count
}
foreach inst $::reset_tree_buffers {
  $inst setDoNotTouch 1
}
puts "Reset trees: $tree_count nets, $tree_buffers buffers"

# LEGALIZATION
# Global placement leaves a few cells over the banks. Legalizing moves them
# to the nearest street, which can be 200 um away, so repair must see the
# legal places. A BIST compare gate judged on a 0.01 pF net has ended up
# driving 0.17 pF across a bank at a 4.6 ns slew.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement

# REPAIR
# Slew, capacitance and fanout within the library's limits; the ports keep
# their pads as drivers, so no port buffers. The test controls are held by
# case analysis in the flow's mode, and repair would leave their nets whole:
# scan_en reaches every scan flop and needs its buffer tree all the same.
estimate_parasitics -placement
repair_design -case_ports

# SRAM TIE CELLS
# Repair gives every tied SRAM pin (the bit masks and A_DLY) a tie cell of
# its own, about 1,600 of them. Neighbouring pins of one macro share a tie
# cell here, up to the fanout limit: a tie net has no timing, and the tie's
# own diffusion still guards the gates behind the pins. Later repairs would
# part them again, so they are kept under dont_touch.
set tie_net_count 0
set tie_removed 0
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
  set tied [list]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $tie_high 0]} continue
    lappend tied [list $iterm [lindex [$iterm getAvgXY] 1] [$driver getInst]]
  }
  set group [list]
  foreach entry [concat [lsort -integer -index 1 $tied] [list {}]] {
    set first_x [lindex $group 0 1]
    if {[llength $group] == $tie_share_fanout || ([llength $group] && ($entry eq "" ||
        [lindex $entry 1] - $first_x > $tie_share_reach_um * $dbu))} {
      set kept [lindex $group [expr {[llength $group] / 2}] 2]
      set kept_net [[$kept findITerm [lindex $tie_high 1]] getNet]
      foreach member $group {
        lassign $member pin - tie
        if {$tie eq $kept} continue
        set old_net [$pin getNet]
        $pin disconnect
        $pin connect $kept_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr tie_removed
      }
      $kept setDoNotTouch 1
      $kept_net setDoNotTouch 1
      incr tie_net_count
      set group [list]
    }
    if {$entry ne ""} {
      lappend group $entry
    }
  }
}
puts "SRAM tie cells: $tie_net_count kept, $tie_removed removed"
report_to place_repair_design.txt {
  report_clock_slacks
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# TIMING REPAIR
# Setup only: hold waits for the clock tree, which moves the SRAM clocks.
repair_timing -setup -setup_margin $place_setup_margin

# DETAILED PLACEMENT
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
