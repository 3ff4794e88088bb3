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

# AREA BY FLOW CLASS
# The layout's standard cells at each stage against the synthesized netlist,
# by the command that put them in (scripts/area/flow_classes.py). The stage
# results may come from another build (FLOW_AREA_FROM). Hold cells that first
# stand after the shift round count as shift-mode repair.
FLOW_AREA_FROM ?= build/flow
FLOW_AREA_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef)
FLOW_AREA_STAGES := scan=4_scan placement=5_2_place tree=6_cts global_route=7_1_global_route route=7_2_route \
  eco=8_eco shift_eco=8_1_eco final=final/starling
FLOW_AREA_DEFS = $(foreach stage,$(FLOW_AREA_STAGES),$(FLOW_AREA_FROM)/$(word 2,$(subst =, ,$(stage))).def)
FLOW_AREA_ARGS = --netlist $(FLOW_AREA_FROM)/synth/starling.v $(addprefix --lef ,$(FLOW_AREA_LEFS))

.PHONY: flow_area flow_area_bad
flow_area: $(AREA_DIR)/flow_classes.rst

$(AREA_DIR)/flow_classes.rst: $(FLOW_AREA_DEFS) $(FLOW_AREA_FROM)/synth/starling.v scripts/area/flow_classes.py
	@mkdir -p $(@D)
	python3 scripts/area/flow_classes.py $(FLOW_AREA_ARGS) \
	  $(foreach stage,$(FLOW_AREA_STAGES),--stage $(word 1,$(subst =, ,$(stage)))=$(FLOW_AREA_FROM)/$(word 2,$(subst =, ,$(stage))).def) \
	  --shift-stage shift_eco --table placement tree global_route final > $@
	cat $@

# A placement with one reset tree buffer renamed to a name that no command of
# the flow gives must fail, and so must one whose classes no longer sum to
# its cells, here a buffer whose master has no size.
flow_area_bad: $(FLOW_AREA_FROM)/5_2_place.def
	@mkdir -p $(AREA_DIR)/bad
	sed '0,/^\( *\)- reset_tree_0_0_0 /s//\1- spare_0 /' $< > $(AREA_DIR)/bad/unknown.def
	sed '0,/^\( *\)- reset_tree_0_0_0 sg13g2_buf_2 /s//\1- reset_tree_0_0_0 sg13g2_buf_7 /' $< > $(AREA_DIR)/bad/no_size.def
	@for case in unknown no_size; do \
	  if python3 scripts/area/flow_classes.py $(FLOW_AREA_ARGS) --stage placement=$(AREA_DIR)/bad/$$case.def \
	    > $(AREA_DIR)/bad/$$case.log 2>&1; then \
	    echo "FAIL  flow classes passed the bad input $$case"; exit 1; fi; \
	  grep '^FAIL ' $(AREA_DIR)/bad/$$case.log || { echo "FAIL  flow classes stopped on $$case without a verdict"; exit 1; }; \
	done
	@echo "the flow class table failed each bad input, as it must"
