# EXTRA BENCH
# A copy of the locked bench under build/, patched to add revision B's own runs. The patch
# is the one proposed for the lock, so it must apply with no fuzz. The copy is made again
# when the content of the bench or the patch changes.
XBENCH := build/xbench
XBENCH_SRC := $(XBENCH)/src
XBENCH_LOCKED := $(sort $(wildcard tb/*.sv tb/*.svh))
XBENCH_PATCH := tb/extra/starling_tb.patch

.PHONY: xbench
xbench: $(XBENCH_SRC)/patched

$(XBENCH)/stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(XBENCH_LOCKED) $(XBENCH_PATCH) mk/xbench.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(XBENCH_SRC)/patched: $(XBENCH)/stamp
	rm -rf $(XBENCH_SRC)
	mkdir -p $(XBENCH_SRC)/tb
	cp $(XBENCH_LOCKED) $(XBENCH_SRC)/tb/
	patch -d $(XBENCH_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(XBENCH_PATCH)
	touch $@
