# Revision B: release 1.1 rebuilt with less logic, from this commit's RTL.
include = "signoff/starling_b.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/starling.v"
def = "build/flow/final/starling.def"
gds = "build/flow/final/starling.gds"

# CORNERS
# The pad cells' own Liberty joins each locked corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# KIT VIEWS
# The pad ring's cells and the bond pads are read with the kit's core views.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# DECKS
# Over 10,000 cells the kit's extra rules run on one core for over an hour on
# this die; they are left out, as at a release.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# PORTS
# The specification gives no SPI load; the board's 10 pF of the link pins is taken.
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
load_ff = 10000

# Scan shift runs the link pins at 50 ns with 40% of the cycle outside.
[[timing.port]]
name = "host_rx_*"
modes = ["shift"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = "drive_rx_*"
modes = ["shift"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = "host_tx_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "drive_tx_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 20.0]

# The board's 10 pF lies above the output pads' own capacitance limit but
# inside their delay tables, so their outside pins are held to the tables.
[[timing.macro_pin]]
name = ["gen_link_pads*.u_host_tx/pad", "gen_link_pads*.u_drive_tx/pad", "u_pad_host_tx_frame/pad", "u_pad_drive_tx_frame/pad", "u_pad_spi_miso/pad"]
reason = "10 pF board load on the link and SPI outputs, above the pad's max_capacitance but within its tables"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains from the receive input registers to the transmit output registers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to lclk or back"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers and come from the rst_n pad, which the tester holds high during shift"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.u_slave.*"]
reason = "spi_sck runs only while spi_cs_n is low; the interface specification holds spi_cs_n high during rst_n and starts a transfer at least 200 ns after rst_n rises, so the SPI registers leave reset with their clock stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_port.u_rx_fifo.write_gray", "u_core.u_host_port.u_rx_fifo.read_gray", "u_core.u_host_port.u_tx_fifo.write_gray", "u_core.u_host_port.u_tx_fifo.read_gray", "u_core.u_drive_port.u_rx_fifo.write_gray", "u_core.u_drive_port.u_rx_fifo.read_gray", "u_core.u_drive_port.u_tx_fifo.write_gray", "u_core.u_drive_port.u_tx_fifo.read_gray"]
reason = "Gray-coded pointers of the link FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_port.go_toggle", "u_core.u_host_port.held", "u_core.u_host_port.stopped", "u_core.u_drive_port.go_toggle", "u_core.u_drive_port.held", "u_core.u_drive_port.stopped", "u_core.u_spi.host_reset", "u_core.u_spi.drive_reset", "u_core.u_spi.response_toggle", "u_core.u_spi.u_slave.request_toggle"]
reason = "single-bit levels and toggles between the port halves and between the SPI and clk domains"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.u_rx_fifo.gen_row[*].gen_part[*].data", "u_core.u_host_port.u_rx_fifo.gen_row[*].tag", "u_core.u_drive_port.u_rx_fifo.gen_row[*].gen_part[*].data", "u_core.u_drive_port.u_rx_fifo.gen_row[*].tag", "u_core.u_host_port.u_tx_fifo.gen_row[*].gen_part[*].data", "u_core.u_host_port.u_tx_fifo.gen_row[*].tag", "u_core.u_drive_port.u_tx_fifo.gen_row[*].gen_part[*].data", "u_core.u_drive_port.u_tx_fifo.gen_row[*].tag"]
reason = "FIFO rows are read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.u_fis_tx.frame_ndw", "u_core.u_host_port.u_fis_tx.frame_sectors", "u_core.u_drive_port.u_fis_tx.frame_ndw", "u_core.u_drive_port.u_fis_tx.frame_sectors"]
reason = "the transmit builder loads the frame length only when it takes a frame, which is after the status of the last frame and never from the start of a port reset until the lclk half has been held and released, so the length is held from before the start toggle until the transmit lane has read it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_slave.shift_in", "u_core.u_spi.u_slave.request_address", "u_core.u_spi.u_slave.request_kind", "u_core.u_spi.response_data"]
reason = "SPI command and answer words are held while the request or response toggle crosses"

# POWER
# The workload run prints the window of its saturated traffic.
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# EXTRA BENCH
# The design's bench also runs on the netlists, which lack the chip's hierarchy,
# so it may not reach inside. The extra bench is the locked bench, copied to
# build/xbench and patched with revision B's own runs (make xbench), with the
# checker of the 8-cycle XOR bound bound into the stripe buffer and the checker
# of the dispatcher's tag indexes into the dispatcher. It runs the twelve runs
# of the design's bench under both checkers, then its own. It counts in
# coverage and mutants, though not at a release.
[[extra_bench]]
top = "starling_tb"
files = ["build/xbench/src/tb/starling_tb_pkg.sv", "build/xbench/src/tb/drive_model.sv", "build/xbench/src/tb/firmware.sv", "build/xbench/src/tb/host_model.sv", "build/xbench/src/tb/lane_companion.sv", "build/xbench/src/tb/link_meter.sv", "build/xbench/src/tb/scoreboard.sv", "build/xbench/src/tb/spi_master.sv", "build/xbench/src/tb/starling_tb.sv", "tb/extra/xor_latency_check.sv", "tb/extra/tag_index_check.sv"]
inc = ["build/xbench/src/tb", "tb/extra"]
plusargs = ["+test=basic +seed=1", "+test=degraded +seed=1", "+test=order +seed=1", "+test=slots +seed=1", "+test=errors +seed=1", "+test=timeouts +seed=1", "+test=resets +seed=1", "+test=release +seed=1", "+test=minreset +seed=1", "+test=mbist +seed=1", "+test=stream +seed=1", "+test=workload +seed=1", "+test=abort_held +seed=1", "+test=parity_latency +seed=1", "+test=host_read_offset +seed=1", "+test=header_only_write +seed=1", "+test=dma_activate_host +seed=1", "+test=dma_activate_drive +seed=1", "+test=odd_frame_data +seed=1", "+test=pio_data_member +seed=1", "+test=port_reset_tx_data +seed=1", "+test=member_ncq_error +seed=1", "+test=reset_done_after_reset +seed=1", "+test=read_no_data +seed=1", "+test=reissue_timeout +seed=1", "+test=stream_rows +seed=1", "+test=reset_done_after_comreset +seed=1", "+test=pause_read_context +seed=1", "+test=split_read_frames +seed=1", "+test=member_bsy_command +seed=1", "+test=member_bsy_reset +seed=1", "+test=member_reset_write_data +seed=1", "+test=member_bsy_lost_d2h +seed=1", "+test=error_d2h_bsy_wait +seed=1", "+test=data_turn_bsy +seed=1"]
timescale = "1ns/1ps"
