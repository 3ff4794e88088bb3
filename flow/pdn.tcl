source flow/common.tcl

open_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring on the two top metals takes its supply from the pad ring's rails,
# which the five VDD and five VSS pads feed. Its two 10 um rings run side by
# side all round the core, so they stand 5 um apart, the least that the
# kit's recommended rule TM2.bR allows beside a line over 5 um wide. The mesh crosses the core on the
# same metals, and Metal1 rails along the rows drop to the cells.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $core_ring_width_um \
  -spacings $core_ring_spacing_um -core_offsets $core_ring_offset_um -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width_um -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width_um -pitch $mesh_pitch_um \
  -offset $mesh_offset_um -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width_um -pitch $mesh_pitch_um \
  -offset $mesh_offset_um -extend_to_core_ring

# ROW END STRAPS
# Rows that end at a macro's halo run on past the last mesh stripe of a net,
# by up to 94 um at the spine's edges, and the pin registers at those ends
# drew their current along the Metal1 rail alone (run 15, VDD 2.14% at the
# east edge of the spine). Every row end inside the core gets a stripe of
# each net within reach, see the specification's power section.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    dict set row_ends [expr {[$box xMin] / double($dbu)}] 1
  }
  if {[$box xMax] < [$core xMax]} {
    dict set row_ends [expr {[$box xMax] / double($dbu)}] -1
  }
}

# The mesh stripes' centres, as pdngen draws them: VSS first, VDD half a pitch on.
proc mesh_stripes {net} {
  global core_x core mesh_offset_um mesh_pitch_um dbu
  set first [expr {$core_x + $mesh_offset_um + ($net eq "VDD" ? $mesh_pitch_um / 2.0 : 0)}]
  set found [list]
  for {set x $first} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $mesh_pitch_um}]} {
    lappend found $x
  }
  return $found
}

set occupied [list]
foreach net {VDD VSS} {
  foreach x [mesh_stripes $net] {
    lappend occupied [list [expr {$x - $mesh_width_um / 2.0}] [expr {$x + $mesh_width_um / 2.0}]]
  }
}

# A strap keeps the gap to every other stripe, so it moves inward past any
# that stands in its way.
proc free_depth {end inward} {
  global occupied row_end_strap_inset_um row_end_strap_width_um row_end_strap_gap_um
  set half [expr {$row_end_strap_width_um / 2.0}]
  set depth [expr {$row_end_strap_inset_um + $half}]
  while 1 {
    set x [expr {$end + $inward * $depth}]
    set clear 1
    foreach span $occupied {
      lassign $span left right
      if {$x + $half + $row_end_strap_gap_um > $left && $x - $half - $row_end_strap_gap_um < $right} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $depth
    }
    set depth [expr {$depth + 0.5}]
    if {$depth > $::row_end_strap_reach_um} {
      error "no room for a strap within reach of the row end at $end um"
    }
  }
}

set row_end_straps [list]
dict for {end inward} $row_ends {
  foreach net {VDD VSS} {
    set covered 0
    foreach x [mesh_stripes $net] {
      set depth [expr {($x - $end) * $inward}]
      if {$depth >= 0 && $depth <= $row_end_strap_reach_um} {
        set covered 1
      }
    }
    if {$covered} continue
    set x [expr {$end + $inward * [free_depth $end $inward]}]
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $row_end_strap_width_um -nets $net \
      -offset [expr {$x - $core_x}] -pitch $mesh_pitch_um -number_of_straps 1 -extend_to_core_ring
    lappend occupied [list [expr {$x - $row_end_strap_width_um / 2.0}] [expr {$x + $row_end_strap_width_um / 2.0}]]
    lappend row_end_straps [list $net $x $end]
  }
}
puts "row end straps: [llength $row_end_straps]"
foreach strap $row_end_straps {
  puts [format "  %s at x %.2f um for the row end at %.2f um" {*}$strap]
}

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# The SRAMs bring their supplies up on Metal4 pins. Metal5 straps cross those
# pins and reach up to the TopMetal1 mesh. Over the banks they are kept sparse,
# so that Metal5 there still carries signals to the spine. The context SRAMs'
# array supply pins cover only their top 19 um, which needs a finer pitch.
foreach {master width pitch offset} [list \
  $bank_master $macro_strap_width_um $macro_strap_pitch_um $macro_strap_offset_um \
  $context_master $context_strap_width_um $context_strap_pitch_um $context_strap_offset_um] {
  define_pdn_grid -name grid_$master -macro -cells $master -voltage_domains CORE \
    -halo $macro_grid_halo_um -grid_over_boundary
  add_pdn_stripe -grid grid_$master -layer Metal5 -width $width -pitch $pitch -offset $offset
  add_pdn_connect -grid grid_$master -layers {Metal4 Metal5}
  add_pdn_connect -grid grid_$master -layers {Metal5 TopMetal1}
}

