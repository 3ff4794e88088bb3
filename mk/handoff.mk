# Rules here come before the Makefile's own, so keep its default goal.
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# HAND-OFF VIEWS
# Every view is made again from the finished layout and the committed
# constraints. HANDOFF_FLOW names the flow's build folder, which is only read.
HANDOFF_FLOW ?= build/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_GDS ?= $(HANDOFF_FLOW)/final/starling.gds
HANDOFF_CPUS ?= $(FLOW_CPUS)
HANDOFF_THREADS ?= 2

HANDOFF_FINAL = $(HANDOFF_FLOW)/final
HANDOFF_LAYOUT = $(HANDOFF_FINAL)/starling.def
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_VIEWS := starling.gds starling.lef starling.v starling_pads.csv \
  $(foreach corner,$(HANDOFF_CORNERS),starling_$(corner).lib starling_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),starling_$(mode).sdc)
HANDOFF_CELL_LEFS = $(shell echo 'source flow/settings.tcl; puts $$cell_lefs' | tclsh)

# The flow's corner of a hand-off corner (slow_1p08V_125C gives slow)
handoff_corner = $(firstword $(subst _, ,$(1)))

.PHONY: handoff padlist padlist_bad
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with changes')"; \
	  echo "layout $(abspath $(HANDOFF_LAYOUT)) of $$(date -u -r $(HANDOFF_LAYOUT) '+%F %H:%M UTC')"; \
	  echo "gds $(abspath $(HANDOFF_GDS)) of $$(date -u -r $(HANDOFF_GDS) '+%F %H:%M UTC')"; } > $(HANDOFF_DIR)/SOURCE
	@cat $(HANDOFF_DIR)/SOURCE
	@ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# LAYOUT, ABSTRACT AND NETLIST
$(HANDOFF_DIR)/starling.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/starling.lef $(HANDOFF_DIR)/starling.v: $(HANDOFF_DIR)/starling.%: $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	test -s $(HANDOFF_FINAL)/starling.$*
	cp $(HANDOFF_FINAL)/starling.$* $@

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

# PARASITICS
# The extraction rules hold one model. Each corner's copy scales its
# capacitance as sign-off does, by the factor in flow/settings.tcl. The nets
# from the bond pads to the pad cells have no wires, but our extraction
# gives each 1.6 pF of pin metal, so they are left to the pin loads and the
# board's, as in sign-off.
$(HANDOFF_DIR)/starling_%.spef: $(HANDOFF_LAYOUT) flow/settings.tcl scripts/flow/spef_core_nets.py
	@mkdir -p $(@D)
	scale=$$(echo 'source flow/settings.tcl; set corner $(call handoff_corner,$*); \
	  puts [expr {[dict exists $$rc_cap_scale $$corner] ? [dict get $$rc_cap_scale $$corner] : 1.0}]' | tclsh) && \
	$(HANDOFF_PIN) python3 scripts/flow/spef_core_nets.py $(HANDOFF_FINAL)/starling.spef $@.new $$scale
	mv $@.new $@

# LIBERTY
# One corner a session, from that corner's parasitics.
$(HANDOFF_DIR)/starling_%.lib: $(HANDOFF_DIR)/starling_%.spef flow/views.tcl flow/settings.tcl flow/common.tcl
	FLOW_BUILD=$(HANDOFF_FLOW) VIEW_CORNER=$(call handoff_corner,$*) VIEW_SPEF=$< VIEW_LIB=$@.new \
	  $(HANDOFF_PIN) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(HANDOFF_DIR)/views_$*.log
	test -s $@.new
	mv $@.new $@

$(HANDOFF_DIR)/%.lib: PNR_THREADS = $(HANDOFF_THREADS)

# CONSTRAINTS
# Each mode in one file, with the files that it sources written in place.
$(HANDOFF_DIR)/starling_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	awk '/^source constraints\/[a-z_]+\.sdc$$/ { file = $$2; while ((getline line < file) > 0) print line; \
	  close(file); next } { print }' $< > $@.new
	! grep -n '^source ' $@.new
	mv $@.new $@

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
