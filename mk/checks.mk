include tools/netlist_sim.mk

# Rules here come before the Makefile's own, so keep its default goal.
CHECK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# LAYOUT CHECKS
CHECK_BUILD := build/checks
CHECK_DB ?= build/flow/final/starling.odb
CHECK_DEF ?= $(CHECK_DB:.odb=.def)
CHECK_NAME ?= $(basename $(notdir $(CHECK_DB)))
CHECK_DIR = $(CHECK_BUILD)/$(CHECK_NAME)
CHECK_CPUS ?= $(FLOW_CPUS)
CHECK_THREADS ?= 1
CHECK_PNR = $(CHECK_PIN) $(PNR_RUN)
CHECK_PIN = taskset -c $(CHECK_CPUS)
CHECK_PY = $(CHECK_PIN) python3
CHECK_LINK_TABLE ?= $(CHECK_DIR)/link_timing.rst

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_TECH_LEF := $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_CELL_LEFS := $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(CHECK_KIT)/sg13g2_io/lef/sg13g2_io.lef
CHECK_TRUNK_ARGS = --tech-lef $(CHECK_TECH_LEF) $(addprefix --cell-lef ,$(CHECK_CELL_LEFS)) --clock clk:spacing --clock lclk

CHECK_NAMES := lclk trunks em ir em_hot ir_hot utilization link_timing top_metal_space
.PHONY: checks checks_bad check_trunks_route $(addprefix check_,$(CHECK_NAMES)) $(addsuffix _bad,$(addprefix check_,$(CHECK_NAMES)))
checks: $(addprefix check_,$(CHECK_NAMES)) check_trunks_route
checks_bad: $(addsuffix _bad,$(addprefix check_,$(CHECK_NAMES)))

$(addprefix check_,$(CHECK_NAMES)) $(addsuffix _bad,$(addprefix check_,$(CHECK_NAMES))): PNR_THREADS = $(CHECK_THREADS)
$(addprefix $(CHECK_DIR)/,grid/analysis.txt bad_grid/analysis.txt bad/lclk.odb bad/grid.odb bad/utilization.odb): \
  PNR_THREADS = $(CHECK_THREADS)

# A bad input passes only where its check gives its own FAIL verdict on it.
define check_expect_failure
@mkdir -p $(dir $(3))
@if $(2) > $(3) 2>&1; then cat $(3); echo "FAIL  $(1) passed its bad input"; exit 1; fi
@grep -v '^read \|^\[INFO\|generated-by' $(3) | tail -n 40 || true
@grep -q '^FAIL  $(1) ' $(3) || { echo "FAIL  $(1) stopped on its bad input without its own verdict"; exit 1; }
@echo "$(1) failed on its bad input, as it must"
endef

# LCLK INSERTION AND PORT REGISTERS
check_lclk:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) $(CHECK_PNR) scripts/checks/lclk_insertion.tcl 2>&1 | tee $(CHECK_DIR)/lclk.log

$(CHECK_DIR)/bad/lclk.odb: $(CHECK_DB) scripts/checks/bad_lclk.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_DB) CHECK_BAD=$@ $(CHECK_PNR) scripts/checks/bad_lclk.tcl

check_lclk_bad: $(CHECK_DIR)/bad/lclk.odb
	$(call check_expect_failure,lclk_insertion,CHECK_DB=$< $(CHECK_PNR) scripts/checks/lclk_insertion.tcl,$(CHECK_DIR)/bad/lclk.log)

# CLOCK TRUNKS
check_trunks:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PY) scripts/checks/check_trunks.py --def $(CHECK_DEF) $(CHECK_TRUNK_ARGS) 2>&1 | tee $(CHECK_DIR)/trunks.log

$(CHECK_DIR)/bad/trunks.def: $(CHECK_DEF) scripts/checks/bad_trunks.py
	@mkdir -p $(@D)
	$(CHECK_PY) scripts/checks/bad_trunks.py --def $(CHECK_DEF) $(addprefix --cell-lef ,$(CHECK_CELL_LEFS)) \
	  --clock clk --clock lclk --out $@

# The same check on the detailed route before the ECO rounds, so that a
# narrowing drawn by the first route shows apart from one left by an ECO.
CHECK_ROUTE_DEF ?= build/flow/7_2_route.def
check_trunks_route:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PY) scripts/checks/check_trunks.py --def $(CHECK_ROUTE_DEF) $(CHECK_TRUNK_ARGS) 2>&1 | tee $(CHECK_DIR)/trunks_route.log

check_trunks_bad: $(CHECK_DIR)/bad/trunks.def
	$(call check_expect_failure,trunks,$(CHECK_PY) scripts/checks/check_trunks.py --def $< $(CHECK_TRUNK_ARGS),$(CHECK_DIR)/bad/trunks.log)

