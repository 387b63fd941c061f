# A metal-only change from spare cells on the main line's routed layout, which must equal the
# release that the change is made on by the digests committed in runs/. Release 2.3's status
# bit was made so on release 2.2, and its mapping settings below are still that change's.
THROTTLE_RUN ?= main
THROTTLE_DIR := build/throttle/$(THROTTLE_RUN)
THROTTLE_START := $(FLOW_DIR)
THROTTLE_BASE ?= release_3_1
THROTTLE_BASE_DIGESTS := runs/$(THROTTLE_BASE).sha256 runs/$(THROTTLE_BASE).gds_digest

# build/throttle/src holds the held bench's cases (make bench-data), so no run may take its name.
ifeq ($(THROTTLE_RUN),src)
$(error THROTTLE_RUN=src would write into the bench-data folder build/throttle/src)
endif

# the change's sources: a copy of the main line's with the patches in eco/, if any
THROTTLE_SRC := build/change/src
THROTTLE_PATCHES := $(sort $(wildcard eco/*.patch))
THROTTLE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/ctr_model/*.py constraints/*.sdc)) \
  design.json $(shell find tests/cases -type f | sort)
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

# the routing stage of flow/metal.mk, run on the mapping's edits
METAL_BASE_DEF := $(THROTTLE_START)/final.def
METAL_EDITS := $(THROTTLE_DIR)/edits.json
METAL_DIR := $(THROTTLE_DIR)/route

.PHONY: throttle-start throttle-synth throttle-map throttle-mapped-timing throttle-route throttle-finish \
  throttle-gds throttle throttle-picture throttle-path-report

throttle-start: $(THROTTLE_DIR)/start.ok
throttle-synth: $(THROTTLE_DIR)/synth.v
throttle-map: $(THROTTLE_DIR)/edits.tcl
throttle-mapped-timing: $(THROTTLE_DIR)/mapped_timing.txt
throttle-route: $(METAL_DIR)/check.txt
throttle-finish: $(THROTTLE_DIR)/final.odb
throttle-gds: $(THROTTLE_DIR)/final.gds
throttle: throttle-start throttle-mapped-timing throttle-gds $(THROTTLE_DIR)/synth_patched.v

# The copy's cases come from the patched model, run inside the copy. The stamp 'patched' is
# written last, so that a failed patch leaves no copy that make takes as current.
.PHONY: change-src
change-src: $(THROTTLE_SRC)/patched

$(THROTTLE_SRC)/copy.inputs: flow-stamps
	$(call flow_stamp,$(THROTTLE_PATCHES) $(THROTTLE_SOURCES) flow/change_copy.py flow/throttle.mk,)

$(THROTTLE_SRC)/patched: $(THROTTLE_SRC)/copy.inputs
	rm -rf $(THROTTLE_SRC)/rtl $(THROTTLE_SRC)/tb $(THROTTLE_SRC)/model $(THROTTLE_SRC)/tests \
	  $(THROTTLE_SRC)/constraints $(THROTTLE_SRC)/*.json $@
	mkdir -p $(THROTTLE_SRC)/tests
	cp -r rtl tb model constraints design.json $(THROTTLE_SRC)/
	cp -r tests/cases $(THROTTLE_SRC)/tests/
	set -e; for patch in $(THROTTLE_PATCHES); do \
	  patch -d $(THROTTLE_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	cd $(THROTTLE_SRC) && $(PYTHON) model/gen_cases.py
	$(PYTHON) flow/change_copy.py --copy $(THROTTLE_SRC)
	touch $@

# The start layout must be the base release's, its DEF byte for byte and its GDS by the digest
# with the writer's dates set to zero. The digests are listed first, so that a missing one
# stops make before any layout is built.
$(THROTTLE_BASE_DIGESTS):
	@echo "start check: $@ is not committed; commit $(THROTTLE_BASE)'s routed DEF sha256 and GDS digest" \
	  "before a metal-only change is made on it"
	@false

$(THROTTLE_DIR)/start.ok: $(THROTTLE_BASE_DIGESTS) $(THROTTLE_START)/final.def $(THROTTLE_START)/final.gds
	@mkdir -p $(@D)
	test "$$(sha256sum < $(THROTTLE_START)/final.def | cut -d' ' -f1)" = "$$(cut -d' ' -f1 runs/$(THROTTLE_BASE).sha256)"
	test "$$($(PYTHON) scripts/gds_digest.py $(THROTTLE_START)/final.gds | cut -d' ' -f1)" \
	  = "$$(cut -d' ' -f1 runs/$(THROTTLE_BASE).gds_digest)"
	echo "start $(THROTTLE_START) equals $(THROTTLE_BASE)" > $@

$(THROTTLE_DIR)/synth.inputs: flow-stamps $(THROTTLE_SRC)/patched
	$(call flow_stamp,$(THROTTLE_RTL) $(THROTTLE_SDC) tools/synth.tcl flow/settings.tcl flow/views.tcl,$(SYNTH_RUN))

$(THROTTLE_DIR)/map.inputs: flow-stamps
	$(call flow_stamp,flow/spare_patch.py flow/eco_patch.py tools/spare_synth.tcl views/$(FLOW_TOP)_spares.csv \
	  $(wildcard views/$(FLOW_TOP)_spares_used.csv) flow/settings.tcl,$(THROTTLE_FOCUS) $(THROTTLE_SPARE_MASTERS) $(SPARE_SYNTH_RUN))

$(THROTTLE_DIR)/timing.inputs: flow-stamps $(THROTTLE_SRC)/patched
	$(call flow_stamp,flow/spare_timing.tcl flow/spare_edits.tcl $(THROTTLE_SDC) $(FLOW_SETUP),$(PNR_RUN))

# the patched RTL, synthesized as the start was
$(THROTTLE_DIR)/synth.v: $(THROTTLE_DIR)/synth.inputs
	$(call flow_step,$(SYNTH_RUN) $(THROTTLE_DIR) $(FLOW_TOP) $(THROTTLE_SDC) $(THREADS) $(THROTTLE_RTL),$(THROTTLE_DIR)/synth.log)

# the logic that differs, mapped onto the spare kinds and given the nearest free spares
$(THROTTLE_DIR)/edits.tcl: $(THROTTLE_DIR)/start.ok $(THROTTLE_DIR)/map.inputs $(THROTTLE_DIR)/synth.v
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
$(THROTTLE_DIR)/edits.json $(THROTTLE_DIR)/spares_used.csv $(THROTTLE_DIR)/netlist_patch.json: $(THROTTLE_DIR)/edits.tcl

# The patched RTL synthesized as an ECO: the start's synthesized netlist with the same patch.
# A whole synthesis of the patched RTL (synth.v) builds the timing loop's multiplier anew, and
# the equivalence checker can't decide its products against the layout's (run t1), so the
# layout is proved against this netlist and against the patched RTL itself.
$(THROTTLE_DIR)/synth_patched.v: $(THROTTLE_DIR)/netlist_patch.json $(THROTTLE_START)/synth.v
	$(call flow_step,python3 flow/spare_patch.py apply --netlist $(THROTTLE_START)/synth.v \
	  --patch $(THROTTLE_DIR)/netlist_patch.json --output $@,$(THROTTLE_DIR)/apply.log)
	@cat $(THROTTLE_DIR)/apply.log

# the mapped patch timed on the start's database before any wiring
$(THROTTLE_DIR)/mapped_timing.txt: $(THROTTLE_DIR)/timing.inputs $(THROTTLE_DIR)/edits.tcl
	$(call flow_step,FLOW_RUN_DIR=$(THROTTLE_DIR) SPARE_SDC=$(THROTTLE_SDC) SPARE_START_DB=$(THROTTLE_START)/final.odb \
	  SPARE_EDITS=$(THROTTLE_DIR)/edits.tcl SPARE_ENDPOINTS='$(THROTTLE_ENDPOINTS)' $(PNR_RUN) flow/spare_timing.tcl,$(THROTTLE_DIR)/mapped_timing.log)
	@grep -E '^(==|worst)|slack \(' $@

# only the changed nets wired, every other wire held
$(METAL_DIR)/edits.json: $(THROTTLE_DIR)/edits.json

$(THROTTLE_DIR)/finish.inputs: flow-stamps $(THROTTLE_SRC)/patched
	$(call flow_stamp,flow/spare_finish.tcl flow/def_supply_pins_last.py $(THROTTLE_SDC) $(FLOW_SETUP),$(PNR_RUN))

# the changed layout as a database, a netlist and extracted parasitics, timed
$(THROTTLE_DIR)/final.def: $(METAL_DIR)/check.txt
	cp $(METAL_DIR)/final.def $@
$(THROTTLE_DIR)/final.odb: $(THROTTLE_DIR)/finish.inputs $(THROTTLE_DIR)/final.def $(THROTTLE_DIR)/edits.tcl
	$(call flow_step,python3 flow/def_supply_pins_last.py --def $(THROTTLE_DIR)/final.def \
	  --output $(THROTTLE_DIR)/final_pins.def,$(THROTTLE_DIR)/final_pins.log)
	$(call flow_step,FLOW_RUN_DIR=$(THROTTLE_DIR) SPARE_SDC=$(THROTTLE_SDC) SPARE_EDITS=$(THROTTLE_DIR)/edits.tcl \
	  SPARE_ENDPOINTS='$(THROTTLE_ENDPOINTS)' $(PNR_RUN) flow/spare_finish.tcl,$(THROTTLE_DIR)/finish.log)
	@grep -E 'slack \(' $(THROTTLE_DIR)/final_patch_timing.txt
	@cat $(THROTTLE_DIR)/final_timing.txt
$(THROTTLE_DIR)/final.v $(THROTTLE_DIR)/final.spef: $(THROTTLE_DIR)/final.odb

$(THROTTLE_DIR)/final.gds: $(FLOW_DIR)/gds.inputs $(THROTTLE_DIR)/final.def
	$(call flow_step,$(LAYOUT_PYTHON) flow/gds_merge.py --def $(THROTTLE_DIR)/final.def --top $(FLOW_TOP) \
	  --output $@,$(THROTTLE_DIR)/gds.log)

# views of the changed layout, by the main flow's scripts with the change's constraints
THROTTLE_VIEWS_DIR := $(THROTTLE_DIR)/views
THROTTLE_VIEWS_RUN = FLOW_RUN_DIR=$(THROTTLE_DIR) VIEWS_DIR=$(THROTTLE_VIEWS_DIR) \
  VIEWS_CONSTRAINTS=$(THROTTLE_SRC)/constraints $(PNR_RUN)
THROTTLE_LIBERTY_VIEWS := $(foreach corner,$(VIEWS_CORNERS),$(FLOW_TOP)_$(corner).lib)

.PHONY: throttle-views throttle-views-commit throttle-checks

throttle-views: $(addprefix $(THROTTLE_VIEWS_DIR)/,$(VIEWS))

$(THROTTLE_VIEWS_DIR)/views.inputs: flow-stamps $(THROTTLE_SRC)/patched
	$(call flow_stamp,flow/views_layout.tcl flow/views_timing.tcl flow/views_constraints.tcl $(FLOW_SETUP) \
	  $(THROTTLE_SRC)/constraints/*.sdc,$(PNR_RUN))

$(THROTTLE_VIEWS_DIR)/$(FLOW_TOP).gds: $(THROTTLE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(THROTTLE_VIEWS_DIR)/,$(FLOW_TOP).lef $(FLOW_TOP).v $(FLOW_TOP)_pg.v $(VIEWS_SPEF)) &: \
  $(THROTTLE_VIEWS_DIR)/views.inputs $(THROTTLE_DIR)/final.odb
	$(call flow_step,$(THROTTLE_VIEWS_RUN) flow/views_layout.tcl,$(THROTTLE_VIEWS_DIR)/layout.log)

$(THROTTLE_VIEWS_DIR)/$(FLOW_TOP)_slow_%.lib: $(THROTTLE_VIEWS_DIR)/$(FLOW_TOP)_slow_%.spef $(THROTTLE_VIEWS_DIR)/views.inputs
	$(call flow_step,VIEWS_CORNER=slow $(THROTTLE_VIEWS_RUN) flow/views_timing.tcl,$(THROTTLE_VIEWS_DIR)/timing_slow.log)
$(THROTTLE_VIEWS_DIR)/$(FLOW_TOP)_fast_%.lib: $(THROTTLE_VIEWS_DIR)/$(FLOW_TOP)_fast_%.spef $(THROTTLE_VIEWS_DIR)/views.inputs
	$(call flow_step,VIEWS_CORNER=fast $(THROTTLE_VIEWS_RUN) flow/views_timing.tcl,$(THROTTLE_VIEWS_DIR)/timing_fast.log)

$(THROTTLE_VIEWS_DIR)/$(FLOW_TOP).%.sdc: $(THROTTLE_VIEWS_DIR)/views.inputs $(THROTTLE_DIR)/final.odb
	$(call flow_step,VIEWS_MODE=$* $(THROTTLE_VIEWS_RUN) flow/views_constraints.tcl,$(THROTTLE_VIEWS_DIR)/constraints_$*.log)

# The change's Liberty models, committed under release 2.3's names until a further change
# names its own, and the list of used spares. The abstract must stay the base release's, and
# the spare map marks the used spares.
throttle-views-commit: throttle-views $(THROTTLE_DIR)/spares_used.csv
	cmp $(THROTTLE_VIEWS_DIR)/$(FLOW_TOP).lef views/$(FLOW_TOP).lef
	for corner in $(VIEWS_CORNERS); do \
	  cp $(THROTTLE_VIEWS_DIR)/$(FLOW_TOP)_$$corner.lib views/$(FLOW_TOP)_2_3_$$corner.lib; done
	cp $(THROTTLE_DIR)/spares_used.csv views/$(FLOW_TOP)_spares_used.csv
	$(MAKE) spares-map

# The project's own checks on the changed layout. The chains, clusters and floorplan are the
# start's, which a metal-only change keeps. The used spares are those of the committed list,
# which must be the one that the mapping wrote, and the abstract must be the base release's.
THROTTLE_CHECKS_DIR := build/checks_throttle
throttle-checks: $(THROTTLE_DIR)/final.odb $(THROTTLE_DIR)/spares_used.csv
	@status=0; \
	if cmp -s $(THROTTLE_DIR)/spares_used.csv views/$(FLOW_TOP)_spares_used.csv; then \
	  echo "pass spares_used_list the committed list of used spares is this mapping's"; \
	else echo "FAIL spares_used_list views/$(FLOW_TOP)_spares_used.csv is not this mapping's"; status=1; fi; \
	$(MAKE) -k checks CHECKS_DIR=$(THROTTLE_CHECKS_DIR) CHECKS_NETLIST=$(THROTTLE_DIR)/final.v \
	  CHECKS_DB=$(THROTTLE_DIR)/final.odb CHECKS_SPEF=$(THROTTLE_DIR)/final.spef \
	  CHECKS_SPARES_USED=views/$(FLOW_TOP)_spares_used.csv CHECKS_RTL=$(THROTTLE_SRC)/rtl \
	  CHECKS_DESIGN=$(THROTTLE_SRC)/design.json || status=1; \
	$(MAKE) checks-spares-used-fault CHECKS_DIR=$(THROTTLE_CHECKS_DIR) CHECKS_DB=$(THROTTLE_DIR)/final.odb \
	  CHECKS_SPARES_USED=views/$(FLOW_TOP)_spares_used.csv || status=1; \
	CHECK_DEF=$(THROTTLE_DIR)/final.def $(PNR_RUN) flow/check_floorplan.tcl > $(THROTTLE_DIR)/check.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL|floorplan check)' $(THROTTLE_DIR)/check.log; \
	exit $$status

# the used spares, marked, and the changed nets' wiring
$(THROTTLE_DIR)/changed.png: $(THROTTLE_DIR)/final.def $(THROTTLE_DIR)/edits.tcl flow/spare_picture.tcl flow/views.tcl
	$(call flow_step,PICTURE_DEF=$< PICTURE_EDITS=$(THROTTLE_DIR)/edits.tcl PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/spare_picture.tcl,$(THROTTLE_DIR)/picture.log)

throttle-picture: $(THROTTLE_DIR)/changed.png
	convert $< -resize 1600x doc/images/snowcap_ctr_throttle.png

# The path into core_read_data[2], and the one through the read-back multiplexer, on the
# parasitics of the change's last sign-off run (THROTTLE_SIGNOFF_DIR), which sign-off's own
# reports list only when they are the worst.
THROTTLE_SIGNOFF_DIR ?= build/signoff/$(FLOW_TOP)_throttle
throttle-path-report:
	FLOW_RUN_DIR=$(THROTTLE_DIR) PATH_DB=$(THROTTLE_DIR)/final.odb PATH_SDC=$(THROTTLE_SDC) \
	  PATH_SPEF=$(THROTTLE_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef PATH_ENDPOINTS='$(THROTTLE_ENDPOINTS)' \
	  PATH_THROUGH=$$(awk -F, '$$3 == "mux2" { print $$1 "/X"; exit }' views/$(FLOW_TOP)_spares_used.csv) \
	  $(PNR_RUN) scripts/path_report.tcl > $(THROTTLE_DIR)/signoff_paths.txt 2>&1
	grep -E 'Startpoint|Endpoint|slack \(' $(THROTTLE_DIR)/signoff_paths.txt
