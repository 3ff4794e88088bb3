# Rules here come before the Makefile's own, so keep its default goal.
SIGNOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# WHOLE SIGN-OFF
# From the committed files to GDS with seal ring and fill, ECO rounds
# included, then the whole sign-off command with its figures recorded beside
# every own layout and netlist check with its bad inputs, one after another
# on cores of their own. Every step runs to its end, and the target fails if
# any step failed or the verdict is not SIGNOFF PASS. The release run is a
# second whole run on the same build (make release): it applies the release
# bars and compares its figures with the record that this one wrote, so it
# cannot record them itself.
SIGNOFF_JOBS ?= 8
SIGNOFF_CHECK_CPUS ?= 8-11
SIGNOFF_NETLIST_CPUS ?= 12-14
SIGNOFF_OUT := build/signoff/starling_b
SIGNOFF_LOG := build/signoff-full.log
SIGNOFF_STEPS_DIR := build/signoff-steps
SIGNOFF_OWN := check_floorplan check_floorplan_bad check_size checks checks_bad netlist_checks netlist_bad_inputs padlist padlist_bad
SIGNOFF_STEPS := signoff_command $(SIGNOFF_OWN)

# One step: its log, and PASS or FAIL in a file of its name.
define signoff_step
if $(MAKE) -k --no-print-directory $(1) CHECK_CPUS=$(SIGNOFF_CHECK_CPUS) NETLIST_CPUS=$(SIGNOFF_NETLIST_CPUS) \
  > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1; then echo PASS; else echo FAIL; fi > $(SIGNOFF_STEPS_DIR)/$(1); \
echo "$$(cat $(SIGNOFF_STEPS_DIR)/$(1))  $(1)"
endef

.PHONY: signoff signoff_command signoff_lane_command signoff_lane_own
signoff: all gds xbench
	@rm -rf $(SIGNOFF_STEPS_DIR) $(SIGNOFF_LOG)
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	-@$(MAKE) --no-print-directory -j 2 signoff_lane_command signoff_lane_own
	@for step in $(SIGNOFF_STEPS); do \
	  echo "$$(cat $(SIGNOFF_STEPS_DIR)/$$step 2>/dev/null || echo MISSING)  $$step (log in $(SIGNOFF_STEPS_DIR)/$$step.log)"; \
	done | tee $(SIGNOFF_STEPS_DIR)/summary.txt
	@! grep -qv '^PASS' $(SIGNOFF_STEPS_DIR)/summary.txt

signoff_lane_command:
	@$(call signoff_step,signoff_command)

# The testbench's run time is judged against a bar, so the own checks wait
# until the command has finished its bench check, at most half an hour.
signoff_lane_own:
	@for wait in $$(seq 180); do grep -qE '^(PASS|FAIL) +bench ' $(SIGNOFF_LOG) 2>/dev/null && break; sleep 10; done
	@$(foreach step,$(SIGNOFF_OWN),$(call signoff_step,$(step));)

signoff_command:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	$(PIN) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOG)
	@tail -n 1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS' || { echo "FAIL  the verdict is not SIGNOFF PASS"; exit 1; }

# RELEASE
# On the build that make signoff passed, with nothing pending.
RELEASE_OUT := build/signoff/release_b
RELEASE_LOG := build/signoff-release.log
.PHONY: release
release:
	@test -f $(SIGNOFF_STEPS_DIR)/summary.txt && ! grep -qv '^PASS' $(SIGNOFF_STEPS_DIR)/summary.txt \
	  || { echo "FAIL  make signoff has not passed on this build"; exit 1; }
	$(PIN) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT) 2>&1 | tee $(RELEASE_LOG)
	@tail -n 1 $(RELEASE_LOG) | grep -q '^SIGNOFF PASS' || { echo "FAIL  the release verdict is not SIGNOFF PASS"; exit 1; }

.DEFAULT_GOAL := $(SIGNOFF_DEFAULT_GOAL)
