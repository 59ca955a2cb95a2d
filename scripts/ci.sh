#!/bin/bash
# Every check of a landing; each one's log goes to build/ci/. The last
# line counts the checks that passed and failed.
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status
passed=0
failed=0

# THREADS AND JOBS
# Two source lanes of 4 jobs run beside a layout of 6 threads on the
# 15-core machine. Global and detailed routing wrote the same partition
# database at 2 and 4 threads, so CI's layout is that of make signoff.
source_jobs=${CI_SOURCE_JOBS:-4}
routed_jobs=${CI_ROUTED_JOBS:-6}
early_jobs=${CI_EARLY_JOBS:-2}
export THREADS=${CI_THREADS:-6}

# STEPS
# A step writes its exit status and seconds to build/ci/NAME.status, in
# the foreground or the background alike. A step without that file, such
# as one that was killed, fails.
run_step() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > build/ci/$name.log 2>&1
    local status=$?
    echo "$status $(( $(date +%s) - start ))" > build/ci/$name.status
    return $status
}

report() {
    local name=$1
    local status=missing
    local seconds=-
    if [ -f build/ci/$name.status ]; then
        read status seconds < build/ci/$name.status
    fi
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($seconds s, status $status)"
        tail -30 build/ci/$name.log
    fi
}

step() {
    run_step "$@"
    report $1
}

# Waits for a background lane and reports each of its steps.
collect() {
    local pid=$1
    shift
    wait $pid
    for name in "$@"; do
        report $name
    done
}

# SIGN-OFF OF THE SOURCES
# Bench and mutants of each level, in the background while the flow runs.
source_lane() {
    local level=$1
    run_step signoff_bench_$level signoff run signoff/$level.toml --only lock,design,bench,coverage -j $source_jobs \
        --out build/signoff/ci_$level
    run_step signoff_mutants_$level signoff run signoff/$level.toml --only mutants -j $source_jobs \
        --out build/signoff/ci_mutants_$level
}

source_lane dei_top &
source_top=$!
source_lane dei_chan &
source_chan=$!

# MODEL AND CASES
step model_selftest python3 model/selftest.py
step cases_rebuilt bash -c 'python3 model/gen_cases.py --out build/ci/cases --n 2 > /dev/null && diff -r -x README.txt -x floorplan_bad -x floorplan_bad_top build/ci/cases tests/cases'

# FOUR-STATE SIMULATION
step xprop_sim make xprop-sim
step xprop_fault make test-xprop

# SLOT AT LONG READ LATENCY
step slot_latency make slot-latency
step slot_latency_fault make test-slot-latency
step slot_cases make -j2 slot-cases
step slot_cases_fault make test-slot-cases
step slot_late_full make -j4 slot-late-full

# SLOT UNDER WRITE STALLS
step slot_stalls make -j4 slot-stalls
step slot_stalls_fault make test-slot-stalls

step signoff_lock signoff lock

# FLOW AT FULL SIZE
# The partition goes to GDS first, since the top is built with the views
# of the finished partition. The early sign-off of each placed level runs
# beside the next layout step.
step stitch_dei_chan make stitch-dei_chan
run_step early_dei_chan signoff run signoff/dei_chan.toml --early build/dei_chan/4_1_stitch.def -j $early_jobs \
    --out build/signoff/ci_early_dei_chan &
early_chan=$!
step layout_dei_chan make finish-dei_chan
step views_dei_chan make views-dei_chan
step stitch_dei_top make stitch-dei_top
run_step early_dei_top signoff run signoff/dei_top.toml --early build/dei_top/4_1_stitch.def -j $early_jobs \
    --out build/signoff/ci_early_dei_top &
early_top=$!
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
collect $early_chan early_dei_chan
collect $early_top early_dei_top

# SIGN-OFF OF THE ROUTED LAYOUTS
# Macros, supplies, routing and slack of both levels side by side; a miss
# passes only where signoff/pending lists it.
run_step routed_dei_chan signoff run signoff/dei_chan.toml --only macros,grid,routing,slack -j $routed_jobs \
    --out build/signoff/ci_routed_dei_chan &
routed_chan=$!
run_step routed_dei_top signoff run signoff/dei_top.toml --only macros,grid,routing,slack -j $routed_jobs \
    --out build/signoff/ci_routed_dei_top &
routed_top=$!
collect $routed_chan routed_dei_chan
collect $routed_top routed_dei_top

collect $source_top signoff_bench_dei_top signoff_mutants_dei_top
collect $source_chan signoff_bench_dei_chan signoff_mutants_dei_chan

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
