# Rules here come before the Makefile's own, so keep its default goal.
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# HAND-OFF VIEWS
# Every view is made again from the finished layout and the committed
# constraints. HANDOFF_FLOW names the flow's build folder, which is only read.
HANDOFF_FLOW ?= build/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_CPUS ?= $(FLOW_CPUS)

HANDOFF_FINAL = $(HANDOFF_FLOW)/final
HANDOFF_LAYOUT = $(HANDOFF_FINAL)/starling.def
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_CELL_LEFS = $(shell echo 'source flow/settings.tcl; puts $$cell_lefs' | tclsh)

.PHONY: padlist padlist_bad

# PAD LIST
# Written from the layout, and only where it places every pad as
# flow/pads.csv lists it.
padlist: $(HANDOFF_DIR)/starling_pads.csv

$(HANDOFF_DIR)/starling_pads.csv: $(HANDOFF_LAYOUT) flow/pads.csv scripts/pad_list.py
	@mkdir -p $(@D)
	$(HANDOFF_PIN) python3 scripts/pad_list.py --def $(HANDOFF_LAYOUT) $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) \
	  --pads flow/pads.csv --out $@ 2>&1 | tee $(HANDOFF_DIR)/pad_list.log

# Two pads of the list swapped against the layout
padlist_bad: $(HANDOFF_LAYOUT)
	$(call check_expect_failure,pad_list,$(HANDOFF_PIN) python3 scripts/pad_list.py --def $(HANDOFF_LAYOUT) \
	  $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --pads tests/cases/floorplan_swapped_pads.csv,$(HANDOFF_DIR)/bad/pad_list.log)

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
