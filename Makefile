# Witherod-BMRX build

SHELL = /bin/bash

include flow/bmrx/config.mk
include tools/tools.mk

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES
export QT_QPA_PLATFORM = offscreen

.DEFAULT_GOAL := place

# The layout that checks and pictures read: final, or eco after the timing ECO
LAYOUT ?= final

# Spares that a metal-only fix used and the nets that it made or changed,
# from the tables that its ECO stage writes. Both stay empty on a layout that
# uses no spare.
SPARE_USED ?=
SPARE_NETS ?=

.PHONY: area-report area-tables synth floorplan grid place image check-floorplan early clock global_route route finish gds eco checks check-clocks check-cells signoff signoff-run signoff-slack clean

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/floorplan.odb
grid: $(RESULTS_DIR)/grid.odb
place: $(RESULTS_DIR)/place.odb
clock: $(RESULTS_DIR)/clock.odb
global_route: $(RESULTS_DIR)/global_route.odb
route: $(RESULTS_DIR)/route.odb
finish: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds
IMAGE ?= doc/layout/bmrx.png
image: $(IMAGE)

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

# Regions, placement, spare groups, scan chains and repair
$(RESULTS_DIR)/place.odb: $(RESULTS_DIR)/grid.odb flow/bmrx/place.tcl flow/bmrx/regions.tcl flow/bmrx/spares.tcl flow/bmrx/scan_chains.tcl flow/bmrx/config.mk
	$(call run_router,flow/bmrx/place.tcl,$(RESULTS_DIR)/place.log)

# Clock trees, repair at both corners
$(RESULTS_DIR)/clock.odb: $(RESULTS_DIR)/place.odb flow/bmrx/clock.tcl flow/lib/stage.tcl flow/lib/threshold.tcl
	$(call run_router,flow/bmrx/clock.tcl,$(RESULTS_DIR)/clock.log)

# Global route and repair
$(RESULTS_DIR)/global_route.odb: $(RESULTS_DIR)/clock.odb flow/bmrx/global_route.tcl
	$(call run_router,flow/bmrx/global_route.tcl,$(RESULTS_DIR)/global_route.log)

# Detailed route
$(RESULTS_DIR)/route.odb: $(RESULTS_DIR)/global_route.odb flow/bmrx/route.tcl
	$(call run_router,flow/bmrx/route.tcl,$(RESULTS_DIR)/route.log)

# Fill, supplies, final database, DEF and netlist
$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/route.odb flow/bmrx/finish.tcl
	$(call run_router,flow/bmrx/finish.tcl,$(RESULTS_DIR)/finish.log)

# Timing ECO on the sign-off parasitics of the final layout
SIGNOFF_OUT ?= build/signoff_full
# Set, not defaulted, so that a parent make's export can't pin an older extraction
export ECO_SPEF_SLOW = $(SIGNOFF_OUT)/parasitics/SS.spef
export ECO_SPEF_FAST = $(SIGNOFF_OUT)/parasitics/FF.spef
eco: $(RESULTS_DIR)/eco.gds
$(RESULTS_DIR)/eco.odb: $(RESULTS_DIR)/final.odb flow/bmrx/eco.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
	$(call run_router,flow/bmrx/eco.tcl,$(RESULTS_DIR)/eco.log)
$(RESULTS_DIR)/eco.gds: $(RESULTS_DIR)/eco.odb flow/bmrx/gds.py
	GDS_STEM=eco klayout -zz -r flow/bmrx/gds.py 2>&1 | tee $(RESULTS_DIR)/eco_gds.log; test $${PIPESTATUS[0]} -eq 0

