source scripts/checks/open.tcl

set database $::env(CHECK_DB)
set table_file $::env(CHECK_TABLE)
set work_dir [file dirname $table_file]
file mkdir $work_dir
set corners {slow fast}

# VIEWS AND CONSTRAINTS
if {![file exists $database]} {
  error "no database at $database"
}
define_corners {*}$corners
foreach corner $corners {
  foreach view [dict get $corner_views $corner] {
    if {[string match MACRO_* $view]} {
      foreach master [list $bank_master $context_master] {
        read_liberty -corner $corner [kit_lib [string map [list MACRO $master] $view]]
      }
    } else {
      read_liberty -corner $corner [kit_lib $view]
    }
  }
}
read_db $database
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
wire_estimates

# PARASITICS
# The ports sit on the bond pads, which are the package pins. The nets from
# there to the pad cells have no wires and are left to the pin loads and the
# board's 10 pF, as in sign-off. Our extraction gives each of them 1.62 pF
# from the pin metal of the bond pad and the pad cell, which sign-off's
# extraction does not see. Capacitance is scaled by corner as in sign-off.
if {[routed]} {
  set kind routed
  extract_routed $work_dir/link_timing.spef
  file delete {*}[glob -nocomplain $work_dir/link_timing_core_*.spef]
} else {
  set kind placed
  estimate_parasitics -placement
}

# WORST PATH
# The worst path through a port at a corner, or nothing where the port has
# none. Times in ns, from the JSON report: slack, the arrival at the data
# pin, the clock's arrival at its own pin and at the register, and the
# launch and capture edges. The report gives one path for each group, and
# the release of spi_cs_n has a group of its own (asynchronous).
proc json_number {text key} {
  if {![regexp "\"$key\": (-?\[0-9.\]+(?:e\[-+\]?\[0-9\]+)?)" $text - value]} {
    return ""
  }
  return [expr {$value * 1e9}]
}

proc json_arrivals {text list} {
  if {![regexp "\"$list\": \\\[(.*?)\n  \\\]" $text - points]} {
    return {}
  }
  return [lmap {- value} [regexp -all -inline {"arrival": (-?[0-9.]+(?:e[-+]?[0-9]+)?)} $points] {
    expr {$value * 1e9}
  }]
}

proc worst_path {port side corner} {
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable report {
    report_checks $through $port -path_delay $side -corner $corner -group_path_count 1 -format json
  }
  set text ""
  foreach path [lrange [split [string map [list "\{\n  \"type\"" \x01] $report] \x01] 1 end] {
    set slack [json_number $path slack]
    if {$slack ne "" && ($text eq "" || $slack < [json_number $text slack])} {
      set text $path
    }
  }
  if {$text eq ""} {
    return {}
  }
  set slack [json_number $text slack]
  set data [json_arrivals $text source_path]
  if {$direction eq "input"} {
    set clock [json_arrivals $text target_clock_path]
    set pin_arrival [lindex $data 0]
  } else {
    set clock [json_arrivals $text source_clock_path]
    set pin_arrival [lindex $data end]
  }
  if {![llength $data] || [llength $clock] < 2} {
    error "the path through [get_full_name $port] at $corner has no data or clock points"
  }
  regexp {"source_clock": "([^"]*)"} $text - clock_name
  regexp {"source_clock_edge": "(\w+)"} $text - launch_edge
  regexp {"target_clock_edge": "(\w+)"} $text - capture_edge
  return [dict create slack $slack pin $pin_arrival clock_pin [lindex $clock 0] register [lindex $clock end] \
    clock $clock_name launch $launch_edge capture $capture_edge]
}

# Edge times of a clock, taken as the constraints' 50% duty cycle.
proc edge_time {clock edge} {
  expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2}
}

# PIN FIGURES
# All in ns from the clock's edge at its own pin. An input's setup time is
# how long before the capturing edge the data must be at the pin, and its
# hold time how long after the launching edge it must stay there. An
# output's valid time is its latest change after the launching edge, and its
# hold time the earliest.
set link_inputs [get_ports {host_rx_data[*] host_rx_frame drive_rx_data[*] drive_rx_frame}]
set link_outputs [get_ports {host_tx_data[*] host_tx_frame drive_tx_data[*] drive_tx_frame}]
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set spi_outputs [get_ports spi_miso]
set clock_ports [get_ports {clk lclk spi_sck}]

