# Words: top module, output folder, constraints, then the RTL files in reading order.
lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
file mkdir $out_dir

# LIBRARIES
# The standard cells come first because the first library sets the units; macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# Pads would otherwise serve as buffers. Scan flops stay out so that every
# flop reaches the scan swap with a free scan input, and delay cells are left
# to hold repair. The rest follows the kit's platform.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that the
# equivalence check and sign-off's register comparison pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file

# The estimate reads the bound on rst_n, an input without a clock, as a
# budget of under a nanosecond and then gives up the whole clock for it
# (FLOW-042). Synthesis leaves rst_n untimed; layout and sign-off keep the bound.
set_false_path -from [get_ports rst_n]

# Clock gates are kept as written, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# The layout puts no buffer at the ports, since each port has its pad.
set_layout_estimate -no_port_buffers

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/starling.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