# GDS merge of the final DEF with the cells' and the SRAM's layouts
$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.odb flow/bmrx/gds.py
	klayout -zz -r flow/bmrx/gds.py 2>&1 | tee $(RESULTS_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0

# Picture of the signed layout, reduced for the README
# With SPARE_USED and SPARE_NETS set, the picture marks the used spares and the new and changed nets.
$(IMAGE): $(RESULTS_DIR)/$(LAYOUT).def flow/bmrx/image.py $(SPARE_USED) $(SPARE_NETS)
	@mkdir -p $(dir $(IMAGE))
	IMAGE_DEF=$(RESULTS_DIR)/$(LAYOUT).def IMAGE_FILE=$(RESULTS_DIR)/layout.png $(if $(SPARE_USED),IMAGE_USED_SPARES=$(SPARE_USED)) \
		$(if $(SPARE_NETS),IMAGE_CHANGED_NETS=$(SPARE_NETS)) klayout -zz -r flow/bmrx/image.py
	convert $(RESULTS_DIR)/layout.png -resize 800x -colors 96 -strip -define png:exclude-chunks=date,time $@

# Floorplan and scan targets on the placed layout
PLACED_DEF ?= $(RESULTS_DIR)/place.def
$(RESULTS_DIR)/place.def: $(RESULTS_DIR)/place.odb
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF)

# Clock trees and lane capture at both corners, on the final layout or the ECO's (LAYOUT=eco)
LAYOUT_DEF = $(RESULTS_DIR)/$(LAYOUT).def
$(RESULTS_DIR)/$(LAYOUT)_clocks_%.tsv: $(LAYOUT_DEF) scripts/report_clocks.tcl $(SDC_FILE)
	CLOCK_CORNER=$* CLOCK_DEF=$(LAYOUT_DEF) CLOCK_REPORT=$@ taskset -c $(FLOW_CPUS) openroad -exit -no_splash -threads $(NUM_CORES) scripts/report_clocks.tcl
check-clocks: $(RESULTS_DIR)/$(LAYOUT)_clocks_slow.tsv $(RESULTS_DIR)/$(LAYOUT)_clocks_fast.tsv
	python3 scripts/check_clocks.py $^

# Placed cells by unit and kind, and repair buffers by cause
AREA_LEFS = $(SC_LEF) $(MACRO_LEF)
$(RESULTS_DIR)/$(LAYOUT)_area.tsv: $(LAYOUT_DEF) scripts/area_report.py
	python3 scripts/area_report.py --def $(LAYOUT_DEF) --lef $(AREA_LEFS) > $@.partial && mv $@.partial $@
$(RESULTS_DIR)/$(LAYOUT)_repair.tsv: $(LAYOUT_DEF) scripts/repair_buffers.py
	python3 scripts/repair_buffers.py --def $(LAYOUT_DEF) --lef $(AREA_LEFS) > $@.partial && mv $@.partial $@
area-report: $(RESULTS_DIR)/$(LAYOUT)_area.tsv $(RESULTS_DIR)/$(LAYOUT)_repair.tsv
	cat $^

# Tables against release 2.0's ECO layout, whose build folder is linked as build/area_before
AREA_BEFORE ?= build/area_before
$(AREA_BEFORE)/eco_area.tsv: $(AREA_BEFORE)/eco.def scripts/area_report.py
	python3 scripts/area_report.py --def $< --lef $(AREA_LEFS) > $@.partial && mv $@.partial $@
$(AREA_BEFORE)/eco_repair.tsv: $(AREA_BEFORE)/eco.def scripts/repair_buffers.py
	python3 scripts/repair_buffers.py --def $< --lef $(AREA_LEFS) > $@.partial && mv $@.partial $@
area-tables: $(AREA_BEFORE)/eco_area.tsv $(AREA_BEFORE)/eco_repair.tsv $(RESULTS_DIR)/eco_area.tsv $(RESULTS_DIR)/eco_repair.tsv scripts/area_tables.py
	python3 scripts/area_tables.py --before-area $(AREA_BEFORE)/eco_area.tsv --before-repair $(AREA_BEFORE)/eco_repair.tsv \
		--after-area $(RESULTS_DIR)/eco_area.tsv --after-repair $(RESULTS_DIR)/eco_repair.tsv \
		--before-name "Release 2.0" --after-name "Release 2.1" \
		--source "the ECO layouts of release 2.0 and of release 2.1, each from a clean make signoff of its commit" \
		--output runs/area_tables.rst

