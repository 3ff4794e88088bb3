include tools/netlist_sim.mk

# Rules here come before the Makefile's own, so keep its default goal.
NETLIST_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# NETLIST CHECKS
# Each check works on its own copy of the netlist, so that a layout run that
# rewrites the netlist meanwhile does not change what the check sees.
NETLIST ?= build/flow/final/starling.v
NETLIST_CHAIN_REPORT ?= build/flow/reports/scan_chains.txt
NETLIST_OUT ?= build/netlist
NETLIST_CPUS ?= 14
NETLIST_FAULT_MACRO ?= 5

NETLIST_TESTS := $(abspath tests/netlist)
NETLIST_PIN := taskset -c $(NETLIST_CPUS)
NETLIST_PLUSARGS := +sdf=$(NETLIST_TESTS)/register_delays.sdf
NETLIST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_MODELS := \
  $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(NETLIST_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

.PHONY: netlist_checks scan_flush reset_x mbist_netlist
.PHONY: netlist_bad_inputs scan_flush_bad scan_link_bad reset_x_bad mbist_netlist_bad

netlist_checks: scan_flush reset_x mbist_netlist

netlist_bad_inputs: scan_flush_bad scan_link_bad reset_x_bad mbist_netlist_bad

# A check's folder, its copy of the netlist and the simulator's file list
define netlist_copy
	@test -f $(NETLIST) || { echo "FAIL: no netlist at $(NETLIST)"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	cp $(NETLIST) $(1)/starling.v
	@written="$$(date -u -r $(NETLIST) '+%F %T UTC')"; \
	  echo "netlist $(NETLIST): sha256 $$(sha256sum $(NETLIST) | cut -c1-12), written $$written," \
	    "last commit before it $$(git log -1 --format=%h --before="$$written")"
	@printf '%s\n' $(NETLIST_MODELS) $(abspath $(1))/starling.v > $(1)/files.f
endef

# SCAN FLUSH
scan_flush: FLUSH_DIR = $(NETLIST_OUT)/scan_flush
scan_flush:
	$(call netlist_copy,$(FLUSH_DIR))
	cp $(NETLIST_CHAIN_REPORT) $(FLUSH_DIR)/chains.txt
	$(NETLIST_PIN) python3 $(NETLIST_TESTS)/scan_chains.py --netlist $(FLUSH_DIR)/starling.v \
	  --report $(FLUSH_DIR)/chains.txt --out $(FLUSH_DIR)/chains.svh 2>&1 | tee $(FLUSH_DIR)/chains.log
	cd $(FLUSH_DIR) && $(NETLIST_PIN) $(NETLIST_SIM) $(NETLIST_SIM_INCLUDE). $(NETLIST_TESTS)/scan_flush_tb.sv \
	  $(NETLIST_SIM_FILES) files.f $(NETLIST_SIM_TOP) scan_flush_tb $(NETLIST_PLUSARGS) 2>&1 | tee run.log

# RESET FROM UNKNOWN
reset_x: RESET_DIR = $(NETLIST_OUT)/reset_x
reset_x:
	$(call netlist_copy,$(RESET_DIR))
	$(NETLIST_PIN) python3 $(NETLIST_TESTS)/reset_lists.py --netlist $(RESET_DIR)/starling.v \
	  --out $(RESET_DIR)/registers.svh
	cd $(RESET_DIR) && $(NETLIST_PIN) $(NETLIST_SIM) $(NETLIST_SIM_INCLUDE). $(NETLIST_TESTS)/reset_x_tb.sv \
	  $(NETLIST_SIM_FILES) files.f $(NETLIST_SIM_TOP) reset_x_tb $(NETLIST_PLUSARGS) \
	  +unknown_list=unknown_registers.txt 2>&1 | tee run.log
	python3 $(NETLIST_TESTS)/reset_summary.py --list $(RESET_DIR)/unknown_registers.txt | tee $(RESET_DIR)/summary.txt

# MBIST
# A clean run, then one with a data output bit of one bank stuck at 0.
mbist_netlist: MBIST_DIR = $(NETLIST_OUT)/mbist_netlist
mbist_netlist:
	$(call netlist_copy,$(MBIST_DIR))
	cd $(MBIST_DIR) && $(NETLIST_PIN) $(NETLIST_SIM) $(NETLIST_TESTS)/mbist_tb.sv \
	  $(NETLIST_SIM_FILES) files.f $(NETLIST_SIM_TOP) mbist_tb $(NETLIST_PLUSARGS) 2>&1 | tee clean.log
	cd $(MBIST_DIR) && $(NETLIST_PIN) $(NETLIST_SIM) $(NETLIST_TESTS)/mbist_tb.sv \
	  $(NETLIST_SIM_FILES) files.f $(NETLIST_SIM_TOP) mbist_tb $(NETLIST_PLUSARGS) \
	  +fault_macro=$(NETLIST_FAULT_MACRO) +fault_value=0 2>&1 | tee fault.log

# BAD INPUTS
# Each target passes only when the check fails on its bad input with the
# expected report.
NETLIST_BAD := $(NETLIST_OUT)/bad

define expect_failure
	@if $(MAKE) --no-print-directory $(1) NETLIST=$(NETLIST_BAD)/$(2).v NETLIST_OUT=$(NETLIST_BAD)/$(2) \
	    > $(NETLIST_BAD)/$(2).log 2>&1; then \
	  echo "FAIL: $(1) passed on the netlist with a broken $(2)"; exit 1; fi
	@grep -e '$(3)' $(NETLIST_BAD)/$(2).log || \
	  { echo "FAIL: $(1) stopped without the expected report, see $(NETLIST_BAD)/$(2).log"; exit 1; }
	@echo "$(1) fails on the netlist with a broken $(2), as it must"
endef

define break_netlist
	@test -f $(NETLIST) || { echo "FAIL: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(NETLIST_BAD)
	$(NETLIST_PIN) python3 $(NETLIST_TESTS)/break_netlist.py --netlist $(NETLIST) --fault $(1) \
	  --out $(NETLIST_BAD)/$(1).v
endef

scan_flush_bad:
	$(call break_netlist,scan_enable)
	$(call expect_failure,scan_flush,scan_enable,[0-9]* of [0-9]* bits differ)

scan_link_bad:
	$(call break_netlist,scan_link)
	$(call expect_failure,scan_flush,scan_link,FAIL: chain 5: chain broken)

reset_x_bad:
	$(call break_netlist,reset)
	$(call expect_failure,reset_x,reset,is unknown at the end of reset)

mbist_netlist_bad: MBIST_BAD_DIR = $(NETLIST_BAD)/mbist_expect_pass
mbist_netlist_bad:
	$(call netlist_copy,$(MBIST_BAD_DIR))
	@cd $(MBIST_BAD_DIR) && if $(NETLIST_PIN) $(NETLIST_SIM) $(NETLIST_TESTS)/mbist_tb.sv \
	    $(NETLIST_SIM_FILES) files.f $(NETLIST_SIM_TOP) mbist_tb $(NETLIST_PLUSARGS) \
	    +fault_macro=$(NETLIST_FAULT_MACRO) +fault_value=1 +expect_pass > run.log 2>&1; then \
	  echo "FAIL: MBIST passed with a stuck bit in macro $(NETLIST_FAULT_MACRO)"; exit 1; fi
	@grep -e 'FAIL  MBIST_FAIL' $(MBIST_BAD_DIR)/run.log || \
	  { echo "FAIL: the MBIST bench stopped without a result, see $(MBIST_BAD_DIR)/run.log"; exit 1; }
	@echo "mbist_netlist fails with a stuck bit in macro $(NETLIST_FAULT_MACRO), as it must"

.DEFAULT_GOAL := $(NETLIST_DEFAULT_GOAL)
