PYTHON ?= python3
SIGNOFF_CONFIG := signoff/snowcap_ctr.toml

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include flow/eco.mk
include flow/throttle.mk
include flow/metal.mk

.PHONY: test ci cases cases-check sweep lock bench-data bench function bench-1-0 bench-1-0-fault picture signoff \
  gds-digest-test area-report-test \
  releases-1 release-2 release-2-1 release-2-2 release-2-3 release-3-0 release-3-1

# reference model
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

sweep:
	$(PYTHON) model/sweep_rect_to_polar.py --jobs $(THREADS)

# The testbench, held as release 2.3 left it, reads its cases from the folder where release
# 2.3's patched copy kept them, so every run that simulates the bench gets a copy there.
BENCH_DATA := build/throttle/src/tests/cases
bench-data:
	mkdir -p $(BENCH_DATA)
	rsync -a --delete tests/cases/ $(BENCH_DATA)/

# sign-off groups used while working
lock:
	signoff lock

bench: bench-data
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

function: bench-data
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Older releases' runs on this RTL. Release 1.0's twelve runs go on the held bench, which knows
# THROTTLED, and each must pass. Release 1.0's and release 2.2's twelve also go on release 2.2's
# bench, taken from its release commit with its cases, which it reads from build/eco/src. That
# bench expects STATUS bit 2 clear, so a run there may fail only on STATUS reads that differ in
# bit 2 alone, with the bit set. The verdict is left to scripts/bench_differences.py, which
# reads each sign-off run's report and run logs.
BENCH_1_0_RTL ?= rtl
BENCH_1_0_DIR ?= build/bench_1_0
BENCH_1_0_OUT ?= build/signoff/bench_1_0
BENCH_1_0_SETS := held_1_0 older_1_0 older_2_2
BENCH_2_2 = $(BENCH_1_0_DIR)/snowcap_ctr_tb_2_2.sv
BENCH_2_2_DATA := build/eco/src/tests/cases

bench-1-0: bench-data
	rm -rf $(BENCH_1_0_DIR) $(BENCH_2_2_DATA)
	mkdir -p $(BENCH_1_0_DIR) $(dir $(BENCH_2_2_DATA))
	git show $(RELEASE_2_2_COMMIT):tb/snowcap_ctr_tb.sv > $(BENCH_2_2)
	git archive $(RELEASE_2_2_COMMIT) tests/cases | tar -x -C build/eco/src
	$(PYTHON) scripts/bench_1_0.py --rtl $(BENCH_1_0_RTL) --output $(BENCH_1_0_DIR)/held_1_0.json
	$(PYTHON) scripts/bench_1_0.py --rtl $(BENCH_1_0_RTL) --bench $(BENCH_2_2) --data $(BENCH_2_2_DATA) \
	  --output $(BENCH_1_0_DIR)/older_1_0.json
	$(PYTHON) scripts/bench_1_0.py --rtl $(BENCH_1_0_RTL) --bench $(BENCH_2_2) --data $(BENCH_2_2_DATA) \
	  --runs 2.2 --output $(BENCH_1_0_DIR)/older_2_2.json
	for set in $(BENCH_1_0_SETS); do \
	  rm -rf $(BENCH_1_0_OUT)_$$set; \
	  signoff run $(SIGNOFF_CONFIG) -D design=$(BENCH_1_0_DIR)/$$set.json --only lock,design,bench -j $(THREADS) \
	    --out $(BENCH_1_0_OUT)_$$set > $(BENCH_1_0_DIR)/$$set.log 2>&1; \
	  echo "$$set: $$(tail -n 1 $(BENCH_1_0_DIR)/$$set.log)"; done
	$(PYTHON) scripts/bench_differences.py --held $(BENCH_1_0_DIR)/held_1_0.json $(BENCH_1_0_OUT)_held_1_0 \
	  --older $(BENCH_1_0_DIR)/older_1_0.json $(BENCH_1_0_OUT)_older_1_0 \
	  --older $(BENCH_1_0_DIR)/older_2_2.json $(BENCH_1_0_OUT)_older_2_2

# The same check on a copy of the RTL that reads THROTTLED back in STATUS bit 3, where it must
# fail on that difference.
BENCH_1_0_FAULT := build/bench_1_0_fault
bench-1-0-fault: bench-data
	rm -rf $(BENCH_1_0_FAULT)
	mkdir -p $(BENCH_1_0_FAULT)
	cp -r rtl $(BENCH_1_0_FAULT)/
	sed -i "s/{29'd0, throttled, frame_valid/{28'd0, throttled, 1'b0, frame_valid/" \
	  $(BENCH_1_0_FAULT)/rtl/ctr_reg_port.sv
	! cmp -s rtl/ctr_reg_port.sv $(BENCH_1_0_FAULT)/rtl/ctr_reg_port.sv
	-$(MAKE) bench-1-0 BENCH_1_0_RTL=$(BENCH_1_0_FAULT)/rtl BENCH_1_0_DIR=$(BENCH_1_0_FAULT)/designs \
	  BENCH_1_0_OUT=build/signoff/bench_1_0_fault > $(BENCH_1_0_FAULT)/check.log 2>&1
	grep -E '^(FAIL|pass) bench_1_0' $(BENCH_1_0_FAULT)/check.log
	! grep -q '^pass bench_1_0' $(BENCH_1_0_FAULT)/check.log
	grep -q '^FAIL bench_1_0 .* differs in more than STATUS bit 2' $(BENCH_1_0_FAULT)/check.log
	@echo "the check fails on the copy with THROTTLED in STATUS bit 3, as it must"

