# The block's ECO flow on a routed database: the changed RTL is synthesized, a patch is worked
# out against the routed netlist, and the patch is placed among locked cells and routed
# incrementally. ECO_START is the routed run to patch, and ECO_DESIGN the design file of the
# changed RTL (its "files" list).
ECO_START ?= $(FLOW_RUN)
ECO_START_DIR := build/flow/$(ECO_START)
ECO_DESIGN ?=
ECO_RUN ?= eco
ECO_DIR := build/eco/$(ECO_RUN)
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RTL_LIST = python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))"
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEWS_RUN = FLOW_RUN_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) $(PNR_RUN)

.PHONY: eco eco-design eco-picture eco-synth eco-patch eco-layout eco-views

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/except.toml

eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/edits.tcl
eco-layout: $(ECO_DIR)/final.odb

eco-design:
	@test -n "$(ECO_DESIGN)" || { echo "ECO_DESIGN must name the changed RTL's design file"; false; }

$(ECO_DIR)/synth.inputs: flow-stamps
	$(call flow_stamp,$(FLOW_CONSTRAINTS) tools/synth.tcl flow/settings.tcl flow/views.tcl,$(SYNTH_RUN) $(FLOW_TOP) $(FLOW_SDC))

$(ECO_DIR)/patch.inputs: flow-stamps
	$(call flow_stamp,flow/eco_patch.py,$(ECO_LIBERTY))

$(ECO_DIR)/layout.inputs: flow-stamps
	$(call flow_stamp,flow/eco_layout.tcl flow/def_paths.py $(FLOW_SETUP),$(PNR_RUN))

$(ECO_DIR)/gds.inputs: flow-stamps
	$(call flow_stamp,flow/gds_merge.py flow/views.tcl,$(LAYOUT_PYTHON))

# the content of the changed RTL, so that a change to its bench or model alone redoes nothing
$(ECO_DIR)/rtl.inputs: eco-design
	@mkdir -p $(@D)
	@sha256sum $$($(ECO_RTL_LIST)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the changed RTL, synthesized as the start run was
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs $(ECO_DIR)/rtl.inputs
	$(call flow_step,$(SYNTH_RUN) $(ECO_DIR) $(FLOW_TOP) $(FLOW_SDC) $(THREADS) $$($(ECO_RTL_LIST)),$(ECO_DIR)/synth.log)

# the patch: cells to add and remove, and pins to move, on the start run's routed netlist
$(ECO_DIR)/edits.tcl: $(ECO_DIR)/patch.inputs $(ECO_DIR)/synth.v $(ECO_START_DIR)/final.odb
	$(call flow_step,python3 flow/eco_patch.py --routed $(ECO_START_DIR)/final.v --synthesized $(ECO_DIR)/synth.v \
	  --liberty $(ECO_LIBERTY) --edits $@ --summary $(ECO_DIR)/patch.json,$(ECO_DIR)/patch.log)

# patch, placement, fill and routing in one session, a database after each step
$(ECO_DIR)/final.odb: $(ECO_DIR)/layout.inputs $(ECO_DIR)/edits.tcl
	$(call flow_step,FLOW_RUN_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START_DIR)/final.odb ECO_EDITS=$(ECO_DIR)/edits.tcl \
	  ECO_SUMMARY=$(ECO_DIR)/eco_summary.txt $(PNR_RUN) flow/eco_layout.tcl,$(ECO_DIR)/layout.log)
	$(call flow_step,python3 flow/def_paths.py --def $(ECO_DIR)/final.def,$(ECO_DIR)/def_paths.log)
$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

# the removed cells as the except list of the ECO configuration's frozen check
$(ECO_DIR)/except.toml: $(ECO_DIR)/edits.tcl flow/eco_except.py
	python3 flow/eco_except.py --summary $(ECO_DIR)/patch.json --output $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.inputs $(ECO_DIR)/final.odb
	$(call flow_step,$(LAYOUT_PYTHON) flow/gds_merge.py --def $(ECO_DIR)/final.def --top $(FLOW_TOP) \
	  --output $@,$(ECO_DIR)/gds.log)

# the cells that the ECO added and their nets, over the area that holds them
$(ECO_DIR)/eco.png: $(ECO_DIR)/final.def flow/eco_picture.tcl flow/views.tcl
	$(call flow_step,PICTURE_DEF=$< PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/eco_picture.tcl,$(ECO_DIR)/eco_picture.log)

eco-picture: $(ECO_DIR)/eco.png

# views of the ECO layout, by the same scripts
eco-views: $(addprefix $(ECO_VIEWS_DIR)/,$(VIEWS))

$(ECO_VIEWS_DIR)/views.inputs: flow-stamps
	$(call flow_stamp,flow/views_layout.tcl flow/views_timing.tcl flow/views_constraints.tcl $(FLOW_SETUP),$(PNR_RUN))

$(ECO_VIEWS_DIR)/$(FLOW_TOP).gds: $(ECO_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(ECO_VIEWS_DIR)/,$(FLOW_TOP).lef $(FLOW_TOP).v $(FLOW_TOP)_pg.v $(VIEWS_SPEF)) &: \
  $(ECO_VIEWS_DIR)/views.inputs $(ECO_DIR)/final.odb
	$(call flow_step,$(ECO_VIEWS_RUN) flow/views_layout.tcl,$(ECO_VIEWS_DIR)/layout.log)

$(ECO_VIEWS_DIR)/$(FLOW_TOP)_slow_%.lib: $(ECO_VIEWS_DIR)/$(FLOW_TOP)_slow_%.spef $(ECO_VIEWS_DIR)/views.inputs
	$(call flow_step,VIEWS_CORNER=slow $(ECO_VIEWS_RUN) flow/views_timing.tcl,$(ECO_VIEWS_DIR)/timing_slow.log)
$(ECO_VIEWS_DIR)/$(FLOW_TOP)_fast_%.lib: $(ECO_VIEWS_DIR)/$(FLOW_TOP)_fast_%.spef $(ECO_VIEWS_DIR)/views.inputs
	$(call flow_step,VIEWS_CORNER=fast $(ECO_VIEWS_RUN) flow/views_timing.tcl,$(ECO_VIEWS_DIR)/timing_fast.log)

$(ECO_VIEWS_DIR)/$(FLOW_TOP).%.sdc: $(ECO_VIEWS_DIR)/views.inputs $(ECO_DIR)/final.odb
	$(call flow_step,VIEWS_MODE=$* $(ECO_VIEWS_RUN) flow/views_constraints.tcl,$(ECO_VIEWS_DIR)/constraints_$*.log)