# Utilization and SLVT share
check-cells: $(LAYOUT_DEF)
	python3 scripts/check_cells.py --def $(LAYOUT_DEF)

# Spare groups on their grid, tied and open, but for the used spares
spare_used = $(if $(SPARE_USED),--used $(SPARE_USED))
.PHONY: check-spares check-spares-test
# The dont_touch flags come from the layout's database, which is no
# prerequisite, so that the check never starts a flow stage.
SPARE_ATTRIBUTES = $(RESULTS_DIR)/$(LAYOUT)_spares.tsv
spare_attributes = SPARE_DATABASE=$(RESULTS_DIR)/$(LAYOUT).odb SPARE_ATTRIBUTES=$(SPARE_ATTRIBUTES) \
	$(call run_router,scripts/spare_attributes.tcl,$(RESULTS_DIR)/$(LAYOUT)_spares.log)
check-spares: $(LAYOUT_DEF) scripts/check_spares.py scripts/spare_attributes.tcl $(SPARE_USED)
	$(spare_attributes)
	python3 scripts/check_spares.py --def $(LAYOUT_DEF) --attributes $(SPARE_ATTRIBUTES) $(spare_used)

# Bad inputs of the spare check, made from the layout's DEF
# Each case gives a DEF, the exit status it must give and a line its output
# must hold. Status 1 is a difference and 2 an unreadable file. The cases take
# one group away, make its first flop a scan flop, wire that flop's D into a
# chain, add a line that no DEF has, and drop the nets. Three more take the
# dont_touch flag off a gate, put it on a flop and add a line that the flags
# file can't hold. The last cases pass a list of used spares. The first of
# them puts the group's first NAND between a scan net and the first flop's SI,
# which passes when the list holds that NAND. The group's first NOR moved from
# its tie onto a logic net and left off the list, the NAND listed on the
# layout as it is, a listed master that differs, a listed name that is no
# spare and a line without all four columns fail.
SPARE_CHECK_DIR ?= build/checks/spares
SPARE_TEST_GROUP ?= spare_2_1
spare_test_nand = $(SPARE_TEST_GROUP)_nand0
spare_test_list = printf '\# test list\ninstance\tmaster\tgroup\tfunction\n%b\n' $(1) > $(SPARE_CHECK_DIR)/$(2)
spare_case = python3 scripts/check_spares.py --def $(1) --attributes $(if $(5),$(5),$(SPARE_ATTRIBUTES)) $(if $(6),--used $(6)) > $(SPARE_CHECK_DIR)/$(2).txt 2>&1; \
	status=$$?; grep -E '^FAIL|ERROR|: (PASS|FAIL)$$' $(SPARE_CHECK_DIR)/$(2).txt; \
	test $$status -eq $(3) || { echo "check-spares-test: $(2) gave status $$status, expected $(3)"; exit 1; }; \
	grep -qF -- '$(4)' $(SPARE_CHECK_DIR)/$(2).txt || { echo "check-spares-test: $(2) lacks '$(4)'"; exit 1; }
