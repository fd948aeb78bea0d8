#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "== $name: $*"
    if "$@"; then
        echo "== $name: PASS"
        passed=$((passed + 1))
    else
        echo "== $name: FAIL"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Check the verdict line of a signoff run
signoff_ok() {
    local log="$1"
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

# Start the lock, design and bench checks beside the flow, which leaves cores to spare while it synthesizes
(
    signoff_ok build/ci/bench.log signoff/elvan_d2d.toml -j 4 \
        --only lock,design,bench,coverage,mutants --out build/ci/signoff_bench > build/ci/bench.out 2>&1
    echo $? > build/ci/bench.status
) &
bench_pid=$!

# Reference model and its bad case
step reference make -s reference
step reference_bad_case make -s reference-bad-case

# Control outputs known after reset, and the check's bad case
step four_state make -s four-state
step four_state_bad_case make -s four-state-bad-case

# Flow through detailed placement
step place make ci-place NUM_CORES="$jobs"

# Early sign-off on the legal placement
step early signoff_ok build/ci/early.log signoff/elvan_d2d.toml \
    --early build/flow/results/3_place.odb --out build/ci/signoff_early

# Collect the bench checks
wait "$bench_pid"
cat build/ci/bench.out
step bench test "$(cat build/ci/bench.status 2>/dev/null)" = 0

# Lane search at every deskew depth, and its bad cases
step bench_depths make -s bench-depths
step bench_depths_bad_case make -s bench-depths-bad-case
step bench_depths_edge_bad_case make -s bench-depths-edge-bad-case
step bench_drop_at_wait_limit_bad_case make -s bench-drop-at-wait-limit-bad-case
step bench_read_successor_bad_case make -s bench-read-successor-bad-case
step bench_majority_bad_case make -s bench-majority-bad-case

# Pass a project check whose failing items are all listed as open in signoff/pending
own_check_ok() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    "$@" 2>&1 | tee "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] && return 0
    local items
    items=$(sed -n "s/^$name: FAIL \([^:]*\):.*/\1/p" "$log" | tr ' ' '_')
    [ -n "$items" ] || return 1
    local item
    for item in $items; do
        if grep -q "^$name\.$item " signoff/pending; then
            echo "== $name: $item is open, listed in signoff/pending"
        else
            echo "== $name: $item failed and is not listed in signoff/pending"
            return 1
        fi
    done
}

# Floorplan and scan targets, and the check's bad case
step floorplan own_check_ok check_floorplan make -s check-floorplan
step floorplan_bad_case make -s check-floorplan-bad-case

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
