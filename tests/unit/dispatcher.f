+define+FUNCTIONAL
-nospecify
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
rtl/starling_pkg.sv
rtl/clock_gate.sv
rtl/sram_bist.sv
rtl/sram_64x64.sv
rtl/stripe_mapper.sv
rtl/lock_table.sv
rtl/slot_allocator.sv
rtl/row_plan.sv
rtl/slot_stage.sv
rtl/dispatcher.sv
tests/unit/dispatcher_tb.sv