check-spares-test: $(LAYOUT_DEF) scripts/check_spares.py scripts/spare_attributes.tcl
	@mkdir -p $(SPARE_CHECK_DIR)
	$(spare_attributes)
	$(call spare_case,$(LAYOUT_DEF),good,0,check_spares: PASS)
	awk -v group=$(SPARE_TEST_GROUP)_ -v cells=$(words $(SPARE_CELLS)) \
		'$$1 == "COMPONENTS" && NF == 3 { print $$1, $$2 - cells, $$3; next } \
		$$1 == "NETS" && NF == 3 { print $$1, $$2 - 2, $$3; next } \
		$$1 == "-" && index($$2, group) == 1 { removed++; skip = 1 } \
		skip { if ($$NF == ";") skip = 0; next } \
		{ print } END { exit removed != cells + 2 }' $(LAYOUT_DEF) > $(SPARE_CHECK_DIR)/removed_group.def
	$(call spare_case,$(SPARE_CHECK_DIR)/removed_group.def,removed_group,1,missing $(SPARE_TEST_GROUP))
	sed -e 's/^\( *- $(SPARE_TEST_GROUP)_flop0 \)DFFHQNx1_ASAP7_75t_L /\1SDFHx1_ASAP7_75t_L /' $(LAYOUT_DEF) > $(SPARE_CHECK_DIR)/scan_flop.def
	grep -q -- '- $(SPARE_TEST_GROUP)_flop0 SDFHx1_ASAP7_75t_L ' $(SPARE_CHECK_DIR)/scan_flop.def
	$(call spare_case,$(SPARE_CHECK_DIR)/scan_flop.def,scan_flop,1,$(SPARE_TEST_GROUP)_flop0 is SDFHx1_ASAP7_75t_L)
	sed -e 's/ ( $(SPARE_TEST_GROUP)_flop0 D )//' -e '0,/ SI ) /s// SI ) ( $(SPARE_TEST_GROUP)_flop0 D ) /' $(LAYOUT_DEF) > $(SPARE_CHECK_DIR)/chained_flop.def
	test $$(grep -c -- '( $(SPARE_TEST_GROUP)_flop0 D )' $(SPARE_CHECK_DIR)/chained_flop.def) -eq 1
	$(call spare_case,$(SPARE_CHECK_DIR)/chained_flop.def,chained_flop,1,$(SPARE_TEST_GROUP)_flop0 D is on)
	sed -e '/^COMPONENTS /a\    spare cells follow' $(LAYOUT_DEF) > $(SPARE_CHECK_DIR)/unparsed_line.def
	$(call spare_case,$(SPARE_CHECK_DIR)/unparsed_line.def,unparsed_line,2,unparsed line in COMPONENTS)
	sed -e '/^NETS /,/^END NETS/d' $(LAYOUT_DEF) > $(SPARE_CHECK_DIR)/no_nets.def
	$(call spare_case,$(SPARE_CHECK_DIR)/no_nets.def,no_nets,2,no NETS section)
	sed -e 's/^\(cell\t$(SPARE_TEST_GROUP)_nand0\t[^\t]*\t\)1\t/\10\t/' $(SPARE_ATTRIBUTES) > $(SPARE_CHECK_DIR)/loose_gate.tsv
	grep -qP '^cell\t$(SPARE_TEST_GROUP)_nand0\t[^\t]*\t0\t' $(SPARE_CHECK_DIR)/loose_gate.tsv
	$(call spare_case,$(LAYOUT_DEF),loose_gate,1,$(SPARE_TEST_GROUP)_nand0 is not dont_touch,$(SPARE_CHECK_DIR)/loose_gate.tsv)
	sed -e 's/^\(cell\t$(SPARE_TEST_GROUP)_flop0\t[^\t]*\t\)0\t/\11\t/' $(SPARE_ATTRIBUTES) > $(SPARE_CHECK_DIR)/held_flop.tsv
	grep -qP '^cell\t$(SPARE_TEST_GROUP)_flop0\t[^\t]*\t1\t' $(SPARE_CHECK_DIR)/held_flop.tsv
	$(call spare_case,$(LAYOUT_DEF),held_flop,1,$(SPARE_TEST_GROUP)_flop0 is a flop and dont_touch,$(SPARE_CHECK_DIR)/held_flop.tsv)
	sed -e '2i spare cells follow' $(SPARE_ATTRIBUTES) > $(SPARE_CHECK_DIR)/unparsed_flag.tsv
	$(call spare_case,$(LAYOUT_DEF),unparsed_flag,2,unparsed line,$(SPARE_CHECK_DIR)/unparsed_flag.tsv)
	awk -v spare=$(spare_test_nand) -v tie=$(SPARE_TEST_GROUP)_high \
		'$$1 == "NETS" && NF == 3 { print $$1, $$2 + 1, $$3; next } \
		$$1 == "-" { net = $$2 } \
		net == tie && sub(" [(] " spare " A [)]", "") { cut++ } \
		!moved && net != tie && match($$0, /[(] [^ ]+ SI [)]/) { load = substr($$0, RSTART, RLENGTH); \
			$$0 = substr($$0, 1, RSTART - 1) "( " spare " A )" substr($$0, RSTART + RLENGTH); moved = 1 } \
		$$1 == "END" && $$2 == "NETS" { print "    - " spare "_test ( " spare " Y ) " load " + USE SIGNAL ;" } \
		{ print } END { exit !(cut == 1 && moved == 1) }' $(LAYOUT_DEF) > $(SPARE_CHECK_DIR)/used_nand.def
	$(call spare_test_list,'$(spare_test_nand)\tNAND2x1$(SPARE_THRESHOLD)\t$(SPARE_TEST_GROUP)\tinverts a scan net',used_nand.tsv)
	$(call spare_case,$(SPARE_CHECK_DIR)/used_nand.def,used_nand,0,check_spares: PASS,,$(SPARE_CHECK_DIR)/used_nand.tsv)
	sed -e 's/ ( $(SPARE_TEST_GROUP)_nor0 A )//' -e '0,/ SI ) /s// SI ) ( $(SPARE_TEST_GROUP)_nor0 A ) /' $(SPARE_CHECK_DIR)/used_nand.def > $(SPARE_CHECK_DIR)/unlisted_nor.def
	test $$(grep -c -- '( $(SPARE_TEST_GROUP)_nor0 A )' $(SPARE_CHECK_DIR)/unlisted_nor.def) -eq 1
	$(call spare_case,$(SPARE_CHECK_DIR)/unlisted_nor.def,unlisted_nor,1,$(SPARE_TEST_GROUP)_nor0 is connected and not in the used list,,$(SPARE_CHECK_DIR)/used_nand.tsv)
	$(call spare_case,$(LAYOUT_DEF),tied_nand,1,$(spare_test_nand) is listed as used but still tied and open,,$(SPARE_CHECK_DIR)/used_nand.tsv)
	sed -e 's/\tNAND2x1_/\tNAND2x2_/' $(SPARE_CHECK_DIR)/used_nand.tsv > $(SPARE_CHECK_DIR)/wrong_master.tsv
	$(call spare_case,$(SPARE_CHECK_DIR)/used_nand.def,wrong_master,1,$(spare_test_nand) is listed as NAND2x2,,$(SPARE_CHECK_DIR)/wrong_master.tsv)
	sed -e 's/^$(spare_test_nand)\t/$(SPARE_TEST_GROUP)_nand9\t/' $(SPARE_CHECK_DIR)/used_nand.tsv > $(SPARE_CHECK_DIR)/no_spare.tsv
	$(call spare_case,$(SPARE_CHECK_DIR)/used_nand.def,no_spare,1,$(SPARE_TEST_GROUP)_nand9 is no spare,,$(SPARE_CHECK_DIR)/no_spare.tsv)
	sed -e 's/\tinverts a scan net$$//' $(SPARE_CHECK_DIR)/used_nand.tsv > $(SPARE_CHECK_DIR)/short_list.tsv
	$(call spare_case,$(SPARE_CHECK_DIR)/used_nand.def,short_list,2,unparsed line,,$(SPARE_CHECK_DIR)/short_list.tsv)
	@echo "check-spares-test: PASS, the check passed $(LAYOUT_DEF) and failed the removed group, the scan flop, the chained flop, the unparsed line, the missing nets, the gate without dont_touch, the dont_touch flop and the unparsed flag line; with a used list it passed the listed NAND and failed the unlisted NOR, the NAND still tied, the wrong master, the name that is no spare and the short line"

