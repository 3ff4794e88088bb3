source flow/common.tcl
source flow/scan_chains.tcl

open_stage 5_2_place
set block [ord::get_db_block]

# LINK PORT REGISTERS
set port_registers [list]
foreach pad [read_pad_list] {
  lassign $pad side position signal cell
  if {![regexp {^(host|drive)_(rx|tx)_} $signal - - lane]} continue
  lappend port_registers [expr {$lane eq "rx" ? [scan_head_register $signal] : [scan_tail_register $signal]}]
}

# CLOCK TREES
# The output budget leaves about 1.3 ns from the lclk pad to a port register,
# while a tree balanced over all lclk registers reaches them 2 ns after the
# pad. The port registers are asked for an early clock, which a tree builder
# that takes pin latencies as skew builds; timing with propagated clocks
# ignores the latency itself.
foreach register $port_registers {
  set_clock_latency -$lclk_port_lead [get_pins [$register getName]/CLK]
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter_um \
  -apply_ndr none {*}$cts_tool_options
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

# CLOCK TRUNKS
# From each clock pad along the tree to the net that feeds the first branch,
# the wires get twice the minimum width and spacing.
create_ndr -name clock_trunk -width [list [string map {- :} $clock_layers] *2] \
  -spacing [list [string map {- :} $clock_layers] *2]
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
  set port_arrivals [lmap register $port_registers { clock_arrival [$register getName]/CLK }]
  foreach entry $trunk_nets {
    puts "[lindex $entry 0] trunk net [lindex $entry 1]"
  }
  set port_mean [mean $port_arrivals]
  puts [format "lclk port registers: %d, arrival %.3f to %.3f ns, mean %.3f, farthest from the mean %.3f ns" \
    [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $port_mean \
    [tcl::mathfunc::max {*}[lmap arrival $port_arrivals { expr {abs($arrival - $port_mean)} }]]]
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
