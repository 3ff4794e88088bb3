+define+FUNCTIONAL
-nospecify
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/starling_pkg.sv
rtl/clock_gate.sv
rtl/lock_table.sv
tests/unit/lock_table_tb.sv
