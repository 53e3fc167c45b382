#!/bin/sh
# Scan shift simulation

set -u
cd "$(dirname "$0")/../.."

: "${SIM_RUN:?set SIM_RUN to the simulator command}"
mode=${1:-good}
case "$mode" in
good | bad) ;;
*)
  echo "usage: tests/scan/run.sh [good | bad]"
  exit 2 ;;
esac
out=build/shiftsim
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
passed=0
failed=0
mkdir -p "$out/cells"

# Take the placed designs unless the caller names others
partition_database=${PARTITION_DATABASE:-build/ecr_partition/orfs/results/asap7/ecr_partition/base/3_place.odb}
top_database=${TOP_DATABASE:-build/ecr_router/orfs/results/asap7/ecr_router/base/3_place.odb}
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

# Write a netlist from a database, unless a newer one is there
write_netlist() {
  if [ -f "$2" ] && [ "$2" -nt "$1" ]; then
    echo "netlist $2 is newer than $1, kept"
    return 0
  fi
  if [ ! -f "$1" ]; then
    echo "no database $1"
    return 1
  fi
  : "${PNR_RUN:?set PNR_RUN to the router command}"
  echo "writing $2 from $1"
  SCAN_DATABASE=$1 SCAN_NETLIST=$2 timeout 600 $PNR_RUN tests/scan/write_netlist.tcl > "$2.log" 2>&1 \
    && grep -q '^write_netlist: done' "$2.log"
}

# Run one bench and read its verdict
# Prints the verdict word (PASS, FAIL, or CRASH when the bench did not finish).
run_bench() {
  name=$1
  list=$2
  log=$3
  shift 3
  start=$(date +%s)
  timeout 1800 $SIM_RUN -f "$list" "tests/scan/$name.sv" --top "$name" --seed 1 -nospecify "$@" > "$log" 2>&1
  echo "  $name ran in $(( $(date +%s) - start )) s, log $log" >&2
  verdict=$(grep "^$name: " "$log" | tail -n 1 | sed "s/^$name: \([A-Z]*\).*/\1/")
  echo "${verdict:-CRASH}"
}

# Copy the cell models for every threshold
# Each flop's output is given 50 ps, so that clock buffers and gates, which
# take no time without timing, can't race the data of a flop on an earlier
# branch of the tree. The kit repeats its primitives in two files, so they
# are collected once into a file of their own that is read first.
echo "copying the cell models into $out/cells"
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive/ { split($2, parts, "("); inside = 1; keep = !(parts[1] in seen); seen[parts[1]] = 1 }
       inside && keep { print }
       /^endprimitive/ { inside = 0 }' "$kit"/asap7sc7p5t_*_RVT_TT_*.v
} > "$out/cells/asap7_primitives.v"
for threshold in R L SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    sed -e '/^primitive/,/^endprimitive/d' \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.05) (\2, \3);/' \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold}/g" \
      "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v
  done > "$out/cells/asap7_${threshold}VT.v"
