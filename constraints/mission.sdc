# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name lclk -period 20.0 [get_ports lclk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks lclk]
set_clock_uncertainty -hold 0.05 [get_clocks lclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# LINK PORTS
# Budgets count from lclk at its pin, as the companion chips see it.
set link_inputs [get_ports {host_rx_data[*] host_rx_frame drive_rx_data[*] drive_rx_frame}]
set link_outputs [get_ports {host_tx_data[*] host_tx_frame drive_tx_data[*] drive_tx_frame}]
set_input_delay -clock lclk -max 13.0 $link_inputs
set_input_delay -clock lclk -min 2.0 $link_inputs
set_output_delay -clock lclk -max 13.0 $link_outputs
set_output_delay -clock lclk -min 0.0 $link_outputs

# SPI PORT
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 45.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# RESET
# rst_n is asynchronous to every clock. The test-mode bypass behind each
# reset synchronizer keeps a path from the pad to every clear pin, so its
# assertion is bounded to one lclk period, a fifth of the shortest rst_n
# pulse (100 ns). Release is timed behind the synchronizers, so the pad's
# own hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 20.0
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and lclk meet only at Gray-pointer FIFOs and two-flop synchronizers.
# The bound of one clk period keeps the pointer bits within one code step of
# each other at the far side. Hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks lclk] 8.695
set_false_path -hold -from [get_clocks clk] -to [get_clocks lclk]

# As above, for the FIFO pointers and handshakes from the link side.
set_max_delay -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks clk] 8.695
set_false_path -hold -from [get_clocks lclk] -to [get_clocks clk]

# The SPI side hands data to clk with a toggle handshake and held data. One
# clk period bounds the held word against its toggle.
set_max_delay -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk] 8.695
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# As above, for read data and the acknowledge toggle going back to the SPI side.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck] 8.695
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
