#!/usr/bin/env bash
# Continuous-integration steps, each a pass or a fail
cd "$(dirname "$0")/.."
root=$(pwd -P)
ci_dir=${CI_DIR:-build/ci}
mkdir -p "$ci_dir"
rm -f "$ci_dir"/*.result

# Remove make's job slots, since every step below has its own thread count
export MAKEFLAGS=$(sed -E 's/ -j[0-9]*| --jobserver-(auth|fds)=[^ ]*//g' <<< "${MAKEFLAGS:-}")

# Limit a count to a range: clamp VALUE LOW HIGH
clamp() {
    local value=$1
    ((value < $2)) && value=$2
    ((value > $3)) && value=$3
    echo "$value"
}

# Share the cores
# The function sign-off runs beside the flow, and after the flow the routed sign-off and two lanes of
# checks share what the function sign-off leaves.
cores=${CI_CORES:-$(nproc)}
function_jobs=$(clamp $((cores / 3)) 1 4)
rest=$(clamp $((cores - function_jobs)) 1 "$cores")
# Pin the flow to its usual eight threads, so that its layout repeats on any machine
flow_threads=8
lane_threads=$(clamp $((rest / 4)) 1 4)
routed_jobs=$(clamp $((rest - 3 * lane_threads)) 1 4)
echo "ci: $cores cores: function sign-off -j $function_jobs, flow $flow_threads threads;" \
     "after the flow, routed sign-off -j $routed_jobs and three lanes of checks on $lane_threads threads each"

CONFIG=signoff/redstart_dpc.toml
ECO_CONFIG=signoff/redstart_dpc_eco2.toml
PLACED=build/flow/results/asap7/redstart_dpc/base/3_place.def
checks_make=(make TOOL_THREADS="$lane_threads" CHECK_THREADS="$lane_threads" SIM_THREADS="$lane_threads"
             EQUIV_THREADS="$lane_threads" VIEWS_THREADS="$lane_threads")

# Print lines as one block, since the lanes finish steps at any time
say() {
    {
        flock 9
        printf '%s\n' "$@"
    } 9> "$ci_dir/print.lock"
}

# Run one named step, keep its log and its result
plan=()
planning=1
step() {
    local name=$1
    shift
    if [ "$planning" = 1 ]; then
        plan+=("$name")
        return
    fi
    say "ci: $name: $*"
    local start=$SECONDS
    if "$@" > "$ci_dir/$name.log" 2>&1; then
        echo passed > "$ci_dir/$name.result"
        say "ci: $name: passed in $((SECONDS - start)) s"
    else
        echo failed > "$ci_dir/$name.result"
        say "ci: $name: FAILED in $((SECONDS - start)) s, last lines:" "$(tail -25 "$ci_dir/$name.log")"
    fi
}

# Run a step that reads the flow's results, or fail it when the flow failed
after_flow() {
    if [ "$planning" = 0 ] && [ "$(cat "$ci_dir/flow-final.result" 2> /dev/null)" != passed ]; then
        echo failed > "$ci_dir/$1.result"
        say "ci: $1: FAILED, not run since flow-final failed"
        return
    fi
    step "$@"
}

# Model, cases and the function sign-off, which need no layout
function_lane() {
    step model-unit python3 -m unittest discover -s model -p 'test_*.py'
    step generated-cases scripts/check_generated.sh
    step signoff-function signoff run $CONFIG --only lock,design,bench,coverage,mutants -j "$function_jobs" \
        --out "$ci_dir/signoff-function"
}

# The flow to GDS, with the placed DEF that the early sign-off and the floorplan check read
flow_step() {
    step flow-final make TOOL_THREADS="$flow_threads" final report-place "$root/$PLACED"
}

# Routed design's layout and timing
# The port audit behind clocks, sdc, constrained and exceptions takes over two hours at this size, so CI
# leaves those checks to the whole sign-off run.
routed_lane() {
    after_flow signoff-routed signoff run $CONFIG -j "$routed_jobs" --out "$ci_dir/signoff-routed" \
        --only placement,macros,grid,routing,parasitics,slack,electrical
}

