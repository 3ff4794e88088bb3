source flow/common.tcl
source flow/scan_chains.tcl

open_stage 5_2_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LINK PORT REGISTERS
# Each port's registers in pad order along each side, cut into groups of
# neighbours for one branch buffer each.
set port_registers [list]
set port_sides [dict create]
foreach pad [lsort -index 1 -integer [read_pad_list]] {
  lassign $pad side position signal cell
  if {![regexp {^(host|drive)_(rx|tx)_} $signal - port lane]} continue
  set register [expr {$lane eq "rx" ? [scan_head_register $signal] : [scan_tail_register $signal]}]
  lappend port_registers $register
  dict lappend port_sides [list $port $lane $side] $register
}
set port_groups [dict create]
dict for {key registers} $port_sides {
  lassign $key port lane side
  set count [llength $registers]
  set parts [expr {($count + $lclk_port_group - 1) / $lclk_port_group}]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $registers [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    dict set port_groups ${port}_${lane}_${side}_$part [list $port $lane $members]
  }
}

proc lane_registers {port lane} {
  set found [list]
  dict for {group entry} $::port_groups {
    if {[lindex $entry 0] eq $port && [lindex $entry 1] eq $lane} {
      lappend found {*}[lindex $entry 2]
    }
  }
  return $found
}

# LCLK BUFFERS
proc clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lappend ::hand_made $inst
  return $net
}

