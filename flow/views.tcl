source flow/common.tcl

set corner $::env(VIEW_CORNER)
set final_dir $build_dir/final
set spef_file [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$final_dir/starling_$corner.spef"}]
set lib_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$final_dir/starling_$corner.lib"}]

# One corner's Liberty alone, so that no other corner's delays reach the view.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}
read_db $final_dir/starling.odb

# The board's driving cells name the slow library and would enter every arc
# of the view, so they are left out here.
proc set_driving_cell {args} {}
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

write_timing_model -library_name starling_$corner -cell_name $design_top $lib_file