file delete $build_dir/reports/pdn_failed_vias.rpt
pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# NORTH AND SOUTH PAD JOINS
# The ring reaches the pad rails only on the west and east sides, where its
# joins run along TopMetal2. On the north and south sides a join on TopMetal1
# would cross the pad ring's VSS rail on its way to the VDD rail. There the
# VSS mesh stripes run on in TopMetal1 onto the VSS rail, which lies nearest
# the core, and each VDD pad takes TopMetal2 straps from the outer VDD ring
# onto its own TopMetal2 pin.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set vss_rail_um 165.0                        ;# depth into an I/O cell from its outer edge
set vdd_pin_um 145.0                         ;# inside the VDD pad's TopMetal2 pin
set pad_strap_um {10 20 35 45 60 70}         ;# straps across the VDD pad, from its left edge

set south_edge 0
set north_edge 0
set vdd_pads [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    set south_edge [$box yMin]
    lappend vdd_pads [list south $inst]
  } elseif {[$box yMin] >= [$core yMax]} {
    set north_edge [$box yMax]
    lappend vdd_pads [list north $inst]
  }
}
if {!$south_edge || !$north_edge} {
  error "no core VDD pad found on the north or south side"
}

# The I/O fillers' abstracts block all of TopMetal1 over their rails, so a
# join that lands on a filler reads to the router as a short. Joins land on
# pad cells only.
set filler_spans [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $io_filler_cells} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend filler_spans [list [$box xMin] [$box xMax]]
  }
}
proc on_filler {left right overhangs} {
  foreach span $overhangs {
    lassign $span from to
    if {$left < $to && $right > $from} {
      return 1
    }
  }
  return 0
}

set joins 0
set vss_net [$block findNet VSS]
set vss_join [odb::dbSWire_create $vss_net ROUTED]
foreach swire [$vss_net getSWires] {
  if {$swire eq $vss_join} continue
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $top_metal1 || [$box getWireShapeType] ne "STRIPE"} continue
    if {[$box getDY] < [$core dy] / 2} continue
    if {[on_filler [$box xMin] [$box xMax] $filler_spans]} continue
    odb::dbSBox_create $vss_join $top_metal1 [$box xMin] [expr {$south_edge + round($vss_rail_um * $dbu)}] \
      [$box xMax] [$box yMin] STRIPE
    odb::dbSBox_create $vss_join $top_metal1 [$box xMin] [$box yMax] \
      [$box xMax] [expr {$north_edge - round($vss_rail_um * $dbu)}] STRIPE
    incr joins 2
  }
}

set vdd_net [$block findNet VDD]
set vdd_join [odb::dbSWire_create $vdd_net ROUTED]
set ring_south [$core yMin]
set ring_north [$core yMax]
foreach swire [$vdd_net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getWireShapeType] ne "RING"} continue
    set ring_south [expr {min($ring_south, [$box yMin])}]
    set ring_north [expr {max($ring_north, [$box yMax])}]
  }
}
foreach entry $vdd_pads {
  lassign $entry side inst
  set box [$inst getBBox]
  for {set k 0} {$k < [llength $pad_strap_um]} {incr k 2} {
    set left [expr {[$box xMin] + round([lindex $pad_strap_um $k] * $dbu)}]
    set right [expr {[$box xMin] + round([lindex $pad_strap_um $k+1] * $dbu)}]
    if {$side eq "south"} {
      odb::dbSBox_create $vdd_join $top_metal2 $left [expr {$south_edge + round($vdd_pin_um * $dbu)}] \
        $right [expr {$ring_south + round($core_ring_width_um * $dbu)}] STRIPE
    } else {
      odb::dbSBox_create $vdd_join $top_metal2 $left [expr {$ring_north - round($core_ring_width_um * $dbu)}] \
        $right [expr {$north_edge - round($vdd_pin_um * $dbu)}] STRIPE
    }
    incr joins
  }
}
puts "pad joins on the north and south sides: $joins"

# Each row end has its stripes, where pdngen put them.
set top_metal1_stripes [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1 || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box getDY] < [$core dy] / 2} continue
      dict lappend top_metal1_stripes $net [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
}
dict for {end inward} $row_ends {
  foreach net {VDD VSS} {
    set nearest Inf
    foreach span [dict get $top_metal1_stripes $net] {
      lassign $span left right
      set depth [expr {$inward > 0 ? $right - $end : $end - $left}]
      set inside [expr {$inward > 0 ? $right - max($left, $end) : min($right, $end) - $left}]
      if {$inside >= $row_end_strap_width_um / 2.0 && $depth < $nearest} {
        set nearest $depth
      }
    }
    if {$nearest > $row_end_strap_reach_um + $mesh_width_um} {
      error "row end at $end um has no $net stripe within reach ($nearest um)"
    }
  }
}

# Every supply pin is on its net and every net is one piece.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
