# Release 2.3: the queue throttle status bit, made from spare cells in the metal and via layers
# of release 2.2's routed layout. The start is the main flow's routed layout, which must equal
# release 2.2's (runs/release_2_2.sha256 and .gds_digest).
THROTTLE_RUN ?= main
THROTTLE_DIR := build/throttle/$(THROTTLE_RUN)
THROTTLE_START := $(FLOW_DIR)
THROTTLE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(THROTTLE_SRC)/design.json'))['files']))" 2>/dev/null)
THROTTLE_SDC := $(THROTTLE_SRC)/constraints/$(FLOW_TOP).func.sdc
THROTTLE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
THROTTLE_SPARE_MASTERS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_4
# The changed decode is STATUS (0x002): half of the simulated patterns hold the access address
# there, so that the patch's select and clear are exercised. The access address bits, which
# start the block's worst setup path, get no new load, and the read-back is mended before the
# register file's and the memories' data merge into it.
THROTTLE_FOCUS := --focus u_reg_port.access_address=0x002 --no-load u_reg_port.access_address \
  --keep-out memory: --keep-out register:u_regfile.
THROTTLE_ENDPOINTS := u_reg_port.core_read_data[2]$$_DFF_P_/D

.PHONY: throttle-start throttle-synth throttle-map throttle-mapped-timing

throttle-start: $(THROTTLE_DIR)/start.ok
throttle-synth: $(THROTTLE_DIR)/synth.v
throttle-map: $(THROTTLE_DIR)/edits.tcl
throttle-mapped-timing: $(THROTTLE_DIR)/mapped_timing.txt

# the start layout, byte for byte release 2.2's DEF and the GDS by its digest
$(THROTTLE_DIR)/start.ok: $(THROTTLE_START)/final.def $(THROTTLE_START)/final.gds runs/release_2_2.sha256 \
  runs/release_2_2.gds_digest
	@mkdir -p $(@D)
	test "$$(sha256sum < $(THROTTLE_START)/final.def | cut -d' ' -f1)" = "$$(cut -d' ' -f1 runs/release_2_2.sha256)"
	test "$$($(PYTHON) scripts/gds_digest.py $(THROTTLE_START)/final.gds | cut -d' ' -f1)" \
	  = "$$(cut -d' ' -f1 runs/release_2_2.gds_digest)"
	echo "start $(THROTTLE_START) equals release 2.2" > $@

$(THROTTLE_DIR)/synth.inputs: flow-stamps $(THROTTLE_SRC)/patched
	$(call flow_stamp,$(THROTTLE_RTL) $(THROTTLE_SDC) tools/synth.tcl flow/settings.tcl flow/views.tcl,$(SYNTH_RUN))

$(THROTTLE_DIR)/map.inputs: flow-stamps
	$(call flow_stamp,flow/spare_patch.py flow/eco_patch.py tools/spare_synth.tcl views/$(FLOW_TOP)_spares.csv \
	  $(wildcard views/$(FLOW_TOP)_spares_used.csv) flow/settings.tcl,$(THROTTLE_FOCUS) $(THROTTLE_SPARE_MASTERS) $(SPARE_SYNTH_RUN))

$(THROTTLE_DIR)/timing.inputs: flow-stamps
	$(call flow_stamp,flow/spare_timing.tcl flow/spare_edits.tcl $(THROTTLE_SDC) $(FLOW_SETUP),$(PNR_RUN))

# the patched RTL, synthesized as the start was
$(THROTTLE_DIR)/synth.v: $(THROTTLE_DIR)/synth.inputs
	$(call flow_step,$(SYNTH_RUN) $(THROTTLE_DIR) $(FLOW_TOP) $(THROTTLE_SDC) $(THREADS) $(THROTTLE_RTL),$(THROTTLE_DIR)/synth.log)

# the logic that differs, mapped onto the spare kinds and given the nearest free spares
$(THROTTLE_DIR)/edits.tcl: $(THROTTLE_DIR)/map.inputs $(THROTTLE_DIR)/synth.v $(THROTTLE_DIR)/start.ok
	$(call flow_step,python3 flow/spare_patch.py diff --routed $(THROTTLE_START)/final.v \
	  --synthesized $(THROTTLE_DIR)/synth.v --liberty $(THROTTLE_LIBERTY) --def $(THROTTLE_START)/final.def \
	  $(THROTTLE_FOCUS) --module-file $(THROTTLE_DIR)/patch.sv --state $(THROTTLE_DIR)/patch.json,$(THROTTLE_DIR)/diff.log)
	$(call flow_step,$(SPARE_SYNTH_RUN) $(THROTTLE_DIR)/patch_mapped.v spare_patch $(THROTTLE_DIR)/patch.sv \
	  $(THROTTLE_LIBERTY) $(THROTTLE_SPARE_MASTERS),$(THROTTLE_DIR)/patch_synth.log)
	$(call flow_step,python3 flow/spare_patch.py place --state $(THROTTLE_DIR)/patch.json \
	  --mapped $(THROTTLE_DIR)/patch_mapped.v --routed $(THROTTLE_START)/final.v --liberty $(THROTTLE_LIBERTY) \
	  --def $(THROTTLE_START)/final.def --spares views/$(FLOW_TOP)_spares.csv --settings flow/settings.tcl \
	  --prefix throttle --run $(THROTTLE_RUN) --edits $(THROTTLE_DIR)/edits.json \
	  --used $(THROTTLE_DIR)/spares_used.csv --own views/$(FLOW_TOP)_spares_used.csv,$(THROTTLE_DIR)/place.log)
	@grep -hE '^(registers added|changed endpoint|mend|gate|nets:)' $(THROTTLE_DIR)/diff.log $(THROTTLE_DIR)/place.log
$(THROTTLE_DIR)/edits.json $(THROTTLE_DIR)/spares_used.csv: $(THROTTLE_DIR)/edits.tcl

# the mapped patch timed on the start's database before any wiring
$(THROTTLE_DIR)/mapped_timing.txt: $(THROTTLE_DIR)/timing.inputs $(THROTTLE_DIR)/edits.tcl
	$(call flow_step,FLOW_RUN_DIR=$(THROTTLE_DIR) SPARE_SDC=$(THROTTLE_SDC) SPARE_START_DB=$(THROTTLE_START)/final.odb \
	  SPARE_EDITS=$(THROTTLE_DIR)/edits.tcl SPARE_ENDPOINTS='$(THROTTLE_ENDPOINTS)' $(PNR_RUN) flow/spare_timing.tcl,$(THROTTLE_DIR)/mapped_timing.log)
	@grep -E '^(==|worst)|slack \(' $@
