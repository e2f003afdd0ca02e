#!/usr/bin/env bash
# Continuous-integration steps, each a pass or a fail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and keep its log
step() {
    local name=$1
    shift
    echo "ci: $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines:"
        tail -25 "build/ci/$name.log"
    fi
}

PLACED=build/flow/results/asap7/redstart_dpc/base/3_place.def

step model-unit python3 -m unittest discover -s model -p 'test_*.py'
step generated-cases scripts/check_generated.sh
step signoff-function signoff run signoff/redstart_dpc.toml --only lock,design,bench,coverage,mutants -j 4
step flow-final make final report-place
step floorplan make check-floorplan
step slvt-share make check-vt
step floorplan-bad make check-floorplan-bad
step overflow make check-overflow
step overflow-bad make check-overflow-bad
step signoff-early signoff run signoff/redstart_dpc.toml --early "$PLACED"
step scan-flush make scan-flush
step scan-flush-bad make scan-flush-bad
step reset-unknowns make xcheck
step reset-unknowns-bad make xcheck-bad
step gds-layers make check-gds-layers
step gds-layers-bad make check-gds-layers-bad
step clock-report make report-clocks
step clock-report-bad make report-clocks-bad
step equiv-final make equiv-final
step equiv-final-bad make equiv-final-bad
step views make views check-views
step views-bad make check-views-bad
# The port audit behind clocks, sdc, constrained and exceptions takes over two hours at this size, so CI
# leaves those checks to the whole sign-off run.
step signoff-routed signoff run signoff/redstart_dpc.toml -j 4 --out build/ci/signoff-routed \
    --only placement,macros,grid,routing,parasitics,slack,electrical

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
