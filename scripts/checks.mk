CHECKS_DIR := build/checks
CHECKS_NETLIST ?= $(FLOW_DIR)/placed.v
CHECKS_DB ?= $(FLOW_DIR)/placed.odb
CHECKS_SPEF ?=
CHECKS_FLOORPLAN_DB ?= $(FLOW_DIR)/scan.odb
CHECKS_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECKS_SIM ?= tools/simulate_netlist.sh
CHECKS_SESSION = $(PYTHON) scripts/run_check.py
CHECKS_RTL ?= rtl
CHECKS_VIEWS_DB ?= $(FLOW_DIR)/final.odb

.PHONY: checks checks-scan checks-reset checks-regfile checks-floorplan checks-clocks checks-loop \
  checks-acquisition checks-views

checks: checks-scan checks-reset checks-regfile checks-floorplan checks-clocks checks-loop \
  checks-acquisition

# netlist simulations
checks-scan:
	THREADS=$(THREADS) $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_NETLIST) \
	  --chains $(CHECKS_CHAINS) --simulator $(CHECKS_SIM) --folder $(CHECKS_DIR)/scan_shift

checks-reset:
	THREADS=$(THREADS) $(PYTHON) scripts/reset_outputs.py --netlist $(CHECKS_NETLIST) \
	  --simulator $(CHECKS_SIM) --folder $(CHECKS_DIR)/reset_outputs

# layout databases
checks-regfile:
	CHECK_DB=$(CHECKS_DB) $(CHECKS_SESSION) --name regfile_gating \
	  --log $(CHECKS_DIR)/regfile_gating.log -- $(PNR_RUN) scripts/regfile_gating.tcl

checks-floorplan:
	CHECK_DB=$(CHECKS_FLOORPLAN_DB) $(CHECKS_SESSION) --name floorplan_utilization \
	  --log $(CHECKS_DIR)/floorplan_utilization.log -- $(PNR_RUN) scripts/floorplan_utilization.tcl

checks-clocks:
	FLOW_RUN_DIR=$(FLOW_DIR) CHECK_DB=$(CHECKS_DB) $(if $(CHECKS_SPEF),CHECK_SPEF=$(CHECKS_SPEF)) \
	  $(CHECKS_SESSION) --name clock_trees \
	  --log $(CHECKS_DIR)/clock_trees.log -- $(PNR_RUN) scripts/clock_trees.tcl

# RTL constants
checks-loop:
	$(PYTHON) scripts/loop_bound.py --rtl $(CHECKS_RTL) --folder $(CHECKS_DIR)/loop_bound

# RTL simulation with the held testbench
CHECKS_DESIGN ?= design.json

checks-acquisition: bench-data
	THREADS=$(THREADS) $(PYTHON) scripts/acquisition_gating.py --design $(CHECKS_DESIGN) \
	  $(if $(CHECKS_ACQUISITION_RTL),--rtl $(CHECKS_ACQUISITION_RTL)) --simulator $(CHECKS_SIM) \
	  --folder $(CHECKS_DIR)/acquisition_gating

# hand-off views against the routed layout, the RTL and the specification
checks-views:
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --db $(CHECKS_VIEWS_DB) \
	  --layout-tool "$(PNR_RUN)" --folder $(CHECKS_DIR)/views
