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
