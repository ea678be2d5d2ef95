# BMRX record decay ECO, release 1.2 on the signed layout of release 1.1

# The start is the timing ECO layout of release 1.1, which make rebuilds.
RECORD_DECAY_START = $(RESULTS_DIR)/eco
# The new cone is built against budgets this much tighter, in ps, since its
# wires and the loads that it puts on the signed nets are not yet known.
export RECORD_DECAY_BUDGET_MARGIN = 40
# Buffer between a start register and the cone's loads, where the register
# feeds start paths with less setup slack than this, in ps
export RECORD_DECAY_ISOLATION_BUFFER = BUFx2_ASAP7_75t_R
export RECORD_DECAY_ISOLATION_SLACK = 60
# Rounds of SLVT swaps on the cone's late paths, and SLVT cells kept in hand
# under the share limit
export RECORD_DECAY_SWAP_ROUNDS = 4
export RECORD_DECAY_SWAP_SPARE = 200
# Fanout limit on the new nets
export RECORD_DECAY_MAX_FANOUT = 10
# The registers whose next state the new rule changes
RECORD_DECAY_REGISTERS = 'u_stats.store_counts[*][*]' 'u_stats.stored_counts[*][*]'
RECORD_DECAY_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(RECORD_DECAY_DIR)/design.json'))['files']))")

.PHONY: record-decay
record-decay: $(RECORD_DECAY_DIR)/record_decay.gds

