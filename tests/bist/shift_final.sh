#!/bin/sh
# Scan shift on the final netlists

set -u
cd "$(dirname "$0")/../.."

: "${SIM_RUN:?set SIM_RUN to the simulator command}"
. tests/bist/common.sh
out=build/finalsim/shift
threads=${SIM_THREADS:-4}
passed=0
failed=0
mkdir -p "$out"

# Take the final layouts and their listings unless the caller names others
partition_database=${PARTITION_DATABASE:-build/ecr_partition/orfs/results/asap7/ecr_partition/base/6_final.odb}
top_database=${TOP_DATABASE:-build/ecr_router/orfs/results/asap7/ecr_router/base/6_final.odb}
partition_listing=${PARTITION_LISTING:-build/ecr_partition/scan_chains.txt}
top_listing=${TOP_LISTING:-build/ecr_router/scan_chains.txt}

# Record one result line
result() {
  case "$2" in
  pass*)
    passed=$((passed + 1)) ;;
  *)
    failed=$((failed + 1)) ;;
  esac
  printf '%-34s %s\n' "$1" "$2"
}

# Run one bench of the scan tests and read its verdict
# Prints the verdict word (PASS, FAIL, or CRASH when the bench did not finish).
run_bench() {
  name=$1
  list=$2
  log=$3
  shift 3
  /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -o "$log.time" \
    timeout 1800 $SIM_RUN -f "$list" "tests/scan/$name.sv" --top "$name" \
    --seed 1 --threads "$threads" -nospecify "$@" > "$log" 2>&1
  echo "  $name ran: $(tail -n 1 "$log.time"), log $log" >&2
  verdict=$(grep "^$name: " "$log" | tail -n 1 | sed "s/^$name: \([A-Z]*\).*/\1/")
  echo "${verdict:-CRASH}"
}

