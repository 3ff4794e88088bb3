source flow/common.tcl

read_views
read_verilog $build_dir/synth/starling.v
link_design $design_top
read_constraints $flow_sdc
check_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc master_size {name} {
  set master [$::db findMaster $name]
  list [um [$master getWidth]] [um [$master getHeight]]
}
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# CORE SIZE
# The outline is fixed at RTL freeze. The utilization that the synthesized
# netlist gives on it is printed for the record, each flop counted at the
# size of its scan twin.
set scan_area [dict create]
foreach {plain scan} $scan_swap {
  lassign [master_size $scan] width height
  dict set scan_area $plain [expr {$width * $height}]
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[dict exists $scan_area [$master getName]]} {
      set area [dict get $scan_area [$master getName]]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side $core_side_um

# The macro plan sets a least core: two bank columns with the spine between
# them and a band on each side, and up the core the south band, three bank
# pairs, the north band and the context stack.
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $context_master] context_width context_height
lassign [master_size sg13g2_decap_4] - row_height
set site_width [lindex [master_size sg13g2_fill_1] 0]
set pair_height [expr {2 * $bank_height + $bank_street_um}]
set bank_block_height [expr {3 * $pair_height + 2 * $bank_pair_gap_um}]
set least_width [expr {2 * $bank_width + $bank_spine_um + 2 * (2 * $macro_halo_um + $port_band_least_um)}]
set least_height [expr {$south_band_um + $bank_block_height + 2 * $bank_street_um \
  + 2 * $context_height + $context_street_um + $context_edge_street_um}]
if {$core_side < $least_width || $core_side < $least_height} {
  error "the outline of $core_side um is smaller than the macro plan's $least_width x $least_height um"
}
set core_width [snap $core_side $site_width]
set core_height [snap $core_side $row_height]

# DIE
# From the die edge in: seal ring, bond pads, pad cells, then the gap that
# holds the core supply ring. The die grows if a side's pads do not fit.
set pads [read_pad_list]
set side_count [dict create]
foreach pad $pads {
  dict incr side_count [lindex $pad 0]
}
lassign [master_size sg13g2_Corner] corner_size
lassign [master_size sg13g2_IOPadIn] pad_width
set io_offset [expr {$seal_ring_um + $bondpad_um}]
set most_pads [tcl::mathfunc::max {*}[dict values $side_count]]
set ring_die [expr {2 * ($io_offset + $corner_size) + $most_pads * $pad_width}]
set core_die [expr {max($core_width, $core_height) + 2 * ($io_offset + $pad_depth_um + $ring_gap_um)}]
set die_side [snap [expr {max($ring_die, $core_die)}] 1.0]
set core_x [snap [expr {($die_side - $core_width) / 2}] $site_width]
set core_y [snap [expr {($die_side - $core_height) / 2}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $site
puts [format "Floorplan: die %.1f um, core %.2f x %.2f um, macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
  $die_side $core_width $core_height $macro_area $cell_area \
  [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, so that pins sit on tracks.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
# Each pad is found from the port it serves, or for a supply pad from its
# kind, and is put on its side in the order of the pad list, spread evenly.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth_um
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set supply_pads [dict create]
foreach kind {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  set found [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kind} {
      lappend found [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort -dictionary $found]
}

set side_rows {north IO_NORTH south IO_SOUTH east IO_EAST west IO_WEST}
set row_length [expr {$die_side - 2 * ($io_offset + $corner_size)}]
foreach pad $pads {
  lassign $pad side position signal cell
  if {$signal in {VDD VSS IOVDD IOVSS}} {
    set names [dict get $supply_pads $cell]
    if {![llength $names]} {
      error "pad list asks for more $cell pads than the design has"
    }
    set inst [$block findInst [lindex $names 0]]
    dict set supply_pads $cell [lrange $names 1 end]
  } else {
    set inst [pad_of_port $signal]
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "$signal is served by [[$inst getMaster] getName], the pad list says $cell"
  }
  set pitch [expr {$row_length / [dict get $side_count $side]}]
  set offset [expr {round($io_offset + $corner_size + ($position - 0.5) * $pitch - $pad_width / 2)}]
  place_pad -row [dict get $side_rows $side] -location $offset [$inst getName]
}
dict for {kind names} $supply_pads {
  if {[llength $names]} {
    error "pad list leaves out [llength $names] $kind pads"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
set pad_names [list]
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_names [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_um}]] $pad_names
remove_io_rows
global_connect

# MACROS
# Banks go in two columns of three pairs, banks 0 to 5 in the west column
# near the host port and 6 to 11 in the east, from the south up. In each pair
# the lower bank is mirrored (MX), so the pin edges of both face the street
# between them, where the two wrappers sit.
set column_x [list \
  [snap [expr {$core_x + ($core_width - 2 * $bank_width - $bank_spine_um) / 2}] $site_width] \
  [snap [expr {$core_x + ($core_width + $bank_spine_um) / 2}] $site_width]]
set banks [dict create]
set contexts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bank_master} {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} $name - index]} {
      error "bank $name has no bank number in its name"
    }
    dict set banks $index $inst
  } elseif {$master eq $context_master} {
    if {[string match *u_ctx_host* $name]} {
      dict set contexts host $inst
    } elseif {[string match *u_ctx_member* $name]} {
      dict set contexts member $inst
    } else {
      error "context SRAM $name is neither the host nor the member context"
    }
  }
}
if {[dict size $banks] != 12 || [dict size $contexts] != 2} {
  error "found [dict size $banks] banks and [dict size $contexts] context SRAMs"
}

