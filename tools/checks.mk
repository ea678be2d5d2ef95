# Simulator and equivalence commands of the checks

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4

# Simulate a bench: top module, sources and plusargs, log
run_simulation = $(SIMULATOR_TOOL) sim --top $(1) --threads $(CHECK_THREADS) --timescale 1ns/1ps $(2) 2>&1 | tee $(3); test $${PIPESTATUS[0]} -eq 0

# Shift every scan chain of the netlist
# The kit's models are RVT only, so the models script copies them to LVT and
# SLVT. The bench runs even when the trace fails, so that both judge a bad netlist.
SCAN_DIR = $(CHECKS_DIR)/scan
run_scan_check = \
	python3 scripts/sim_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --netlist $(SCAN_NETLIST) --output $(SCAN_DIR)/cells.v && \
	{ python3 scripts/trace_scan_chains.py --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) --output $(SCAN_DIR)/chains.args $(spare_used); \
	traced=$$?; \
	$(SIMULATOR_TOOL) sim --top scan_shift_tb -nospecify --threads $(CHECK_THREADS) --timescale 1ns/1ps tb/scan_shift_tb.sv $(SCAN_NETLIST) \
		$(SCAN_DIR)/cells.v tb/models/fakeram_256x64.sv -f $(SCAN_EXPECTED) 2>&1 | tee $(SCAN_DIR)/scan_shift.log; \
	test $${PIPESTATUS[0]} -eq 0 -a $$traced -eq 0; }

# Reset the RTL from unknown state
RESET_X_DIR = $(CHECKS_DIR)/reset_x
run_reset_x_check = \
	mkdir -p $(RESET_X_DIR) && \
	$(call run_simulation,reset_x_tb,$(RESET_X_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/reset_x_tb.sv,$(RESET_X_DIR)/reset_x.log)

# Prove the netlist equal to the RTL
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# Spare flops that hold RTL registers take the stage names of those registers
# in the proof's copy of the netlist (EQUIVALENCE_NAMES). Without them the
# checker searched release 2.2 for 25 minutes with no answer, and with them it
# proved it in 80 s.
EQUIVALENCE_DIR = $(CHECKS_DIR)/equivalence
EQUIVALENCE_WALL_SECONDS ?= 3600
empty =
space = $(empty) $(empty)
comma = ,
run_equivalence = \
	mkdir -p $(EQUIVALENCE_DIR)/inputs && \
	NUM_CORES=$(CHECK_THREADS) RESULTS_DIR=$(EQUIVALENCE_DIR)/synthesis STAGES_DIR=$(EQUIVALENCE_DIR)/synthesis/stages \
		$(SYNTHESIS_TOOL) tools/equivalence_stages.tcl > $(EQUIVALENCE_DIR)/stages.log 2>&1 && \
	$(SYNTHESIS_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) && \
	python3 scripts/remove_port.py --port scan_out --netlist $(EQUIVALENCE_NETLIST) --output $(EQUIVALENCE_DIR)/inputs/netlist.v && \
	$(if $(EQUIVALENCE_NAMES),python3 scripts/rename_registers.py --netlist $(EQUIVALENCE_DIR)/inputs/netlist.v \
		--stages $(EQUIVALENCE_DIR)/synthesis/synth.v --names $(EQUIVALENCE_NAMES) --output $(EQUIVALENCE_DIR)/inputs/netlist.v &&) \
	sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB_FILES)))|' -e 's|@TOP@|$(DESIGN_NAME)|g' \
		-e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@WALL_SECONDS@|$(EQUIVALENCE_WALL_SECONDS)|' \
		tools/equivalence_job.yaml > $(EQUIVALENCE_DIR)/job.yaml && \
	cd $$(realpath $(EQUIVALENCE_DIR)) && (time $(EQUIVALENCE_TOOL) --config job.yaml) 2>&1 | tee equivalence.log; test $${PIPESTATUS[0]} -eq 0

# Prove the level engine's region sums equal to release 2.0's
# The reference is written at word level and the candidate is the RTL's two
# modules synthesized whole. The checker runs in the real folder, as above.
# Any exit but 0 fails, an undecided proof or a time-out too.
LEVEL_PROOF_DIR ?= build/level_proof
LEVEL_PROOF_WALL_SECONDS ?= 900
level_proof_sources = formal/level_sums_candidate.sv rtl/clock_gate.sv
run_level_proof = \
	rm -rf $(1) && mkdir -p $(1)/inputs && \
	$(SYNTHESIS_TOOL) ref --top level_sums_reference --findings $(1)/inputs/findings.txt \
		-o $(1)/inputs/reference.v formal/level_sums_reference.sv > $(1)/reference.log 2>&1 && \
	! grep -E '^(x|z|undriven|latch|stop) ' $(1)/inputs/findings.txt && \
	$(SYNTHESIS_TOOL) --top level_sums_candidate $(addprefix --lib ,$(SLOW_LIB_FILES)) \
		-o $(1)/inputs/candidate.v $(level_proof_sources) $(2) > $(1)/candidate.log 2>&1 && \
	sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB_FILES)))|' \
		-e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@WALL_SECONDS@|$(LEVEL_PROOF_WALL_SECONDS)|' \
		tools/level_proof_job.yaml > $(1)/job.yaml && \
	cd $$(realpath $(1)) && taskset -c $(FLOW_CPUS) $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; \
	status=$$?; tail -1 equivalence.log; exit $$status

# Plant a boundary off by one in a copy of the RTL, and pass only if the proof finds it
# Only the checker's exit 1 with its verdict of a difference passes. A
# failing synthesis, a refusal or an undecided proof fails this test.
LEVEL_FAULT ?= formal/level_boundary_off_by_one.patch
level_fault_dir = $(LEVEL_PROOF_DIR)_test
run_level_proof_test = \
	rm -rf $(level_fault_dir) && mkdir -p $(level_fault_dir) && \
	cp rtl/preamble_stats.sv $(level_fault_dir)/preamble_stats.sv && \
	patch --quiet --no-backup-if-mismatch $(level_fault_dir)/preamble_stats.sv $(LEVEL_FAULT) && \
	{ ( $(call run_level_proof,$(level_fault_dir)/proof,$(level_fault_dir)/preamble_stats.sv) ); status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(level_fault_dir)/proof/equivalence.log; then \
		echo "level-proof-test: the planted fault fails the proof, as it must"; \
	else echo "level-proof-test: the proof missed the planted fault (exit $$status)"; exit 1; fi; }
