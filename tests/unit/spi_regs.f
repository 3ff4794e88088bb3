+define+FUNCTIONAL
-nospecify
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/spi_slave.sv
rtl/spi_regs.sv
tests/unit/spi_regs_tb.sv