proc centre {insts} {
  global dbu
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Sinks of a clock gate's output are split into groups of neighbours, each
# behind a buffer beside the gate. The weak gate then drives only short
# wires, and the buffers the long ones.
proc split_gated_net {gate} {
  global lclk_branch_buffer
  set output [[$gate findITerm GCLK] getNet]
  set loads [lmap pin [$output getITerms] { if {![$pin isInputSignal]} continue; set pin }]
  if {[llength $loads] <= $::cts_cluster_size} return
  set loads [lsort -integer -index 1 [lmap pin $loads { list $pin {*}[[$pin getInst] getLocation] }]]
  set count [llength $loads]
  set parts [expr {($count + $::cts_cluster_size - 1) / $::cts_cluster_size}]
  lassign [centre [list $gate]] x y
  for {set part 0} {$part < $parts} {incr part} {
    set members [lmap entry [lrange $loads [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]] { lindex $entry 0 }]
    move_pins $members [clock_buffer [$gate getName]_leaf$part $lclk_branch_buffer $x $y $output]
  }
}

# LCLK TRUNKS
# The root buffer beside the pad drives the trunks west and east along the
# south band, and from there up each port's band. The feeders along them
# start the port and lanes branches. The north trunks keep out of the spine,
# where wide wires crowded the crossbar's routes and cost clk 0.7 ns at
# global route, so every trunk net takes the wide rule. A long feeder net at
# the default width read up to 0.2 ns later at sign-off than in the flow's
# estimate.
create_ndr -name clock_trunk -width [list [string map {- :} $clock_layers] *2] \
  -spacing [list [string map {- :} $clock_layers] *2]
set lclk_pad_net [pad_core_net lclk]
set lclk_sinks [lmap pin [$lclk_pad_net getITerms] { if {![$pin isInputSignal]} continue; set pin }]
lassign [[[pad_of_port lclk] findITerm p2c] getAvgXY] - pad_x
set pad_x [expr {$pad_x / double($dbu)}]
set core [$block getCoreArea]
set core_y [expr {[$core yMin] / double($dbu)}]
set hand_made [list]
set root_y [expr {$core_y + $lclk_root_rise_um}]
set feeder_net(root) [clock_buffer lclk_root $lclk_buffer $pad_x $root_y $lclk_pad_net]
set hand_nets [list $feeder_net(root)]

# Route corners come from the core box and the placed banks, each port's
# from its own side of the lclk pad.
set block_top 0
set spine_edge [dict create host [$core xMin] drive [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set block_top [expr {max($block_top, [$box yMax])}]
  if {[$box xMax] / double($dbu) < $pad_x} {
    dict set spine_edge host [expr {max([dict get $spine_edge host], [$box xMax])}]
  } else {
    dict set spine_edge drive [expr {min([dict get $spine_edge drive], [$box xMin])}]
  }
}
if {[dict get $spine_edge host] == [$core xMin] || [dict get $spine_edge drive] == [$core xMax]} {
  error "no bank column found on each side of the lclk pad"
}
set corner_y(root) $root_y
set corner_y(block) [expr {$block_top / double($dbu) + $lclk_block_clear_um}]
foreach port {host drive} inward {1 -1} edge [list [$core xMin] [$core xMax]] {
  set corner_x($port,edge) [expr {$edge / double($dbu) + $inward * $lclk_edge_inset_um}]
  set corner_x($port,spine) [expr {[dict get $spine_edge $port] / double($dbu) + $inward * $lclk_spine_inset_um}]
}

# A point the given length along a route of points, straight between them.
proc along_route {points length} {
  foreach {x y} [lrange $points 0 1] break
  foreach {next_x next_y} [lrange $points 2 end] {
    set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$step > 0 && $length <= $step} {
      set share [expr {$length / $step}]
      return [list [expr {$x + $share * ($next_x - $x)}] [expr {$y + $share * ($next_y - $y)}]]
    }
    set length [expr {$length - $step}]
    lassign [list $next_x $next_y] x y
  }
  list $x $y
}

foreach port {host drive} {
  foreach {trunk feeders corners} $lclk_trunks {
    set lane ""
    dict for {name feeder} [dict get $lclk_feeds $port] {
      if {$feeder eq [lindex $feeders end]} {
        set lane $name
      }
    }
    if {$lane ni {tx rx}} {
      error "lclk trunk $trunk of $port ends on [lindex $feeders end], which feeds no port lane"
    }
    lassign [centre [lane_registers $port $lane]] lane_x lane_y
    set corner_x($port,lane) $lane_x
    set corner_y(lane) $lane_y
    set points [list $pad_x $root_y]
    foreach {x y} $corners {
      lappend points $corner_x($port,$x) $corner_y($y)
    }
    lappend points $lane_x $lane_y
    set length 0.0
    foreach {x y} [lrange $points 0 end-2] {next_x next_y} [lrange $points 2 end] {
      set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    }
    set input $feeder_net(root)
    set count [llength $feeders]
    for {set step 1} {$step <= $count} {incr step} {
      set feeder [lindex $feeders $step-1]
      lassign [along_route $points [expr {$step * $length / $count}]] x y
      set feeder_net($port,$feeder) [clock_buffer lclk_${port}_$feeder $lclk_buffer $x $y $input]
      set input $feeder_net($port,$feeder)
      if {$feeder in $lclk_wide_feeders} {
        lappend hand_nets $feeder_net($port,$feeder)
      }
    }
  }
}
foreach net $hand_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# PORT BRANCHES
# One buffer drives each group of port registers.
dict for {group entry} $port_groups {
  lassign $entry port lane members
  lassign [centre $members] x y
  set feeder [dict get $lclk_feeds $port $lane]
  set net [clock_buffer lclk_$group $lclk_branch_buffer $x $y $feeder_net($port,$feeder)]
  move_pins [lmap register $members { $register findITerm CLK }] $net
}

# FIFO AND LANE BRANCHES
# Each port's lclk sinks but for the pad registers stand beside its transmit
# pads. The FIFO clock gates and the other sinks are each cut into groups of
# neighbours within a reach, one branch buffer a group. The tree builder
# gave the 62 other sinks five levels and 0.8 ns, which set the port's mean
# and made the synchronizers' capture late for shift-mode hold.
proc neighbour_groups {pins size reach} {
  global dbu
  set places [lmap pin $pins { list $pin {*}[[$pin getInst] getLocation] }]
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {([llength $pins] + $size - 1) / $size}]
  if {$parts <= 1 && ([llength $pins] == 1 || $width + $height <= $reach * $dbu)} {
    return [list $pins]
  }
  set parts [expr {max($parts, 2)}]
  set wide [expr {$width >= $height}]
  set sorted [lmap place [lsort -integer -index [expr {$wide ? 1 : 2}] $places] { lindex $place 0 }]
  set first [expr {round(double([llength $pins]) * ($parts / 2) / $parts)}]
  concat [neighbour_groups [lrange $sorted 0 $first-1] $size $reach] [neighbour_groups [lrange $sorted $first end] $size $reach]
}

# Groups beyond the fanout limit get a level of buffers above them.
proc branch_groups {pins name driver {reach 1e9}} {
  global lclk_branch_buffer cts_cluster_size
  set inputs [list]
  set part 0
  foreach members [neighbour_groups $pins $cts_cluster_size $reach] {
    lassign [centre [lmap pin $members { $pin getInst }]] x y
    set net [clock_buffer ${name}_$part $lclk_branch_buffer $x $y $driver]
    move_pins $members $net
    lappend inputs [[[net_driver $net] getInst] findITerm A]
    incr part
  }
  if {$part > $cts_cluster_size} {
    branch_groups $inputs ${name}_up $driver
  }
}

