PYTHON ?= python3
SIGNOFF_CONFIG := signoff/snowcap_ctr.toml

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include flow/eco.mk
include flow/throttle.mk
include flow/metal.mk

.PHONY: test ci cases cases-check sweep lock bench-data bench function bench-1-0 picture signoff \
  gds-digest-test \
  releases-1 release-2 release-2-1 release-2-2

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Release 1.0's twelve runs on this RTL. The bench takes twelve runs at most, and release 1.1
# swapped four of 1.0's (drift_pos, drift_neg, tags, seed_race) for its own.
BENCH_1_0_DESIGN := build/bench_1_0/design.json
$(BENCH_1_0_DESIGN): design.json scripts/bench_1_0.py
	$(PYTHON) scripts/bench_1_0.py --output $@

bench-1-0: $(BENCH_1_0_DESIGN) bench-data
	signoff run $(SIGNOFF_CONFIG) -D design=$(BENCH_1_0_DESIGN) --only lock,design,bench -j $(THREADS) \
	  --out build/signoff/bench_1_0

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
# (runs/$(2).gds_digest).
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

# the GDS digest, seen to fail on bad input
gds-digest-test:
	$(PYTHON) scripts/test_gds_digest.py

# every landing
test: ci

ci: cases-check gds-digest-test sweep function flow-ci
