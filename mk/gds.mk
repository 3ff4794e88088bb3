# GDS MERGE
# The routed DEF streamed with the kit's cell layouts, then the seal ring and
# fill added in the top cell.
GDS_SAVED_GOAL := $(.DEFAULT_GOAL)

GDS_DIR := build/gds
GDS_DEF := build/flow/final/starling.def
GDS_OUT := build/flow/final/starling.gds
GDS_STAMP := $(GDS_DIR)/stamps/merge
GDS_SCRIPTS := scripts/gds/stream.py scripts/gds/fill.py

IHP := $(PDK_ROOT)/ihp-sg13g2
GDS_KLAYOUT := $(IHP)/libs.tech/klayout
GDS_LEFS = $(shell echo 'source flow/settings.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh)

# The kit ships no layout of the 70 um bond pad that the LEF describes, so
# the platform's copy is taken.
GDS_LIBRARIES = $(IHP)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(IHP)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
  $(IHP)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(IHP)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds

GDS_TIME = /usr/bin/time -f "$(1): %e s wall, %U s user, %M KB peak" -a -o $(GDS_DIR)/steps.txt

.PHONY: gds
gds: $(GDS_OUT)

# CONTENT STAMP
$(GDS_STAMP): FORCE | $(GDS_DEF)
	@mkdir -p $(@D)
	@sha256sum $(GDS_DEF) $(GDS_SCRIPTS) mk/gds.mk flow/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STREAM, SEAL RING AND FILL
$(GDS_OUT): $(GDS_STAMP)
	@mkdir -p $(GDS_DIR)
	@rm -f $(GDS_DIR)/steps.txt
	$(call GDS_TIME,stream) $(PIN) $(PYTHON_EXE) scripts/gds/stream.py --def $(GDS_DEF) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	  --map $(GDS_KLAYOUT)/tech/sg13g2.map --top $(TOP) --out $(GDS_DIR)/stream.gds \
	  2>&1 | grep -v "No mapping for purpose 'BLOCKAGE'" | tee $(GDS_DIR)/stream.log
	read width height left bottom < <(awk '/^DIEAREA/ {print ($$7-$$3)/1000, ($$8-$$4)/1000, $$3/1000, $$4/1000; exit}' $(GDS_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KLAYOUT) $(call GDS_TIME,seal ring) $(PIN) klayout -n sg13g2 -zz \
	  -r $(GDS_KLAYOUT)/tech/scripts/sealring.py -rd width=$$width -rd height=$$height \
	  -rd offset_x=$$left -rd offset_y=$$bottom -rd output=$(CURDIR)/$(GDS_DIR)/sealring.gds 2>&1 | tee $(GDS_DIR)/sealring.log
	$(call GDS_TIME,fill) $(PIN) $(PYTHON_EXE) scripts/gds/fill.py --in $(GDS_DIR)/stream.gds \
	  --seal $(GDS_DIR)/sealring.gds --def $(GDS_DEF) --top $(TOP) --out $(GDS_DIR)/starling.gds 2>&1 | tee $(GDS_DIR)/fill.log
	mv $(GDS_DIR)/starling.gds $@
	@cat $(GDS_DIR)/steps.txt

.DEFAULT_GOAL := $(GDS_SAVED_GOAL)
