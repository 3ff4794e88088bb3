# Rules here come before the Makefile's own, so keep its default goal.
ECO1_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# RELEASE 1.1: FUNCTIONAL ECO ON THE RELEASE 1.0 LAYOUT
# The frozen RTL, bench and flow build release 1.0 as before. The change of
# release 1.1 lives in the patches under eco/, applied to a copy of rtl/, tb/
# and the unit benches in build/eco1/src. The patched RTL is synthesized as
# the frozen RTL is, the cones of the registers whose function changed are
# carried into the final database of release 1.0, and that layout goes to
# GDS with seal ring and fill.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_START := build/flow/final/starling.odb
ECO1_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO1_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
ECO1_FLOW_COMMON := flow/settings.tcl flow/common.tcl scripts/flow/spef_core_nets.py $(wildcard constraints/*.sdc)
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco1 eco1_src eco1_synth eco1_layout eco1_gds check_size_eco1
eco1: eco1_gds

# PATCHED SOURCES
# design.json is rewritten to read the patched copies; everything else in it stands.
$(ECO1)/stamps/src: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) $$(git ls-files rtl tb tests/unit design.json) scripts/eco/design_json.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco1_src: $(ECO1)/design.json
$(ECO1)/design.json: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb $(ECO1_SRC)/
	cp -r tests/unit $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco/design_json.py --design design.json --src $(ECO1_SRC) --out $@

# SYNTHESIS
eco1_synth: $(ECO1)/synth/starling.v
$(ECO1)/synth/starling.v: $(ECO1)/design.json tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(PIN) $(SYNTH_RUN) $(TOP) $(@D) constraints/func.sdc $(ECO1_RTL) 2>&1 | tee $(@D)/synth.log

# CONES
# The registers whose next state differs, by random patterns over the design
# and by SAT inside the patched unit, and the cells that their new cones need
# beyond nets that the layout already has. The same cones carried into
# release 1.0's synthesized netlist give the ECO's synthesized netlist
# (patch/starling.v), the reference of the equivalence check.
$(ECO1)/patch/edits.tcl: $(ECO1)/synth/starling.v build/flow/final/starling.def \
    scripts/eco/cone_patch.py
	@mkdir -p $(@D)
	$(PIN) python3 scripts/eco/cone_patch.py --old build/flow/synth/starling.v --new $(ECO1)/synth/starling.v \
	  --layout build/flow/final/starling.v \
	  --lef $(ECO1_KIT)/lef/sg13g2_stdcell.lef $(ECO1_KIT)/lef/sg13g2_io.lef $(foreach macro,$(ECO1_MACROS),$(ECO1_KIT)/lef/$(macro).lef) \
	  --lib $(ECO1_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --scope u_core.u_spi. \
	  --tcl $@ --report $(@D)/report.json --synth-out $(@D)/starling.v 2>&1 | tee $(@D)/cone_patch.log

# LAYOUT
# The ECO stage works on the released database and writes its own final
# views, which the hand-off, the GDS merge and sign-off read.
eco1_layout: $(ECO1)/final/starling.def
$(ECO1)/9_functional_eco.odb: $(ECO1)/patch/edits.tcl build/flow/final/starling.def flow/functional_eco.tcl $(ECO1_FLOW_COMMON)
	@mkdir -p $(ECO1)/libs
	cp build/flow/libs/*.lib $(ECO1)/libs/
	FLOW_BUILD=$(ECO1) ECO_START=$(ECO1_START) ECO_SPEF=build/flow/final/starling.spef ECO_EDITS=$< \
	  $(PIN) $(PNR_RUN) flow/functional_eco.tcl 2>&1 | tee $(ECO1)/9_functional_eco.log

$(ECO1)/final/starling.def: $(ECO1)/9_functional_eco.odb flow/functional_eco_final.tcl $(ECO1_FLOW_COMMON)
	FLOW_BUILD=$(ECO1) $(PIN) $(PNR_RUN) flow/functional_eco_final.tcl 2>&1 | tee $(ECO1)/final.log

# GDS
eco1_gds: $(ECO1)/final/starling.gds
$(ECO1)/final/starling.gds: $(ECO1)/final/starling.def
	$(MAKE) --no-print-directory gds GDS_DEF=$(ECO1)/final/starling.def GDS_OUT=$@ GDS_DIR=$(ECO1)/gds

# SIZE
check_size_eco1: $(ECO1)/final/starling.def
	python3 scripts/check_size.py --def $(ECO1)/final/starling.def



# The cone carrier proves each patched register input equal to the new
# netlist. Its bad input reuses the layout's nets by their drivers' names
# alone, which picks up a gate that the layout's repairs rebuilt.
.PHONY: eco1_cones_bad
eco1_cones_bad: $(ECO1)/synth/starling.v
	@mkdir -p $(ECO1)/patch_bad
	@if python3 scripts/eco/cone_patch.py --trust-names --old build/flow/synth/starling.v --new $(ECO1)/synth/starling.v \
	  --layout build/flow/final/starling.v \
	  --lef $(ECO1_KIT)/lef/sg13g2_stdcell.lef $(ECO1_KIT)/lef/sg13g2_io.lef $(foreach macro,$(ECO1_MACROS),$(ECO1_KIT)/lef/$(macro).lef) \
	  --lib $(ECO1_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --scope u_core.u_spi. \
	  --tcl $(ECO1)/patch_bad/edits.tcl --report $(ECO1)/patch_bad/report.json > $(ECO1)/patch_bad/cone_patch.log 2>&1; then \
	  echo "FAIL  the cone proof passed its bad input"; exit 1; fi
	@grep '^FAIL  the patched' $(ECO1)/patch_bad/cone_patch.log || { echo "FAIL  the cone carrier stopped on its bad input without its verdict"; exit 1; }
	@echo "the cone proof failed on its bad input, as it must"
.DEFAULT_GOAL := $(ECO1_DEFAULT_GOAL)
