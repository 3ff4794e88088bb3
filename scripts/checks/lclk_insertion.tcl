source scripts/checks/open.tcl

set database $::env(CHECK_DB)
set insertion_limit_ns 3.5
set port_spread_ns 0.3
open_database $database slow

# REGISTERS
# Late arrival of the rising lclk edge at each register with the
# constraints' derates, counted from the input of the lclk pad cell. The
# board's driver into the bond pad comes ahead of it and is left out.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set pad_pin [get_pins "[[pad_of_port lclk] getName]/pad"]
set pad_arrival [arrival $pad_pin]
puts [format "lclk reaches the pad cell's input %.3f ns after the lclk pin" $pad_arrival]

set clock_pins [all_registers -clock lclk -clock_pins]
if {![llength $clock_pins]} {
  error "no register is clocked by lclk"
}
set arrivals [dict create]
set clock_pin_of [dict create]
foreach pin $clock_pins {
  dict set arrivals [get_full_name $pin] [expr {[arrival $pin] - $pad_arrival}]
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}

# PORT REGISTERS
# The lanes' input registers take a link input through its pad, and the
# output registers drive a link output through its pad.
set link_inputs [get_ports {host_rx_data[*] host_rx_frame drive_rx_data[*] drive_rx_frame}]
set link_outputs [get_ports {host_tx_data[*] host_tx_frame drive_tx_data[*] drive_tx_frame}]
set port_pins [dict create]
foreach port $link_inputs {
  foreach end [get_fanout -from $port -endpoints_only] {
    if {[get_property $end is_port]} continue
    set cell [get_full_name [get_cells -of_objects $end]]
    if {[dict exists $clock_pin_of $cell]} {
      dict set port_pins [dict get $clock_pin_of $cell] [get_full_name $port]
    }
  }
}
foreach port $link_outputs {
  foreach start [get_fanin -to $port -startpoints_only] {
    if {[get_property $start is_port]} continue
    dict set port_pins [get_full_name $start] [get_full_name $port]
  }
}
set expected [expr {[llength $link_inputs] + [llength $link_outputs]}]

# REPORT
set failures 0
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
puts [format "lclk registers: %d, arrival %.3f to %.3f ns from the pad at the slow corner" \
  [dict size $arrivals] $earliest $latest]
dict for {pin value} $arrivals {
  if {$value > $insertion_limit_ns} {
    incr failures
    if {$failures <= 20} {
      puts [format "over  %.3f ns  %s" $value $pin]
    }
  }
}
if {$failures} {
  puts [format "FAIL  lclk_insertion  %d of %d registers later than %.1f ns" $failures [dict size $arrivals] $insertion_limit_ns]
} else {
  puts [format "PASS  lclk_insertion  every lclk register within %.1f ns" $insertion_limit_ns]
}

set port_failures 0
set missing 0
set port_arrivals {}
dict for {pin port} $port_pins {
  if {![dict exists $arrivals $pin]} {
    puts "no lclk arrival at port register $pin ($port)"
    incr missing
    continue
  }
  lappend port_arrivals [dict get $arrivals $pin]
}
set ports_seen [llength [lsort -unique [dict values $port_pins]]]
if {$ports_seen != $expected || $missing} {
  puts "FAIL  port_skew  port registers found for $ports_seen of $expected link pins, $missing without an lclk arrival"
  incr port_failures
} else {
  set mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  puts [format "port registers: %d for %d link pins, arrival %.3f to %.3f ns, mean %.3f ns" \
    [llength $port_arrivals] $ports_seen [tcl::mathfunc::min {*}$port_arrivals] \
    [tcl::mathfunc::max {*}$port_arrivals] $mean]
  dict for {pin port} $port_pins {
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {abs($offset) > $port_spread_ns} {
      incr port_failures
      puts [format "off   %+.3f ns  %s (%s)" $offset $pin $port]
    }
  }
  if {$port_failures} {
    puts [format "FAIL  port_skew  %d of %d port registers more than %.0f ps from the mean" $port_failures \
      [llength $port_arrivals] [expr {1000 * $port_spread_ns}]]
  } else {
    puts [format "PASS  port_skew  every port register within %.0f ps of the mean" [expr {1000 * $port_spread_ns}]]
  }
}

if {$failures || $port_failures} {
  exit 1
}
