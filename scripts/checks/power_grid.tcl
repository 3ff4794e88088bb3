source scripts/checks/open.tcl

set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
file mkdir $out
open_database $database typ
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# ACTIVITY
# Every net that is not a clock toggles at the peak rate that the workload
# run showed, clocks run at their own rate and every clock gate is open. The
# checks scale the result to 1.25 times this load.
set activity_file $::env(CHECK_ACTIVITY)
set toggle_rate ""
set channel [open $activity_file]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "peak"} {
    set toggle_rate [lindex $line 1]
  }
}
close $channel
if {![string is double -strict $toggle_rate] || $toggle_rate <= 0} {
  error "no peak toggle rate in $activity_file"
}
set_power_activity -global -activity $toggle_rate
set_power_activity -input -activity $toggle_rate
report_power -corner typ
report_power -corner typ -format json > $out/power.json

# SOURCES
# One source on the bond pad of each supply pad, on its top metal. The bus in
# the pad ring belongs to the pad cells' pins, which the analysis takes as
# wires.
set supply_volts [list VDD [dict get $corner_volts typ] VSS 0.0]
dict for {net_name volts} $supply_volts {
  set sources [open $out/sources_$net_name.csv w]
  set count 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set box [$inst getBBox]
    puts $sources "[um [expr {([$box xMin] + [$box xMax]) / 2}]], [um [expr {([$box yMin] + [$box yMax]) / 2}]],\
      [um [expr {min([$box dx], [$box dy])}]], $volts"
    incr count
  }
  close $sources
  puts "sources of $net_name: $count bond pads"
  if {$count == 0} {
    error "no bond pad of $net_name found"
  }
}

# ANALYSIS
dict for {net_name volts} $supply_volts {
  set_pdnsim_net_voltage -net $net_name -voltage $volts -corner typ
  analyze_power_grid -net $net_name -corner typ -vsrc $out/sources_$net_name.csv \
    -enable_em -em_outfile $out/current_$net_name.csv -voltage_file $out/voltage_$net_name.csv
}

# GRID SHAPES
# Wires, via cuts and metal, and the supply pins of pads and macros, for the
# widths and cut counts of the current check.
set shapes [open $out/shapes.csv w]
puts $shapes "net,kind,layer,x0,y0,x1,y1,cuts"
proc put_box {kind net_name layer x0 y0 x1 y1 {cuts 0}} {
  puts $::shapes "$net_name,$kind,$layer,[um $x0],[um $y0],[um $x1],[um $y1],$cuts"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        put_box wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      # Generated vias are drawn about their origin, the centre of the box.
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set cuts [dict create]
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        } else {
          put_box via_metal $net_name [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
      dict for {layer count} $cuts {
        put_box via $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isCore]} continue
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        put_box pin $net_name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}
close $shapes

set summary [open $out/analysis.txt w]
puts $summary "database $database"
puts $summary "corner typ"
puts $summary "supply_v [dict get $corner_volts typ]"
puts $summary "toggle_rate $toggle_rate"
puts $summary "activity $activity_file"
close $summary
