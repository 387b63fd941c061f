FLOW_RUN ?= main
FLOW_DIR := build/flow/$(FLOW_RUN)
FLOW_TOP := snowcap_ctr
FLOW_SDC := constraints/snowcap_ctr.func.sdc
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/setup.tcl flow/settings.tcl flow/views.tcl $(FLOW_CONSTRAINTS)
OPENROAD ?= openroad
export FLOW_RUN_DIR := $(FLOW_DIR)

# a failing step prints the end of its log
define flow_step
$(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }
endef

.PHONY: flow-synth flow-floorplan flow-scan flow-global flow-place flow-check flow-picture flow-equiv flow-early flow-ci flow

flow: flow-check flow-picture

flow-synth: $(FLOW_DIR)/synth.v
flow-floorplan: $(FLOW_DIR)/floorplan.odb
flow-scan: $(FLOW_DIR)/scan.odb
flow-global: $(FLOW_DIR)/global.odb
flow-place: $(FLOW_DIR)/placed.odb
flow-picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/synth.v: $(FLOW_RTL) $(FLOW_CONSTRAINTS) tools/synth.tcl flow/views.tcl
	mkdir -p $(FLOW_DIR)
	$(call flow_step,$(SYNTH_RUN) $(FLOW_DIR) $(FLOW_TOP) $(FLOW_SDC) $(THREADS) $(FLOW_RTL),$(FLOW_DIR)/synth.log)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_SETUP)
	$(call flow_step,$(PNR_RUN) flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb flow/scan_swap.tcl $(FLOW_SETUP)
	$(call flow_step,$(PNR_RUN) flow/scan_swap.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/scan.odb flow/place_global.tcl flow/scan_stitch.tcl $(FLOW_SETUP)
	$(call flow_step,$(PNR_RUN) flow/place_global.tcl,$(FLOW_DIR)/global.log)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/global.odb flow/place.tcl $(FLOW_SETUP)
	$(call flow_step,$(PNR_RUN) flow/place.tcl,$(FLOW_DIR)/place.log)

# floorplan and scan targets on the placed design
FLOW_CHECK_DEF ?= $(FLOW_DIR)/placed.def
flow-check: $(FLOW_DIR)/placed.odb
	$(call flow_step,CHECK_DEF=$(FLOW_CHECK_DEF) $(PNR_RUN) flow/check_floorplan.tcl,$(FLOW_DIR)/check.log)
	grep -E '^(pass|FAIL|floorplan check)' $(FLOW_DIR)/check.log

FLOW_PICTURE_RUN = PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_IMAGE=$(FLOW_DIR)/placed.png \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb flow/picture.tcl
	$(call flow_step,$(FLOW_PICTURE_RUN),$(FLOW_DIR)/picture.log)

# placed netlist against the RTL
FLOW_EQUIV_NETLIST ?= $(FLOW_DIR)/placed.v
flow-equiv: $(FLOW_DIR)/placed.odb
	$(EQUIV_RUN) --run-dir $(FLOW_DIR) --top $(FLOW_TOP) --netlist $(FLOW_EQUIV_NETLIST) $(FLOW_RTL)

# constraints and taps of the placed design in every mode
flow-early: $(FLOW_DIR)/placed.odb
	signoff run signoff/snowcap_ctr.toml --early $(FLOW_DIR)/placed.def

# on every landing: the flow through detailed placement, since the keep-outs hold only on
# legal rows, then the floorplan check, equivalence of its netlist and the early sign-off
flow-ci: flow-check flow-equiv flow-early
