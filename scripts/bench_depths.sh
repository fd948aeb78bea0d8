#!/bin/sh
# Bench runs at every deskew depth
# usage: scripts/bench_depths.sh [PATCHED_FILE ...]   (replace rtl/NAME.sv by a file of the same name)
# BENCH_DEPTHS_OUT sets the output folder (default build/bench_depths), BENCH_DEPTHS the depths
# (default 7 to 12) and BENCH_DEPTHS_TESTS the runs (default skew_search_phases, skew_search_edge and
# skew_search_spread)
cd "$(dirname "$0")/.."
out=${BENCH_DEPTHS_OUT:-build/bench_depths}
depths=${BENCH_DEPTHS:-"7 8 9 10 11 12"}
tests=${BENCH_DEPTHS_TESTS:-"skew_search_phases skew_search_edge skew_search_spread"}
mkdir -p $out

# List the design and bench files of design.json
files=$out/files.f
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' |
  sed 's|^|'"$PWD"'/|' > $files || exit 1

# Put each patched file in place of its original
for patch in "$@"; do
  name=$(basename "$patch")
  if [ ! -f "$patch" ] || ! grep -q "^$PWD/rtl/$name\$" $files; then
    echo "FAIL no file rtl/$name to replace by $patch"
    exit 1
  fi
  sed -i "s|^$PWD/rtl/$name\$|$(readlink -f "$patch")|" $files
  echo "using $(readlink -f "$patch") for rtl/$name"
done

# Build every depth at once
for depth in $depths; do
  echo "building depth $depth"
  ( verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module elvan_d2d_tb -DELVAN_BENCH_DESKEW_DEPTH=$depth -Mdir $out/depth$depth -o bench \
      models/fakeregfile_128x64.sv tests/smoke/models/*.sv -f $files > $out/build$depth.log 2>&1
    echo $? > $out/build$depth.status ) &
done
wait

# Run each test at each depth
passed=0
failed=0
for depth in $depths; do
  if [ "$(cat $out/build$depth.status)" != 0 ]; then
    grep "%Error" $out/build$depth.log | head -10
    echo "FAIL build depth $depth (see $out/build$depth.log)"
    failed=$((failed + 1))
    continue
  fi
  for test in $tests; do
    log=$out/run_d${depth}_$test.log
    echo "running depth $depth +test=$test"
    start=$(date +%s)
    timeout ${BENCH_DEPTHS_SECONDS:-120} $out/depth$depth/bench +test=$test +period_ns=0.909 > $log 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    grep "missed\|BENCH FAIL\|watchdog" $log
    if [ $status -eq 124 ]; then
      echo "FAIL depth $depth $test: time-out after $seconds s"
      failed=$((failed + 1))
    elif ! grep -q "BENCH FAIL" $log && grep -v "^- " $log | tail -1 | grep -q "^BENCH PASS"; then
      echo "PASS depth $depth $test in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL depth $depth $test in $seconds s (see $log)"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
