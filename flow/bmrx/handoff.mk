# BMRX lane report and hand-off views

# Signed layout and its sign-off run
SIGNED_LAYOUT ?= eco
SIGNED_DEF ?= $(RESULTS_DIR)/$(SIGNED_LAYOUT).def
SIGNED_GDS ?= $(RESULTS_DIR)/$(SIGNED_LAYOUT).gds
SIGNED_RUN ?= build/signoff_release
SIGNED_PARASITICS ?= $(SIGNED_RUN)/parasitics
SIGNED_REPORT ?= $(SIGNED_RUN)/report.json

# Typical corner, for the timing views and power
typical_libraries = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst SS,TT,$(subst %,$(1),$(library_groups))))
export TYPICAL_LIB_FILES = $(call typical_libraries,LVT) $(call typical_libraries,RVT) $(call typical_libraries,SLVT) $(LIB_DIR)/$(MACRO_NAME).lib

# Run one OpenROAD or OpenSTA session on the pinned cores
run_openroad = taskset -c $(FLOW_CPUS) openroad -exit -no_splash -threads $(NUM_CORES) $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0
run_sta = taskset -c $(FLOW_CPUS) sta -no_splash -exit -threads $(NUM_CORES) $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0

.PHONY: lane-report handoff handoff-views handoff-readback

# Lane capture at SS and FF
LANE_DIR ?= build/lane_report
LANE_CORNERS = SS FF
LANE_DOC ?= doc/lane_capture.rst
lane-report: $(LANE_DOC)

$(LANE_DIR)/lane_%.tsv: $(SIGNED_DEF) $(SIGNED_PARASITICS)/%.spef scripts/lane_report.tcl $(SDC_FILE) constraints/bmrx_common.sdc
	@mkdir -p $(LANE_DIR)
	LANE_CORNER=$* LANE_DEF=$(SIGNED_DEF) LANE_SPEF=$(SIGNED_PARASITICS)/$*.spef LANE_REPORT=$@ \
		$(call run_openroad,scripts/lane_report.tcl,$(LANE_DIR)/lane_$*.log)

$(LANE_DOC): $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/lane_$(corner).tsv) scripts/lane_report.py $(SIGNED_REPORT)
	@mkdir -p $(dir $@)
	python3 scripts/lane_report.py --skew-limit $(LANE_SKEW_LIMIT) --signoff-report $(SIGNED_REPORT) --output $@ \
		$(foreach corner,$(LANE_CORNERS),--report $(corner)=$(LANE_DIR)/lane_$(corner).tsv)

# Hand-off views of the signed layout
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_VIEWS = bmrx.odb bmrx.def bmrx.gds bmrx.lef bmrx.v bmrx_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),bmrx_$(corner).lib bmrx_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),bmrx_$(mode)_$(corner).sdc))
HANDOFF_READBACK = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback/compare_$(corner).txt) \
	$(HANDOFF_WORK)/readback/layout.txt

handoff: handoff-views handoff-readback
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
handoff-readback: $(HANDOFF_READBACK)

# Database, netlists and abstract
$(HANDOFF_DIR)/bmrx.odb $(HANDOFF_DIR)/bmrx.v $(HANDOFF_DIR)/bmrx_physical.v $(HANDOFF_WORK)/bmrx_abstract.lef &: $(SIGNED_DEF) flow/bmrx/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_STEP=layout HANDOFF_CORNER=SS HANDOFF_OUTPUT=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) SIGNED_DEF=$(SIGNED_DEF) \
		$(call run_openroad,flow/bmrx/handoff.tcl,$(HANDOFF_WORK)/layout.log)

# Signal layers and the M8 straps are blocked whole, and the supply pins stay open on M9.
ABSTRACT_OBSTRUCTIONS ?= M1 M2 M3 M4 M5 M6 M7 M8
$(HANDOFF_DIR)/bmrx.lef: $(HANDOFF_WORK)/bmrx_abstract.lef scripts/handoff_abstract.py
	python3 scripts/handoff_abstract.py --input $< --output $@ --obstruct "$(ABSTRACT_OBSTRUCTIONS)" --supply-layer M9

