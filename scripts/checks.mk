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
  checks-acquisition checks-views checks-spares spares-report checks-spares-fault checks-spares-used-fault \
  spares-map

checks: checks-scan checks-reset checks-regfile checks-floorplan checks-clocks checks-loop \
  checks-acquisition checks-spares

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

# Spare cells against the recipe, then the distance from every site to the nearest spare of
# each kind. The distance runs even when the report fails, and the target fails if either does.
# The committed spare map must then be the one that this layout gives. A metal-only change
# gives the list of spares that it uses in CHECKS_SPARES_USED. Without one, no spare is used.
CHECKS_SPARES_DIR := $(CHECKS_DIR)/spares
CHECKS_SPARE_CLUSTERS ?= $(FLOW_DIR)/spare_clusters.txt
CHECKS_SPARES_USED ?=
CHECKS_SPARES_SESSION = CHECK_CLUSTERS=$(CHECKS_SPARE_CLUSTERS) $(CHECKS_SESSION) --name spares_report
CHECKS_SPARES_USED_FLAG = $(if $(CHECKS_SPARES_USED),--used $(CHECKS_SPARES_USED))

# The committed map marks the spares that the committed metal-only changes use, on their base
# layout as on the changed one, since such a change moves no cell.
CHECKS_SPARES_MAP_USED ?= views/$(FLOW_TOP)_spares_used.csv
CHECKS_SPARES_MAP_FLAG = $(if $(wildcard $(CHECKS_SPARES_MAP_USED)),--used $(CHECKS_SPARES_MAP_USED))

checks-spares: spares-report
	$(PYTHON) scripts/spare_map.py --cells $(CHECKS_SPARES_DIR)/spare_cells.txt $(CHECKS_SPARES_MAP_FLAG) \
	  --csv $(CHECKS_SPARES_DIR)/map.csv --rst $(CHECKS_SPARES_DIR)/map.rst
	@if cmp -s $(CHECKS_SPARES_DIR)/map.csv views/$(FLOW_TOP)_spares.csv \
	  && cmp -s $(CHECKS_SPARES_DIR)/map.rst doc/integration_spares.rst; then \
	  echo "pass spares_map the committed spare map is this layout's"; \
	else echo "FAIL spares_map views/$(FLOW_TOP)_spares.csv or doc/integration_spares.rst is not this layout's"; \
	  exit 1; fi

spares-report:
	rm -rf $(CHECKS_SPARES_DIR)
	status=0; \
	CHECK_DB=$(CHECKS_DB) CHECK_FOLDER=$(CHECKS_SPARES_DIR) CHECK_USED=$(CHECKS_SPARES_USED) \
	  $(CHECKS_SPARES_SESSION) --log $(CHECKS_SPARES_DIR)/report.log -- $(PNR_RUN) scripts/spare_report.tcl \
	  || status=1; \
	if test -s $(CHECKS_SPARES_DIR)/used_spares.txt; then sed 's/^/  used /' $(CHECKS_SPARES_DIR)/used_spares.txt; fi; \
	$(PYTHON) scripts/spare_report.py --cells $(CHECKS_SPARES_DIR)/spare_cells.txt \
	  --rows $(CHECKS_SPARES_DIR)/rows.txt --settings flow/settings.tcl $(CHECKS_SPARES_USED_FLAG) || status=1; \
	exit $$status

# The report on two copies of the database, one with a cluster's second gate removed and one
# with a spare input untied, passes only when it fails on each with the expected line and
# passes on the database itself. On the first copy the distance check must fail too, with one
# gate taken: the cluster's first gate is then its only one, and taking it leaves the cluster
# without a gate.
CHECKS_SPARES_FAULT_DIR := $(CHECKS_DIR)/spares_fault
CHECKS_SPARE_REMOVE ?= spare_b1_03_gate_1
CHECKS_SPARE_LONE_GATE = $(subst _gate_1,_gate_0,$(CHECKS_SPARE_REMOVE))
CHECKS_SPARE_UNTIE ?= spare_b1_03_nand2_2/B

# $(1) names the fault, $(2) and $(3) give the check and the spare of the expected FAIL line,
# and $(4) and $(5) the database and the list of used spares when they are not the usual ones
define checks_spares_fault
CHECK_DB=$(or $(4),$(CHECKS_SPARES_FAULT_DIR)/$(1).odb) CHECK_FOLDER=$(CHECKS_SPARES_FAULT_DIR)/$(1) \
  CHECK_USED=$(or $(5),$(CHECKS_SPARES_USED)) $(CHECKS_SPARES_SESSION) \
  --log $(CHECKS_SPARES_FAULT_DIR)/$(1)/report.log -- $(PNR_RUN) \
  scripts/spare_report.tcl > $(CHECKS_SPARES_FAULT_DIR)/$(1).txt; status=$$?; \
  sed 's/^/  /' $(CHECKS_SPARES_FAULT_DIR)/$(1).txt; \
  if test $$status -ne 0 && grep -q '^FAIL $(2) .*$(3)' $(CHECKS_SPARES_FAULT_DIR)/$(1).txt; then \
    echo "pass spares_fault_$(1) the report fails with FAIL $(2) on $(3)"; \
  else echo "FAIL spares_fault_$(1) the report gave no FAIL $(2) on $(3)"; exit 1; fi
endef

