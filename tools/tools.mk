# Tool commands of the flow

# Synthesis is gatesyn, the router laypnr, the simulator poppy and the
# equivalence checker eqcheck.
SYNTHESIS_TOOL = gatesyn
ROUTER_TOOL = laypnr
SIMULATOR_TOOL = poppy
EQUIVALENCE_TOOL = eqcheck

# Synthesize with the script of this folder
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl

# Router commands of its own, for the stage scripts
export ROUTER_HOOKS = tools/router_hooks.tcl

# Run one stage script in the router, with a log and a fixed thread count on pinned cores
run_router = taskset -c $(FLOW_CPUS) $(ROUTER_TOOL) -exit -no_splash -threads $(NUM_CORES) -log $(2) $(1)

# Versions for the README
tool_versions:
	@$(SYNTHESIS_TOOL) --version
	@$(ROUTER_TOOL) --version
	@$(SIMULATOR_TOOL) --version
	@$(EQUIVALENCE_TOOL) --version
