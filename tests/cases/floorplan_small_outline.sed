# Sizes the core 100 um short of the outline fixed at RTL freeze.
s/^set core_side_um 2611.0 /set core_side_um 2511.0 /
