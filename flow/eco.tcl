source flow/common.tcl

# ROUNDS
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_2_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "8_eco"}]
# A shift-mode round repairs hold, and the loads that its buffers add, under
# the tester's constraints. It aims at 0.03 ns of hold slack, because sign-off
# read up to 0.02 ns less than this round on the SPI slave's shift paths at
# the fast corner (run 25).
if {[info exists ::env(ECO_SDC)]} {
  set flow_sdc $::env(ECO_SDC)
  set eco_hold_margin 0.03
}
file mkdir $build_dir/reports
set eco_repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "setup hold"}]
open_stage $eco_from
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_core_parasitics $build_dir/$eco_from.spef

# Each cell's place and master before the repairs, to find what they touched.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# CLOCK TRUNKS
# The trunks, the nets with the wide rule, are kept from the repairs and
# from the router, which else patches them at the minimum width where it
# reroutes their neighbours.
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

# REPAIRS
# Slew and load first where the round asks for them, then the last setup and
# hold misses, all on the extracted routes. The functional round repairs
# timing alone and the shift round the slew and load: in run 15 the slew and
# load repair of the first round resized 78 cells in the street mouths,
# which the router could not route again. Fill cells come out so that new
# cells find room.
remove_fillers
set before [cell_states]
global_route -start_incremental
if {"design" in $eco_repairs} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}

# MACRO INPUT SLEWS
# A macro input's slew also follows the ramp into the cell that drives it,
# which the repair of the pin's net leaves alone. In run 27 a NAND2 at its
# largest size took a 1.21 ns ramp from a buf_1 and left A_DIN[3] of bank 1
# at 0.611 ns against sign-off's 0.595. In run 29 the ramps came from
# AOI22 cells, which have no larger size, over 0.15 pF (A_DIN[35] of bank 6
# at 0.774 ns). Where a macro input is still within the slew margin of its
# limit, the cells that feed its driver are sized up until the ramp into the
# driver is no slower than the macro inputs' limit. A ramp that no size
# cures gets a buffer beside the driver, and a pin still near its limit
# gets one beside the pin.
proc stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master - family size]} {
    return ""
  }
  foreach step {2 4 8 16} {
    set candidate $family[expr {$size * $step}]
    set usable [llength [get_lib_cells -quiet */$candidate]]
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $candidate]} {
        set usable 0
      }
    }
    if {$usable} {
      return $candidate
    }
  }
  return ""
}

proc buffer_before {pin x y name} {
  global macro_slew_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $macro_slew_buffer -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
}

set macro_input_slew 0.6
set macro_slew_buffer sg13g2_buf_4
if {"design" in $eco_repairs} {
  set near_limit [expr {$macro_input_slew * (1.0 - $eco_slew_margin / 100.0)}]
  set sized 0
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $bank_master $context_master]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin] || [get_property $pin slew_max] <= $near_limit} continue
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      foreach input [$driver_inst getITerms] {
        set feed [$input getNet]
        if {![$input isInputSignal] || $feed eq "NULL" || [$feed getSigType] ne "SIGNAL"} continue
        set feeder [net_driver $feed]
        if {$feeder eq "NULL"} continue
        set ramp_pin [get_pins "[$driver_inst getName]/[[$input getMTerm] getName]"]
        while {[get_property $ramp_pin slew_max] > $macro_input_slew && ![[$feeder getInst] isDoNotTouch]} {
          set master [stronger_master [[[$feeder getInst] getMaster] getName]]
          if {$master eq ""} break
          replace_cell [get_cells [[$feeder getInst] getName]] $master
          incr sized
        }
        if {[get_property $ramp_pin slew_max] > $macro_input_slew} {
          buffer_before $ramp_pin {*}[$driver_inst getLocation] macro_ramp
          incr buffered
        }
      }
      if {[get_property $pin slew_max] > $near_limit} {
        buffer_before $pin {*}[lrange [$iterm getAvgXY] 1 2] macro_pin
        incr buffered
      }
    }
  }
  puts "ECO: $sized cells ahead of macro pin drivers sized up, $buffered buffers added"
}
if {"setup" in $eco_repairs} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {"hold" in $eco_repairs} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Cells on clock nets stay where the tree put them while the new cells are
# legalized, so that the trunks keep their wide routes. A trunk that the
# router only patched around a moved buffer came out at the minimum width.
set clock_cells [list]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
    }
  }
}
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a cell that was added, moved or resized are taken
# out, so that the router joins them afresh, clock nets with their rules.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets to route again"

# ANTENNAS
# New and rerouted nets get their diodes from the global routes, as at the
# global route stage, before the fill goes back in.
if {[dict size $touched]} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  check_placement -verbose
}

# ROUTE
# As at the detailed route stage, a call that stops with violations is
# followed by more. Before each, the nets at the faults left are taken up
# and given new guides, since a crowded street mouth can hold the router in
# the same few faults from call to call.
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
if {[dict size $touched]} {
  set drc_report $build_dir/reports/${eco_to}_drc.rpt
  for {set call 1} {$call <= $route_calls} {incr call} {
    if {$call > 1} {
      global_route -start_incremental
      set again 0
      foreach name [faulty_nets $drc_report] {
        set net [$block findNet $name]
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
report_to ${eco_to}_design.txt {
  report_design_area
  report_cell_usage
}

save_stage $eco_to 1