checks-spares-fault: CHECKS_DB = $(FLOW_DIR)/final.odb
checks-spares-fault:
	rm -rf $(CHECKS_SPARES_FAULT_DIR)
	CHECK_DB=$(CHECKS_DB) CHECK_FOLDER=$(CHECKS_SPARES_FAULT_DIR)/unmodified CHECK_USED=$(CHECKS_SPARES_USED) \
	  $(CHECKS_SPARES_SESSION) --log $(CHECKS_SPARES_FAULT_DIR)/unmodified/report.log -- $(PNR_RUN) \
	  scripts/spare_report.tcl
	$(call flow_step,CHECK_DB=$(CHECKS_DB) CHECK_FOLDER=$(CHECKS_SPARES_FAULT_DIR) \
	  CHECK_REMOVE=$(CHECKS_SPARE_REMOVE) CHECK_UNTIE=$(CHECKS_SPARE_UNTIE) \
	  $(PNR_RUN) scripts/spare_faults.tcl,$(CHECKS_SPARES_FAULT_DIR)/faults.log)
	$(call checks_spares_fault,missing_cell,spares_complete,$(CHECKS_SPARE_REMOVE))
	$(call checks_spares_fault,untied_input,spares_logic,$(CHECKS_SPARE_UNTIE))
	$(PYTHON) scripts/spare_report.py --cells $(CHECKS_SPARES_FAULT_DIR)/missing_cell/spare_cells.txt \
	  --rows $(CHECKS_SPARES_FAULT_DIR)/missing_cell/rows.txt --settings flow/settings.tcl $(CHECKS_SPARES_USED_FLAG) \
	  > $(CHECKS_SPARES_FAULT_DIR)/one_taken.txt; status=$$?; \
	grep '^\(pass\|FAIL\) spares_distance gate' $(CHECKS_SPARES_FAULT_DIR)/one_taken.txt | sed 's/^/  /'; \
	if test $$status -ne 0 && grep -q '^FAIL spares_distance gate, one taken: .* with $(CHECKS_SPARE_LONE_GATE) taken' \
	  $(CHECKS_SPARES_FAULT_DIR)/one_taken.txt; then \
	  echo "pass spares_fault_one_taken the distance check fails with $(CHECKS_SPARE_LONE_GATE) taken"; \
	else echo "FAIL spares_fault_one_taken the distance check gave no FAIL with $(CHECKS_SPARE_LONE_GATE) taken"; exit 1; fi

# The report on a changed database, once with a copy of its list that leaves one used spare
# off and once with a copy of the database in which a free spare's output drives another
# spare's input, passes only when it fails on each with the expected line and passes on the
# database and list themselves. The spare left off is the list's first unless one is named.
CHECKS_SPARE_UNLIST ?= $(if $(CHECKS_SPARES_USED),$(shell awk -F, '/^instance,/ { getline; print $$1; exit }' \
  $(CHECKS_SPARES_USED)))
CHECKS_SPARE_LOAD ?= spare_b1_03_inv_0/Y spare_b1_03_inv_1/A
checks_spares_free_check = $(if $(findstring _gate_,$(1)),spares_gates,$(if $(findstring _flop_,$(1)),spares_flops,spares_logic))

checks-spares-used-fault: CHECKS_DB = $(FLOW_DIR)/final.odb
checks-spares-used-fault: CHECKS_SPARES_FAULT_DIR := $(CHECKS_DIR)/spares_used_fault
checks-spares-used-fault:
	@if test -z "$(CHECKS_SPARES_USED)" || test -z "$(CHECKS_SPARE_UNLIST)"; then \
	  echo "FAIL spares_used_fault no list of used spares with a spare on it in CHECKS_SPARES_USED"; exit 1; fi
	rm -rf $(CHECKS_SPARES_FAULT_DIR)
	CHECK_DB=$(CHECKS_DB) CHECK_FOLDER=$(CHECKS_SPARES_FAULT_DIR)/unmodified CHECK_USED=$(CHECKS_SPARES_USED) \
	  $(CHECKS_SPARES_SESSION) --log $(CHECKS_SPARES_FAULT_DIR)/unmodified/report.log -- $(PNR_RUN) \
	  scripts/spare_report.tcl
	grep -v '^$(CHECKS_SPARE_UNLIST),' $(CHECKS_SPARES_USED) > $(CHECKS_SPARES_FAULT_DIR)/unlisted.csv
	@if test $$(wc -l < $(CHECKS_SPARES_FAULT_DIR)/unlisted.csv) -ne $$(($$(wc -l < $(CHECKS_SPARES_USED)) - 1)); then \
	  echo "FAIL spares_used_fault $(CHECKS_SPARE_UNLIST) is not once on $(CHECKS_SPARES_USED)"; exit 1; fi
	$(call flow_step,CHECK_DB=$(CHECKS_DB) CHECK_FOLDER=$(CHECKS_SPARES_FAULT_DIR) \
	  CHECK_LOAD="$(CHECKS_SPARE_LOAD)" $(PNR_RUN) scripts/spare_faults.tcl,$(CHECKS_SPARES_FAULT_DIR)/faults.log)
	$(call checks_spares_fault,unlisted,$(call checks_spares_free_check,$(CHECKS_SPARE_UNLIST)),$(CHECKS_SPARE_UNLIST),$(CHECKS_DB),$(CHECKS_SPARES_FAULT_DIR)/unlisted.csv)
	$(call checks_spares_fault,loaded_output,spares_logic,$(firstword $(CHECKS_SPARE_LOAD)))

# The spare map for the chip's metal-only changes comes from the report on the routed database.
spares-map: CHECKS_DB = $(FLOW_DIR)/final.odb
spares-map: spares-report
	$(PYTHON) scripts/spare_map.py --cells $(CHECKS_SPARES_DIR)/spare_cells.txt $(CHECKS_SPARES_MAP_FLAG) \
	  --csv views/$(FLOW_TOP)_spares.csv --rst doc/integration_spares.rst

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
