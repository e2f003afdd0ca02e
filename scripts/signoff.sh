#!/usr/bin/env bash
# Whole sign-off from a clean build
set -uo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-redstart_dpc}
config=${SIGNOFF_CONFIG:-signoff/$design.toml}
signoff_command=${SIGNOFF_EXE:-signoff}
signoff_jobs=${SIGNOFF_JOBS:-4}
signoff_args=${SIGNOFF_ARGS-"--record"}
summary_dir=${SIGNOFF_DIR:-build/signoff}
step_dir=$summary_dir/steps
make_command=${MAKE:-make}

# Tell a dry run (make -n) from a real one
make_flags=${MAKEFLAGS:-}
dry_run=0
case ${make_flags%% *} in
    -*) ;;
    *n*) dry_run=1 ;;
esac
[ "${1:-}" = --dry-run ] && dry_run=1

# Take the build's targets and folders from make
for name in SIGNOFF_LAYOUT SIGNOFF_KEEP SIGNOFF_CLEAN_DIRS; do
    if [ -z "${!name:-}" ]; then
        echo "signoff: $name is not set; start the run with make signoff"
        exit 2
    fi
done
clean=${SIGNOFF_CLEAN:-1}
read -r -a layout_targets <<< "$SIGNOFF_LAYOUT"
# An ECO adds a check of the release layout, the patch and its layout, and the checks then read the ECO layout
read -r -a release_targets <<< "${SIGNOFF_RELEASE:-}"
read -r -a eco_targets <<< "${SIGNOFF_ECO:-}"
read -r -a check_vars <<< "${SIGNOFF_CHECK_VARS:-}"
read -r -a clean_dirs <<< "$SIGNOFF_CLEAN_DIRS"
keep=()
for file in $SIGNOFF_KEEP; do
    keep+=(-o "$file")
done
# The views step builds the views, and the checks after it read them as built
checks_keep=("${keep[@]}")
for file in ${SIGNOFF_KEEP_VIEWS:-}; do
    checks_keep+=(-o "$file")
done

# Remove make's job slots, since every step below has its own thread count
export MAKEFLAGS=$(sed -E 's/ -j[0-9]*| --jobserver-(auth|fds)=[^ ]*//g' <<< "$make_flags")

# Limit a count to a range: clamp VALUE LOW HIGH
clamp() {
    local value=$1
    ((value < $2)) && value=$2
    ((value > $3)) && value=$3
    echo "$value"
}

# Share the cores
# The whole run keeps its own cores for its three hours, and four lanes of checks split the rest. The
# equivalence lane gets what the division leaves over, because its bad case has a wall-clock budget.
cores=${SIGNOFF_CORES:-$(nproc)}
# Pin the builds to their usual eight threads, so that the layout repeats on any machine
build_threads=8
views_threads=$(clamp "$cores" 1 4)
rest=$(clamp $((cores - signoff_jobs)) 1 "$cores")
lane_threads=$(clamp $((rest / 4)) 1 4)
equiv_threads=$(clamp $((rest - 3 * lane_threads)) 1 4)
thread_plan="$cores cores: builds $build_threads threads, views $views_threads, sign-off -j $signoff_jobs,"
thread_plan+=" check lanes $lane_threads each, equivalence $equiv_threads"

build_make=("$make_command" TOOL_THREADS="$build_threads" VIEWS_THREADS="$views_threads")
lane_make=("$make_command" "${checks_keep[@]}" TOOL_THREADS="$lane_threads" CHECK_THREADS="$lane_threads"
           SIM_THREADS="$lane_threads" EQUIV_THREADS="$lane_threads" VIEWS_THREADS="$lane_threads" "${check_vars[@]}")
equiv_make=("$make_command" "${checks_keep[@]}" EQUIV_THREADS="$equiv_threads" "${check_vars[@]}")

# Print a command with the kept layout files left out
show_command() {
    local word skip=0 kept=0 shown=()
    for word in "$@"; do
        if [ "$skip" = 1 ]; then
            skip=0
        elif [ "$word" = -o ]; then
            skip=1
            [ "$kept" = 0 ] && shown+=("-o <layout files>")
            kept=1
        else
            shown+=("$word")
        fi
    done
    echo "${shown[*]}"
}

