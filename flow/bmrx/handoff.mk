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

# Keep the read-back and lane tables between runs
.SECONDARY: $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/lane_$(corner).tsv) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback/netlist_$(corner).tsv $(HANDOFF_WORK)/readback/macro_$(corner).tsv)
