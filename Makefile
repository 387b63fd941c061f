PYTHON ?= python3
SIGNOFF_CONFIG := signoff/snowcap_ctr.toml

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include flow/eco.mk

.PHONY: test ci cases cases-check sweep lock bench-data bench function bench-1-0 picture signoff \
  gds-digest-test \
  releases-1 release-2

# reference model
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

sweep:
	$(PYTHON) model/sweep_rect_to_polar.py --jobs $(THREADS)

# The testbench, held as release 1.1 left it, reads its cases from the folder where release
# 1.1's patched copy kept them, so every run that simulates the bench gets a copy there.
BENCH_DATA := build/eco/src/tests/cases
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
picture:
	convert $(FLOW_DIR)/placed.png -resize 1200x doc/images/snowcap_ctr_placed.png
	convert $(FLOW_DIR)/final.png -resize 1200x doc/images/snowcap_ctr_routed.png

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

# Releases 1.0 and 1.1, rebuilt and signed off at their release commit in a worktree of their
# own. Release 1.1 is release 1.0's layout with an ECO, so one commit builds both. The routed
# DEF of each is then compared byte for byte with the release run's (runs/releases_1.sha256),
# and its GDS, whose writer stamps the time into every library and structure header, by a
# digest with those dates set to zero (runs/releases_1.gds_digest).
RELEASES_1_COMMIT := da23b42
RELEASES_1_TREE := build/releases_1
RELEASES_1_LOG := build/releases_1.log
releases-1:
	rm -rf $(RELEASES_1_TREE)
	git worktree prune
	git worktree add --detach $(RELEASES_1_TREE) $(RELEASES_1_COMMIT)
	mkdir -p $(RELEASES_1_TREE)/build
	$(MAKE) -C $(RELEASES_1_TREE) signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	  > $(RELEASES_1_LOG) 2>&1; echo "make signoff at $(RELEASES_1_COMMIT): exit $$?" >> $(RELEASES_1_LOG)
	grep -E '^SIGNOFF|^make signoff at|: [0-9]+$$' $(RELEASES_1_LOG)
	cd $(RELEASES_1_TREE) && sha256sum -c $(CURDIR)/runs/releases_1.sha256
	cd $(RELEASES_1_TREE) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py $$(cut -d' ' -f3 $(CURDIR)/runs/releases_1.gds_digest) \
	  | diff $(CURDIR)/runs/releases_1.gds_digest -
	grep -q 'make signoff at $(RELEASES_1_COMMIT): exit 0' $(RELEASES_1_LOG)

# Release 2.0, rebuilt and signed off at its release commit in a worktree of its own, with its
# routed DEF compared byte for byte with the release run's (runs/release_2.sha256) and its GDS
# by the digest without dates (runs/release_2.gds_digest).
RELEASE_2_COMMIT := 26170c9
RELEASE_2_TREE := build/release_2
RELEASE_2_LOG := build/release_2.log
release-2:
	rm -rf $(RELEASE_2_TREE)
	git worktree prune
	git worktree add --detach $(RELEASE_2_TREE) $(RELEASE_2_COMMIT)
	mkdir -p $(RELEASE_2_TREE)/build
	$(MAKE) -C $(RELEASE_2_TREE) signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	  > $(RELEASE_2_LOG) 2>&1; echo "make signoff at $(RELEASE_2_COMMIT): exit $$?" >> $(RELEASE_2_LOG)
	grep -E '^SIGNOFF|^make signoff at|: [0-9]+$$' $(RELEASE_2_LOG)
	cd $(RELEASE_2_TREE) && sha256sum -c $(CURDIR)/runs/release_2.sha256
	cd $(RELEASE_2_TREE) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py $$(cut -d' ' -f3 $(CURDIR)/runs/release_2.gds_digest) \
	  | diff $(CURDIR)/runs/release_2.gds_digest -
	grep -q 'make signoff at $(RELEASE_2_COMMIT): exit 0' $(RELEASE_2_LOG)

# the GDS digest, seen to fail on bad input
gds-digest-test:
	$(PYTHON) scripts/test_gds_digest.py

# every landing
test: ci

ci: cases-check gds-digest-test sweep function flow-ci