foreach port {host drive} {
  set gates($port) [list]
  set others($port) [list]
}
foreach pin $lclk_sinks {
  if {[$pin getNet] ne $lclk_pad_net} continue
  set inst [$pin getInst]
  set port [expr {[lindex [centre [list $inst]] 0] < $pad_x ? "host" : "drive"}]
  if {[[$inst getMaster] getName] eq $sram_clock_gate} {
    lappend gates($port) $pin
  } else {
    lappend others($port) $pin
  }
}

# Each port's lanes feeder hangs on the feeder that lclk_feeds names for
# core, halfway from it to the port's region, so that its delay can be
# trimmed apart from the trunks'. It drives the gate groups and the core
# buffer, or a gates buffer where the groups would pass the fanout limit.
foreach port {host drive} {
  set tap [dict get $lclk_feeds $port core]
  set tap_key [expr {$tap eq "root" ? "root" : "$port,$tap"}]
  lassign [centre [list [[net_driver $feeder_net($tap_key)] getInst]]] tap_x tap_y
  lassign [centre [lmap pin [concat $gates($port) $others($port)] { $pin getInst }]] sink_x sink_y
  set feeder [clock_buffer lclk_${port}_lanes $lclk_buffer [expr {($tap_x + $sink_x) / 2}] \
    [expr {($tap_y + $sink_y) / 2}] $feeder_net($tap_key)]
  set gate_feeder $feeder
  if {[llength [neighbour_groups $gates($port) $cts_cluster_size $lclk_branch_reach_um]] >= $cts_cluster_size} {
    lassign [centre [lmap pin $gates($port) { $pin getInst }]] x y
    set gate_feeder [clock_buffer lclk_${port}_gates $lclk_buffer $x $y $feeder]
  }
  branch_groups $gates($port) lclk_${port}_gates $gate_feeder $lclk_branch_reach_um
  foreach pin $gates($port) {
    split_gated_net [$pin getInst]
  }
  lassign [centre [lmap pin $others($port) { $pin getInst }]] x y
  set core_net [clock_buffer lclk_${port}_core $lclk_buffer $x $y $feeder]
  branch_groups $others($port) lclk_${port}_core $core_net $lclk_branch_reach_um
}
global_connect
detailed_placement

# CLOCK TREES
# The tree builder's run over all clocks would rebuild lclk from the pad, so
# the whole lclk network is under dont_touch while it builds clk and spi_sck.
proc clock_network {net} {
  set found [list $net]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock] || [is_flop $inst] || [$inst findITerm X] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_network [$output getNet]]
      }
    }
  }
  return $found
}
set held [list]
foreach net [clock_network $lclk_pad_net] {
  set driver [net_driver $net]
  foreach object [list $net [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]] {
    if {$object ne "NULL" && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter_um \
  -apply_ndr none

# Only the cells placed here by hand stay under dont_touch, so that later
# repairs keep them. Their nets are let go again, because the router cures
# no antenna on a net under dont_touch.
foreach object $held {
  if {$object ni $hand_made} {
    $object setDoNotTouch 0
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/cts_tree.txt

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The flops on the pins of a macro, whose clock the macro's clock is measured against.
proc wrapper_registers {macro} {
  set found [list]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $macro && [is_flop [$other getInst]]} {
        lappend found [[$other getInst] getName]
      }
    }
  }
  lsort -unique $found
}

# The clock gate ahead of a macro clock pin, passing the tree's buffers.
proc macro_clock_gate {macro} {
  set inst [[net_driver [[$macro findITerm A_CLK] getNet]] getInst]
  while {[[$inst getMaster] getName] ne $::sram_clock_gate} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL"} {
      error "clock of [$macro getName] passes no clock gate"
    }
    set inst [$driver getInst]
  }
  return $inst
}

# Buffers left without loads when a gate moves to another tap.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Moves a clock pin up the tree, one buffer at a time, to the tap whose
# arrival at the measured pin comes nearest the target, and returns the lead
# over the pin's first arrival.
proc retap_clock_pin {pin measured target} {
  set leaf_net [$pin getNet]
  set first [clock_arrival $measured]
  set best $leaf_net
  set best_error [expr {abs($first - $target)}]
  set net $leaf_net
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {[net_driver $net] eq "NULL"} break
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $measured]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
    if {$arrival < $target} break
  }
  $pin disconnect
  $pin connect $best
  if {$best ne $leaf_net} {
    remove_unloaded_buffers $leaf_net
  }
  estimate_parasitics -placement
  expr {$first - [clock_arrival $measured]}
}

