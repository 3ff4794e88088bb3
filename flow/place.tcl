source flow/common.tcl

open_stage 5_1_global_place

# PLACEMENT BUFFERS
# The timing-driven pass of global placement leaves its repair buffers in, up
# to some 10,000 of them, and on high-fanout nets they form chains: the clk
# reset reached the bank wrappers through 60 buffers in a row, 2.2 ns late.
# They are taken out here so that repair builds proper trees on legal places.
set placement_buffers [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
      && ![$inst isDoNotTouch]} {
    lappend placement_buffers [$inst getName]
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "Placement buffers: [llength $placement_buffers] removed"

# LEGALIZATION
# Global placement leaves a few cells over the banks. Legalizing moves them
# to the nearest street, which can be 200 um away, so repair must see the
# legal places. A BIST compare gate judged on a 0.01 pF net has ended up
# driving 0.17 pF across a bank at a 4.6 ns slew.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement

# REPAIR
# Slew, capacitance and fanout within the library's limits; the ports keep
# their pads as drivers, so no port buffers. The test controls are held by
# case analysis in the flow's mode, and repair would leave their nets whole:
# scan_en reaches every scan flop and needs its buffer tree all the same.
estimate_parasitics -placement
repair_design -case_ports
report_to place_repair_design.txt {
  report_clock_slacks
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# TIMING REPAIR
# Setup only: hold waits for the clock tree, which moves the SRAM clocks.
repair_timing -setup -setup_margin $place_setup_margin

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
check_constraints
estimate_parasitics -placement
report_to place_timing.txt {
  report_clock_slacks
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
}
report_to place_design.txt {
  report_design_area
  report_cell_usage
}

save_stage 5_2_place 1
