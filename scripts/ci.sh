#!/bin/bash
# Integration run

# Runs every step in order, goes on after a failure so that the log shows
# all of them, and ends with one summary line.
cd "$(dirname "$0")/.."

make_cmd=${MAKE:-make}
ECO_ROUTED=build/ecr_router/orfs/results/asap7/ecr_router/eco/6_final.odb
passed=0
failed=0
open=0
failures=""
mkdir -p build/ci
rm -f build/ci/*.status

# A step that signoff/pending lists under its own name (a key without a
# colon) is a known miss: its failure is reported and does not fail the run,
# and a pass fails it, so that the row is removed.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Record the result of one step
judge() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ] && ! listed "$name"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  elif [ "$status" -ne 0 ] && listed "$name"; then
    open=$((open + 1))
    echo "ci: $name failed in $seconds s, as signoff/pending lists it:"
    grep "^$name[[:space:]]" signoff/pending | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    if [ "$status" -eq 0 ]; then
      echo "ci: $name passed, but signoff/pending still lists it"
    else
      echo "ci: $name FAILED in $seconds s, last lines:"
      tail -n 25 "build/ci/$name.log"
    fi
  fi
}

# Run one step
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  "$@" > "build/ci/$name.log" 2>&1
  judge "$name" $? $((SECONDS - start))
  tail -n 4 "build/ci/$name.log" | sed 's/^/    /'
}

# Function: unit benches and the testbench, of release 1.1's sources and of
# the patched copy of release 1.2. The mutants of the fix (make eco-mutants,
# 27 minutes) run outside CI.
step unit $make_cmd unit
step bench $make_cmd bench
step eco-function $make_cmd eco-unit eco-bench

# The netlist summary of each synthesis step and the memory guard of the
# top's sign-off, on bad inputs that must stop them
step guards-bad $make_cmd netlist-summary-bad signoff-memory-bad

# Sign-off's function checks
# They run alone, because the mutant proofs at the top take up to 16 GB each,
# two at a time.
step function-top $make_cmd function-top
step function-partition $make_cmd function-partition

# Layout of the partition through placement, then its views
# Each level's layout runs at the thread count of its recorded runs, because
# placement repeats exactly only at a fixed count.
step partition-place $make_cmd partition-place NUM_CORES=8
step partition-views $make_cmd partition-views NUM_CORES=8
step check-floorplan $make_cmd check-floorplan check-floorplan-bad

# Clock tree, routing and the final stage of the partition, and its views
# for the top
step partition-final $make_cmd partition-final partition-routed-views NUM_CORES=8
step partition-route-report $make_cmd partition-route-report NUM_CORES=8

# Layout of the top on the partition's views: placement on the placed views,
# the later stages on the routed ones
step top-place $make_cmd top-place NUM_CORES=4
step top-check-floorplan $make_cmd top-check-floorplan
step top-final $make_cmd top-final NUM_CORES=4
step top-route-report $make_cmd top-route-report NUM_CORES=4

# The metal-only fix of release 1.2 on the routed top: the start's checksums,
# the patch, its GDS and the masks it changed, and the route report of the
# patched top, which the checks below read
step eco-start $make_cmd eco-start eco-start-bad
step eco-final $make_cmd eco-sources eco-synth eco-final NUM_CORES=4
step eco-masks $make_cmd eco-masks eco-masks-bad
step eco-route-report $make_cmd top-route-report TOP_REPORT_DB=$ECO_ROUTED NUM_CORES=4

# Router violations and slack of both routed levels, hold cells, SLVT share
# and utilization, against signoff/pending, and the check on spoiled reports
step routed-check $make_cmd routed-check routed-check-bad
step spare-list $make_cmd spare-list spare-list-bad eco-spare-check eco-spare-check-bad

# Shift simulation, constraints and taps before routing, equivalence of the
# placed netlists with release 1.1's RTL, and of the patched routed top with
# the patched RTL
step scan-shift $make_cmd scan-shift scan-shift-bad
step partition-early $make_cmd partition-early
step top-early $make_cmd top-early
step equiv-partition $make_cmd equiv-partition equiv-bad-partition
step equiv-top $make_cmd equiv-top equiv-bad-top
step equiv-eco $make_cmd eco-compare eco-signoff-equiv

if [ -n "$failures" ]; then
  echo "ci: failed:$failures"
fi
if [ "$open" -gt 0 ]; then
  echo "ci: $open known misses, listed in signoff/pending"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
