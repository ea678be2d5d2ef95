#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Check the reference model and the committed cases
step model python3 model/check_model.py

# Judge the bench, coverage and mutants on the RTL
step function signoff run signoff/bmrx.toml --only lock,design,bench,coverage,mutants --out build/ci/function


# Show the abstract check failing on a moved pin
step abstract_check make check-abstract-test

# Run the RTL from X through the minimum resets
step reset_x make reset-x-check

# Prove the skid entry property of the burst controller
step skid_proof make skid-proof

# Prove the store window of the burst controller, and see the proof fail on a planted late store and on a swap whose
# clock gate opens late
step store_proof make store-proof
step store_proof_test make store-proof-test
step store_proof_gate_test make store-proof-test STORE_FAULT=tests/faults/swap_gate_late.patch PROOF_DIR=build/proof_gate

# Prove the level engine's region sums, and see the proof fail on a planted boundary
step level_proof make level-proof
step level_proof_test make level-proof-test

# Build the layout at full size as far as the flow goes
step layout make place

# Show the spare check failing on a removed group and on a chained spare flop
step spares_check make check-spares-test LAYOUT=place

# Hold the placed design to the floorplan and scan targets
step floorplan make check-floorplan

# Judge the constraints and taps on the placed design
step early signoff run signoff/bmrx.toml --early build/bmrx/place.def --out build/ci/early

# Route the layout and stream its GDS
step route make gds

# Extract the routed layout for the timing ECO
step extract signoff run signoff/bmrx.toml --only parasitics --out build/signoff_slack

# Repair the last violations on the routed layout
step eco make eco SIGNOFF_OUT=build/signoff_slack

# Judge macros, supplies, routing and slack of the repaired layout
# The early run above already judges constraints and unconstrained endpoints.
step layout_signoff signoff run signoff/bmrx.toml -D layout=eco --only macros,grid,routing,slack,electrical --out build/ci/layout

# Shift every scan chain of the repaired netlist
step scan make scan-check SCAN_NETLIST=build/bmrx/eco.v

# Prove the repaired netlist equal to the RTL
step equivalence make equivalence EQUIVALENCE_NETLIST=build/bmrx/eco.v

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
