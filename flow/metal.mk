# The routing stage of a metal-only change, from the edit file METAL_EDITS on the routed layout
# METAL_BASE_DEF.
METAL_BASE_DEF ?= $(FLOW_DIR)/final.def
METAL_EDITS ?=
METAL_RUN ?= metal
METAL_DIR ?= build/metal/$(METAL_RUN)
METAL_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
METAL_SCRIPTS := flow/metal_def.py flow/metal_edits.py flow/metal_splice.py flow/metal_compare.py flow/def_paths.py

# The sessions' hooks lie in a folder of their own: a new file in the main hook folder would
# change the stamp of every stage of the main flow and build it again.
METAL_HOOKS := $(FLOW_HOOKS)/metal
METAL_SETUP := flow/settings.tcl flow/views.tcl flow/hook.tcl $(wildcard $(METAL_HOOKS)/*.tcl)
METAL_PNR_RUN = FLOW_HOOKS=$(METAL_HOOKS) FLOW_RUN_DIR=$(METAL_DIR) $(PNR_RUN)

.PHONY: metal metal-edits metal-route metal-check

metal: metal-check
metal-route: $(METAL_DIR)/final.def
metal-check: $(METAL_DIR)/check.txt

metal-edits:
	@test -n "$(METAL_EDITS)" || { echo "METAL_EDITS must name the edit file"; false; }

$(METAL_DIR)/metal.inputs: flow-stamps
	$(call flow_stamp,flow/metal_route.tcl flow/metal_check.tcl $(METAL_SCRIPTS) $(METAL_SETUP),$(PNR_RUN) $(METAL_BASE_DEF))

$(METAL_DIR)/edits.json: metal-edits
	@mkdir -p $(@D)
	@cmp -s $(METAL_EDITS) $@ || cp $(METAL_EDITS) $@

$(METAL_DIR)/edits.tcl: $(METAL_DIR)/metal.inputs $(METAL_DIR)/edits.json $(METAL_BASE_DEF)
	$(call flow_step,python3 flow/metal_edits.py --edits $(METAL_DIR)/edits.json --def $(METAL_BASE_DEF) --tcl $@ \
	  --start $(METAL_DIR)/start.def,$(METAL_DIR)/edits.log)

$(METAL_DIR)/scratch.def: $(METAL_DIR)/edits.tcl
	$(call flow_step,METAL_BASE_DEF=$(METAL_DIR)/start.def METAL_EDITS_TCL=$< METAL_SCRATCH_DEF=$@ \
	  METAL_NET_LIST=$(METAL_DIR)/changed_nets.txt $(METAL_PNR_RUN) flow/metal_route.tcl,$(METAL_DIR)/route.log)
	@grep -E '^(edits|held|antenna rounds|metal route):' $(METAL_DIR)/route.log

# The spliced DEF's paths are turned to start on their net's wire, as the main flow's final DEF
# is; the held nets' paths already do, and stay as they are.
$(METAL_DIR)/final.def: $(METAL_DIR)/scratch.def
	$(call flow_step,python3 flow/metal_splice.py --base $(METAL_BASE_DEF) --scratch $< --edits $(METAL_DIR)/edits.json \
	  --output $@,$(METAL_DIR)/splice.log)
	$(call flow_step,python3 flow/def_paths.py --def $@,$(METAL_DIR)/def_paths.log)

$(METAL_DIR)/check.txt: $(METAL_DIR)/final.def
	$(call flow_step,METAL_CHANGED_DEF=$< $(METAL_PNR_RUN) flow/metal_check.tcl,$(METAL_DIR)/check.log)
	$(call flow_step,python3 flow/metal_compare.py --base $(METAL_BASE_DEF) --changed $< --edits $(METAL_DIR)/edits.json \
	  --tech-lef $(METAL_TECH_LEF),$(METAL_DIR)/compare.log)
	{ grep -h '^metal check' $(METAL_DIR)/check.log; cat $(METAL_DIR)/compare.log; } > $@
	@cat $@
