#!/usr/bin/env bash
# eqcheck run on one netlist
set -uo pipefail

expect_difference=0
if [ "$1" = "--expect-difference" ]; then
    expect_difference=1
    shift
fi
here=$(cd "$(dirname "$0")" && pwd)
if [ ! -r "$2" ]; then
    echo "equiv: FAIL: cannot read $2"
    exit 1
fi
netlist=$(realpath "$2")

# Start from an empty folder
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the job runs in the
# real folder and its inputs lie one level below.
run_dir=$(realpath -m "$1")
rm -rf "$run_dir"
mkdir -p "$run_dir/in" "$run_dir/out"
cp "$EQUIV_REF/ref.v" "$EQUIV_REF/ref.v.boxes" "$run_dir/in/"
cp -al "$EQUIV_STAGES" "$run_dir/in/stages" 2>/dev/null || cp -a "$EQUIV_STAGES" "$run_dir/in/stages"

# Take the scan outputs off the netlist, as off the reference
echo "equiv: $netlist without scan_out"
sed -e '/^    scan_out,$/d' -e 's/^ output \[15:0\] scan_out;$/ wire [15:0] scan_out;/' "$netlist" > "$run_dir/in/net.v"
if grep -q -E '^ *scan_out[,)]|^ output .*scan_out;' "$run_dir/in/net.v" \
    || ! grep -q '^ wire \[15:0\] scan_out;$' "$run_dir/in/net.v"; then
    echo "equiv: FAIL: scan_out is still a port of $run_dir/in/net.v"
    exit 1
fi

# Write the job
liberty=$(printf "'%s', " $EQUIV_LIBERTY)
sed -e "s|@TOP@|$EQUIV_TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@WALL_S@|$EQUIV_WALL_S|" "$here/job.yaml.in" > "$run_dir/job.yaml"

# Prove
echo "equiv: eqcheck --config job.yaml in $run_dir"
start=$SECONDS
cd "$run_dir"
"${EQUIV_EXE:-eqcheck}" --config job.yaml 2>&1 | tee out/run.log
status=${PIPESTATUS[0]}
echo "equiv: eqcheck exit $status after $((SECONDS - start)) s"

# Judge
# Exit 0 is a proof and 1 a difference. Any other exit (no answer, a refused input, a tool fault) fails both
# ways, since it shows neither.
if [ "$expect_difference" -eq 1 ]; then
    if [ "$status" -eq 1 ]; then
        echo "equiv: PASS: the difference in $netlist was found"
        exit 0
    fi
    echo "equiv: FAIL: expected exit 1 for $netlist, got $status"
    exit 1
fi
if [ "$status" -eq 0 ]; then
    echo "equiv: PASS: $netlist is equivalent to the RTL"
    exit 0
fi
echo "equiv: FAIL: $netlist is not proven equivalent to the RTL (exit $status)"
exit 1