# Early sign-off, then the floorplan, overflow, layer and clock checks
layout_lane() {
    after_flow signoff-early signoff run $CONFIG --early "$PLACED" -j "$lane_threads" --out "$ci_dir/signoff-early"
    after_flow floorplan "${checks_make[@]}" check-floorplan
    after_flow slvt-share "${checks_make[@]}" check-vt
    after_flow slvt-share-bad "${checks_make[@]}" check-vt-bad
    step floorplan-bad "${checks_make[@]}" check-floorplan-bad
    after_flow overflow "${checks_make[@]}" check-overflow
    after_flow overflow-bad "${checks_make[@]}" check-overflow-bad
    after_flow gds-layers "${checks_make[@]}" check-gds-layers
    after_flow gds-layers-bad "${checks_make[@]}" check-gds-layers-bad
    after_flow clock-report "${checks_make[@]}" report-clocks
    after_flow clock-report-bad "${checks_make[@]}" report-clocks-bad
}

# Equivalence, simulations and views of the final netlist
netlist_lane() {
    after_flow equiv-final "${checks_make[@]}" equiv-final
    after_flow equiv-final-bad "${checks_make[@]}" equiv-final-bad
    after_flow scan-flush "${checks_make[@]}" scan-flush
    after_flow scan-flush-bad "${checks_make[@]}" scan-flush-bad
    after_flow reset-unknowns "${checks_make[@]}" xcheck
    step reset-unknowns-bad "${checks_make[@]}" xcheck-bad
}

# Release layout, the new layout of the patched RTL, and its bench, frozen items and equivalence
# The ECO configuration judges the new layout against the release layout that the flow has just rebuilt.
eco_lane() {
    after_flow release-layout "${checks_make[@]}" check-release
    after_flow eco-layout "${checks_make[@]}" TOOL_THREADS="$flow_threads" eco-src eco-synth eco
    if [ "$planning" = 0 ] && [ "$(cat "$ci_dir/eco-layout.result" 2> /dev/null)" != passed ]; then
        echo failed > "$ci_dir/signoff-eco.result"
        say "ci: signoff-eco: FAILED, not run since eco-layout failed"
        return
    fi
    # Judge the ECO beside the views, which the plan lists in order
    local eco_signoff=(signoff run $ECO_CONFIG --only lock,design,bench,frozen,equiv -j "$lane_threads"
                       --out "$ci_dir/signoff-eco")
    if [ "$planning" = 1 ]; then
        step signoff-eco "${eco_signoff[@]}"
    else
        step signoff-eco "${eco_signoff[@]}" &
    fi

    # The hand-off views are those of the ECO layout, and their timing sessions run four at a time, since eight with the other lanes ran out of memory
    step views "${checks_make[@]}" -j 4 handoff check-views
    step views-bad "${checks_make[@]}" -j 4 check-views-bad
    wait
}

# List the steps
for group in function_lane flow_step routed_lane layout_lane netlist_lane eco_lane; do
    "$group"
done
planning=0

# Each lane gets a process group of its own, so that an interrupt can stop the lanes with their tools
stop_lanes() {
    echo "ci: stopping the lanes"
    local id
    for id in $(jobs -p); do
        kill -TERM -- "-$id" 2> /dev/null
    done
    exit 130
}
trap stop_lanes INT TERM

# Run the function sign-off beside the flow, and the rest after it
set -m
function_lane &
set +m
flow_step
set -m
routed_lane &
layout_lane &
netlist_lane &
eco_lane &
set +m
wait
trap - INT TERM

# Steps that fail for a recorded cause, which CI runs and reports but does not count as failures
listed_misses=()

# Count every planned step, and a step without a result as failed
passed=0
failed=0
missed=0
failures=()
for name in "${plan[@]}"; do
    listed=0
    for miss in "${listed_misses[@]}"; do
        [ "$name" = "$miss" ] && listed=1
    done
    if [ "$(cat "$ci_dir/$name.result" 2> /dev/null)" = passed ]; then
        passed=$((passed + 1))
        [ "$listed" = 1 ] && echo "ci: $name passed but is still listed as a miss"
    elif [ "$listed" = 1 ]; then
        missed=$((missed + 1))
        echo "ci: listed miss: $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]
