# Release 2.2 sources and bench

TRACK_HOLD_DIR = build/track_hold
TRACK_HOLD_SOURCE = $(TRACK_HOLD_DIR)/source
TRACK_HOLD_PATCHES = $(sort $(wildcard eco/track_hold/*.patch))
TRACK_HOLD_INPUTS = $(wildcard rtl/* tb/*.sv tb/models/* model/*.py tests/cases/*) design.json $(TRACK_HOLD_PATCHES) \
	scripts/track_hold_design.py eco/track_hold/source.mk
TRACK_HOLD_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(TRACK_HOLD_DIR)/design.json'))['files']))")

.PHONY: track-hold-source
track-hold-source: $(TRACK_HOLD_DIR)/design.json

# Copy, patch in name order, then describe the design
# The patches carry the RTL, the model option and the new cases. The
# description is written last, so a step that fails leaves no target.
$(TRACK_HOLD_DIR)/design.json: $(TRACK_HOLD_INPUTS)
	rm -rf $(TRACK_HOLD_SOURCE) $@
	mkdir -p $(TRACK_HOLD_SOURCE)
	cp -r rtl tb model tests design.json $(TRACK_HOLD_SOURCE)/
	for patch in $(TRACK_HOLD_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(TRACK_HOLD_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 scripts/track_hold_design.py --source $(TRACK_HOLD_SOURCE) --output $@

# The plan and the ECO on release 2.1's routed ECO database
# The plan's tables of used spares and changed pins are committed with it.
TRACK_HOLD_START = $(RESULTS_DIR)/eco
TRACK_HOLD_SPARES = eco/track_hold/spares.tsv
TRACK_HOLD_PINS = eco/track_hold/pins.tsv
TRACK_HOLD_REGISTERS = eco/track_hold/registers.tsv
.PHONY: track-hold track-hold-plan
track-hold: $(TRACK_HOLD_DIR)/track_hold.gds
track-hold-plan: $(TRACK_HOLD_DIR)/edits.tcl
$(TRACK_HOLD_DIR)/edits.tcl: $(TRACK_HOLD_START).def $(TRACK_HOLD_START).v $(RESULTS_DIR)/eco_clocks_slow.tsv scripts/track_hold_plan.py
	@mkdir -p $(TRACK_HOLD_DIR)
	python3 scripts/track_hold_plan.py --netlist $(TRACK_HOLD_START).v --def $(TRACK_HOLD_START).def \
		--lef $(SC_LEF) --liberty $(SLOW_LIB_FILES) --clocks $(RESULTS_DIR)/eco_clocks_slow.tsv \
		--edits $@.partial --spares $(TRACK_HOLD_DIR)/spares.tsv --pins $(TRACK_HOLD_DIR)/pins.tsv --registers $(TRACK_HOLD_DIR)/registers.tsv
	cmp $(TRACK_HOLD_DIR)/spares.tsv $(TRACK_HOLD_SPARES) && cmp $(TRACK_HOLD_DIR)/pins.tsv $(TRACK_HOLD_PINS) \
		&& cmp $(TRACK_HOLD_DIR)/registers.tsv $(TRACK_HOLD_REGISTERS) \
		|| { echo "track-hold-plan: the plan differs from the committed tables; run make track-hold-tables"; exit 1; }
	mv $@.partial $@
.PHONY: track-hold-tables
track-hold-tables:
	python3 scripts/track_hold_plan.py --netlist $(TRACK_HOLD_START).v --def $(TRACK_HOLD_START).def \
		--lef $(SC_LEF) --liberty $(SLOW_LIB_FILES) --clocks $(RESULTS_DIR)/eco_clocks_slow.tsv \
		--edits $(TRACK_HOLD_DIR)/edits.tcl --spares $(TRACK_HOLD_SPARES) --pins $(TRACK_HOLD_PINS) --registers $(TRACK_HOLD_REGISTERS)

# The macro's LEF goes along, so that checks may take this folder as their results.
$(TRACK_HOLD_DIR)/track_hold.odb: $(TRACK_HOLD_DIR)/edits.tcl $(TRACK_HOLD_START).odb flow/bmrx/track_hold.tcl flow/lib/stage.tcl
	cp $(MACRO_LEF) $(TRACK_HOLD_DIR)/
	RESULTS_DIR=$(TRACK_HOLD_DIR) TRACK_HOLD_START=$(TRACK_HOLD_START).odb TRACK_HOLD_EDITS=$< TRACK_HOLD_PINS=$(TRACK_HOLD_PINS) \
		$(call run_router,flow/bmrx/track_hold.tcl,$(TRACK_HOLD_DIR)/track_hold.log)
$(TRACK_HOLD_DIR)/track_hold.gds: $(TRACK_HOLD_DIR)/track_hold.odb flow/bmrx/gds.py
	RESULTS_DIR=$(TRACK_HOLD_DIR) GDS_STEM=track_hold klayout -zz -r flow/bmrx/gds.py 2>&1 | tee $(TRACK_HOLD_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0

# Synthesis of the patched RTL, for the sign-off's equivalence with the layout
# It has a folder of its own, apart from the layout's results.
TRACK_HOLD_SYNTHESIS = $(TRACK_HOLD_DIR)/synthesis
$(TRACK_HOLD_SYNTHESIS)/synth.v: $(TRACK_HOLD_DIR)/design.json tools/synth.tcl $(SDC_FILE) constraints/bmrx_common.sdc flow/bmrx/config.mk
	@mkdir -p $(TRACK_HOLD_SYNTHESIS)
	RESULTS_DIR=$(TRACK_HOLD_SYNTHESIS) RTL_FILES="$(TRACK_HOLD_RTL)" $(run_synthesis) 2>&1 | tee $(TRACK_HOLD_SYNTHESIS)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Table of the new and changed nets, committed
TRACK_HOLD_NETS = eco/track_hold/nets.tsv
.PHONY: track-hold-nets track-hold-nets-table
$(TRACK_HOLD_DIR)/nets.tsv: $(TRACK_HOLD_DIR)/track_hold.odb scripts/track_hold_nets.py
	cd scripts && python3 track_hold_nets.py --start ../$(TRACK_HOLD_START).def --final ../$(TRACK_HOLD_DIR)/track_hold.def --output ../$@
track-hold-nets: $(TRACK_HOLD_DIR)/nets.tsv
	cmp $< $(TRACK_HOLD_NETS) || { echo "track-hold-nets: the layout's nets differ from the committed table; run make track-hold-nets-table"; exit 1; }
track-hold-nets-table: $(TRACK_HOLD_DIR)/nets.tsv
	cp $< $(TRACK_HOLD_NETS)

# Frozen check of the trial layout before the whole sign-off
.PHONY: track-hold-frozen
track-hold-frozen: $(TRACK_HOLD_DIR)/track_hold.gds
	signoff run signoff/bmrx_track_hold.toml --only frozen --out $(TRACK_HOLD_DIR)/frozen_trial -j $(NUM_CORES)

# Release 2.2 sign-off, the project's own checks and the views of its layout
TRACK_HOLD_SIGNOFF_OUT ?= $(TRACK_HOLD_DIR)/signoff
TRACK_HOLD_CHECKS = $(TRACK_HOLD_DIR)/checks
TRACK_HOLD_LAYOUT = RESULTS_DIR=$(TRACK_HOLD_DIR) LAYOUT=track_hold SPARE_USED=$(TRACK_HOLD_SPARES)
TRACK_HOLD_SIGNED = SIGNED_DEF=$(TRACK_HOLD_DIR)/track_hold.def SIGNED_GDS=$(TRACK_HOLD_DIR)/track_hold.gds \
	SIGNED_RUN=$(TRACK_HOLD_SIGNOFF_OUT)
.PHONY: track-hold-signoff track-hold-checks track-hold-views
track-hold-signoff:
	$(MAKE) track-hold-source
	$(MAKE) track-hold $(TRACK_HOLD_SYNTHESIS)/synth.v
	$(MAKE) track-hold-nets
	$(MAKE) track-hold-frozen
	signoff run signoff/bmrx_track_hold.toml --out $(TRACK_HOLD_SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) track-hold-checks
	$(MAKE) track-hold-views

# The patched RTL's file list is read here, once its copy exists.
track-hold-checks:
	$(MAKE) checks $(TRACK_HOLD_LAYOUT)
	$(MAKE) check-spares $(TRACK_HOLD_LAYOUT)
	$(MAKE) check-floorplan PLACED_DEF=$(TRACK_HOLD_DIR)/track_hold_unfilled.def
	$(MAKE) scan-check SCAN_NETLIST=$(TRACK_HOLD_DIR)/track_hold.v SPARE_USED=$(TRACK_HOLD_SPARES) CHECKS_DIR=$(TRACK_HOLD_CHECKS)
	$(MAKE) reset-x-check RESET_X_RTL="$(TRACK_HOLD_RTL)" CHECKS_DIR=$(TRACK_HOLD_CHECKS)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(TRACK_HOLD_DIR)/track_hold.v RTL_FILES="$(TRACK_HOLD_RTL)" CHECKS_DIR=$(TRACK_HOLD_CHECKS) \
		EQUIVALENCE_NAMES=$(TRACK_HOLD_REGISTERS)

# Lane report, hand-off views, tables, abstract and picture of the 2.2 layout
track-hold-views:
	$(MAKE) lane-report $(TRACK_HOLD_SIGNED) LANE_DIR=$(TRACK_HOLD_DIR)/lane_report LANE_DOC=doc/track_hold/lane_capture.rst
	$(MAKE) handoff $(TRACK_HOLD_SIGNED) HANDOFF_DIR=$(TRACK_HOLD_DIR)/handoff HANDOFF_WORK=$(TRACK_HOLD_DIR)/handoff_work
	$(MAKE) pin-table spare-table $(TRACK_HOLD_SIGNED) HANDOFF_DIR=$(TRACK_HOLD_DIR)/handoff SPARE_USED=$(TRACK_HOLD_SPARES)
	$(MAKE) check-abstract ABSTRACT_LEF=$(TRACK_HOLD_DIR)/handoff/bmrx.lef ABSTRACT_CHECK_DIR=$(TRACK_HOLD_CHECKS)/abstract
	$(MAKE) image $(TRACK_HOLD_LAYOUT) SPARE_NETS=$(TRACK_HOLD_NETS) IMAGE=doc/track_hold/bmrx.png
