FLOW_RUN ?= main
FLOW_DIR := build/flow/$(FLOW_RUN)
FLOW_TOP := snowcap_ctr
FLOW_SDC := constraints/snowcap_ctr.func.sdc
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/setup.tcl flow/hook.tcl flow/settings.tcl flow/views.tcl $(FLOW_CONSTRAINTS) $(FLOW_HOOK_FILES)
OPENROAD ?= openroad
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export FLOW_RUN_DIR := $(FLOW_DIR)

# a failing step prints the end of its log
define flow_step
$(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }
endef

# A stage depends on the stamp of its inputs, which holds the settings given in $(2) and the
# sha256 of each file in $(1), and is rewritten only when these change. Make then follows the
# content of the inputs, not their dates, which a fresh checkout renews.
define flow_stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: flow-synth flow-floorplan flow-scan flow-global flow-place flow-cts flow-grt flow-route flow-eco-timing \
  flow-gds flow-check flow-picture flow-layout-picture flow-spares-picture flow-equiv flow-early flow-ci flow flow-signoff \
  flow-stamps flow-power flow-area area-report

flow: flow-gds flow-layout-picture flow-spares-picture flow-area

flow-synth: $(FLOW_DIR)/synth.v
flow-floorplan: $(FLOW_DIR)/floorplan.odb
flow-scan: $(FLOW_DIR)/scan.odb
flow-global: $(FLOW_DIR)/global.odb
flow-place: $(FLOW_DIR)/placed.odb
flow-cts: $(FLOW_DIR)/cts.odb
flow-grt: $(FLOW_DIR)/grt.odb
flow-route: $(FLOW_DIR)/routed.odb
flow-eco-timing: $(FLOW_DIR)/final.odb
flow-gds: $(FLOW_DIR)/final.gds
flow-picture: $(FLOW_DIR)/placed.png
flow-layout-picture: $(FLOW_DIR)/final.png
flow-spares-picture: $(FLOW_DIR)/placed_spares.png
flow-area: $(FLOW_DIR)/area.txt

# input stamps
flow-stamps:

$(FLOW_DIR)/synth.inputs: flow-stamps
	$(call flow_stamp,$(FLOW_RTL) $(FLOW_CONSTRAINTS) tools/synth.tcl flow/settings.tcl flow/views.tcl,$(SYNTH_RUN) $(FLOW_TOP) $(FLOW_SDC))

$(FLOW_DIR)/floorplan.inputs: flow-stamps
	$(call flow_stamp,flow/floorplan.tcl flow/pins.tcl $(FLOW_SETUP),$(PNR_RUN))

$(FLOW_DIR)/scan.inputs: flow-stamps
	$(call flow_stamp,flow/scan_swap.tcl $(FLOW_SETUP),$(PNR_RUN))

$(FLOW_DIR)/global.inputs: flow-stamps
	$(call flow_stamp,flow/place_global.tcl flow/spares.tcl flow/scan_stitch.tcl $(FLOW_SETUP),$(PNR_RUN))

$(FLOW_DIR)/placed.inputs: flow-stamps
	$(call flow_stamp,flow/place.tcl $(FLOW_SETUP),$(PNR_RUN))

$(FLOW_DIR)/cts.inputs: flow-stamps
	$(call flow_stamp,flow/cts.tcl $(FLOW_SETUP),$(PNR_RUN))

$(FLOW_DIR)/grt.inputs: flow-stamps
	$(call flow_stamp,flow/grt.tcl $(FLOW_SETUP),$(PNR_RUN))

$(FLOW_DIR)/routed.inputs: flow-stamps
	$(call flow_stamp,flow/route.tcl $(FLOW_SETUP),$(PNR_RUN))

$(FLOW_DIR)/final.inputs: flow-stamps
	$(call flow_stamp,flow/eco_timing.tcl flow/def_paths.py $(FLOW_SETUP),$(PNR_RUN))

$(FLOW_DIR)/gds.inputs: flow-stamps
	$(call flow_stamp,flow/gds_merge.py flow/views.tcl,$(LAYOUT_PYTHON))

$(FLOW_DIR)/picture.inputs: flow-stamps
	$(call flow_stamp,flow/picture.tcl flow/views.tcl,$(OPENROAD))

