# BMRX power tables

# Sign-off runs before and after the change
POWER_BEFORE ?= build/power_before
POWER_AFTER ?= build/signoff_release
POWER_REPORT ?= runs/power_tables.rst
power_run_files = $(1)/report.json $(1)/power/instances.tsv $(1)/activity/activity.tcl

.PHONY: power-report
power-report: $(POWER_REPORT)

$(POWER_REPORT): scripts/power_report.py $(call power_run_files,$(POWER_BEFORE)) $(call power_run_files,$(POWER_AFTER))
	@mkdir -p $(dir $@)
	python3 scripts/power_report.py --before $(POWER_BEFORE) --after $(POWER_AFTER) --output $@ \
		--command 'make power-report POWER_BEFORE=$(POWER_BEFORE) POWER_AFTER=$(POWER_AFTER)'
