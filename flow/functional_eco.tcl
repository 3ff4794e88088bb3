source flow/common.tcl

# START
# The released layout, with the patched RTL's cones of the changed registers
# as lists of cells, connections and register inputs (scripts/eco/cone_patch.py).
set start_db $::env(ECO_START)
set edits $::env(ECO_EDITS)
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "9_functional_eco"}]
file mkdir $build_dir/reports
read_views
read_db $start_db
read_constraints $flow_sdc
set_dont_use $dont_use_cells
wire_estimates
set_propagated_clock [all_clocks]
read_core_parasitics $::env(ECO_SPEF)
set db [ord::get_db]
set block [ord::get_db_block]
source $edits

# The layout's names keep the netlist's brackets escaped.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the layout"
  }
  return $inst
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# CLOCK TRUNKS
# Held as in the timing rounds: the router would else patch the wide trunks
# at the minimum width where it reroutes a neighbour.
set held [list]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach object [concat [list $net] [lmap iterm [$net getITerms] { $iterm getInst }]] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
}
puts "ECO: [llength $held] trunk nets and cells held"

remove_fillers
set before [cell_states]
global_route -start_incremental

# NEW CELLS AND NETS
set new_insts [list]
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
set created_nets [dict create]
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set created_nets [$net getName] 1
  }
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $inst_name"
  }
  $iterm connect $net
}
puts "ECO: [llength $new_insts] cells and [dict size $created_nets] nets added"

# REGISTER INPUTS
# Each changed register input moves to its new cone. The old cone stays
# until nothing reads it.
set old_nets [list]
set touched [dict create]
foreach sink $eco_sinks {
  lassign $sink inst_name pin net_name old_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [[find_net $old_name] getName]} {
    error "ECO: $inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  lappend old_nets $old
  dict set touched [$old getName] $old
}
puts "ECO: [llength $eco_sinks] register inputs moved"

# DEAD LOGIC
# A cell of an old cone whose outputs nobody reads is removed, and with it
# the diodes on its nets. Registers, clock cells and the trunks stay.
proc reads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::antenna_diode]} {
      incr count
    }
  }
  return $count
}

set removed [list]
set queue [lmap net $old_nets { $net getName }]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL} || [reads $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq [$db findMaster $antenna_diode]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$driver isDoNotTouch]} continue
  set inputs [list]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    lappend queue [$input getName]
    dict set touched [$input getName] $input
  }
}
set channel [open $build_dir/reports/${eco_to}_removed.txt w]
foreach item $removed {
  puts $channel [join $item]
}
close $channel
puts "ECO: [llength $removed] cells of the old cones removed"
global_connect

# PLACEMENT
# A new cell starts at the centre of the cells it joins that have a place,
# over several passes so that a chain settles from both ends, and is then
# legalized with every other cell locked.
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
}
set has_place [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set xs [list]
    set ys [list]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      # On a net of the released layout only its driver counts, since its
      # other readers can lie anywhere on the die.
      set others [$net getITerms]
      if {![dict exists $created_nets [$net getName]]} {
        set others [lmap other $others { expr {[$other isOutputSignal] ? $other : [continue]} }]
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $new_set [$neighbour getName]] && ![dict exists $has_place [$neighbour getName]]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set has_place [$inst getName] 1
  }
}
if {[dict size $has_place] != [llength $new_insts]} {
  error "ECO: [expr {[llength $new_insts] - [dict size $has_place]}] new cells found no place"
}
set locked [list]
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# REPAIR
# Slew, load and timing of the new cones, with every released cell and every
# net that no new cell joins held as it is. The new cones span the register
# port's reach: synthesis sized them for wires it did not see.
set repair_held [list]
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend repair_held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} continue
  set joins_new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_set [[$iterm getInst] getName]]} {
      set joins_new 1
      break
    }
  }
  if {!$joins_new} {
    $net setDoNotTouch 1
    lappend repair_held $net
  }
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach object $repair_held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $new_set [$inst getName]]} {
    dict set new_set [$inst getName] 1
    lappend new_insts $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# Nets on new or moved cells, and the nets that lost a reader, are taken up.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set moved 0
dict for {name states} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $states} {
    incr moved
  }
}
if {$moved} {
  error "ECO: $moved cells of the released layout moved or changed"
}
dict for {name net} $touched {
  if {[$net isDoNotTouch]} {
    error "ECO: the patch touches the held net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets to route again"

# ANTENNAS
# The diodes are legalized around the released cells, which stay locked.
set locked [list]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
# Calls as in the timing rounds: nets at the faults that a call leaves are
# taken up and given new guides before the next.
proc faulty_nets {report} {
  set names [dict create]
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  close $channel
  dict keys $names
}

filler_placement $fill_cells
set drc_report $build_dir/reports/${eco_to}_drc.rpt
for {set call 1} {$call <= $route_calls} {incr call} {
  if {$call > 1} {
    global_route -start_incremental
    set again 0
    foreach name [faulty_nets $drc_report] {
      set net [find_net $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
    global_route -end_incremental
    puts "ECO: route call $call, $again nets at the faults taken up"
  }
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  if {[detailed_route_num_drvs] == 0} break
}
if {[detailed_route_num_drvs] > 0} {
  error "ECO route ends with [detailed_route_num_drvs] violations"
}
check_antennas -report_file $build_dir/reports/${eco_to}_antennas.txt
foreach object $held {
  $object setDoNotTouch 0
}

# REPORTS
check_constraints
extract_routed $build_dir/$eco_to.spef
report_to ${eco_to}_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
}
report_to ${eco_to}_cells.txt {
  puts "added [llength $new_insts]"
  foreach inst $new_insts {
    puts "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  puts "removed [llength $removed]"
  foreach item $removed {
    puts "  [join $item]"
  }
  puts "nets rerouted [dict size $touched]"
}
report_to ${eco_to}_design.txt {
  report_design_area
  report_cell_usage
}

save_stage $eco_to 1