# Collect the models and write the netlists, shared with the memory test
ready=1
copy_cell_models build/finalsim/cells || ready=0
{
  echo build/finalsim/cells/asap7_primitives.v
  ls build/finalsim/cells/asap7_*VT.v tb/sram/*.v
  echo tests/scan/scan_shift_pkg.sv
} > "$out/models.f"
partition_netlist=${PARTITION_NETLIST:-build/finalsim/ecr_partition_final.v}
top_netlist=${TOP_NETLIST:-build/finalsim/ecr_router_final.v}
if [ -z "${PARTITION_NETLIST:-}" ]; then
  write_netlist "$partition_database" "$partition_netlist" || ready=0
fi
if [ -z "${TOP_NETLIST:-}" ]; then
  write_netlist "$top_database" "$top_netlist" || ready=0
fi
for file in "$partition_netlist" "$top_netlist" "$partition_listing" "$top_listing"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    ready=0
  fi
done
{ cat "$out/models.f"; echo "$partition_netlist"; } > "$out/partition.f"
{ cat "$out/models.f"; echo "$partition_netlist"; echo "$top_netlist"; } > "$out/block.f"

if [ "$ready" -eq 0 ]; then
  result "final shift" "FAIL (no cell models, netlist or listing)"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Shift through the partition's 8 chains
echo "partition: $partition_netlist with $partition_listing"
log=$out/partition.log
verdict=$(run_bench ecr_partition_shift_tb "$out/partition.f" "$log" +listing="$partition_listing")
grep -E '^(listing|capture|[0-9]+ bits|  FAIL)' "$log" | sed 's/^/  /'
if [ "$verdict" = PASS ]; then
  result "partition shift" pass
else
  result "partition shift" "FAIL ($verdict, see $log)"
fi

# Shift through all 40 chains of the block
echo "block: $top_netlist with $top_listing, partitions from $partition_netlist"
log=$out/block.log
verdict=$(run_bench ecr_router_shift_tb "$out/block.f" "$log" \
  +partition_listing="$partition_listing" +top_listing="$top_listing")
grep -E '^(group|root|listings|test_rst_n|capture|[0-9]+ bits|  FAIL)' "$log" | sed 's/^/  /'
if [ "$verdict" = PASS ]; then
  result "block shift" pass
else
  result "block shift" "FAIL ($verdict, see $log)"
fi

# Each bad input must fail, on the chains it spoils and on no other
expect_failure() {
  case_name=$1
  bench=$2
  list=$3
  chains=$4
  message=$5
  shift 5
  log=$out/bad_$case_name.log
  verdict=$(run_bench "$bench" "$list" "$log" "$@")
  spoiled=$(awk '/^chain [0-9]+: / && match($0, /[0-9]+ errors/) && substr($0, RSTART, RLENGTH) + 0 > 0 {
                   sub(":", "", $2); printf "%s ", $2 }' "$log")
  echo "  chains with errors: ${spoiled:-none}"
  grep -m 2 "^  FAIL " "$log"
  if [ "$verdict" = FAIL ] && [ "$spoiled" = "$chains" ] && grep -q "$message" "$log"; then
    result "bad $case_name" "pass (failed as it must)"
  else
    result "bad $case_name" "FAIL (verdict $verdict, errors on '$spoiled', expected '$chains' and '$message')"
  fi
}

# Remove the bad inputs of an earlier run, so that a failed edit can't reuse one
rm -f "$out"/bad_*.v "$out/bad_listing.txt"

# Give top chain 37 one cell less in the listing than it has
echo "bad listing: top chain 37 listed one cell short"
awk '/^chain / { short = 0; held = "" }
     /^chain 37 / { $5 = $5 - 1; $6 = $6 - 1; short = 1; print; next }
     short == 1 { if (held != "") print held; held = $0; next }
     { print }' "$top_listing" > "$out/bad_listing.txt"
expect_failure listing ecr_router_shift_tb "$out/block.f" "37 " "chain 37: " \
  +partition_listing="$partition_listing" +top_listing="$out/bad_listing.txt"

# Cut chain 5 of the partition after its 100th cell
echo "bad netlist: partition chain 5 cut at cell 100"
python3 tests/scan/netlist_fault.py "$partition_netlist" "$out/bad_cut.v" \
  --listing "$partition_listing" --cut 5 100
{ cat "$out/models.f"; echo "$out/bad_cut.v"; } > "$out/bad_cut.f"
expect_failure cut ecr_partition_shift_tb "$out/bad_cut.f" "5 " "chain 5: " \
  +listing="$partition_listing"

# Select the partition's root clock by test_mode alone, so capture gets no core_clk edge
echo "bad netlist: partition clock mux selected by test_mode alone"
python3 tests/scan/netlist_fault.py "$partition_netlist" "$out/bad_select.v" \
  --connect u_clock_mux.u_mux B2 test_mode --connect u_clock_mux.u_select_inv A test_mode
{ cat "$out/models.f"; echo "$out/bad_select.v"; } > "$out/bad_select.f"
expect_failure select ecr_partition_shift_tb "$out/bad_select.f" "" "0 root clock edges for one capture pulse" \
  +listing="$partition_listing"

# Cross top chains 33 and 34 at cell 500, which keeps both lengths
echo "bad netlist: top chains 33 and 34 crossed at cell 500"
python3 tests/scan/netlist_fault.py "$top_netlist" "$out/bad_cross.v" \
  --listing "$top_listing" --cross 33 34 500
{ cat "$out/models.f"; echo "$partition_netlist"; echo "$out/bad_cross.v"; } > "$out/bad_cross.f"
expect_failure cross ecr_router_shift_tb "$out/bad_cross.f" "33 34 " "chain 34: " \
  +partition_listing="$partition_listing" +top_listing="$top_listing"

# Swap the shift phases of partitions 1 and 2
echo "bad netlist: shift_clk of u_part1 and u_part2 swapped"
python3 tests/scan/netlist_fault.py "$top_netlist" "$out/bad_phase.v" --swap shift_clk u_part1 u_part2
{ cat "$out/models.f"; echo "$partition_netlist"; echo "$out/bad_phase.v"; } > "$out/bad_phase.f"
expect_failure phase ecr_router_shift_tb "$out/bad_phase.f" \
  "8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 " "root 1 (u_part1) edge at test clock pulse" \
  +partition_listing="$partition_listing" +top_listing="$top_listing"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