checks: check-clocks check-cells

# Constraints and taps before routing
early: $(RESULTS_DIR)/place.odb
	signoff run signoff/bmrx.toml --early $(RESULTS_DIR)/place.def

# Whole sign-off of the layout, one run at a time, and the timing groups alone between layouts
signoff-run: $(LAYOUT_DEF)
	signoff run signoff/bmrx.toml -D layout=$(LAYOUT) --out $(SIGNOFF_OUT) -j $(NUM_CORES)

# Whole sign-off from the sources: layout to GDS, extraction, ECO, the
# sign-off run on the repaired layout, the project's own checks and the views
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) gds
	signoff run signoff/bmrx.toml --only parasitics --out build/signoff_slack
	$(MAKE) eco SIGNOFF_OUT=build/signoff_slack
	signoff run signoff/bmrx.toml -D layout=eco --out build/signoff_release $(SIGNOFF_FLAGS)
	$(MAKE) checks LAYOUT=eco
	$(MAKE) check-spares LAYOUT=eco
	$(MAKE) check-floorplan
	$(MAKE) scan-check SCAN_NETLIST=$(RESULTS_DIR)/eco.v
	$(MAKE) reset-x-check
	$(MAKE) skid-proof
	$(MAKE) store-proof
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(RESULTS_DIR)/eco.v
	$(MAKE) lane-report
	$(MAKE) handoff pin-table spare-table
	$(MAKE) check-abstract
	$(MAKE) image LAYOUT=eco
