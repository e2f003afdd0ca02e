#!/usr/bin/env bash
# Model runs for the tap messages and the bank pipeline

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
build=${MODEL_BUILD:-$root/build/formal}
threads=2
limit=300
failures=0
passes=0

fail() {
  echo "run_models: $*" >&2
  exit 1
}

# Check the tools first
command -v rumur >/dev/null 2>&1 || fail "rumur not found (install the Debian package rumur)"
command -v cc >/dev/null 2>&1 || fail "no C compiler (cc) found"
command -v timeout >/dev/null 2>&1 || fail "timeout not found"
mkdir -p "$build" || fail "cannot create $build"
echo "run_models: $(rumur --version 2>&1 | head -n 1), $(cc --version | head -n 1)"

# Build and run one model. Each setting NAME=VALUE replaces a constant of the
# model in its copy. Expect "pass", or the error message that the run must
# stop on.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$build/$name.m" log="$build/$name.log" status setting

  cp "$here/$model" "$source" || fail "cannot copy $model"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    sed -i -E "s/^(  $constant : )[A-Za-z0-9_]+;/\1$value;/" "$source"
    grep -q "^  $constant : $value;" "$source" || fail "$name: no constant $constant in $model"
  done

  local run_threads=${RUN_THREADS:-$threads} run_limit=${RUN_LIMIT:-$limit}
  echo "run_models: $name: generating and compiling"
  rumur --threads "$run_threads" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
    || fail "$name: rumur failed, see $build/$name.rumur.log"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 \
    || fail "$name: compile failed, see $build/$name.cc.log"

  echo "run_models: $name: checking (limit ${run_limit} s, ${run_threads} threads)"
  timeout "$run_limit" "$build/$name" > "$log" 2>&1
  status=$?
  local explored
  explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no verdict within ${run_limit} s"
    failures=$((failures + 1))
    return
  fi
  if [ -z "$explored" ]; then
    echo "FAIL $name: no state count in $log (exit $status)"
    failures=$((failures + 1))
    return
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found\.' "$log"; then
      echo "PASS $name: $explored"
      passes=$((passes + 1))
    else
      echo "FAIL $name: $(grep -A 2 'error trace for the error' "$log" | tail -n 1 | sed 's/^[[:space:]]*//') ($explored)"
      failures=$((failures + 1))
    fi
  else
    # A variant must stop on its own counterexample, not on another error
    if [ "$status" -ne 0 ] && grep -A 2 'error trace for the error' "$log" | grep -qF "$expect"; then
      echo "PASS $name: stops on \"$expect\" ($explored)"
      passes=$((passes + 1))
    else
      echo "FAIL $name: expected \"$expect\", exit $status ($explored)"
      failures=$((failures + 1))
    fi
  fi
}

only=${1:-all}

# Decided rules
if [ "$only" = all ] || [ "$only" = messages ]; then
  run messages dpc_messages.m pass
  run messages_snoops_first dpc_messages.m pass TRANSACTION_LIMIT=4 OPENING_SNOOPS=2
  run messages_four dpc_messages.m pass TRANSACTION_LIMIT=4 LINE_COUNT=1
fi
if [ "$only" = all ] || [ "$only" = pipeline ]; then
  run pipeline dpc_bank_pipeline.m pass
fi

# Rules as first written, each stopping on its counterexample
if [ "$only" = all ] || [ "$only" = variants ]; then
  stale='invariant "quiescent bank holds the newest data of its line" failed'
  run messages_snoop_key_hit dpc_messages.m "beat matches keys in two entries" SNOOP_KEY_HIT_FIRST=false
  run messages_kept_snoop dpc_messages.m "retried key meets an entry kept for a silent snoop" KEPT_SNOOP_KEEPS_ENTRY=false
  # Either tap can meet the beat first, depending on thread timing
  run messages_beat_and_request dpc_messages.m "write one entry in one cycle" REQUEST_TAKES_ENTRY_FROM_BEAT=false
  run messages_split_line dpc_messages.m "$stale" SPLIT_LINE_UNKNOWN=false
  run messages_attach_after_data dpc_messages.m "$stale" ATTACH_AFTER_DATA_UNKNOWN=false TRANSACTION_LIMIT=4 LINE_COUNT=1
  run messages_write_first dpc_messages.m "$stale" WRITE_FIRST_MERGE=true
  run messages_retried_fill dpc_messages.m "$stale" MERGE_INTO_RETRIED_FILL=true
  run messages_short_drain dpc_messages.m "tracker or lost-update queue does not drain" DRAIN_LIMIT=1
  run messages_reclaim_next dpc_messages.m "request reclaims a snoop entry above the lowest one" \
    RECLAIM_PICK_REFUSED=false TRANSACTION_LIMIT=4 OPENING_SNOOPS=2
  run messages_second_write_holds dpc_messages.m "clean half differs from the stored signature (false flag)" \
    SECOND_WRITE_HOLDS_LINE=true TRANSACTION_LIMIT=4 LINE_COUNT=1
  run messages_first_key_hit dpc_messages.m "beat of a tracked transaction matches no entry" \
    FIRST_KEY_HIT_DROPS_KEPT_KEY=false TRANSACTION_LIMIT=4 LINE_COUNT=1
  run messages_write_after_snoop_data dpc_messages.m "$stale" \
    WRITE_AFTER_SNOOP_DATA_UNKNOWN=false TRANSACTION_LIMIT=4 LINE_COUNT=1
  run pipeline_dr17 dpc_bank_pipeline.m "read and write meet on the SRAM port" WRITE_RESERVE_DELAY=2
  run pipeline_no_hold dpc_bank_pipeline.m "read misses the latest write of its index" SAME_INDEX_HOLD=false
  run pipeline_short_drain dpc_bank_pipeline.m "bank pipeline does not drain" DRAIN_LIMIT=1
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ] && [ "$passes" -gt 0 ]