# SRAM CLOCKS
# The SRAM inputs need about 1 ns of hold at the slow corner against 0.3 ns
# of clock to output from the wrapper registers, so each macro takes its
# clock ahead of its wrapper registers. The tree balances the macro's gate
# with the registers, so the gate's clock input moves up the tree.
set sram_report [list]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
  set name [$macro getName]
  set registers [wrapper_registers $macro]
  set register_arrival [mean [lmap register $registers { clock_arrival $register/CLK }]]
  set before [expr {$register_arrival - [clock_arrival $name/A_CLK]}]
  retap_clock_pin [[macro_clock_gate $macro] findITerm CLK] $name/A_CLK [expr {$register_arrival - $sram_clock_lead}]
  lappend sram_report [list $name [llength $registers] $before]
}

# LCLK PORT BALANCE
# Sign-off holds the port registers to the mean arrival of all lclk
# registers, and the FIFO rows and lane logic behind each port's lanes
# feeder set that mean. Delay buffers (lclk_delay_buffer) go in series ahead
# of a feeder, one at a time, each measured on the built trees: first on the
# earlier of the two lanes feeders until the ports' lane logic arrives
# together, then on a port lane that leads the mean by more than
# lclk_port_lead_ns, and on both lanes feeders where a port lane lags it by
# as much. The counts follow from where the cells stand, so an RTL change
# that moves the lane logic within its region needs no new feeder places.
proc lclk_mean {} {
  mean [lmap pin [all_registers -clock lclk -clock_pins] { get_property $pin arrival_max_rise }]
}

set port_register_names [lmap register $port_registers { $register getName }]
proc lanes_mean {port} {
  global pad_x dbu port_register_names
  set arrivals [list]
  foreach pin [all_registers -clock lclk -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name in $port_register_names} continue
    set x [lindex [[[ord::get_db_block] findInst $name] getLocation] 0]
    if {($x < $pad_x * $dbu) == ($port eq "host")} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  mean $arrivals
}

proc lane_mean {port lane} {
  mean [lmap register [lane_registers $port $lane] { clock_arrival [$register getName]/CLK }]
}

proc delay_feeder {feeder name} {
  global lclk_delay_buffer
  set input [$feeder findITerm A]
  lassign [centre [list $feeder]] x y
  set delayed [clock_buffer $name $lclk_delay_buffer $x $y [$input getNet]]
  $feeder setDoNotTouch 0
  move_pins [list $input] $delayed
  $feeder setDoNotTouch 1
  [[net_driver $delayed] getInst] setDoNotTouch 1
  estimate_parasitics -placement
}

set balance_parts [list]
foreach port {host drive} {
  foreach lane {tx rx} {
    dict set balance_feeder $port,$lane [[net_driver $feeder_net($port,[dict get $lclk_feeds $port $lane])] getInst]
    dict set balance_first $port,$lane [lane_mean $port $lane]
    lappend balance_parts $port,$lane
  }
  dict set balance_feeder $port,lanes [$block findInst lclk_${port}_lanes]
  dict set balance_first $port,lanes [lanes_mean $port]
  lappend balance_parts $port,lanes
}
set balance_added [dict create]
foreach part $balance_parts {
  dict set balance_added $part 0
}
proc add_delay {part} {
  global balance_feeder balance_added lclk_balance_most
  set added [dict get $balance_added $part]
  if {$added == $lclk_balance_most} {
    error "lclk $part still off the mean of all lclk registers after $added delay buffers"
  }
  delay_feeder [dict get $balance_feeder $part] lclk_[string map {, _} $part]_delay$added
  dict incr balance_added $part
}

while 1 {
  set lanes_gap [expr {[lanes_mean host] - [lanes_mean drive]}]
  if {abs($lanes_gap) > $lclk_lanes_match_ns} {
    add_delay [expr {$lanes_gap < 0 ? "host,lanes" : "drive,lanes"}]
    continue
  }
  set all_mean [lclk_mean]
  set lead 0.0
  set lag 0.0
  foreach port {host drive} {
    foreach lane {tx rx} {
      set arrival [lane_mean $port $lane]
      if {$all_mean - $arrival > $lead} {
        set lead [expr {$all_mean - $arrival}]
        set leading $port,$lane
      }
      set lag [expr {max($lag, $arrival - $all_mean)}]
    }
  }
  if {$lead > $lclk_port_lead_ns} {
    add_delay $leading
  } elseif {$lag > $lclk_port_lead_ns} {
    add_delay host,lanes
    add_delay drive,lanes
  } else {
    break
  }
}
set balance_report [list]
foreach part $balance_parts {
  lassign [split $part ,] port lane
  set arrival [expr {$lane eq "lanes" ? [lanes_mean $port] : [lane_mean $port $lane]}]
  lappend balance_report [list $port $lane [dict get $balance_added $part] [dict get $balance_first $part] $arrival]
}