set figures [dict create]
set slacks [dict create]
set missing {}
set register_arrivals [dict create]
foreach port [concat $link_inputs $spi_inputs $link_outputs $spi_outputs] {
  set name [get_full_name $port]
  foreach corner $corners {
    foreach side {max min} {
      set path [worst_path $port $side $corner]
      if {![llength $path]} {
        lappend missing "$name $side $corner"
        continue
      }
      set clock [dict get $path clock]
      set period [get_property [get_clocks $clock] period]
      set launch [edge_time $clock [dict get $path launch]]
      set capture [edge_time $clock [dict get $path capture]]
      if {$capture <= $launch} {
        set capture [expr {$capture + $period}]
      }
      set clock_pin [dict get $path clock_pin]
      set slack [dict get $path slack]
      set arrival [dict get $path pin]
      if {[get_property $port direction] eq "input" && $side eq "max"} {
        set value [expr {($capture + $clock_pin) - ($arrival + $slack)}]
      } elseif {[get_property $port direction] eq "input"} {
        set value [expr {($arrival - $slack) - ($capture - $period + $clock_pin)}]
      } else {
        set value [expr {$arrival - ($launch + $clock_pin)}]
      }
      dict set figures $name $corner $side $value
      dict set slacks $name $corner $side $slack
      if {($side eq "max") != ([get_property $port direction] eq "input")} {
        dict lappend register_arrivals $clock,$corner [dict get $path register]
      }
    }
  }
}

# CLOCK PINS
# Insertion from each clock's edge to its registers, and to the registers on
# the ports' worst paths alone, at each corner. Both include the board
# driver's delay into the clock pin. The port registers' arrivals are late
# ones, from the launch of an output's setup path and the capture of an
# input's hold path.
set clock_rows [dict create]
foreach port $clock_ports {
  set clock [get_full_name $port]
  dict set clock_rows $clock period [get_property [get_clocks $clock] period]
  foreach corner $corners {
    with_output_to_variable text {
      report_clock_latency -clock [get_clocks $clock] -corner $corner -digits 3
    }
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text - early late]} {
      error "no rising latency of $clock at $corner in:\n$text"
    }
    dict set clock_rows $clock $corner all [list $early $late]
    if {[dict exists $register_arrivals $clock,$corner]} {
      set arrivals [dict get $register_arrivals $clock,$corner]
      dict set clock_rows $clock $corner ports [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
  }
}

# TABLE
proc cell {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.2f $value]
}

proc figure {name corner side} {
  if {![dict exists $::figures $name $corner $side]} {
    return none
  }
  cell [dict get $::figures $name $corner $side]
}

proc worst {names corner side pick} {
  set values [lmap name $names {
    if {![dict exists $::figures $name $corner $side]} continue
    dict get $::figures $name $corner $side
  }]
  if {![llength $values]} {
    return none
  }
  cell [tcl::mathfunc::$pick {*}$values]
}

proc list_table {channel title heads rows} {
  puts $channel ".. list-table:: $title"
  puts $channel "   :header-rows: 1\n"
  foreach row [linsert $rows 0 $heads] {
    puts $channel "   * - [lindex $row 0]"
    foreach value [lrange $row 1 end] {
      puts $channel "     - $value"
    }
  }
  puts $channel ""
}

set names [dict create \
  link_in [lmap port $link_inputs {get_full_name $port}] \
  spi_in [lmap port $spi_inputs {get_full_name $port}] \
  link_out [lmap port $link_outputs {get_full_name $port}] \
  spi_out [lmap port $spi_outputs {get_full_name $port}]]
set git_commit [exec git rev-parse --short HEAD]
set written [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -timezone UTC]
set channel [open $table_file w]
puts $channel ".. Written by scripts/checks/link_timing.tcl from the $kind database\n   $database of $written, at commit $git_commit.\n"
puts $channel "Figures in ns at the package pins, from the clock's edge at its own pin,"
puts $channel "in the functional mode with 5% derates and a 10 pF load on every output,"
puts $channel "at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners."
if {$kind ne "routed"} {
  puts $channel "Wires are estimated from placement, as the layout is not routed."
}
puts $channel ""

