#!/bin/bash
# Integration run

# Runs every step in order, goes on after a failure so that the log shows
# all of them, and ends with one summary line.
cd "$(dirname "$0")/.."

make_cmd=${MAKE:-make}
passed=0
failed=0
failures=""
mkdir -p build/ci

# Run one step and record its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 25 "build/ci/$name.log"
  fi
  tail -n 4 "build/ci/$name.log" | sed 's/^/    /'
}

# Function: unit benches, the testbench, sign-off's function checks
step unit $make_cmd unit
step bench $make_cmd bench
step function-top $make_cmd function-top
step function-partition $make_cmd function-partition

# Layout of the partition through placement, then its views
# Each level's layout runs at the thread count of its recorded runs, because
# placement repeats exactly only at a fixed count.
step partition-place $make_cmd partition-place NUM_CORES=8
step partition-views $make_cmd partition-views NUM_CORES=8
step check-floorplan $make_cmd check-floorplan check-floorplan-bad

# Layout of the top on the placed partition's views
step top-place $make_cmd top-place NUM_CORES=4
step top-check-floorplan $make_cmd top-check-floorplan
step scan-shift $make_cmd scan-shift scan-shift-bad

# Constraints and taps before routing, and equivalence of the placed netlists
step partition-early $make_cmd partition-early
step top-early $make_cmd top-early
step equiv-partition $make_cmd equiv-partition
step equiv-top $make_cmd equiv-top

if [ -n "$failures" ]; then
  echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
