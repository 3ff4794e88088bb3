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

# HOT WIRES
# With CHECK_WIRE_C set, every grid layer's resistance goes from 27 C, where
# the kit measures it, to that temperature by R(T) = R(27 C) (1 + TC1 (T - 27)).
# The metals take TC1 from the SG13G2 Process Specification, section 2.13. It
# gives no coefficient for vias, so the cuts take the 3530 ppm/K of the kit's
# SPICE model for extracted wire resistance (Rparasitic). The power above
# stays that of the typical corner.
set wire_c ""
set wire_scale ""
if {[info exists ::env(CHECK_WIRE_C)]} {
  set wire_c $::env(CHECK_WIRE_C)
  if {![string is double -strict $wire_c]} {
    error "CHECK_WIRE_C is no temperature: $wire_c"
  }
  set tc1_ppm {
    Metal1 3400 Metal2 3500 Metal3 3500 Metal4 3500 Metal5 3500 TopMetal1 3700 TopMetal2 3800
    Via1 3530 Via2 3530 Via3 3530 Via4 3530 TopVia1 3530 TopVia2 3530
  }
  # The database holds the resistance that the analysis would take, so it is
  # scaled there and given again as the estimate, which the analysis reads first.
  dict for {name ppm} $tc1_ppm {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "the technology has no layer $name"
    }
    set scale [expr {1.0 + $ppm * 1e-6 * ($wire_c - 27.0)}]
    set cool [$layer getResistance]
    set hot [expr {$cool * $scale}]
    $layer setResistance $hot
    if {[$layer getType] eq "CUT"} {
      set_layer_rc -via $name -resistance [expr {$hot / 1000.0}]
      puts [format "%-10s %8.4f ohm a cut at 27 C, %8.4f at %s C" $name $cool $hot $wire_c]
    } else {
      set_layer_rc -layer $name -resistance [expr {$hot / 1000.0 / ([$layer getWidth] / double($dbu))}]
      puts [format "%-10s %8.4f ohm a square at 27 C, %8.4f at %s C" $name $cool $hot $wire_c]
    }
    lappend wire_scale $name=[format %.4f $scale]
  }
}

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
if {$wire_c ne ""} {
  puts $summary "wire_c $wire_c"
  puts $summary "wire_scale $wire_scale"
}
close $summary
