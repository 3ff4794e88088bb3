source constraints/mission.sdc

# MODE
# Functional mode: test mode off, so the SPI domain runs on spi_sck and the
# resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
