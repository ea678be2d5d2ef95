# Unit synthesis with gatesyn

# One unit alone, with the block's libraries, barred cells and register policy.
# UNIT_RTL names the unit's source, or UNIT_REVISION a commit to take it from.
# UNIT_PARTS names a folder of patches, each of which puts a cheap stand-in for
# one part into a copy of the unit.
UNIT_TOP ?= preamble_stats
UNIT_RTL ?= rtl/preamble_stats.sv
UNIT_REVISION ?=
UNIT_SDC ?= constraints/preamble_stats_unit.sdc
UNIT_DIR ?= build/unit
UNIT_PARTS ?=
UNIT_SUPPORT = rtl/clock_gate.sv
unit_source = $(if $(UNIT_REVISION),$(UNIT_DIR)/source.sv,$(UNIT_RTL))

# Synthesize one copy: source, folder
unit_synthesis_one = \
	mkdir -p $(2) && \
	UNIT_TOP=$(UNIT_TOP) UNIT_FILES="$(UNIT_SUPPORT) $(1)" UNIT_SDC=$(UNIT_SDC) UNIT_RESULTS_DIR=$(2) \
		taskset -c $(FLOW_CPUS) $(SYNTHESIS_TOOL) tools/synth_unit.tcl > $(2)/synth.log 2>&1 || \
		{ tail -20 $(2)/synth.log; exit 1; }

# The whole unit, then a stand-in for each part
run_unit_synthesis = \
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)/copies && \
	$(if $(UNIT_REVISION),git show $(UNIT_REVISION):$(UNIT_RTL) > $(unit_source) &&) \
	$(call unit_synthesis_one,$(unit_source),$(UNIT_DIR)/whole) && \
	for part in $(sort $(wildcard $(UNIT_PARTS)/*.patch)); do \
		name=$$(basename $$part .patch); \
		cp $(unit_source) $(UNIT_DIR)/copies/$$name.sv && \
		patch --quiet --no-backup-if-mismatch $(UNIT_DIR)/copies/$$name.sv $$part && \
		$(call unit_synthesis_one,$(UNIT_DIR)/copies/$$name.sv,$(UNIT_DIR)/$$name) || exit 1; \
	done && \
	python3 tools/unit_report.py --unit $(if $(UNIT_REVISION),$(UNIT_REVISION):)$(UNIT_RTL) --folder $(UNIT_DIR) \
		$(if $(UNIT_PARTS),--parts $(UNIT_PARTS)) > $(UNIT_DIR)/report.txt && \
	cat $(UNIT_DIR)/report.txt
