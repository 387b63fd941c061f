VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_COMMITTED := $(FLOW_TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(FLOW_TOP)_$(corner).lib)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(FLOW_TOP)_$(corner).spef)
VIEWS := $(FLOW_TOP).gds $(FLOW_TOP).v $(FLOW_TOP)_pg.v $(VIEWS_SPEF) $(VIEWS_COMMITTED) \
  $(foreach mode,$(VIEWS_MODES),$(FLOW_TOP).$(mode).sdc)
VIEWS_RUN = FLOW_RUN_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN)

.PHONY: views views-commit

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS))

# the committed views, the pin table and the spare map of the integration notes, after a layout
# change
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/
	$(PYTHON) flow/views_pins.py --lef views/$(FLOW_TOP).lef --output doc/integration_pins.rst
	$(MAKE) spares-map

$(VIEWS_DIR)/views.inputs: flow-stamps
	$(call flow_stamp,flow/views_layout.tcl flow/views_timing.tcl flow/views_constraints.tcl $(FLOW_SETUP),$(PNR_RUN))

$(VIEWS_DIR)/$(FLOW_TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlists and parasitics
$(addprefix $(VIEWS_DIR)/,$(FLOW_TOP).lef $(FLOW_TOP).v $(FLOW_TOP)_pg.v $(VIEWS_SPEF)) &: \
  $(VIEWS_DIR)/views.inputs $(FLOW_DIR)/final.odb
	$(call flow_step,$(VIEWS_RUN) flow/views_layout.tcl,$(VIEWS_DIR)/layout.log)

# timing models, one corner a session
$(VIEWS_DIR)/$(FLOW_TOP)_slow_%.lib: $(VIEWS_DIR)/$(FLOW_TOP)_slow_%.spef $(VIEWS_DIR)/views.inputs
	$(call flow_step,VIEWS_CORNER=slow $(VIEWS_RUN) flow/views_timing.tcl,$(VIEWS_DIR)/timing_slow.log)
$(VIEWS_DIR)/$(FLOW_TOP)_fast_%.lib: $(VIEWS_DIR)/$(FLOW_TOP)_fast_%.spef $(VIEWS_DIR)/views.inputs
	$(call flow_step,VIEWS_CORNER=fast $(VIEWS_RUN) flow/views_timing.tcl,$(VIEWS_DIR)/timing_fast.log)

# constraints as written back by the layout tool
$(VIEWS_DIR)/$(FLOW_TOP).%.sdc: $(VIEWS_DIR)/views.inputs $(FLOW_DIR)/final.odb
	$(call flow_step,VIEWS_MODE=$* $(VIEWS_RUN) flow/views_constraints.tcl,$(VIEWS_DIR)/constraints_$*.log)
