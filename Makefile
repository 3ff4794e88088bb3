SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Further stages and checks, one make include each
include $(sort $(wildcard mk/*.mk))

# DESIGN
TOP := starling_chip
# Revision B: release 1.1's function rebuilt with less logic. Release 1.0
# and release 1.1 are built from their own commits (README).
CONFIG := signoff/starling_b.toml
LIMITS := $(shell sed -n 's/^include *= *"\(.*\)"/\1/p' $(CONFIG))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Long runs stay on their own cores, as many as their threads.
FLOW_CPUS ?= 0-7
PIN := taskset -c $(FLOW_CPUS)
export SYNTH_THREADS PNR_THREADS EQUIV_WALL_S

BUILD := build/flow
STAMPS := $(BUILD)/stamps
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/common.tcl scripts/flow/spef_core_nets.py $(CONSTRAINTS)

.PHONY: all synth floorplan pdn scan global_place place cts global_route detail_route eco final views \
  equiv early check_floorplan check_floorplan_bad ci-flow FORCE
all: final views

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/pads.csv $(FLOW_COMMON)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stamp,scan,flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,global_place,flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON)))
$(eval $(call stamp,place,flow/place.tcl $(FLOW_COMMON)))
$(eval $(call stamp,cts,flow/cts.tcl flow/scan_chains.tcl $(FLOW_COMMON)))
$(eval $(call stamp,global_route,flow/global_route.tcl $(FLOW_COMMON)))
$(eval $(call stamp,detail_route,flow/detail_route.tcl flow/trunk_tapers.tcl $(FLOW_COMMON)))
$(eval $(call stamp,eco,flow/eco.tcl $(FLOW_COMMON)))
$(eval $(call stamp,final,flow/final.tcl $(FLOW_COMMON)))
$(eval $(call stamp,views,flow/views.tcl $(FLOW_COMMON)))
$(eval $(call stamp,equiv,$(RTL_FILES) tools/equiv.sh))
$(eval $(call stamp,early,$(CONFIG) $(CONSTRAINTS)))
$(eval $(call stamp,check,scripts/check_floorplan.py flow/settings.tcl flow/pads.csv $(LIMITS)))

# SYNTHESIS
synth: $(BUILD)/synth/starling.v
$(BUILD)/synth/starling.v: $(STAMPS)/synth
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(PIN) $(SYNTH_RUN) $(TOP) $(@D) constraints/func.sdc $(RTL_FILES) 2>&1 | tee $(@D)/synth.log

# SRAM VIEWS
# Run-time copies of the SRAM Liberty, with the output load limit in the
# library's own unit (see flow/settings.tcl).
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MACRO_LIBS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(BUILD)/libs/$(macro)_$(corner).lib))
$(BUILD)/libs/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.new
	grep -q 'max_capacitance : 0.064' $@.new
	mv $@.new $@

# LAYOUT
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/synth/starling.v $(STAMPS)/floorplan | $(MACRO_LIBS)
	$(PIN) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn
	$(PIN) $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(BUILD)/3_pdn.log

scan: $(BUILD)/4_scan.odb
$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(STAMPS)/scan
	$(PIN) $(PNR_RUN) flow/scan.tcl 2>&1 | tee $(BUILD)/4_scan.log

global_place: $(BUILD)/5_1_global_place.odb
$(BUILD)/5_1_global_place.odb: $(BUILD)/4_scan.odb $(STAMPS)/global_place
	$(PIN) $(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(BUILD)/5_1_global_place.log

place: $(BUILD)/5_2_place.odb
$(BUILD)/5_2_place.odb: $(BUILD)/5_1_global_place.odb $(STAMPS)/place
	$(PIN) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/5_2_place.log

cts: $(BUILD)/6_cts.odb
$(BUILD)/6_cts.odb: $(BUILD)/5_2_place.odb $(STAMPS)/cts
	$(PIN) $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/6_cts.log

global_route: $(BUILD)/7_1_global_route.odb
$(BUILD)/7_1_global_route.odb: $(BUILD)/6_cts.odb $(STAMPS)/global_route
	$(PIN) $(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(BUILD)/7_1_global_route.log

detail_route: $(BUILD)/7_2_route.odb
$(BUILD)/7_2_route.odb: $(BUILD)/7_1_global_route.odb $(STAMPS)/detail_route
	$(PIN) $(PNR_RUN) flow/detail_route.tcl 2>&1 | tee $(BUILD)/7_2_route.log

eco: $(BUILD)/8_1_eco.odb
$(BUILD)/8_eco.odb: $(BUILD)/7_2_route.odb $(STAMPS)/eco | $(MACRO_LIBS)
	$(PIN) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/8_eco.log

# A second round repairs hold in shift mode, where the tester's clocks and
# input budgets reach paths that the functional constraints leave untimed.
$(BUILD)/8_1_eco.odb: $(BUILD)/8_eco.odb $(STAMPS)/eco | $(MACRO_LIBS)
	ECO_FROM=8_eco ECO_TO=8_1_eco ECO_SDC=constraints/shift.sdc ECO_REPAIRS="design hold" \
	  $(PIN) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/8_1_eco.log

# HAND-OFF VIEWS
# The finished design, its netlist, constraints and parasitics, then a
# Liberty view for each corner, each in a session of its own so that one
# corner's delays cannot leak into another's view.
VIEW_CORNERS := slow typ fast
final: $(BUILD)/final/starling.def
$(BUILD)/final/starling.def: $(BUILD)/8_1_eco.odb $(STAMPS)/final
	$(PIN) $(PNR_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/final.log

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/starling_$(corner).lib)
$(BUILD)/final/starling_%.lib: $(BUILD)/final/starling.def $(STAMPS)/views
	VIEW_CORNER=$* $(PIN) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log

# CHECKS
# The last netlist of the CI flow against the RTL, by way of the netlist
# that the scan stitch left.
equiv: $(BUILD)/equiv/passed
$(BUILD)/equiv/passed: $(BUILD)/5_1_global_place.odb $(STAMPS)/equiv
	@rm -f $@
	$(PIN) $(EQUIV_RUN) $(TOP) $(BUILD)/equiv $(BUILD)/synth/stages $(BUILD)/5_1_stitched.v \
	  $(BUILD)/5_1_global_place.v $(RTL_FILES) 2>&1 | tee $(BUILD)/equiv.log
	touch $@

early: $(BUILD)/early/passed
$(BUILD)/early/passed: $(BUILD)/5_1_global_place.odb $(STAMPS)/early
	@rm -f $@
	$(PIN) signoff run $(CONFIG) --early $(BUILD)/5_1_global_place.def --out $(BUILD)/early -j 8 2>&1 | tee $(BUILD)/early.log
	@mkdir -p $(@D)
	touch $@

check_floorplan: $(BUILD)/5_1_global_place.odb $(STAMPS)/check
	python3 scripts/check_floorplan.py --def $(BUILD)/5_1_global_place.def --settings flow/settings.tcl \
	  --pads flow/pads.csv --limits $(LIMITS) --pending tb/pending --name $(basename $(notdir $(CONFIG)))

# Each bad input must fail the item that it breaks: a bank turned away from
# its street, two pads swapped, settings with a core short of the outline,
# settings with a wider ring than the die was drawn with, and a TopMetal2
# line of the ring's width 2 um beside a ring segment.
FLOORPLAN_BAD := build/floorplan_bad
check_floorplan_bad: $(BUILD)/5_1_global_place.odb
	@mkdir -p $(FLOORPLAN_BAD)
	sed -f tests/cases/floorplan_flipped_bank.sed $(BUILD)/5_1_global_place.def > $(FLOORPLAN_BAD)/flipped_bank.def
	awk -f tests/cases/floorplan_small_outline.awk flow/settings.tcl > $(FLOORPLAN_BAD)/small_outline.tcl
	awk -f tests/cases/floorplan_wide_ring.awk flow/settings.tcl > $(FLOORPLAN_BAD)/wide_ring.tcl
	awk -f tests/cases/floorplan_close_ring.awk $(BUILD)/5_1_global_place.def > $(FLOORPLAN_BAD)/close_ring.def
	@for case in "flipped_bank orientation --def $(FLOORPLAN_BAD)/flipped_bank.def --settings flow/settings.tcl --pads flow/pads.csv" \
	  "swapped_pads pads --def $(BUILD)/5_1_global_place.def --settings flow/settings.tcl --pads tests/cases/floorplan_swapped_pads.csv" \
	  "small_outline outline --def $(BUILD)/5_1_global_place.def --settings $(FLOORPLAN_BAD)/small_outline.tcl --pads flow/pads.csv" \
	  "wide_ring outline --def $(BUILD)/5_1_global_place.def --settings $(FLOORPLAN_BAD)/wide_ring.tcl --pads flow/pads.csv" \
	  "close_ring wide_space --def $(FLOORPLAN_BAD)/close_ring.def --settings flow/settings.tcl --pads flow/pads.csv"; do \
	  set -- $$case; name=$$1; item=$$2; shift 2; \
	  if python3 scripts/check_floorplan.py "$$@" --limits $(LIMITS) > $(FLOORPLAN_BAD)/$$name.log 2>&1; then \
	    echo "FAIL  floorplan check passed the bad input $$name"; exit 1; fi; \
	  grep -q "^FAIL  $$item " $(FLOORPLAN_BAD)/$$name.log || { echo "FAIL  floorplan check stopped on the bad input $$name without its $$item verdict"; exit 1; }; \
	  grep "^FAIL  $$item " $(FLOORPLAN_BAD)/$$name.log; \
	done
	@echo "the floorplan check failed each bad input, as it must"

ci-flow: equiv early check_floorplan check_floorplan_bad

FORCE:

# VERIFICATION
.PHONY: model bench ci check_size
model:
	bash model/run_models.sh

# Sign-off's lock, design and bench checks; failing runs stand in signoff/pending.
# Coverage and mutants rerun the bench many times over, so they take the cores
# that BENCH_JOBS gives. Both also run the extra bench, whose patched copy of
# the locked bench is made first (mk/xbench.mk).
BENCH_JOBS ?= 6
bench: xbench
	signoff run $(CONFIG) -j $(BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench 2>&1 | tee build/signoff-bench.log

ci: bench ci-flow

# The plan, corrected to the frozen RTL's layout, holds the finished
# layout's instance count within 10%.
check_size: $(BUILD)/final/starling.def
	python3 scripts/check_size.py --def $(BUILD)/final/starling.def --settings flow/settings.tcl