# stages
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call flow_step,$(SYNTH_RUN) $(FLOW_DIR) $(FLOW_TOP) $(FLOW_SDC) $(THREADS) $(FLOW_RTL),$(FLOW_DIR)/synth.log)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs $(FLOW_DIR)/synth.v
	$(call flow_step,$(PNR_RUN) flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.inputs $(FLOW_DIR)/floorplan.odb
	$(call flow_step,$(PNR_RUN) flow/scan_swap.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/global.inputs $(FLOW_DIR)/scan.odb
	$(call flow_step,$(PNR_RUN) flow/place_global.tcl,$(FLOW_DIR)/global.log)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/placed.inputs $(FLOW_DIR)/global.odb
	$(call flow_step,$(PNR_RUN) flow/place.tcl,$(FLOW_DIR)/place.log)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs $(FLOW_DIR)/placed.odb
	$(call flow_step,$(PNR_RUN) flow/cts.tcl,$(FLOW_DIR)/cts.log)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.inputs $(FLOW_DIR)/cts.odb
	$(call flow_step,$(PNR_RUN) flow/grt.tcl,$(FLOW_DIR)/grt.log)

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/routed.inputs $(FLOW_DIR)/grt.odb
	$(call flow_step,$(PNR_RUN) flow/route.tcl,$(FLOW_DIR)/route.log)

# The timing ECO on the routed database, timed on sign-off's corner parasitics. Its DEF is then
# written again with every wire path starting on its net's wire: read back from the DEF,
# extraction joins a path only where it starts, and a path that ends on the net left a pin
# without parasitics in sign-off (run rel2).
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs $(FLOW_DIR)/routed.odb
	$(call flow_step,$(PNR_RUN) flow/eco_timing.tcl,$(FLOW_DIR)/eco_timing.log)
	$(call flow_step,python3 flow/def_paths.py --def $(FLOW_DIR)/final.def,$(FLOW_DIR)/def_paths.log)

# the routed design with the drawn cells and memories, pins also on the drawing layers
FLOW_GDS_RUN = $(LAYOUT_PYTHON) flow/gds_merge.py --def $(FLOW_DIR)/final.def --top $(FLOW_TOP) \
  --output $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.inputs $(FLOW_DIR)/final.odb
	$(call flow_step,$(FLOW_GDS_RUN),$(FLOW_DIR)/gds.log)

# Standard-cell area by unit and by class (scripts/area_report.py, with the flow's views and
# settings); it fails on a cell that it can't class or on sums that disagree. The flow writes
# its routed layout's as area.txt; area-report reads any layout that AREA_DEF names, the main
# flow's by default, and builds nothing, and AREA_OUT gets the tables, beside the DEF unless named.
AREA_RUN = $(PYTHON) scripts/area_report.py --views flow/views.tcl --settings flow/settings.tcl
$(FLOW_DIR)/area.txt: $(FLOW_DIR)/final.odb scripts/area_report.py flow/views.tcl flow/settings.tcl
	$(call flow_step,$(AREA_RUN) --def $(FLOW_DIR)/final.def --output $@,$(FLOW_DIR)/area.log)
AREA_DEF ?= $(FLOW_DIR)/final.def
AREA_OUT ?= $(dir $(AREA_DEF))area.txt
area-report:
	$(AREA_RUN) --def $(AREA_DEF) --output $(AREA_OUT)

# floorplan and scan targets on the placed design
FLOW_CHECK_DEF ?= $(FLOW_DIR)/placed.def
flow-check: $(FLOW_DIR)/placed.odb
	$(call flow_step,CHECK_DEF=$(FLOW_CHECK_DEF) $(PNR_RUN) flow/check_floorplan.tcl,$(FLOW_DIR)/check.log)
	grep -E '^(pass|FAIL|floorplan check)' $(FLOW_DIR)/check.log

FLOW_PICTURE_RUN = PICTURE_DEF=$< PICTURE_IMAGE=$@ \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def $(FLOW_DIR)/picture.inputs
	$(call flow_step,$(FLOW_PICTURE_RUN),$(FLOW_DIR)/picture.log)
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/picture.inputs
	$(call flow_step,$(FLOW_PICTURE_RUN),$(FLOW_DIR)/layout_picture.log)
$(FLOW_DIR)/placed_spares.png: $(FLOW_DIR)/placed.def $(FLOW_DIR)/picture.inputs
	$(call flow_step,PICTURE_SPARES=1 $(FLOW_PICTURE_RUN),$(FLOW_DIR)/spares_picture.log)
$(FLOW_DIR)/placed.def: $(FLOW_DIR)/placed.odb
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

# placed netlist against the RTL
FLOW_EQUIV_NETLIST ?= $(FLOW_DIR)/placed.v
flow-equiv: $(FLOW_DIR)/placed.odb
	$(EQUIV_RUN) --run-dir $(FLOW_DIR) --top $(FLOW_TOP) --netlist $(FLOW_EQUIV_NETLIST) $(FLOW_RTL)

# Power of a stage at the typical corner, with the activity of the workload's window from the
# stage's own netlist. The inputs are read where they lie and no stage is built, so that
# POWER_INPUTS can name another run's folder.
POWER_STAGE ?= placed
POWER_INPUTS ?= $(FLOW_DIR)
POWER_DB ?= $(POWER_INPUTS)/$(POWER_STAGE).odb
POWER_NETLIST ?= $(POWER_INPUTS)/$(POWER_STAGE).v
POWER_SPEF ?= $(if $(filter final,$(POWER_STAGE)),$(POWER_INPUTS)/final.spef)
POWER_SCOPE ?= snowcap_ctr_tb.dut
POWER_OUTPUT = $(FLOW_DIR)/power_$(POWER_STAGE)
flow-power: bench-data
	@mkdir -p $(FLOW_DIR)
	$(call flow_step,python3 scripts/power_activity.py --netlist $(POWER_NETLIST) --saif $(POWER_OUTPUT).saif \
	  --scope $(POWER_SCOPE) --simulator $(SIM_NETLIST_RUN) --activity-simulator $(SIM_ACTIVITY_RUN),$(POWER_OUTPUT)_activity.log)
	$(call flow_step,POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_OUTPUT).saif \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_OUTPUT=$(POWER_OUTPUT) $(PNR_RUN) flow/power.tcl,$(POWER_OUTPUT).log)
	$(call flow_step,python3 scripts/power_table.py --cells $(POWER_OUTPUT).cells.tsv \
	  --power $(POWER_OUTPUT).instances.json --activity $(POWER_OUTPUT).saif --table $(POWER_OUTPUT).txt \
	  --csv $(POWER_OUTPUT).csv --title "$(POWER_STAGE) $(POWER_DB)",$(POWER_OUTPUT)_table.log)
	@grep -hE '^(pass|power annotated)' $(POWER_OUTPUT)_activity.log $(POWER_OUTPUT).log $(POWER_OUTPUT)_table.log

# constraints and taps of the placed design in every mode
flow-early: $(FLOW_DIR)/placed.odb bench-data
	signoff run signoff/snowcap_ctr.toml --early $(FLOW_DIR)/placed.def

# on every landing: the flow through detailed placement, since the keep-outs hold only on
# legal rows, then the floorplan check, equivalence of its netlist and the early sign-off
flow-ci: flow-check flow-equiv flow-early

# the whole sign-off on this run's layout, built first from the checkout; SIGNOFF_FLAGS=--release
# for a release
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
flow-signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def $(FLOW_DIR)/synth.v bench-data
	signoff run signoff/snowcap_ctr.toml -D run=$(FLOW_RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Pin places for the current outline from release 2.3's abstract. The die and band are those
# that the floorplan derives (floorplan.log); release 2.3's band ran from 150.12 to 753.30 um.
PINS_RELEASE := 3a3b31a
PINS_DIE := 3255.84 831.60
PINS_BAND := 150.12 681.48
PINS_OLD_BAND := 150.12 753.30
.PHONY: flow-pins
flow-pins:
	mkdir -p build
	git show $(PINS_RELEASE):views/$(FLOW_TOP).lef > build/$(FLOW_TOP)_2_3.lef
	python3 flow/pin_places.py --lef build/$(FLOW_TOP)_2_3.lef --die $(PINS_DIE) --band $(PINS_BAND) \
	  --old-band $(PINS_OLD_BAND) --output flow/pins.tcl --order flow/pin_order.txt

# sign-off's feed points, where the chip's TopMetal2 straps cross the block's TopMetal1 stripes
.PHONY: flow-power-sources
flow-power-sources: $(FLOW_DIR)/final.def
	python3 scripts/power_sources.py --def $(FLOW_DIR)/final.def --output signoff/snowcap_ctr.sources.toml
