+define+FUNCTIONAL
-nospecify
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/starling_pkg.sv
rtl/clock_gate.sv
rtl/sram_bist.sv
rtl/sram_512x64.sv
rtl/slot_allocator.sv
rtl/stripe_buffer.sv
tests/unit/stripe_buffer_tb.sv
