# BMRX timing before and after the record decay ECO

# Release 1.1, the signed layout and its sign-off extraction
RECORD_DECAY_PATHS_BEFORE_DEF ?= $(RESULTS_DIR)/eco.def
RECORD_DECAY_PATHS_BEFORE_MACRO_LEF ?= $(RESULTS_DIR)/$(MACRO_NAME).lef
RECORD_DECAY_PATHS_BEFORE_PARASITICS ?= build/signoff_release/parasitics

# Release 1.2, the ECO layout and its sign-off extraction
RECORD_DECAY_PATHS_AFTER_DEF ?= build/record_decay/record_decay.def
RECORD_DECAY_PATHS_AFTER_MACRO_LEF ?= build/record_decay/$(MACRO_NAME).lef
RECORD_DECAY_PATHS_AFTER_PARASITICS ?= build/record_decay/signoff/parasitics

# The changed registers and the cells that the ECO took out
RECORD_DECAY_PATHS_REGISTERS ?= u_stats.store_counts[*][*] u_stats.stored_counts[*][*]
RECORD_DECAY_PATHS_REMOVED ?= build/record_decay/record_decay_removed.txt
RECORD_DECAY_PATHS_NEW_CELLS ?= record_decay_*
# Slack moves beyond this many ps outside the changed cone are reported.
RECORD_DECAY_PATHS_TOLERANCE ?= 2

# Setup at SS in the functional mode, hold at FF in both modes
RECORD_DECAY_PATHS_SESSIONS ?= func_SS func_FF shift_FF
RECORD_DECAY_PATHS_DIR ?= build/record_decay/paths
RECORD_DECAY_PATHS_OUTPUT ?= runs/record_decay_paths.rst
RECORD_DECAY_PATHS_CPUS ?= $(FLOW_CPUS)
RECORD_DECAY_PATHS_THREADS ?= $(NUM_CORES)

.PHONY: record-decay-paths
record-decay-paths: $(RECORD_DECAY_PATHS_OUTPUT)

# One session of a layout at a corner, for each mode
# Arguments are the layout (before or after), its DEF, macro LEF and parasitics folder, and the corner.
# The rules are static, so that a missing SPEF stops make instead of leaving an older table in use.
define record_decay_paths_session
$(foreach mode,func shift,$(RECORD_DECAY_PATHS_DIR)/$(1)_$(mode)_$(5).tsv): $(RECORD_DECAY_PATHS_DIR)/$(1)_%_$(5).tsv: \
		$(2) $(3) $(4)/$(5).spef scripts/record_decay_paths.tcl \
		$(SDC_FILE) $(SHIFT_SDC_FILE) constraints/bmrx_common.sdc
	@mkdir -p $(RECORD_DECAY_PATHS_DIR)
	PATHS_MODE=$$* PATHS_CORNER=$(5) PATHS_DEF=$(2) PATHS_MACRO_LEF=$(3) PATHS_SPEF=$(4)/$(5).spef \
		PATHS_REPORT=$$@ PATHS_PATH_REPORT=$(RECORD_DECAY_PATHS_DIR)/$(1)_$$*_$(5).rpt \
		taskset -c $(RECORD_DECAY_PATHS_CPUS) openroad -exit -no_splash -threads $(RECORD_DECAY_PATHS_THREADS) \
		scripts/record_decay_paths.tcl 2>&1 | tee $(RECORD_DECAY_PATHS_DIR)/$(1)_$$*_$(5).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(eval $(call record_decay_paths_session,before,$(RECORD_DECAY_PATHS_BEFORE_DEF),$(RECORD_DECAY_PATHS_BEFORE_MACRO_LEF),$(RECORD_DECAY_PATHS_BEFORE_PARASITICS),SS))
$(eval $(call record_decay_paths_session,before,$(RECORD_DECAY_PATHS_BEFORE_DEF),$(RECORD_DECAY_PATHS_BEFORE_MACRO_LEF),$(RECORD_DECAY_PATHS_BEFORE_PARASITICS),FF))
$(eval $(call record_decay_paths_session,after,$(RECORD_DECAY_PATHS_AFTER_DEF),$(RECORD_DECAY_PATHS_AFTER_MACRO_LEF),$(RECORD_DECAY_PATHS_AFTER_PARASITICS),SS))
$(eval $(call record_decay_paths_session,after,$(RECORD_DECAY_PATHS_AFTER_DEF),$(RECORD_DECAY_PATHS_AFTER_MACRO_LEF),$(RECORD_DECAY_PATHS_AFTER_PARASITICS),FF))

# Comparison of the two layouts
RECORD_DECAY_PATHS_TABLES = $(foreach layout,before after,$(foreach session,$(RECORD_DECAY_PATHS_SESSIONS),$(RECORD_DECAY_PATHS_DIR)/$(layout)_$(session).tsv))
$(RECORD_DECAY_PATHS_OUTPUT): $(RECORD_DECAY_PATHS_TABLES) $(RECORD_DECAY_PATHS_REMOVED) scripts/record_decay_paths.py
	python3 scripts/record_decay_paths.py --output $@ --tolerance $(RECORD_DECAY_PATHS_TOLERANCE) \
		--registers $(foreach pattern,$(RECORD_DECAY_PATHS_REGISTERS),'$(pattern)') \
		--removed $(RECORD_DECAY_PATHS_REMOVED) --new-cells '$(RECORD_DECAY_PATHS_NEW_CELLS)' \
		--before-layout $(RECORD_DECAY_PATHS_BEFORE_DEF) --before-parasitics $(RECORD_DECAY_PATHS_BEFORE_PARASITICS) \
		--after-layout $(RECORD_DECAY_PATHS_AFTER_DEF) --after-parasitics $(RECORD_DECAY_PATHS_AFTER_PARASITICS) \
		$(foreach session,$(RECORD_DECAY_PATHS_SESSIONS),--before $(session)=$(RECORD_DECAY_PATHS_DIR)/before_$(session).tsv \
			--after $(session)=$(RECORD_DECAY_PATHS_DIR)/after_$(session).tsv)
