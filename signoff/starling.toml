include = "signoff/starling.limits.toml"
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
