# Rules here come before the Makefile's own, so keep its default goal.
SIGNOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# WHOLE SIGN-OFF
# From the committed files to GDS with seal ring and fill, ECO rounds
# included, then the whole sign-off command with its figures recorded, then
# every own layout and netlist check with its bad inputs. Every step runs, and
# the target fails if any step failed or the verdict is not SIGNOFF PASS.
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff/starling
SIGNOFF_LOG := build/signoff-full.log
SIGNOFF_SUMMARY := build/signoff-summary.txt
SIGNOFF_OWN := check_floorplan check_size checks checks_bad netlist_checks netlist_bad_inputs

.PHONY: signoff signoff_command
signoff: all gds
	@rm -f $(SIGNOFF_SUMMARY)
	@status=0; \
	for step in signoff_command $(SIGNOFF_OWN); do \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result  $$step" | tee -a $(SIGNOFF_SUMMARY); \
	done; \
	echo "summary in $(SIGNOFF_SUMMARY)"; \
	exit $$status

signoff_command:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	$(PIN) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOG)
	@tail -n 1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS' || { echo "FAIL  the verdict is not SIGNOFF PASS"; exit 1; }

.DEFAULT_GOAL := $(SIGNOFF_DEFAULT_GOAL)