# Result of a finished step: PASS, FAIL or nothing
result_of() {
    local verdict=
    [ -f "$step_dir/$1.result" ] && read -r verdict _ < "$step_dir/$1.result"
    echo "$verdict"
}

result_line() {
    printf '%-22s %-4s %6d s%s\n' "$1" "$2" "$3" "${4:+   $4}"
}

# Keep a step's result and print its line
finish() {
    echo "$2 $3 ${4:-}" > "$step_dir/$1.result"
    result_line "$@"
}

# Run one step after the steps it needs: step NAME NEEDS COMMAND...
# NEEDS is a comma-separated list of earlier steps, or "". With last_line set, the step passes only when
# the last line that it prints is that line, alone or followed by a space and more (the design's name and
# counts after the verdict).
plan=()
mode=plan
step() {
    local name=$1 needs=$2
    shift 2
    case $mode in
        plan)
            plan+=("$name")
            return ;;
        dry)
            printf '%-22s after %-10s %s\n' "$name" "${needs:--}" "$(show_command "$@")"
            return ;;
    esac

    local need
    for need in ${needs//,/ }; do
        if [ "$(result_of "$need")" != PASS ]; then
            finish "$name" FAIL 0 "not run, since $need did not pass"
            return
        fi
    done

    echo "$name: started"
    local log=$step_dir/$name.log start=$SECONDS status=0 note=
    echo "command: $*" > "$log"
    "$@" >> "$log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    if [ "$status" -eq 127 ]; then
        note="cannot run: $1 not found"
    elif [ "$status" -ne 0 ]; then
        note="exit $status, log $log"
    fi
    if [ -n "${last_line:-}" ] && [ "$status" -ne 127 ]; then
        local last
        last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 | tr -d '\r' | sed 's/[[:space:]]*$//')
        if [ "$last" != "$last_line" ] && [[ "$last" != "$last_line "* ]]; then
            [ "$status" -eq 0 ] && status=1
            note="last line: ${last:-none}, log $log"
        fi
    fi
    if [ "$status" -eq 0 ]; then
        finish "$name" PASS "$seconds"
    else
        finish "$name" FAIL "$seconds" "$note"
    fi
}

