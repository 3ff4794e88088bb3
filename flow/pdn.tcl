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
# which the five VDD and five VSS pads feed. The mesh crosses the core on the
# same metals, and Metal1 rails along the rows drop to the cells.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $core_ring_width_um \
  -spacings $core_ring_spacing_um -core_offsets $core_ring_offset_um -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width_um -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width_um -pitch $mesh_pitch_um \
  -offset $mesh_offset_um -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width_um -pitch $mesh_pitch_um \
  -offset $mesh_offset_um -extend_to_core_ring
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

# Every supply pin is on its net and every net is one piece.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
