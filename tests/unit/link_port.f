+define+FUNCTIONAL
-nospecify
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/starling_pkg.sv
rtl/link_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/async_fifo.sv
rtl/sync_fifo.sv
rtl/link_rx_lane.sv
rtl/link_tx_lane.sv
rtl/fis_rx.sv
rtl/fis_tx.sv
rtl/link_port.sv
tests/unit/link_port_tb.sv