set summary {}
foreach {group label first second} {
  link_in "Link inputs (34)" "setup" "hold"
  spi_in "SPI inputs (2)" "setup" "hold"
  link_out "Link outputs (34)" "valid" "hold"
  spi_out "SPI output" "valid" "hold"
} {
  set row [list $label]
  set pick [expr {[string match *_in $group] ? "max" : "min"}]
  foreach corner $corners {
    lappend row "[worst [dict get $names $group] $corner max max] $first" "[worst [dict get $names $group] $corner min $pick] $second"
  }
  lappend summary $row
}
list_table $channel "Worst pin of each group" {Pins "Slow, max" "Slow, min" "Fast, max" "Fast, min"} $summary

set rows {}
foreach group {link_in spi_in} {
  foreach name [dict get $names $group] {
    lappend rows [list "``$name``" [figure $name slow max] [figure $name slow min] [figure $name fast max] [figure $name fast min]]
  }
}
list_table $channel "Inputs" {Pin "Setup, slow" "Hold, slow" "Setup, fast" "Hold, fast"} $rows

set rows {}
foreach group {link_out spi_out} {
  foreach name [dict get $names $group] {
    lappend rows [list "``$name``" [figure $name slow max] [figure $name slow min] [figure $name fast max] [figure $name fast min]]
  }
}
list_table $channel "Outputs" {Pin "Valid, slow" "Hold, slow" "Valid, fast" "Hold, fast"} $rows

set rows {}
dict for {clock entry} $clock_rows {
  set row [list "``$clock``" [format %g [dict get $entry period]]]
  foreach corner $corners {
    lassign [dict get $entry $corner all] early late
    lappend row "[cell $early] to [cell $late]"
    if {[dict exists $entry $corner ports]} {
      lassign [dict get $entry $corner ports] early late mean
      lappend row "[cell $early] to [cell $late], mean [cell $mean]"
    } else {
      lappend row "no port paths"
    }
  }
  lappend rows $row
}
list_table $channel "Clock pins, insertion to the registers" \
  {Pin Period "All registers, slow" "Port path registers, slow" "All registers, fast" "Port path registers, fast"} $rows
close $channel
puts "wrote $table_file"

# VERDICT
dict for {name entry} $slacks {
  foreach corner $corners {
    set line [format "%-20s %-4s" $name $corner]
    foreach side {max min} {
      if {[dict exists $entry $corner $side]} {
        append line [format "  %s %6.3f slack %7.3f" [expr {$side eq "max" ? "setup" : "hold "}] \
          [dict get $figures $name $corner $side] [dict get $entry $corner $side]]
      }
    }
    puts $line
  }
}
set failing {}
dict for {name entry} $slacks {
  dict for {corner sides} $entry {
    dict for {side slack} $sides {
      if {$slack < 0} {
        lappend failing [format "%s %s at %s: slack %.3f ns" $name [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
      }
    }
  }
}
foreach corner $corners {
  foreach side {max min} {
    foreach direction {in out} {
      set worst {}
      dict for {name entry} $slacks {
        if {[dict exists $entry $corner $side] && ($direction eq "in") == ([get_property [get_ports $name] direction] eq "input")} {
          lappend worst [list [dict get $entry $corner $side] $name]
        }
      }
      if {[llength $worst]} {
        lassign [lindex [lsort -real -index 0 $worst] 0] slack name
        puts [format "worst %-3s %-5s %-4s slack %7.3f ns  %s" $direction [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $name]
      }
    }
  }
}
foreach line $failing {
  puts "misses  $line"
}
foreach line $missing {
  puts "no path  $line"
}
set pin_count [dict size $slacks]
if {[llength $missing] || [llength $failing]} {
  puts "FAIL  link_timing  [llength $failing] budget misses and [llength $missing] pin checks without a path, of $pin_count pins"
  exit 1
}
puts "PASS  link_timing  $pin_count link and SPI pins meet their budgets at the slow and fast corners"