done
{
  echo "$out/cells/asap7_primitives.v"
  ls "$out"/cells/asap7_*VT.v tb/sram/*.v
  echo tests/scan/scan_shift_pkg.sv
} > "$out/models.f"

# Write the netlists
partition_netlist=${PARTITION_NETLIST:-$out/ecr_partition_$(basename "$partition_database" .odb).v}
top_netlist=${TOP_NETLIST:-$out/ecr_router_$(basename "$top_database" .odb).v}
partition_ready=1
top_ready=1
if [ -z "${PARTITION_NETLIST:-}" ]; then
  write_netlist "$partition_database" "$partition_netlist" || partition_ready=0
fi
if [ -z "${TOP_NETLIST:-}" ]; then
  write_netlist "$top_database" "$top_netlist" || top_ready=0
fi
[ -f "$partition_netlist" ] || partition_ready=0
[ -f "$top_netlist" ] || top_ready=0

if [ "$mode" != bad ]; then

  # Shift through the partition's 8 chains
  echo "partition: $partition_netlist with $partition_listing"
  if [ "$partition_ready" -eq 1 ]; then
    { cat "$out/models.f"; echo "$partition_netlist"; } > "$out/partition.f"
    log=$out/partition.log
    verdict=$(run_bench ecr_partition_shift_tb "$out/partition.f" "$log" +listing="$partition_listing")
    grep -E '^(chain|listing|capture|[0-9]+ bits)' "$log" | sed 's/^/  /'
    if [ "$verdict" = PASS ]; then
      result "partition shift" pass
    else
      result "partition shift" "FAIL ($verdict, see $log)"
    fi
  else
    result "partition shift" "FAIL (no netlist $partition_netlist)"
  fi

  # Shift through all 40 chains of the block
  echo "block: $top_netlist with $top_listing, partitions from $partition_netlist"
  if [ "$partition_ready" -eq 1 ] && [ "$top_ready" -eq 1 ]; then
    { cat "$out/models.f"; echo "$partition_netlist"; echo "$top_netlist"; } > "$out/block.f"
    log=$out/block.log
    verdict=$(run_bench ecr_router_shift_tb "$out/block.f" "$log" \
      +partition_listing="$partition_listing" +top_listing="$top_listing")
    grep -E '^(chain|group|root|listings|test_rst_n|capture|[0-9]+ bits)' "$log" | sed 's/^/  /'
    if [ "$verdict" = PASS ]; then
      result "block shift" pass
    else
      result "block shift" "FAIL ($verdict, see $log)"
    fi
  else
    result "block shift" "FAIL (no netlist $top_netlist or $partition_netlist)"
  fi

else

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
  { cat "$out/models.f"; echo "$partition_netlist"; } > "$out/partition.f"

  # Give chain 3 one cell less in the listing than it has
  echo "bad listing: chain 3 listed one cell short"
  awk '/^chain / { short = 0; held = "" }
       /^chain 3 / { $5 = $5 - 1; $6 = $6 - 1; short = 1; print; next }
       short == 1 { if (held != "") print held; held = $0; next }
       { print }' "$partition_listing" > "$out/bad_listing.txt"
  expect_failure listing ecr_partition_shift_tb "$out/partition.f" "3 " "chain 3: " \
    +listing="$out/bad_listing.txt"

  # Cut chain 5 after its 100th cell
  echo "bad netlist: chain 5 cut at cell 100"
  python3 tests/scan/netlist_fault.py "$partition_netlist" "$out/bad_cut.v" \
    --listing "$partition_listing" --cut 5 100
  { cat "$out/models.f"; echo "$out/bad_cut.v"; } > "$out/bad_cut.f"
  expect_failure cut ecr_partition_shift_tb "$out/bad_cut.f" "5 " "chain 5: " \
    +listing="$partition_listing"

  # Cross chains 1 and 2 at cell 800, which keeps both lengths
  echo "bad netlist: chains 1 and 2 crossed at cell 800"
  python3 tests/scan/netlist_fault.py "$partition_netlist" "$out/bad_cross.v" \
    --listing "$partition_listing" --cross 1 2 800
  { cat "$out/models.f"; echo "$out/bad_cross.v"; } > "$out/bad_cross.f"
  expect_failure cross ecr_partition_shift_tb "$out/bad_cross.f" "1 2 " "chain 2: " \
    +listing="$partition_listing"

  # Select the root clock by test_mode alone, so capture gets no core_clk edge
  echo "bad netlist: partition clock mux selected by test_mode alone"
  python3 tests/scan/netlist_fault.py "$partition_netlist" "$out/bad_select.v" \
    --connect u_clock_mux.u_mux B2 test_mode --connect u_clock_mux.u_select_inv A test_mode
  { cat "$out/models.f"; echo "$out/bad_select.v"; } > "$out/bad_select.f"
  expect_failure select ecr_partition_shift_tb "$out/bad_select.f" "" "0 root clock edges for one capture pulse" \
    +listing="$partition_listing"

  # Swap the shift phases of partitions 1 and 2
  echo "bad netlist: shift_clk of u_part1 and u_part2 swapped"
  python3 tests/scan/netlist_fault.py "$top_netlist" "$out/bad_phase.v" --swap shift_clk u_part1 u_part2
  { cat "$out/models.f"; echo "$partition_netlist"; echo "$out/bad_phase.v"; } > "$out/bad_phase.f"
  expect_failure phase ecr_router_shift_tb "$out/bad_phase.f" \
    "8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 " "root 1 (u_part1) edge at test clock pulse" \
    +partition_listing="$partition_listing" +top_listing="$top_listing"

fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