# CLOCK TRUNKS
# From each clock pad along the tree to the net that feeds the first branch,
# the wires get twice the minimum width and spacing.
set trunk_nets [list]
foreach port {clk lclk} {
  set net [pad_core_net $port]
  while 1 {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [list $port [$net getName]]
    set buffers [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} break
    set net [[[lindex $buffers 0] findITerm X] getNet]
  }
}

# The trunk cells keep free sites on both sides, so that the wide wires
# reach their pins without narrowing among the neighbours' pin accesses.
set trunk_cells [list]
foreach entry $trunk_nets {
  foreach iterm [[$block findNet [lindex $entry 1]] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend trunk_cells [get_cells [$inst getName]]
    }
  }
}
set_placement_padding -instances $trunk_cells -left $trunk_padding_sites -right $trunk_padding_sites

# HOLD AND SETUP
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose

# REPORTS
check_constraints
estimate_parasitics -placement
report_to cts_clocks.txt {
  puts [format "%-46s %9s %11s %9s %8s %13s" macro registers register_ns macro_ns lead_ns lead_of_tree_ns]
  foreach entry $sram_report {
    lassign $entry name count before
    set register_arrival [mean [lmap register [wrapper_registers [$block findInst $name]] { clock_arrival $register/CLK }]]
    set macro_arrival [clock_arrival $name/A_CLK]
    puts [format "%-46s %9d %11.3f %9.3f %8.3f %13.3f" $name $count $register_arrival $macro_arrival \
      [expr {$register_arrival - $macro_arrival}] $before]
  }
  puts ""
  puts [format "%-6s %-6s %14s %10s %9s" port feeder delay_buffers before_ns after_ns]
  foreach entry $balance_report {
    lassign $entry port lane added first arrival
    puts [format "%-6s %-6s %14d %10.3f %9.3f" $port $lane $added $first $arrival]
  }
  foreach port {host drive} {
    set net [[[$block findInst lclk_${port}_lanes] findITerm A] getNet]
    set tap [[net_driver $net] getInst]
    puts [format "%s lanes feeder: from %s, arrival %.3f ns at its output" $port [$tap getName] \
      [get_property [get_pins lclk_${port}_lanes/X] arrival_max_rise]]
  }
  puts ""
  set port_arrivals [lmap register $port_registers { clock_arrival [$register getName]/CLK }]
  foreach entry $trunk_nets {
    puts "[lindex $entry 0] trunk net [lindex $entry 1]"
  }
  set port_mean [mean $port_arrivals]
  puts [format "lclk port registers: %d, arrival %.3f to %.3f ns, mean %.3f, farthest from the mean %.3f ns" \
    [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $port_mean \
    [tcl::mathfunc::max {*}[lmap arrival $port_arrivals { expr {abs($arrival - $port_mean)} }]]]
  dict for {group entry} $port_groups {
    set arrivals [lmap register [lindex $entry 2] { clock_arrival [$register getName]/CLK }]
    puts [format "  %-22s %d registers, %.3f to %.3f ns" $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set lclk_arrivals [lmap pin [all_registers -clock lclk -clock_pins] { get_property $pin arrival_max_rise }]
  puts [format "lclk port registers against the mean of all lclk registers (%.3f ns): farthest %.3f ns" \
    [mean $lclk_arrivals] [tcl::mathfunc::max {*}[lmap arrival $port_arrivals { expr {abs($arrival - [mean $lclk_arrivals])} }]]]
  foreach clock {clk lclk spi_sck} {
    set arrivals [list]
    foreach pin [get_pins -hierarchical */CLK] {
      if {![get_property $pin is_register_clock]} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts [format "%s registers: %d, insertion %.3f to %.3f ns, mean %.3f" $clock [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  }
}
report_to cts_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
}
report_to cts_design.txt {
  report_design_area
  report_cell_usage
}

save_stage 6_cts 1
