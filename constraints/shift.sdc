# CLOCKS
# The tester drives clk and lclk in phase at 20 MHz, so shift paths between
# them are timed as one clock through the lockup latches.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name lclk -period 50.0 [get_ports lclk]

set_clock_uncertainty -setup 1.5 [get_clocks {clk lclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk lclk}]

# MODE
# Test mode puts the SPI domain on clk through its clock select and takes the
# resets from the rst_n pad.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# TESTER PORTS
# Scan data enters on the receive pads and leaves on the transmit pads; the
# other ports are held by the tester. Budgets leave the tester 40% of the cycle.
set link_inputs [get_ports {host_rx_data[*] host_rx_frame drive_rx_data[*] drive_rx_frame}]
set link_outputs [get_ports {host_tx_data[*] host_tx_frame drive_tx_data[*] drive_tx_frame}]
set_input_delay -clock lclk -max 20.0 $link_inputs
set_input_delay -clock lclk -min 2.0 $link_inputs
set_output_delay -clock lclk -max 20.0 $link_outputs
set_output_delay -clock lclk -min 0.0 $link_outputs

set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 20.0 $spi_inputs
set_input_delay -clock clk -min 0.0 $spi_inputs
set_output_delay -clock clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# RESET
# In test mode rst_n drives the flops' clears straight from its pad and is
# held inactive while shifting. One shift cycle bounds its assertion, and the
# tester releases it well before the next edge, so its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 50.0
set_false_path -hold -from [get_ports rst_n]

# FUNCTIONAL CROSSINGS
# While scan_en is high every flop takes its scan input, so the functional
# crossings from lclk into clk carry nothing. They end on D pins and keep the
# functional mode's bound of one clk period. Their hold check, which the
# later clk tree breaks by up to 2 ns, is dropped as in the functional mode.
# Scan crossings end on scan inputs behind lockup latches and keep theirs.
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "name == D"]
set_max_delay -ignore_clock_latency -from [get_clocks lclk] -to $clk_data_pins 8.695
set_false_path -hold -from [get_clocks lclk] -to $clk_data_pins

source constraints/board.sdc