# the README's pictures, scaled from the flow's
picture: $(FLOW_DIR)/placed.png $(FLOW_DIR)/final.png $(FLOW_DIR)/placed_spares.png
	convert $(FLOW_DIR)/placed.png -resize 1200x doc/images/snowcap_ctr_placed.png
	convert $(FLOW_DIR)/final.png -resize 1200x doc/images/snowcap_ctr_routed.png
	convert $(FLOW_DIR)/placed_spares.png -resize 1200x doc/images/snowcap_ctr_spares.png

# The routed design from a clean checkout, its views, the whole sign-off and the project's own
# checks on its layout, and release 1.0's runs on this RTL. Each item writes its status to a
# file, so that one failing does not stop the others.
SIGNOFF_STATUS := build/signoff_status
SIGNOFF_ITEMS := views signoff checks floorplan bench_1_0
signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) views bench-data; echo $$? > $(SIGNOFF_STATUS)/views
	signoff run $(SIGNOFF_CONFIG) -D run=$(FLOW_RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(SIGNOFF_STATUS)/signoff
	$(MAKE) -k checks checks-views CHECKS_NETLIST=$(FLOW_DIR)/final.v CHECKS_DB=$(FLOW_DIR)/final.odb \
	  CHECKS_SPEF=$(FLOW_DIR)/final.spef > $(FLOW_DIR)/checks.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/checks
	grep -E '^(pass|FAIL)' $(FLOW_DIR)/checks.log || true
	CHECK_DEF=$(FLOW_DIR)/final.def $(PNR_RUN) flow/check_floorplan.tcl > $(FLOW_DIR)/check.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/floorplan
	grep -E '^(pass|FAIL|floorplan check)' $(FLOW_DIR)/check.log || true
	$(MAKE) bench-1-0; echo $$? > $(SIGNOFF_STATUS)/bench_1_0
	@failed=0; for item in $(SIGNOFF_ITEMS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$item 2>/dev/null || echo missing); \
	  echo "$$item: $$status"; test "$$status" = 0 || failed=1; done; test $$failed -eq 0

# A release rebuilt and signed off at its release commit in a worktree of its own: $(1) is the
# commit and $(2) the name of the worktree and of its records. The routed DEF is compared byte
# for byte with the release run's (runs/$(2).sha256), and the GDS, whose writer stamps the time
# into every library and structure header, by a digest with those dates set to zero
# (runs/$(2).gds_digest). Where one commit builds two layouts, each file has a line for each,
# with its path in the worktree, and every line is compared.
define rebuild_release
rm -rf build/$(2)
git worktree prune
git worktree add --detach build/$(2) $(1)
mkdir -p build/$(2)/build
$(MAKE) -C build/$(2) signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
  > build/$(2).log 2>&1; echo "make signoff at $(1): exit $$?" >> build/$(2).log
grep -E '^SIGNOFF|^make signoff at|: [0-9]+$$' build/$(2).log
cd build/$(2) && sha256sum -c $(CURDIR)/runs/$(2).sha256
cd build/$(2) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py $$(cut -d' ' -f3 $(CURDIR)/runs/$(2).gds_digest) \
  | diff $(CURDIR)/runs/$(2).gds_digest -
grep -q 'make signoff at $(1): exit 0' build/$(2).log
endef

# Release 1.1 is release 1.0's layout with an ECO, so one commit builds both.
RELEASES_1_COMMIT := da23b42
releases-1:
	$(call rebuild_release,$(RELEASES_1_COMMIT),releases_1)

RELEASE_2_COMMIT := 26170c9
release-2:
	$(call rebuild_release,$(RELEASE_2_COMMIT),release_2)

RELEASE_2_1_COMMIT := 35a1fcb
release-2-1:
	$(call rebuild_release,$(RELEASE_2_1_COMMIT),release_2_1)

RELEASE_2_2_COMMIT := 3bbe6e2
release-2-2:
	$(call rebuild_release,$(RELEASE_2_2_COMMIT),release_2_2)

# Release 2.3 is release 2.2's layout with a metal-only change, so its commit builds both: the
# first line of each file is release 2.2's layout (build/flow/main), the second the change's
# (build/throttle/main).
RELEASE_2_3_COMMIT := 3a3b31a
release-2-3:
	$(call rebuild_release,$(RELEASE_2_3_COMMIT),release_2_3)

RELEASE_3_0_COMMIT := 88848e3
release-3-0:
	$(call rebuild_release,$(RELEASE_3_0_COMMIT),release_3_0)

RELEASE_3_1_COMMIT := ea6cfe8
release-3-1:
	$(call rebuild_release,$(RELEASE_3_1_COMMIT),release_3_1)

# the GDS digest, seen to fail on bad input
gds-digest-test:
	$(PYTHON) scripts/test_gds_digest.py

# the area report, seen to fail on bad input
area-report-test:
	$(PYTHON) scripts/test_area_report.py

# every landing
test: ci

ci: cases-check gds-digest-test area-report-test sweep function flow-ci
