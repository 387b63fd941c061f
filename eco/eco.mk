# Release 2.3: the patches in eco/ applied to a copy of release 2.2's RTL, testbench, model,
# cases and constraints. Nothing here changes what the rest of the Makefile builds for
# release 2.2.
THROTTLE_SRC := build/throttle/src
THROTTLE_PATCHES := $(sort $(wildcard eco/*.patch))
THROTTLE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/ctr_model/*.py constraints/*.sdc)) \
  design.json $(shell find tests/cases -type f | sort)
THROTTLE_CONFIG := signoff/snowcap_ctr_throttle.toml

.PHONY: throttle-src throttle-bench throttle-bench-2-2 throttle-bench-2-2-fault throttle-function

throttle-src: $(THROTTLE_SRC)/patched

$(THROTTLE_SRC)/copy.inputs: flow-stamps
	$(call flow_stamp,$(THROTTLE_PATCHES) $(THROTTLE_SOURCES) eco/copy.py eco/eco.mk,)

# The copy's cases come from the patched model, run inside the copy. The stamp 'patched' is
# written last, so that a failed patch leaves no copy that make takes as current.
$(THROTTLE_SRC)/patched: $(THROTTLE_SRC)/copy.inputs
	rm -rf $(THROTTLE_SRC)/rtl $(THROTTLE_SRC)/tb $(THROTTLE_SRC)/model $(THROTTLE_SRC)/tests \
	  $(THROTTLE_SRC)/constraints $(THROTTLE_SRC)/*.json $@
	mkdir -p $(THROTTLE_SRC)/tests
	cp -r rtl tb model constraints design.json $(THROTTLE_SRC)/
	cp -r tests/cases $(THROTTLE_SRC)/tests/
	set -e; for patch in $(THROTTLE_PATCHES); do \
	  patch -d $(THROTTLE_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	cd $(THROTTLE_SRC) && $(PYTHON) model/gen_cases.py
	$(PYTHON) eco/copy.py --copy $(THROTTLE_SRC)
	touch $@

# the patched bench on the patched RTL, and release 2.2's bench on the patched RTL
throttle-bench: $(THROTTLE_SRC)/patched
	signoff run $(THROTTLE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/throttle_bench

# Release 2.2's twelve runs on the patched RTL may differ from release 2.2's only where a run
# reads STATUS after the queue has been almost full, in bit 2. The bench's verdict is left to
# the run logs, which the script reads.
throttle-bench-2-2: $(THROTTLE_SRC)/patched bench-data
	-signoff run $(THROTTLE_CONFIG) -D bench=design_2_2_bench --only lock,design,bench -j $(THREADS) \
	  --out build/signoff/throttle_bench_2_2 > build/signoff/throttle_bench_2_2.log 2>&1
	$(PYTHON) scripts/bench_2_2_differences.py --logs build/signoff/throttle_bench_2_2/bench

# The same script on the patched bench run on release 2.2's RTL, where it must fail.
throttle-bench-2-2-fault: $(THROTTLE_SRC)/patched
	-signoff run $(THROTTLE_CONFIG) -D bench=design_bench_on_2_2 --only lock,design,bench -j $(THREADS) \
	  --out build/signoff/throttle_bench_on_2_2 > build/signoff/throttle_bench_on_2_2.log 2>&1
	! $(PYTHON) scripts/bench_2_2_differences.py --logs build/signoff/throttle_bench_on_2_2/bench
	@echo "the difference check fails on the patched bench run on release 2.2's RTL, as it must"

throttle-function: $(THROTTLE_SRC)/patched
	signoff run $(THROTTLE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/throttle_function