# Synthesis of the patched RTL, with the live bins kept
$(RECORD_DECAY_DIR)/synth.v: $(RECORD_DECAY_DIR)/design.json tools/record_decay_synth.tcl $(SDC_FILE) constraints/bmrx_common.sdc flow/bmrx/config.mk
	RESULTS_DIR=$(RECORD_DECAY_DIR) RTL_FILES="$(RECORD_DECAY_RTL)" $(SYNTHESIS_TOOL) tools/record_decay_synth.tcl 2>&1 | tee $(RECORD_DECAY_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# The cone between the signed nets and the changed data pins
$(RECORD_DECAY_DIR)/cone.v: $(RECORD_DECAY_DIR)/synth.v $(RECORD_DECAY_START).v scripts/record_decay_cone.py
	python3 scripts/record_decay_cone.py --signed $(RECORD_DECAY_START).v --new $(RECORD_DECAY_DIR)/synth.v \
		--registers $(RECORD_DECAY_REGISTERS) --liberty $(SLOW_LIB_FILES) --cone-verilog $@ \
		--tcl $(RECORD_DECAY_DIR)/cone_synthesized.tcl --summary $(RECORD_DECAY_DIR)/cone_synthesized.txt

# Budgets of the cone's ports on the signed layout
$(RECORD_DECAY_DIR)/cone_budgets.sdc: $(RECORD_DECAY_DIR)/cone.v $(RECORD_DECAY_START).odb flow/bmrx/record_decay_budgets.tcl flow/bmrx/record_decay.mk
	RECORD_DECAY_START=$(RECORD_DECAY_START).odb RECORD_DECAY_PORTS=$(RECORD_DECAY_DIR)/cone_ports.tsv RECORD_DECAY_BUDGETS=$@ \
		$(call run_router,flow/bmrx/record_decay_budgets.tcl,$(RECORD_DECAY_DIR)/budgets.log)

# The cone built anew against its budgets
$(RECORD_DECAY_DIR)/cone_resynthesized.v: $(RECORD_DECAY_DIR)/cone_budgets.sdc tools/record_decay_cone_synth.tcl
	RECORD_DECAY_CONE_VERILOG=$(RECORD_DECAY_DIR)/cone.v RECORD_DECAY_BUDGETS=$< RECORD_DECAY_CONE_NETLIST=$@ \
		$(SYNTHESIS_TOOL) tools/record_decay_cone_synth.tcl 2>&1 | tee $(RECORD_DECAY_DIR)/cone_synth.log; test $${PIPESTATUS[0]} -eq 0

# Cells, nets and pins for the layout
$(RECORD_DECAY_DIR)/cone.tcl: $(RECORD_DECAY_DIR)/cone_resynthesized.v
	python3 scripts/record_decay_cone.py --signed $(RECORD_DECAY_START).v --new $(RECORD_DECAY_DIR)/synth.v \
		--registers $(RECORD_DECAY_REGISTERS) --liberty $(SLOW_LIB_FILES) --resynthesized $< \
		--tcl $@ --summary $(RECORD_DECAY_DIR)/cone.txt

# The ECO on the signed database
# The macro's LEF goes along, so that checks may take this folder as their results.
$(RECORD_DECAY_DIR)/record_decay.odb: $(RECORD_DECAY_DIR)/cone.tcl $(RECORD_DECAY_START).odb flow/bmrx/record_decay.tcl flow/lib/stage.tcl flow/lib/threshold.tcl
	cp $(MACRO_LEF) $(RECORD_DECAY_DIR)/
	RESULTS_DIR=$(RECORD_DECAY_DIR) RECORD_DECAY_START=$(RECORD_DECAY_START).odb RECORD_DECAY_CONE=$< \
		$(call run_router,flow/bmrx/record_decay.tcl,$(RECORD_DECAY_DIR)/record_decay.log)
$(RECORD_DECAY_DIR)/record_decay.gds: $(RECORD_DECAY_DIR)/record_decay.odb flow/bmrx/gds.py
	RESULTS_DIR=$(RECORD_DECAY_DIR) GDS_STEM=record_decay klayout -zz -r flow/bmrx/gds.py 2>&1 | tee $(RECORD_DECAY_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0

# Frozen exceptions of the release 1.2 sign-off, committed
RECORD_DECAY_EXCEPT = signoff/bmrx_record_decay.except.toml
.PHONY: record-decay-except record-decay-except-check
record-decay-except: $(RECORD_DECAY_DIR)/record_decay.odb
	python3 scripts/record_decay_except.py --removed $(RECORD_DECAY_DIR)/record_decay_removed.txt --output $(RECORD_DECAY_EXCEPT)
record-decay-except-check: $(RECORD_DECAY_DIR)/record_decay.odb
	python3 scripts/record_decay_except.py --check --removed $(RECORD_DECAY_DIR)/record_decay_removed.txt --output $(RECORD_DECAY_EXCEPT)

# Release 1.2 sign-off and the project's own checks on the ECO layout
RECORD_DECAY_SIGNOFF_OUT ?= $(RECORD_DECAY_DIR)/signoff
RECORD_DECAY_CHECKS = $(RECORD_DECAY_DIR)/checks
.PHONY: record-decay-signoff record-decay-checks record-decay-views
record-decay-signoff:
	$(MAKE) record-decay
	$(MAKE) record-decay-except-check
	signoff run signoff/bmrx_record_decay.toml --out $(RECORD_DECAY_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) record-decay-checks
	$(MAKE) record-decay-views

# The patched RTL's file list is read here, once its copy exists.
record-decay-checks: $(RECORD_DECAY_DIR)/record_decay.odb
	$(MAKE) checks LAYOUT=record_decay RESULTS_DIR=$(RECORD_DECAY_DIR)
	$(MAKE) check-floorplan PLACED_DEF=$(RECORD_DECAY_DIR)/record_decay_unfilled.def
	$(MAKE) scan-check SCAN_NETLIST=$(RECORD_DECAY_DIR)/record_decay.v CHECKS_DIR=$(RECORD_DECAY_CHECKS)
	$(MAKE) reset-x-check RESET_X_RTL="$(RECORD_DECAY_RTL)" CHECKS_DIR=$(RECORD_DECAY_CHECKS)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(RECORD_DECAY_DIR)/record_decay.v RTL_FILES="$(RECORD_DECAY_RTL)" CHECKS_DIR=$(RECORD_DECAY_CHECKS)

# Lane report, hand-off views, picture and paths of the ECO layout, in folders of their own
RECORD_DECAY_SIGNED = SIGNED_DEF=$(RECORD_DECAY_DIR)/record_decay.def SIGNED_GDS=$(RECORD_DECAY_DIR)/record_decay.gds \
	SIGNED_RUN=$(RECORD_DECAY_SIGNOFF_OUT)
record-decay-views: $(RECORD_DECAY_DIR)/record_decay.odb
	$(MAKE) lane-report $(RECORD_DECAY_SIGNED) LANE_DIR=$(RECORD_DECAY_DIR)/lane_report LANE_DOC=doc/record_decay/lane_capture.rst
	$(MAKE) handoff $(RECORD_DECAY_SIGNED) HANDOFF_DIR=$(RECORD_DECAY_DIR)/handoff HANDOFF_WORK=$(RECORD_DECAY_DIR)/handoff_work
	$(MAKE) image LAYOUT=record_decay RESULTS_DIR=$(RECORD_DECAY_DIR) IMAGE=doc/record_decay/bmrx.png
	$(MAKE) record-decay-paths
