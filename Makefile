PYTHON ?= python3
SIGNOFF_CONFIG := signoff/snowcap_ctr.toml

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: test ci cases cases-check sweep lock bench function picture

# reference model
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

sweep:
	$(PYTHON) model/sweep_rect_to_polar.py --jobs $(THREADS)

# sign-off groups used while working
lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# the README's picture, scaled from the flow's
picture:
	convert $(FLOW_DIR)/placed.png -resize 1200x doc/images/snowcap_ctr_placed.png

# every landing
test: ci

ci: cases-check sweep function flow-ci
