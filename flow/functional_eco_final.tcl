source flow/common.tcl

open_stage 9_functional_eco
set_propagated_clock [all_clocks]
set final_dir $build_dir/final
file mkdir $final_dir

# LAYOUT AND NETLIST
write_db $final_dir/starling.odb
write_def $final_dir/starling.def
write_verilog -remove_cells [list {*}$io_filler_cells {*}$fill_cells sg13g2_Corner bondpad_70x70] $final_dir/starling.v
write_sdc $final_dir/starling.sdc
write_abstract_lef $final_dir/starling.lef

# PARASITICS
# The kit's extraction rules hold one model, so every corner's file carries
# the same wires; the corners differ in their Liberty.
extract_routed $final_dir/starling.spef
foreach corner $view_corners {
  file copy -force $final_dir/starling.spef $final_dir/starling_$corner.spef
}

# REPORTS
check_constraints
report_to final_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
