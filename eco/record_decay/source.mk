# Release 1.2 sources and bench

RECORD_DECAY_DIR = build/record_decay
RECORD_DECAY_SOURCE = $(RECORD_DECAY_DIR)/source
RECORD_DECAY_PATCHES = $(sort $(wildcard eco/record_decay/*.patch))
RECORD_DECAY_RULE = three_quarters
RECORD_DECAY_INPUTS = $(wildcard rtl/* tb/*.sv tb/models/*) design.json $(RECORD_DECAY_PATCHES) \
	$(wildcard model/*.py) scripts/record_decay_design.py eco/record_decay/source.mk

.PHONY: record-decay-source
record-decay-source: $(RECORD_DECAY_DIR)/design.json

# Copy, patch in name order, make the cases, then describe the design
# The description is written last, so a step that fails leaves no target.
$(RECORD_DECAY_DIR)/design.json: $(RECORD_DECAY_INPUTS)
	rm -rf $(RECORD_DECAY_SOURCE) $@
	mkdir -p $(RECORD_DECAY_SOURCE)
	cp -r rtl tb design.json $(RECORD_DECAY_SOURCE)/
	for patch in $(RECORD_DECAY_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(RECORD_DECAY_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 model/make_cases.py --rule $(RECORD_DECAY_RULE) --output $(RECORD_DECAY_SOURCE)/tests/cases
	python3 scripts/record_decay_design.py --source $(RECORD_DECAY_SOURCE) --output $@