signoff-slack: $(LAYOUT_DEF)
	signoff run signoff/bmrx.toml -D layout=$(LAYOUT) --only slack,electrical --out $(SIGNOFF_OUT)_slack -j $(NUM_CORES)

clean:
	rm -rf $(RESULTS_DIR)

# Continuous integration, the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Scan shift, reset from unknown state and equivalence
include tools/checks.mk
.PHONY: scan-check reset-x-check equivalence

# Shift every chain of the last netlist, or of the placed DEF before routing
SCAN_NETLIST ?= $(if $(wildcard $(RESULTS_DIR)/final.v),$(RESULTS_DIR)/final.v,$(SCAN_DIR)/place.v)
SCAN_RECORD ?= $(RESULTS_DIR)/place.log
SCAN_EXPECTED ?= $(SCAN_DIR)/chains.args
# The placed DEF is no prerequisite, so that a check never starts a flow stage.
.PHONY: $(SCAN_DIR)/place.v
$(SCAN_DIR)/place.v:
	@mkdir -p $(SCAN_DIR)
	NETLIST_DEF=$(RESULTS_DIR)/place.def NETLIST_OUTPUT=$@ openroad -exit -no_splash scripts/write_netlist.tcl
scan-check: $(SCAN_NETLIST) tb/scan_shift_tb.sv scripts/sim_cells.py scripts/trace_scan_chains.py $(SPARE_USED)
	$(run_scan_check)

# Reset the RTL from unknown state
RESET_X_RTL ?= $(RTL_FILES)
reset-x-check: $(RESET_X_RTL) tb/reset_x_tb.sv
	$(run_reset_x_check)

# Prove the last netlist equal to the RTL
EQUIVALENCE_NETLIST ?= $(RESULTS_DIR)/final.v
# Spare flops and the RTL registers that they hold, for a metal-only change
EQUIVALENCE_NAMES ?=
equivalence: $(EQUIVALENCE_NETLIST) $(RTL_FILES) tools/equivalence_job.yaml scripts/remove_port.py scripts/rename_registers.py $(EQUIVALENCE_NAMES)
	$(run_equivalence)

# Prove that the skid entry never holds a word over two edges
# The proof passes every clock gate's edges, so the cone check first shows
# that no gated register feeds skid_valid.
PROOF_DIR ?= build/proof
PROOF_RTL = rtl/clock_gate.sv rtl/burst_ctrl.sv
.PHONY: skid-proof
skid-proof: formal/skid_entry.sby formal/skid_entry_check.sv formal/clock_gate_cell.sv $(PROOF_RTL)
	@mkdir -p $(PROOF_DIR)
	yosys -q -l $(PROOF_DIR)/skid_cone.log -p "read_slang -G KERNEL_SPAN=3 formal/clock_gate_cell.sv $(PROOF_RTL) --top burst_ctrl; proc; flatten; opt_clean; select -assert-count 1 w:skid_valid; select -assert-none w:skid_valid %ci* t:\$$dlatch %i"
	cd formal && sby -f -d ../$(PROOF_DIR)/skid_entry skid_entry.sby > ../$(PROOF_DIR)/skid_entry.log 2>&1; status=$$?; tail -3 ../$(PROOF_DIR)/skid_entry.log; exit $$status