# Signed DEF and GDS, as sign-off judged them
# The GDS has a flow rule, so it is no prerequisite, to keep a hand-off from
# starting the flow. It must be newer than the DEF that it was merged from.
$(HANDOFF_DIR)/bmrx.def: $(SIGNED_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/bmrx.gds: $(SIGNED_DEF)
	@mkdir -p $(HANDOFF_DIR)
	test $(SIGNED_GDS) -nt $(SIGNED_DEF) || { echo "handoff: $(SIGNED_GDS) is missing or older than $(SIGNED_DEF)"; exit 1; }
	cp $(SIGNED_GDS) $@

# Sign-off extraction of each corner
$(HANDOFF_DIR)/bmrx_%.spef: $(SIGNED_PARASITICS)/%.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Constraints without driving cells, for the timing models
MODEL_SDC = $(HANDOFF_WORK)/constraints/$(notdir $(SDC_FILE))
$(MODEL_SDC): $(SDC_FILE) constraints/bmrx_common.sdc
	@mkdir -p $(dir $@)
	sed -e '/^\s*set_driving_cell/d' constraints/bmrx_common.sdc > $(dir $@)bmrx_common.sdc
	sed -e '/^\s*set_driving_cell/d' -e 's#source constraints/#source $(dir $@)#' $(SDC_FILE) > $@
	! grep -n set_driving_cell $@ $(dir $@)bmrx_common.sdc

# Timing model of each corner
$(HANDOFF_DIR)/bmrx_%.lib: $(SIGNED_DEF) $(SIGNED_PARASITICS)/%.spef $(MODEL_SDC) flow/bmrx/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_OUTPUT=$@ HANDOFF_SDC=$(MODEL_SDC) \
		HANDOFF_SPEF=$(SIGNED_PARASITICS)/$*.spef SIGNED_DEF=$(SIGNED_DEF) \
		$(call run_openroad,flow/bmrx/handoff.tcl,$(HANDOFF_WORK)/model_$*.log)

# Constraints of each mode and corner, as timed at sign-off
$(HANDOFF_DIR)/bmrx_func_%.sdc: $(SIGNED_DEF) $(SIGNED_PARASITICS)/%.spef $(SDC_FILE) constraints/bmrx_common.sdc flow/bmrx/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_STEP=constraints HANDOFF_CORNER=$* HANDOFF_OUTPUT=$@ HANDOFF_SDC=$(SDC_FILE) \
		HANDOFF_SPEF=$(SIGNED_PARASITICS)/$*.spef SIGNED_DEF=$(SIGNED_DEF) \
		$(call run_openroad,flow/bmrx/handoff.tcl,$(HANDOFF_WORK)/func_$*.log)
$(HANDOFF_DIR)/bmrx_shift_%.sdc: $(SIGNED_DEF) $(SIGNED_PARASITICS)/%.spef $(SHIFT_SDC_FILE) constraints/bmrx_common.sdc flow/bmrx/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_STEP=constraints HANDOFF_CORNER=$* HANDOFF_OUTPUT=$@ HANDOFF_SDC=$(SHIFT_SDC_FILE) \
		HANDOFF_SPEF=$(SIGNED_PARASITICS)/$*.spef SIGNED_DEF=$(SIGNED_DEF) \
		$(call run_openroad,flow/bmrx/handoff.tcl,$(HANDOFF_WORK)/shift_$*.log)

# Read back the netlist with its SPEF and constraints
$(HANDOFF_WORK)/readback/netlist_%.tsv: $(HANDOFF_DIR)/bmrx.v $(HANDOFF_DIR)/bmrx_%.spef $(HANDOFF_DIR)/bmrx_func_%.sdc flow/bmrx/handoff_readback.tcl
	@mkdir -p $(dir $@)
	READBACK_VIEW=netlist READBACK_CORNER=$* READBACK_OUTPUT=$@ HANDOFF_DIR=$(HANDOFF_DIR) \
		$(call run_openroad,flow/bmrx/handoff_readback.tcl,$(HANDOFF_WORK)/readback/netlist_$*.log)

# Read back the abstract and timing model as a macro of a small top
$(HANDOFF_WORK)/readback/bmrx_top.v: $(HANDOFF_DIR)/bmrx.v scripts/handoff_top.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff_top.py --netlist $< --output $@
$(HANDOFF_WORK)/readback/macro_%.tsv: $(HANDOFF_DIR)/bmrx.lef $(HANDOFF_DIR)/bmrx_%.lib $(HANDOFF_WORK)/readback/bmrx_top.v flow/bmrx/handoff_top.sdc flow/bmrx/handoff_readback.tcl
	READBACK_VIEW=macro READBACK_CORNER=$* READBACK_OUTPUT=$@ HANDOFF_DIR=$(HANDOFF_DIR) \
		READBACK_TOP=$(HANDOFF_WORK)/readback/bmrx_top.v \
		$(call run_openroad,flow/bmrx/handoff_readback.tcl,$(HANDOFF_WORK)/readback/macro_$*.log)

# Compare the macro's port timing with the flat netlist's
$(HANDOFF_WORK)/readback/compare_%.txt: $(HANDOFF_WORK)/readback/netlist_%.tsv $(HANDOFF_WORK)/readback/macro_%.tsv scripts/handoff_compare.py
	python3 scripts/handoff_compare.py --corner $* --flat $< --macro $(word 2,$^) | tee $@.part; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# Read back the database and the GDS
$(HANDOFF_WORK)/readback/layout.txt: $(HANDOFF_DIR)/bmrx.odb $(HANDOFF_DIR)/bmrx.gds flow/bmrx/handoff_layout.tcl scripts/handoff_gds.py
	@mkdir -p $(dir $@)
	HANDOFF_DIR=$(HANDOFF_DIR) $(call run_openroad,flow/bmrx/handoff_layout.tcl,$@.part)
	HANDOFF_GDS=$(HANDOFF_DIR)/bmrx.gds klayout -zz -r scripts/handoff_gds.py 2>&1 | tee -a $@.part; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# Pin table of the integration notes, from the abstract
.PHONY: pin-table
pin-table: $(HANDOFF_DIR)/bmrx.lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef $< --rtl rtl/bmrx.sv --document doc/integration.rst

# Spare table of the integration notes, from the signed layout, with the
# functions of the spares that SPARE_USED lists
.PHONY: spare-table
spare-table: $(SIGNED_DEF) scripts/spare_table.py scripts/check_spares.py $(SPARE_USED)
	python3 scripts/spare_table.py --def $(SIGNED_DEF) --document doc/integration.rst $(spare_used)

# Abstract against release 1.2's
# Obstructions may differ, and the check only notes them. Like the pin table,
# the target first writes the abstract from the signed layout if it is older.
ABSTRACT_REFERENCE ?= doc/abstract/bmrx_release_1_2.lef
ABSTRACT_LEF ?= $(HANDOFF_DIR)/bmrx.lef
.PHONY: check-abstract check-abstract-test
check-abstract: $(ABSTRACT_LEF) $(ABSTRACT_REFERENCE) scripts/check_abstract.py
	python3 scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE) --lef $(ABSTRACT_LEF)