# Pair positions step in whole rows, so the street comes out a little over
# its nominal height.
set bank_base [snap [expr {$core_y + $south_band_um}] $row_height]
set upper_offset [snap [expr {$bank_height + $bank_street_um}] $row_height]
set pair_pitch [snap [expr {$upper_offset + $bank_height + $bank_pair_gap_um}] $row_height]
dict for {index inst} $banks {
  set x [lindex $column_x [expr {$index / 6}]]
  set lower [expr {$bank_base + (($index % 6) / 2) * $pair_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $lower] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$lower + $upper_offset}]] -orientation R0 -exact
  }
}

# The context SRAMs stand one register street below the north core edge, in
# the middle, both with their pins to the south. The member context, which
# the dispatcher reads on every member completion, is the lower one, next to
# the band logic; the host context reads through the street between them.
set context_x [snap [expr {$core_x + ($core_width - $context_width) / 2}] $site_width]
set core_top [expr {$core_y + $core_height}]
set upper_y [expr {floor(($core_top - $context_edge_street_um - $context_height - $core_y) / $row_height) * $row_height + $core_y}]
set lower_y [expr {floor(($upper_y - $context_street_um - $context_height - $core_y) / $row_height) * $row_height + $core_y}]
place_macro -macro_name [[dict get $contexts host] getName] -location [list $context_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[dict get $contexts member] getName] -location [list $context_x $lower_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# KEEP-OUTS
# No rows within the halo of a macro, and a blockage over it so that global
# placement keeps out too. The gaps between the back edges of two bank pairs
# are routing channels from the spine to the port bands, so they get no
# cells either.
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  create_blockage -region [list \
    [expr {max([um [$outline xMin]] - $macro_halo_um, $core_x)}] \
    [expr {max([um [$outline yMin]] - $macro_halo_um, $core_y)}] \
    [expr {min([um [$outline xMax]] + $macro_halo_um, $core_x + $core_width)}] \
    [expr {min([um [$outline yMax]] + $macro_halo_um, $core_y + $core_height)}]]
}
for {set pair 1} {$pair < 3} {incr pair} {
  set top [expr {$bank_base + $pair * $pair_pitch}]
  set bottom [expr {$top - $pair_pitch + $upper_offset + $bank_height}]
  foreach x $column_x {
    create_blockage -region [list $x $bottom [expr {$x + $bank_width}] $top]
  }
}

# STREET MOUTHS
# Every wire of a street leaves it where it opens onto the spine, and the
# wrapper and XOR stage registers crowd there too. Global placement keeps
# other cells out of each mouth, so that the routes keep room. The blockage
# is soft because the pin registers stand there already, fixed.
for {set pair 0} {$pair < 3} {incr pair} {
  set bottom [expr {$bank_base + $pair * $pair_pitch + $bank_height + $macro_halo_um}]
  set top [expr {$bank_base + $pair * $pair_pitch + $upper_offset - $macro_halo_um}]
  set west_edge [expr {[lindex $column_x 0] + $bank_width}]
  set east_edge [lindex $column_x 1]
  create_blockage -region [list [expr {$west_edge - $mouth_depth_um}] $bottom $west_edge $top] -soft
  create_blockage -region [list $east_edge $bottom [expr {$east_edge + $mouth_depth_um}] $top] -soft
}

wire_estimates
save_stage 2_floorplan
