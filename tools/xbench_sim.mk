# BENCHES IN THE TEAM SIMULATOR
# Sign-off runs the design bench and the extra bench in Verilator. These targets run the
# same plusargs in poppy, so that the two simulators can be compared run by run.
SIM_BENCH_OUT     ?= build/sim_bench
SIM_BENCH_SEED    ?= 1
SIM_BENCH_TIMEOUT ?= 600
SIM_BENCH_CPUS    ?= $(FLOW_CPUS)
SIM_BENCH_RUN      = taskset -c $(SIM_BENCH_CPUS) timeout $(SIM_BENCH_TIMEOUT) $(SIM_RUN) \
  --timescale 1ns/1ps --threads 1 --build-threads 1 --seed $(SIM_BENCH_SEED)

# The kit's cell models without their specify blocks, as the unit benches take them
SIM_BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_BENCH_MODELS := +define+FUNCTIONAL -nospecify \
  $(SIM_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(SIM_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(SIM_BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(SIM_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# File lists and runs come from design.json and from the extra bench of the sign-off
# configuration. The first clock's period goes last, as sign-off adds it.
SIM_BENCH_READ = python3 -c 'import json, sys, tomllib; \
  design = json.load(open("design.json")); \
  extra = tomllib.load(open("$(CONFIG)", "rb"))["extra_bench"][0]; \
  bench = extra if sys.argv[1] == "extra" else design["bench"]; \
  period = "+period_ns=%g" % design["clocks"][0]["period_ns"]; \
  files = design["files"] + ["+incdir+" + path for path in bench["inc"]] + bench["files"]; \
  print("\n".join(files) if sys.argv[2] == "files" else "\n".join(run + " " + period for run in bench["plusargs"]))'

# One compile per bench, kept in its cache, then every run. A run passes when it exits 0
# and prints BENCH PASS without BENCH FAIL. Every run is tried before the verdict.
define sim_bench_runs
	@rm -rf $(1)
	@mkdir -p $(1)/runs
	@printf '%s\n' $(SIM_BENCH_MODELS) > $(1)/files.f
	@$(SIM_BENCH_READ) $(2) files >> $(1)/files.f
	@$(SIM_BENCH_READ) $(2) runs > $(1)/runs.txt
	@echo "poppy --seed $(SIM_BENCH_SEED): $$(wc -l < $(1)/runs.txt) runs of the $(2) bench, logs in $(1)/runs"
	@failed=0; \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g'); \
	    start=$$(date +%s); \
	    $(SIM_BENCH_RUN) -f $(1)/files.f --top $(3) --cache $(1)/cache $$plusargs \
	      > $(1)/runs/$$name.log 2>&1 < /dev/null; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/runs/$$name.log \
	        && ! grep -q '^BENCH FAIL' $(1)/runs/$$name.log; then \
	      verdict=PASS; \
	    else \
	      verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    first=$$(grep -m1 -E '^(ERROR|%Error|BENCH FAIL)' $(1)/runs/$$name.log); \
	    echo "$$verdict  $$name  exit $$status  $$(( $$(date +%s) - start )) s  $$first" | tee -a $(1)/summary.txt; \
	  done < $(1)/runs.txt; \
	  echo "$(2) bench in poppy: $$failed of $$(wc -l < $(1)/runs.txt) runs failed"; \
	  test $$failed -eq 0
endef

.PHONY: sim_bench sim_xbench
sim_bench:
	$(call sim_bench_runs,$(SIM_BENCH_OUT)/design,design,starling_tb)

sim_xbench: xbench
	$(call sim_bench_runs,$(SIM_BENCH_OUT)/extra,extra,starling_tb)
