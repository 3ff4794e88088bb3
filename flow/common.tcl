source flow/settings.tcl

# VIEWS
proc read_views {} {
  global tech_lef cell_lefs corner_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Every query in the constraints must find something, so that a renamed port
# or register shows here and not as a silently missing constraint.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint names nothing: QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::strict_$query ::$query
    }
  }
}

# Every register input and output port has a clock or an exception on it.
# The check answers 1 when it finds nothing.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -no_output_delay]} {
    error "constraints leave endpoints or registers unclocked"
  }
}

# The platform's estimates give each cut a tenth of the technology LEF's
# resistance and leave that in the database, where extraction would read it.
# Estimates and extraction here both take the LEF's values.
proc cut_resistances {} {
  global tech_lef
  set channel [open $tech_lef]
  set found [dict create]
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line - layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line - name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && ![dict exists $found $layer] && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      dict set found $layer $ohms
    }
  }
  close $channel
  if {![dict exists $found Via1] || ![dict exists $found TopVia2]} {
    error "no cut resistance found in $tech_lef"
  }
  return $found
}

proc wire_estimates {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  dict for {layer ohms} [cut_resistances] {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ROUTED PARASITICS
# The nets between the bond pads and the pad cells carry the bond pads' metal.
# Timing leaves them to the pin loads and the board's loads, as sign-off does,
# so the core copy of the file drops every net that reaches a port.
proc extract_routed {spef} {
  global rc_rules
  dict for {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_core_parasitics $spef
}

# Sign-off scales the extracted capacitance by corner, so each corner reads
# its own scaled copy.
proc read_core_parasitics {spef} {
  global rc_cap_scale
  dict for {corner scale} $rc_cap_scale {
    set core [file rootname $spef]_core_$corner.spef
    puts [exec python3 scripts/flow/spef_core_nets.py $spef $core $scale]
    read_spef -corner $corner $core
  }
}

# PAD LIST
# Rows of side, position, signal and cell, in the order of the file.
proc read_pad_list {} {
  global pad_list
  set pads [list]
  set channel [open $pad_list]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend pads [split $line ,]
    }
  }
  close $channel
  return $pads
}

# CONNECTIVITY
# The pad cell that serves a port.
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "$port is no port of the design"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

# The core-side net of the pad that serves a port.
proc pad_core_net {port} {
  set pad [pad_of_port $port]
  foreach pin {p2c c2p} {
    set core_pin [$pad findITerm $pin]
    if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
      return [$core_pin getNet]
    }
  }
  error "pad [$pad getName] of $port has no core-side net"
}

# The instance pin that drives a net, or NULL for a port or an undriven net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CHECKPOINTS
proc open_stage {name} {
  global build_dir flow_sdc dont_use_cells
  read_views
  read_db $build_dir/$name.odb
  read_constraints $flow_sdc
  set_dont_use $dont_use_cells
  wire_estimates
}

# Pad ring fillers, corners and bond pads have no logic, so the netlist leaves them out.
proc save_netlist {name} {
  global build_dir io_filler_cells
  write_verilog -remove_cells [list {*}$io_filler_cells sg13g2_Corner bondpad_70x70] $build_dir/$name.v
}

proc save_stage {name {netlist 0}} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  if {$netlist} {
    save_netlist $name
  }
}

# Worst and total negative slack of each clock's own paths, setup and hold,
# from the timer's endpoint list of that path group.
proc report_clock_slacks {} {
  foreach side {max min} {
    foreach clock [get_clocks *] {
      set group [get_name $clock]
      with_output_to_variable ::endpoint_list {
        report_checks -path_delay $side -path_group $group -group_path_count 1000000 -format end -digits 3
      }
      set slacks [regexp -all -inline -line {(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $::endpoint_list]
      set slacks [lmap {match slack} $slacks { set slack }]
      if {![llength $slacks]} continue
      set failing [lmap slack $slacks { if {$slack >= 0} continue; set slack }]
      puts [format "%-5s %-8s WNS %8.3f ns  TNS %10.3f ns  %5d of %5d endpoints failing" \
        [expr {$side eq "max" ? "setup" : "hold"}] $group [tcl::mathfunc::min {*}$slacks] \
        [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [llength $slacks]]
    }
  }
}

proc report_to {file script} {
  global build_dir
  file mkdir $build_dir/reports
  uplevel 1 [list with_output_to_variable ::report_text $script]
  set channel [open $build_dir/reports/$file w]
  puts -nonewline $channel $::report_text
  close $channel
}
