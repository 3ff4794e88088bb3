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
rtl/host_tx_arbiter.sv
rtl/completion_unit.sv
tests/unit/completion_unit_tb.sv