# Prove the burst controller's store window
# The statistics unit holds the store record in staging from the swap S to
# the store at S + 2 and keeps writes off it in S + 1. The proof shows that
# the controller stores exactly at S + 2, lands nothing in S + 1 and starts
# no burst on the held record, and that every swap opens the loop's clock
# gate, with every input free and the clock gates' latches kept.
.PHONY: store-proof store-proof-test
store-proof: formal/store_window.sby formal/store_window_check.sv formal/store_window_top.v formal/clock_gate_cell.sv $(PROOF_RTL)
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f -d ../$(PROOF_DIR)/store_window store_window.sby > ../$(PROOF_DIR)/store_window.log 2>&1; status=$$?; tail -3 ../$(PROOF_DIR)/store_window.log; exit $$status

# See the covers reached and the proof fail on a planted late store, or on
# another planted fault of the burst controller named by STORE_FAULT
STORE_FAULT ?= formal/store_late.patch
store_fault_dir = $(PROOF_DIR)/store_fault
store-proof-test: formal/store_window.sby formal/store_window_cover.sby formal/store_window_check.sv formal/store_window_top.v formal/clock_gate_cell.sv $(PROOF_RTL) $(STORE_FAULT)
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f -d ../$(PROOF_DIR)/store_window_cover store_window_cover.sby > ../$(PROOF_DIR)/store_window_cover.log 2>&1; status=$$?; \
		tail -1 ../$(PROOF_DIR)/store_window_cover.log; test $$status -eq 0 && grep -q "DONE (PASS" ../$(PROOF_DIR)/store_window_cover.log
	rm -rf $(store_fault_dir) && mkdir -p $(store_fault_dir)/formal $(store_fault_dir)/rtl
	cp formal/store_window.sby formal/store_window_check.sv formal/store_window_top.v formal/clock_gate_cell.sv $(store_fault_dir)/formal/
	cp $(PROOF_RTL) $(store_fault_dir)/rtl/
	patch --quiet --no-backup-if-mismatch -d $(store_fault_dir) -p1 < $(STORE_FAULT)
	cd $(store_fault_dir)/formal && sby -f -d ../run store_window.sby > ../run.log 2>&1; status=$$?; tail -2 ../run.log; \
		if [ $$status -ne 0 ] && grep -q "DONE (FAIL" ../run.log && grep -q "counterexample trace \[basecase\]" ../run.log; then \
			echo "store-proof-test: the planted fault fails the proof with a trace from reset, as it must"; \
		else echo "store-proof-test: the proof gave no counterexample to the planted fault (exit $$status)"; exit 1; fi

# Synthesize one unit alone, whole and by part
include tools/unit.mk
.PHONY: unit-synthesis
unit-synthesis: $(if $(UNIT_REVISION),,$(UNIT_RTL)) $(UNIT_SDC) tools/synth_unit.tcl tools/unit_report.py
	$(run_unit_synthesis)

# Prove the level engine's region sums equal to release 2.0's, and see the proof fail on a planted fault
LEVEL_PROOF_RTL ?= rtl/preamble_stats.sv
.PHONY: level-proof level-proof-test
level-proof: formal/level_sums_reference.sv formal/level_sums_candidate.sv tools/level_proof_job.yaml $(LEVEL_PROOF_RTL)
	$(call run_level_proof,$(LEVEL_PROOF_DIR),$(LEVEL_PROOF_RTL))
level-proof-test: formal/level_sums_reference.sv formal/level_sums_candidate.sv tools/level_proof_job.yaml $(LEVEL_FAULT)
	$(run_level_proof_test)

# Lane report and hand-off views
include flow/bmrx/handoff.mk

# Power tables before and after a change
include flow/bmrx/power.mk