# WORKLOAD ACTIVITY
# The testbench's workload run at the checkout's last commit, with the core's
# signals dumped in slices of 10 us every 20 us from the start. Only those
# inside the workload's window count.
CHECK_ACTIVITY := $(CHECK_BUILD)/activity
CHECK_SIM_MODELS := $(addprefix $(CHECK_KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v)
CHECK_ACTIVITY_ARGS := +test=workload +seed=1 +activity_vcd=../activity.vcd +activity_start_ns=0 \
  +activity_slice_ns=10000 +activity_gap_ns=10000 +activity_slices=100000

# With CHECK_ECO_PATCHES the run is that of the patched RTL and bench.
CHECK_ECO_PATCHES ?=
$(CHECK_ACTIVITY)/rate.txt: scripts/checks/activity_window.sv scripts/checks/toggle_rate.py $(CHECK_ECO_PATCHES)
	rm -rf $(@D)/src
	mkdir -p $(@D)/src
	git archive HEAD rtl tb tests design.json | tar -x -C $(@D)/src
	for patch in $(CHECK_ECO_PATCHES); do patch -d $(@D)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(@D)/src && python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  print("\n".join(sys.argv[1:] + design["files"] + design["bench"]["files"]))' \
	  $(CHECK_SIM_MODELS) $(abspath scripts/checks/activity_window.sv) > files.f
	cd $(@D)/src && $(CHECK_PIN) $(NETLIST_SIM) $(NETLIST_SIM_INCLUDE)tb $(NETLIST_SIM_FILES) files.f \
	  $(NETLIST_SIM_TOP) starling_tb $(NETLIST_SIM_TOP) activity_window $(CHECK_ACTIVITY_ARGS) > ../run.log 2>&1 || true
	$(CHECK_PY) scripts/checks/toggle_rate.py --vcd $(@D)/activity.vcd --log $(@D)/run.log --out $@

# POWER GRID
# One analysis serves the current and the drop check.
$(CHECK_DIR)/grid/analysis.txt: $(CHECK_DB) $(CHECK_ACTIVITY)/rate.txt scripts/checks/power_grid.tcl scripts/checks/open.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_DB) CHECK_ACTIVITY=$(CHECK_ACTIVITY)/rate.txt CHECK_OUT=$(@D) $(CHECK_PNR) scripts/checks/power_grid.tcl \
	  2>&1 | tee $(@D)/grid.log

$(CHECK_DIR)/bad/grid.odb: $(CHECK_DB) scripts/checks/bad_grid.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_DB) CHECK_BAD=$@ $(CHECK_PNR) scripts/checks/bad_grid.tcl

$(CHECK_DIR)/bad_grid/analysis.txt: $(CHECK_DIR)/bad/grid.odb $(CHECK_ACTIVITY)/rate.txt scripts/checks/power_grid.tcl scripts/checks/open.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_ACTIVITY=$(CHECK_ACTIVITY)/rate.txt CHECK_OUT=$(@D) $(CHECK_PNR) scripts/checks/power_grid.tcl \
	  2>&1 | tee $(@D)/grid.log

check_em: $(CHECK_DIR)/grid/analysis.txt
	$(CHECK_PY) scripts/checks/check_em.py --analysis $(<D) --lef $(CHECK_TECH_LEF) 2>&1 | tee $(CHECK_DIR)/em.log

check_em_bad: $(CHECK_DIR)/bad_grid/analysis.txt
	$(call check_expect_failure,em,$(CHECK_PY) scripts/checks/check_em.py --analysis $(<D) --lef $(CHECK_TECH_LEF),$(CHECK_DIR)/bad/em.log)

check_ir: $(CHECK_DIR)/grid/analysis.txt
	$(CHECK_PY) scripts/checks/check_ir.py --analysis $(<D) 2>&1 | tee $(CHECK_DIR)/ir.log

check_ir_bad: $(CHECK_DIR)/bad_grid/analysis.txt
	$(call check_expect_failure,ir,$(CHECK_PY) scripts/checks/check_ir.py --analysis $(<D),$(CHECK_DIR)/bad/ir.log)

# HOT WIRES
# The same grid, load and bars with the wires and vias at the rated junction
# temperature. These run by name and are not part of checks.
CHECK_HOT_C ?= 125
CHECK_HOT_NAMES := em_hot ir_hot
.PHONY: $(addprefix check_,$(CHECK_HOT_NAMES)) $(addsuffix _bad,$(addprefix check_,$(CHECK_HOT_NAMES)))

$(addprefix check_,$(CHECK_HOT_NAMES)) $(addsuffix _bad,$(addprefix check_,$(CHECK_HOT_NAMES))): PNR_THREADS = $(CHECK_THREADS)
$(addprefix $(CHECK_DIR)/,grid_hot/analysis.txt bad_grid_hot/analysis.txt): PNR_THREADS = $(CHECK_THREADS)

