source constraints/mission.sdc

# MODE
# Memory test runs at mission speed with test mode off, as in functional
# mode. The macros time their BIST pins to A_BIST_CLK, which is the same
# gated clock, so no further case is needed.
set_case_analysis 0 [get_ports test_mode]
# Memory test runs with every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
