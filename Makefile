# Witherod-BMRX build

SHELL = /bin/bash

include flow/bmrx/config.mk
include tools/tools.mk

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES
export QT_QPA_PLATFORM = offscreen

.DEFAULT_GOAL := place

.PHONY: synth floorplan grid place image check-floorplan early clean

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/floorplan.odb
grid: $(RESULTS_DIR)/grid.odb
place: $(RESULTS_DIR)/place.odb
image: doc/layout/bmrx_placed.png

# Synthesis
$(RESULTS_DIR)/synth.v: $(RTL_FILES) $(SDC_FILE) constraints/bmrx_common.sdc tools/synth.tcl flow/bmrx/config.mk
	@mkdir -p $(RESULTS_DIR)
	$(run_synthesis) 2>&1 | tee $(RESULTS_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Floorplan, macros, pins, taps and scan flops
$(RESULTS_DIR)/floorplan.odb: $(RESULTS_DIR)/synth.v flow/bmrx/floorplan.tcl flow/bmrx/macros.tcl flow/bmrx/pins.tcl flow/bmrx/scan_flops.tcl flow/lib/stage.tcl
	$(call run_router,flow/bmrx/floorplan.tcl,$(RESULTS_DIR)/floorplan.log)

# Power grid
$(RESULTS_DIR)/grid.odb: $(RESULTS_DIR)/floorplan.odb flow/bmrx/grid.tcl
	$(call run_router,flow/bmrx/grid.tcl,$(RESULTS_DIR)/grid.log)

# Regions, placement, scan chains and repair
$(RESULTS_DIR)/place.odb: $(RESULTS_DIR)/grid.odb flow/bmrx/place.tcl flow/bmrx/regions.tcl flow/bmrx/scan_chains.tcl
	$(call run_router,flow/bmrx/place.tcl,$(RESULTS_DIR)/place.log)

# Picture of the placed layout
doc/layout/bmrx_placed.png: $(RESULTS_DIR)/place.odb flow/bmrx/image.tcl
	@mkdir -p doc/layout
	openroad -exit -no_splash flow/bmrx/image.tcl

# Floorplan and scan targets on the placed layout
PLACED_DEF ?= $(RESULTS_DIR)/place.def
$(RESULTS_DIR)/place.def: $(RESULTS_DIR)/place.odb
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF)

# Constraints and taps before routing
early: $(RESULTS_DIR)/place.odb
	signoff run signoff/bmrx.toml --early $(RESULTS_DIR)/place.def

clean:
	rm -rf $(RESULTS_DIR)