$(CHECK_DIR)/grid_hot/analysis.txt: $(CHECK_DB) $(CHECK_ACTIVITY)/rate.txt scripts/checks/power_grid.tcl scripts/checks/open.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_DB) CHECK_ACTIVITY=$(CHECK_ACTIVITY)/rate.txt CHECK_OUT=$(@D) CHECK_WIRE_C=$(CHECK_HOT_C) \
	  $(CHECK_PNR) scripts/checks/power_grid.tcl 2>&1 | tee $(@D)/grid.log

$(CHECK_DIR)/bad_grid_hot/analysis.txt: $(CHECK_DIR)/bad/grid.odb $(CHECK_ACTIVITY)/rate.txt scripts/checks/power_grid.tcl scripts/checks/open.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_ACTIVITY=$(CHECK_ACTIVITY)/rate.txt CHECK_OUT=$(@D) CHECK_WIRE_C=$(CHECK_HOT_C) \
	  $(CHECK_PNR) scripts/checks/power_grid.tcl 2>&1 | tee $(@D)/grid.log

check_em_hot: $(CHECK_DIR)/grid_hot/analysis.txt
	$(CHECK_PY) scripts/checks/check_em.py --analysis $(<D) --lef $(CHECK_TECH_LEF) 2>&1 | tee $(CHECK_DIR)/em_hot.log

check_em_hot_bad: $(CHECK_DIR)/bad_grid_hot/analysis.txt
	$(call check_expect_failure,em,$(CHECK_PY) scripts/checks/check_em.py --analysis $(<D) --lef $(CHECK_TECH_LEF),$(CHECK_DIR)/bad/em_hot.log)

check_ir_hot: $(CHECK_DIR)/grid_hot/analysis.txt
	$(CHECK_PY) scripts/checks/check_ir.py --analysis $(<D) 2>&1 | tee $(CHECK_DIR)/ir_hot.log

check_ir_hot_bad: $(CHECK_DIR)/bad_grid_hot/analysis.txt
	$(call check_expect_failure,ir,$(CHECK_PY) scripts/checks/check_ir.py --analysis $(<D),$(CHECK_DIR)/bad/ir_hot.log)

# UTILIZATION AND SIZE
check_utilization:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) $(CHECK_PNR) scripts/checks/utilization.tcl 2>&1 | tee $(CHECK_DIR)/utilization.log

$(CHECK_DIR)/bad/utilization.odb: $(CHECK_DB) scripts/checks/bad_utilization.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_DB) CHECK_BAD=$@ $(CHECK_PNR) scripts/checks/bad_utilization.tcl

check_utilization_bad: $(CHECK_DIR)/bad/utilization.odb
	$(call check_expect_failure,utilization,CHECK_DB=$< $(CHECK_PNR) scripts/checks/utilization.tcl,$(CHECK_DIR)/bad/utilization.log)

# TOPMETAL2 SPACE BESIDE WIDE LINES
# On the merged GDS, whose pad cells and macros bring TopMetal2 of their own.
CHECK_GDS ?= build/flow/final/starling.gds
CHECK_KLAYOUT_PY = $(CHECK_PIN) $(PYTHON_EXE)
check_top_metal_space:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_KLAYOUT_PY) scripts/checks/top_metal_space.py --gds $(CHECK_GDS) --top $(TOP) 2>&1 | tee $(CHECK_DIR)/top_metal_space.log

$(CHECK_DIR)/bad/top_metal.gds: $(CHECK_GDS) scripts/checks/bad_top_metal.py
	@mkdir -p $(@D)
	$(CHECK_KLAYOUT_PY) scripts/checks/bad_top_metal.py --gds $(CHECK_GDS) --def $(CHECK_DEF) --top $(TOP) --out $@

check_top_metal_space_bad: $(CHECK_DIR)/bad/top_metal.gds
	$(call check_expect_failure,top_metal_space,$(CHECK_KLAYOUT_PY) scripts/checks/top_metal_space.py --gds $< --top $(TOP),$(CHECK_DIR)/bad/top_metal_space.log)

# LINK-PORT TIMING
# The data sheet's figures at the package pins, written to CHECK_LINK_TABLE
# with the extracted parasitics beside it.
check_link_timing:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_TABLE=$(CHECK_LINK_TABLE) $(CHECK_PNR) scripts/checks/link_timing.tcl 2>&1 \
	  | tee $(CHECK_DIR)/link_timing.log

$(CHECK_DIR)/bad/link_pad.odb: PNR_THREADS = $(CHECK_THREADS)
$(CHECK_DIR)/bad/link_pad.odb: $(CHECK_DB) scripts/checks/bad_link_pad.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_DB) CHECK_BAD=$@ $(CHECK_PNR) scripts/checks/bad_link_pad.tcl

check_link_timing_bad: $(CHECK_DIR)/bad/link_pad.odb
	$(call check_expect_failure,link_timing,CHECK_DB=$< CHECK_TABLE=$(CHECK_DIR)/bad/link_timing.rst \
	  $(CHECK_PNR) scripts/checks/link_timing.tcl,$(CHECK_DIR)/bad/link_timing.log)

.DEFAULT_GOAL := $(CHECK_DEFAULT_GOAL)
