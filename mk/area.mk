# AREA BY UNIT AND STRUCTURE
# The synthesized netlist's cells charged to register groups
# (scripts/area/attribute.py), then summed by unit and by the structures
# of the dispatcher and the stripe buffer (scripts/area/table.py).
AREA_DIR := build/area
AREA_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: area
area: $(AREA_DIR)/units.rst

$(AREA_DIR)/area.json: build/flow/synth/starling.v scripts/area/attribute.py
	@mkdir -p $(@D)
	python3 scripts/area/attribute.py --netlist $< --lib $(AREA_LIB) --json $@

$(AREA_DIR)/units.rst: $(AREA_DIR)/area.json scripts/area/table.py
	python3 scripts/area/table.py $< > $@
	python3 scripts/area/table.py $< --unit u_core.u_dispatch > $(@D)/dispatcher.rst
	python3 scripts/area/table.py $< --unit u_core.u_buffer > $(@D)/stripe_buffer.rst
	cat $@ $(@D)/dispatcher.rst $(@D)/stripe_buffer.rst
