#!/bin/bash
# Every check of a landing, in order; each one's log goes to build/ci/.
# The last line counts the checks that passed and failed.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($(( $(date +%s) - start )) s)"
        tail -30 build/ci/$name.log
    fi
}

# MODEL AND CASES
step model_selftest python3 model/selftest.py
step cases_rebuilt bash -c 'python3 model/gen_cases.py --out build/ci/cases --n 2 > /dev/null && diff -r -x README.txt -x floorplan_bad -x floorplan_bad_top build/ci/cases tests/cases'

# FOUR-STATE SIMULATION
step xprop_sim make xprop-sim
step xprop_fault make test-xprop

# SLOT AT LONG READ LATENCY
step slot_latency make slot-latency
step slot_latency_fault make test-slot-latency

# SIGN-OFF OF THE SOURCES
step signoff_lock signoff lock
step signoff_bench_dei_top signoff run signoff/dei_top.toml --only lock,design,bench,coverage -j 8 --out build/signoff/ci_dei_top
step signoff_bench_dei_chan signoff run signoff/dei_chan.toml --only lock,design,bench,coverage -j 8 --out build/signoff/ci_dei_chan
step signoff_mutants_dei_chan signoff run signoff/dei_chan.toml --only mutants -j 8 --out build/signoff/ci_mutants_dei_chan
step signoff_mutants_dei_top signoff run signoff/dei_top.toml --only mutants -j 8 --out build/signoff/ci_mutants_dei_top

# FLOW AT FULL SIZE
# The partition goes to GDS first, since the top is built with the views
# of the finished partition.
step stitch_dei_chan make stitch-dei_chan
step layout_dei_chan make finish-dei_chan
step views_dei_chan make views-dei_chan
step stitch_dei_top make stitch-dei_top
step check_floorplan make check-floorplan
step layout_dei_top make finish-dei_top

# SCAN CHAINS AND SPARE CELLS
step trace_chains_dei_chan make trace-chains-dei_chan
step trace_chains_dei_top make trace-chains-dei_top
step trace_chains_fault make test-trace-chains
step spare_report_dei_chan make spare-report-dei_chan
step spare_report_dei_top make spare-report-dei_top
step spare_report_fault make test-spare-report

# CHECKS OF THE PROJECT'S OWN ON THE LAYOUT
step utilization make utilization-dei_chan UTILIZATION_STAGE=final
step utilization_fault make test-utilization
step channels make channels-dei_top
step channels_fault make test-channels
step area_account_fault make test-area-account
step input_wire make input-wire-dei_chan
step input_wire_fault make test-input-wire

# HAND-OFF VIEWS
step views make views
step views_check make check-views
step views_fault make test-check-views

# SCAN SHIFT SIMULATION
step scan_sim_dei_chan make scan-sim-dei_chan
step scan_sim_dei_top make scan-sim-dei_top
step scan_sim_fault make scan-sim-fault-dei_chan SCAN_FAULT=link SCAN_FAULT_CHAIN=0
step xprop_gate_dei_chan make xprop-sim-gate-dei_chan

# EQUIVALENCE
step equivalence_dei_chan make equivalence-dei_chan
step equivalence_dei_top make equivalence-dei_top
step equivalence_fault make test-equivalence

# EARLY SIGN-OFF ON THE PLACED DESIGNS
step early_dei_chan signoff run signoff/dei_chan.toml --early build/dei_chan/4_1_stitch.def -j 8 --out build/signoff/ci_early_dei_chan
step early_dei_top signoff run signoff/dei_top.toml --early build/dei_top/4_1_stitch.def -j 8 --out build/signoff/ci_early_dei_top

# SIGN-OFF OF THE ROUTED LAYOUTS
# Macros, supplies, routing and slack of each level; a miss passes only
# where signoff/pending lists it.
step routed_dei_chan signoff run signoff/dei_chan.toml --only macros,grid,routing,slack -j 8 --out build/signoff/ci_routed_dei_chan
step routed_dei_top signoff run signoff/dei_top.toml --only macros,grid,routing,slack -j 8 --out build/signoff/ci_routed_dei_top

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
