#!/bin/sh
# Memory test on the final netlists

set -u
cd "$(dirname "$0")/../.."

: "${SIM_RUN:?set SIM_RUN to the simulator command}"
mode=${1:-good}
case "$mode" in
good | bad) ;;
*)
  echo "usage: tests/bist/run.sh [good [+PLUSARG ...] | bad]"
  exit 2 ;;
esac
[ $# -gt 0 ] && shift
. tests/bist/common.sh
out=build/finalsim
threads=${SIM_THREADS:-4}
passed=0
failed=0

# Take the final layouts unless the caller names others
partition_database=${PARTITION_DATABASE:-build/ecr_partition/orfs/results/asap7/ecr_partition/base/6_final.odb}
top_database=${TOP_DATABASE:-build/ecr_router/orfs/results/asap7/ecr_router/base/6_final.odb}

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

# Run the bench and read its verdict
# Prints the verdict word (PASS, FAIL, or CRASH when the bench did not finish).
run_bench() {
  list=$1
  log=$2
  shift 2
  /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -o "$log.time" \
    timeout 3600 $SIM_RUN -f "$list" tests/bist/ecr_router_bist_tb.sv --top ecr_router_bist_tb \
    --seed 1 --threads "$threads" -nospecify "$@" > "$log" 2>&1
  echo "  bench ran: $(cat "$log.time" | tail -n 1), log $log" >&2
  verdict=$(grep '^ecr_router_bist_tb: ' "$log" | tail -n 1 | sed 's/^ecr_router_bist_tb: \([A-Z]*\).*/\1/')
  echo "${verdict:-CRASH}"
}

# Collect the models and write the netlists
ready=1
copy_cell_models "$out/cells" || ready=0
{
  echo "$out/cells/asap7_primitives.v"
  ls "$out"/cells/asap7_*VT.v tb/sram/*.v
  echo tests/bist/sram_access_pkg.sv
  echo tests/bist/sram_access_monitor.sv
} > "$out/models.f"
partition_netlist=${PARTITION_NETLIST:-$out/ecr_partition_final.v}
top_netlist=${TOP_NETLIST:-$out/ecr_router_final.v}
if [ -z "${PARTITION_NETLIST:-}" ]; then
  write_netlist "$partition_database" "$partition_netlist" || ready=0
fi
if [ -z "${TOP_NETLIST:-}" ]; then
  write_netlist "$top_database" "$top_netlist" || ready=0
fi
[ -f "$partition_netlist" ] || ready=0
[ -f "$top_netlist" ] || ready=0
{ cat "$out/models.f"; echo "$partition_netlist"; echo "$top_netlist"; } > "$out/block.f"

if [ "$mode" = good ]; then

  # Run the memory test of all 42 SRAMs through the ring
  echo "block: $top_netlist, partitions from $partition_netlist"
  if [ "$ready" -eq 1 ]; then
    log=$out/memory_test.log
    verdict=$(run_bench "$out/block.f" "$log" "$@")
    grep -E '^(start-up|cycle|memory test|srams|  FAIL)' "$log" | sed 's/^/  /'
    if [ "$verdict" = PASS ]; then
      result "memory test" pass
    else
      result "memory test" "FAIL ($verdict, see $log)"
    fi
  else
    result "memory test" "FAIL (no cell models, or no netlist $top_netlist or $partition_netlist)"
  fi

else

  # Each bad input must fail with the message it causes
  expect_failure() {
    case_name=$1
    list=$2
    message=$3
    shift 3
    log=$out/bad_$case_name.log
    verdict=$(run_bench "$list" "$log" "$@")
    grep -E '^(cycle [0-9]+: STATUS|  FAIL)' "$log" | head -n 4 | sed 's/^/  /'
    if [ "$verdict" = FAIL ] && grep -q -- "$message" "$log"; then
      result "bad $case_name" "pass (failed as it must)"
    else
      result "bad $case_name" "FAIL (verdict $verdict, expected FAIL with '$message')"
    fi
  }
  if [ "$ready" -eq 0 ]; then
    result "bad cases" "FAIL (no cell models, or no netlist $top_netlist or $partition_netlist)"
  else

    # Hold read bit 0 of score SRAM 5 in u_part2 at 0, which only that partition's test may report
    echo "bad SRAM: u_part2 score SRAM 5 with a stuck read bit"
    expect_failure fault "$out/block.f" "STATUS 0043 at the end of the memory test" \
      "+sram_fault=u_part2.u_score_bank.g_ram[5]"
    faulty=$(grep -c '^sram .*, fault injected$' "$out/bad_fault.log" 2>/dev/null)
    faulty=${faulty:-0}
    if [ "$faulty" -ne 1 ]; then
      result "bad fault placement" "FAIL ($faulty SRAMs took the fault, expected 1)"
    fi

    # Tie the write enable of the top's second list SRAM low
    echo "bad netlist: write enable of the top's list SRAM 1 tied low"
    rm -f "$out/bad_write.v"
    python3 tests/scan/netlist_fault.py "$top_netlist" "$out/bad_write.v" \
      --connect 'u_gather_store.g_ram[1].u_list_ram.u_ram' we_in "1'b0"
    { cat "$out/models.f"; echo "$partition_netlist"; echo "$out/bad_write.v"; } > "$out/bad_write.f"
    expect_failure write "$out/bad_write.f" "g_ram\[1\]\.u_list_ram\.u_ram: 0 of 64 words written"
  fi

fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
