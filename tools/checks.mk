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
	{ python3 scripts/trace_scan_chains.py --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) --output $(SCAN_DIR)/chains.args; \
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
	sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB_FILES)))|' -e 's|@TOP@|$(DESIGN_NAME)|g' \
		-e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@WALL_SECONDS@|$(EQUIVALENCE_WALL_SECONDS)|' \
		tools/equivalence_job.yaml > $(EQUIVALENCE_DIR)/job.yaml && \
	cd $$(realpath $(EQUIVALENCE_DIR)) && (time $(EQUIVALENCE_TOOL) --config job.yaml) 2>&1 | tee equivalence.log; test $${PIPESTATUS[0]} -eq 0