# Stack, synthesis, layout to GDS and the hand-off views
build_steps() {
    local first=
    if [ "$clean" = 1 ]; then
        step clean "" rm -rf "${clean_dirs[@]}"
        first=clean
    fi
    step stack "$first" "${build_make[@]}" stack
    step synthesis stack "${build_make[@]}" synth
    step layout synthesis "${build_make[@]}" "${layout_targets[@]}"
    built=layout
    if [ ${#release_targets[@]} -gt 0 ]; then
        step release layout "${build_make[@]}" "${release_targets[@]}"
        built=release
    fi
    if [ ${#eco_targets[@]} -gt 0 ]; then
        step eco "$built" "${build_make[@]}" "${eco_targets[@]}"
        built=eco
    fi
    step views "$built" "${build_make[@]}" "${keep[@]}" handoff "${check_vars[@]}"
}

signoff_lane() {
    last_line="SIGNOFF PASS" step signoff-run "$built" \
        "$signoff_command" run "$config" -j "$signoff_jobs" $signoff_args
}

layout_lane() {
    step check-floorplan "$built" "${lane_make[@]}" check-floorplan
    step check-floorplan-bad stack "${lane_make[@]}" check-floorplan-bad
    step check-vt "$built" "${lane_make[@]}" check-vt
    step check-vt-bad "$built" "${lane_make[@]}" check-vt-bad
    step check-overflow "$built" "${lane_make[@]}" check-overflow
    step check-overflow-bad "$built" "${lane_make[@]}" check-overflow-bad
    step check-gds-layers "$built" "${lane_make[@]}" check-gds-layers
    step check-gds-layers-bad "$built" "${lane_make[@]}" check-gds-layers-bad
}

clock_and_view_lane() {
    step report-clocks "$built" "${lane_make[@]}" report-clocks
    step report-clocks-bad "$built" "${lane_make[@]}" report-clocks-bad
    step check-views views "${lane_make[@]}" check-views
    step check-views-bad views "${lane_make[@]}" check-views-bad
}

simulation_lane() {
    step scan-flush "$built" "${lane_make[@]}" scan-flush
    step scan-flush-bad "$built" "${lane_make[@]}" scan-flush-bad
    step xcheck "$built" "${lane_make[@]}" xcheck
    step xcheck-bad "" "${lane_make[@]}" xcheck-bad
}

equivalence_lane() {
    step equiv-final "$built" "${equiv_make[@]}" equiv-final
    step equiv-final-bad "$built" "${equiv_make[@]}" equiv-final-bad
}

lanes=(signoff_lane layout_lane clock_and_view_lane simulation_lane equivalence_lane)

# List the steps
for group in build_steps "${lanes[@]}"; do
    "$group"
done

# Print the plan only, on a dry run
if [ "$dry_run" = 1 ]; then
    echo "signoff: dry run, $thread_plan"
    [ "$clean" = 1 ] && echo "signoff: the build starts from empty folders: ${clean_dirs[*]}"
    echo "signoff: the checks never remake these layout files: $SIGNOFF_KEEP"
    mode=dry
    for group in build_steps "${lanes[@]}"; do
        echo "signoff: $group"
        "$group"
    done
    exit 0
fi

# Refuse to empty a folder outside the checkout
for folder in "${clean_dirs[@]}"; do
    case $folder in
        /* | *..*)
            echo "signoff: will not remove $folder, which may lie outside the checkout"
            exit 2 ;;
    esac
done

mkdir -p "$step_dir"
rm -f "$step_dir"/*.result "$step_dir"/*.log
started=$(date '+%Y-%m-%d %H:%M:%S %z')
echo "signoff: $thread_plan"
mode=run

# Build in order
build_steps

# Run the whole sign-off and the checks side by side
# Each lane gets a process group of its own, so that an interrupt can stop the lanes with their tools.
stop_lanes() {
    echo "signoff: stopping the lanes"
    local id
    for id in $(jobs -p); do
        kill -TERM -- "-$id" 2> /dev/null
    done
    exit 130
}
trap stop_lanes INT TERM
set -m
for lane in "${lanes[@]}"; do
    "$lane" &
done
set +m
wait
trap - INT TERM
ended=$(date '+%Y-%m-%d %H:%M:%S %z')

# Summary
commit=$(git rev-parse HEAD 2> /dev/null || echo unknown)
changed=$(git status --porcelain --untracked-files=no 2> /dev/null | wc -l)
failures=()
{
    echo "Sign-off of $design"
    echo
    echo "commit   $commit, $changed tracked files changed against it"
    if [ "$clean" = 1 ]; then
        echo "build    from empty folders: ${clean_dirs[*]}"
    else
        echo "build    on the existing folders (SIGNOFF_CLEAN=0)"
    fi
    echo "command  $signoff_command run $config -j $signoff_jobs $signoff_args"
    echo "threads  $thread_plan"
    echo "started  $started"
    echo "ended    $ended"
    echo
    for name in "${plan[@]}"; do
        if [ -f "$step_dir/$name.result" ]; then
            read -r verdict seconds note < "$step_dir/$name.result"
        else
            verdict=FAIL seconds=0 note="no result"
        fi
        [ "$verdict" = PASS ] || failures+=("$name")
        result_line "$name" "$verdict" "$seconds" "$note"
    done
    echo
    if [ ${#failures[@]} -eq 0 ]; then
        echo "result   PASS, ${#plan[@]} of ${#plan[@]} steps passed"
    else
        echo "result   FAIL, ${#failures[@]} of ${#plan[@]} steps failed: ${failures[*]}"
    fi
} > "$summary_dir/summary.txt"

tail -n 1 "$summary_dir/summary.txt"
echo "signoff: summary in $summary_dir/summary.txt, step logs in $step_dir"
[ ${#failures[@]} -eq 0 ]
