-include tools/unit_sim.mk

# Rules here come before the Makefile's own, so keep its default goal.
UNIT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# UNIT BENCHES
# Every bench of tests/unit on the checkout's RTL, the link port in both
# roles. UNIT_ROOT runs them on another tree instead, such as a scratch copy
# with one file changed.
UNIT_RUNS ?= stripe_mapper lock_table completion_unit dispatcher sram_512x64 stripe_buffer xor_engine mbist \
  link_port_role0 link_port_role1 spi_regs
UNIT_ROOT ?= .
UNIT_BUILD ?= build/units
UNIT_SEED ?= 1
UNIT_ARGS ?=
UNIT_TIMEOUT ?= 900
UNIT_CPUS ?= $(FLOW_CPUS)
UNIT_PIN = taskset -c $(UNIT_CPUS)

UNIT_LIST_link_port_role0 := link_port
UNIT_LIST_link_port_role1 := link_port
UNIT_PARAMS_link_port_role0 := ROLE=0
UNIT_PARAMS_link_port_role1 := ROLE=1
unit_list = $(or $(UNIT_LIST_$(1)),$(1))

.PHONY: units
units: $(addprefix $(UNIT_BUILD)/,$(addsuffix /verdict,$(UNIT_RUNS)))
	@cat $^ > $(UNIT_BUILD)/summary.txt
	@failed=$$(grep -vc '^PASS ' $(UNIT_BUILD)/summary.txt); \
	  echo "unit benches: $$(( $(words $(UNIT_RUNS)) - failed )) of $(words $(UNIT_RUNS)) passed"; \
	  test "$$failed" -eq 0

# A run always leaves its verdict, so that every bench runs and the summary
# above decides.
$(UNIT_BUILD)/%/verdict: FORCE
	@test -n "$(UNIT_SIM)" || { echo "FAIL: the simulator's options for the unit benches are not defined (tools/)"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	  ( cd $(UNIT_ROOT) && timeout $(UNIT_TIMEOUT) $(UNIT_PIN) $(UNIT_SIM) \
	    $(UNIT_SIM_FILES) tests/unit/$(call unit_list,$*).f $(UNIT_SIM_TOP) $(call unit_list,$*)_tb \
	    $(addprefix $(UNIT_SIM_PARAM),$(UNIT_PARAMS_$*)) $(UNIT_SIM_SEED) $(UNIT_SEED) +seed=$(UNIT_SEED) $(UNIT_ARGS) ) \
	    > $(@D)/run.log 2>&1; \
	  status=$$?; \
	  python3 scripts/unit_verdict.py --run $* --top $(call unit_list,$*)_tb --seed $(UNIT_SEED) --log $(@D)/run.log \
	    --exit $$status --start $$start --timeout $(UNIT_TIMEOUT) --out $@

.DEFAULT_GOAL := $(UNIT_DEFAULT_GOAL)