# Bad inputs of the abstract check
# Each case gives a copy of the reference, the exit status it must give and a
# line its output must hold. Status 1 is a difference and 2 an unreadable file.
ABSTRACT_CHECK_DIR ?= build/checks/abstract
ABSTRACT_MOVED_PIN ?= cfg_data[0]
ABSTRACT_MOVE ?= 0.048
abstract_case = python3 scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE) --lef $(1) > $(ABSTRACT_CHECK_DIR)/$(2).txt 2>&1; \
	status=$$?; cat $(ABSTRACT_CHECK_DIR)/$(2).txt; \
	test $$status -eq $(3) || { echo "check-abstract-test: $(2) gave status $$status, expected $(3)"; exit 1; }; \
	grep -qF -- '$(4)' $(ABSTRACT_CHECK_DIR)/$(2).txt || { echo "check-abstract-test: $(2) lacks '$(4)'"; exit 1; }
check-abstract-test: $(ABSTRACT_REFERENCE) scripts/check_abstract.py
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	$(call abstract_case,$(ABSTRACT_REFERENCE),same,0,check_abstract: PASS)
	awk -v pin='$(ABSTRACT_MOVED_PIN)' -v step=$(ABSTRACT_MOVE) \
		'NR == 1 && /^#/ { print "# Copy of the release 1.2 abstract with " pin " moved by " step " um, written by make check-abstract-test."; next } \
		$$1 == "PIN" { inside = ($$2 == pin) } \
		inside && $$1 == "RECT" { printf "        RECT  %.3f %s %.3f %s ;\n", $$2 + step, $$3, $$4 + step, $$5; moved++; next } \
		{ print } END { exit moved != 1 }' $(ABSTRACT_REFERENCE) > $(ABSTRACT_CHECK_DIR)/moved_pin.lef
	$(call abstract_case,$(ABSTRACT_CHECK_DIR)/moved_pin.lef,moved_pin,1,FAIL  pin $(ABSTRACT_MOVED_PIN): )
	sed -e '/^  OBS$$/,/^  END$$/{/LAYER M8 ;/,+1d}' $(ABSTRACT_REFERENCE) > $(ABSTRACT_CHECK_DIR)/obstruction.lef
	$(call abstract_case,$(ABSTRACT_CHECK_DIR)/obstruction.lef,obstruction,0,NOTE  obstructions: M8 rectangle)
	sed -e '0,/USE SIGNAL ;/s//USE SIGNAL ;\n    ANTENNAMODEL OXIDE1 ;/' $(ABSTRACT_REFERENCE) > $(ABSTRACT_CHECK_DIR)/unknown_statement.lef
	$(call abstract_case,$(ABSTRACT_CHECK_DIR)/unknown_statement.lef,unknown_statement,2,unknown statement)
	rm -f $(ABSTRACT_CHECK_DIR)/absent.lef
	$(call abstract_case,$(ABSTRACT_CHECK_DIR)/absent.lef,absent,2,check_abstract: ERROR)
	@echo "check-abstract-test: PASS, the check passed the reference and the changed obstructions, and failed the moved pin, the unknown statement and the absent file"

# Keep the read-back and lane tables between runs
.SECONDARY: $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/lane_$(corner).tsv) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback/netlist_$(corner).tsv $(HANDOFF_WORK)/readback/macro_$(corner).tsv)
