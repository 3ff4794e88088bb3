# Scan chains by location. Each chain starts at the input register behind its
# receive pad and ends at the output register before its transmit pad, so
# scan data uses the link pads with no test mux between register and pad.

# The register that a receive pad feeds, through synthesis buffers if any.
proc scan_head_register {port} {
  set nets [list [pad_core_net $port]]
  set found [list]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "receive pad $port feeds [llength $found] registers, not one"
  }
  return [lindex $found 0]
}

# The register that drives a transmit pad, through buffers or inverter pairs
# if any.
proc scan_tail_register {port} {
  set net [pad_core_net $port]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "transmit pad $port has no driver"
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      error "transmit pad $port is driven by [$inst getName], not by a register"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc is_flop {inst} {
  global scan_swap
  set master [[$inst getMaster] getName]
  expr {[dict exists $scan_swap $master] || $master in [dict values $scan_swap]}
}

# The shift clock that reaches a register, and whether it arrives inverted.
# Clock gates, buffers and inverters are passed; a clock select leads to both
# of its inputs, of which only one carries a shift clock.
proc scan_clock_of {net {inverted 0}} {
  global shift_clocks scan_clock_cache
  set key "[$net getId],$inverted"
  if {[info exists scan_clock_cache($key)]} {
    return $scan_clock_cache($key)
  }
  set driver [net_driver $net]
  set found [list]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT}} {
    foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
      if {[$bterm getName] in $shift_clocks} {
        lappend found [list [$bterm getName] $inverted]
      }
    }
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set found [scan_clock_of [[$inst findITerm CLK] getNet] $inverted]
  } elseif {[string match sg13g2_buf_* $master]} {
    set found [scan_clock_of [[$inst findITerm A] getNet] $inverted]
  } elseif {[string match sg13g2_inv_* $master]} {
    set found [scan_clock_of [[$inst findITerm A] getNet] [expr {!$inverted}]]
  } elseif {[string match sg13g2_mux2_* $master]} {
    foreach pin {A0 A1} {
      lappend found {*}[scan_clock_of [[$inst findITerm $pin] getNet] $inverted]
    }
  } else {
    error "clock of [$net getName] comes from [$inst getName] ($master), which the scan stitch cannot follow"
  }
  set scan_clock_cache($key) $found
  return $found
}

proc scan_clock_of_register {inst} {
  set found [scan_clock_of [[$inst findITerm CLK] getNet]]
  if {[llength $found] != 1} {
    error "register [$inst getName] has [llength $found] shift clocks: $found"
  }
  return [lindex $found 0]
}

# Registers in lanes across the area, each lane in the other direction from
# the one before, so that neighbours in the chain are neighbours on the die.
proc scan_snake {registers} {
  global scan_lane_um
  set lanes [dict create]
  foreach register $registers {
    lassign $register inst x y
    dict lappend lanes [expr {int(floor($y / $scan_lane_um))}] $register
  }
  set ordered [list]
  set forward 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set members [lsort -real -index 1 [dict get $lanes $lane]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap member $members { lindex $member 0 }]
    set forward [expr {!$forward}]
  }
  return $ordered
}

# The net that a register's output drives, made if the output is open.
proc scan_output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return [$pin getNet]
}

proc stitch_scan_chains {} {
  global scan_chain_count scan_heads shift_clocks lockup_cell tie_high build_dir
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set scan_enable [pad_core_net $::scan_enable_port]

  # ENDS OF THE CHAINS
  set ends [dict create]
  dict for {chain ports} $scan_heads {
    lassign $ports head_port tail_port
    set head [scan_head_register $head_port]
    set tail [scan_tail_register $tail_port]
    if {[[$tail findITerm SCE] getNet] ne $scan_enable} {
      error "chain $chain ends on [$tail getName], which is no scan register"
    }
    dict set ends $chain [list $head $tail]
  }
  set fixed [concat {*}[dict values $ends]]

  # REGISTERS BY SHIFT CLOCK
  set pool [dict create]
  foreach clock $shift_clocks {
    dict set pool $clock [list]
  }
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $fixed} continue
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] ne $scan_enable} {
      error "register [$inst getName] is not on the scan enable"
    }
    lassign [scan_clock_of_register $inst] clock inverted
    lassign [$inst getLocation] x y
    dict lappend pool $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inverted]
  }

  # SHARES
  # Each clock's registers are cut into equal shares: the west half of the
  # die for the host chains and the east half for the drive chains, each half
  # in strips from south to north, one strip a chain.
  set per_side [expr {$scan_chain_count / 2}]
  set segments [dict create]
  foreach clock $shift_clocks {
    set registers [lsort -real -index 1 [dict get $pool $clock]]
    set count [llength $registers]
    set halves [list [lrange $registers 0 [expr {$count / 2 - 1}]] [lrange $registers [expr {$count / 2}] end]]
    foreach half $halves side {0 1} {
      set half [lsort -real -index 2 $half]
      set size [llength $half]
      for {set strip 0} {$strip < $per_side} {incr strip} {
        set first [expr {$strip * $size / $per_side}]
        set last [expr {($strip + 1) * $size / $per_side - 1}]
        set members [lrange $half $first $last]
        # Falling-edge registers go last, so that each step of the chain is
        # at least half a shift cycle long.
        set rising [scan_snake [lmap member $members { if {[lindex $member 3]} continue; set member }]]
        set falling [scan_snake [lmap member $members { if {![lindex $member 3]} continue; set member }]]
        dict set segments [expr {$side * $per_side + $strip}] $clock [list $rising $falling]
      }
    }
  }

  # STITCH
  # Where a chain goes from one clock to the other after a rising-edge
  # register, a lockup latch on that register's clock holds the bit for half
  # a cycle, so skew between the two trees cannot lose it.
  file mkdir $build_dir/reports
  set report [open $build_dir/reports/scan_chains.txt w]
  puts $report "chain head tail [join $shift_clocks { }] lockups length"
  set lockup_master [[ord::get_db] findMaster $lockup_cell]
  set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
  dict for {chain pair} $ends {
    lassign $pair head tail
    set order [list [list $head [lindex [scan_clock_of_register $head] 0] 0]]
    set counts [list]
    foreach clock $shift_clocks {
      lassign [dict get $segments $chain $clock] rising falling
      foreach inst $rising {
        lappend order [list $inst $clock 0]
      }
      foreach inst $falling {
        lappend order [list $inst $clock 1]
      }
      lappend counts [expr {[llength $rising] + [llength $falling]}]
    }
    lappend order [list $tail [lindex [scan_clock_of_register $tail] 0] 0]

    set lockups 0
    set previous [lindex $order 0]
    foreach step [lrange $order 1 end] {
      lassign $previous from from_clock from_falling
      lassign $step to to_clock
      set data [scan_output_net $from]
      if {$from_clock ne $to_clock && !$from_falling} {
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set held [odb::dbNet_create $block ${name}_q]
        set high [odb::dbNet_create $block ${name}_high]
        [$latch findITerm D] connect $data
        [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm Q] connect $held
        [$tie findITerm [lindex $tie_high 1]] connect $high
        lassign [$from getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set data $held
        incr lockups
      }
      [$to findITerm SCD] connect $data
      set previous $step
    }
    puts $report "$chain [$head getName] [$tail getName] [join $counts { }] $lockups [expr {[llength $order] + $lockups}]"
  }
  close $report
  global_connect
}
