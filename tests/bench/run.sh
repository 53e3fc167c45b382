#!/bin/sh
# Testbench build and runs

set -u
cd "$(dirname "$0")/../.."

out=build/bench
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
period=0.7407
passed=0
failed=0
mkdir -p "$out"

# Record one result line
result() {
  case "$2" in
  pass*)
    passed=$((passed + 1)) ;;
  *)
    failed=$((failed + 1)) ;;
  esac
  printf '%-28s %s\n' "$1" "$2"
}

# Check the model against the hand-worked cases
echo "building the model check"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ecr_model_check -Mdir "$out/model" \
    model/ecr_model_pkg.sv model/ecr_model_check.sv > "$out/model_build.log" 2>&1; then
  for case_file in tests/cases/*.case; do
    name=model:$(basename "$case_file" .case)
    log=$out/$(basename "$case_file" .case).model.log
    timeout 60 "$out/model/Vecr_model_check" +verilator+quiet +case="$case_file" > "$log" 2>&1
    if grep -v '^- ' "$log" | tail -n 1 | grep -q '^MODEL PASS'; then
      result "$name" pass
    else
      result "$name" "FAIL ($(grep -m 1 ERROR "$log" || tail -n 1 "$log"))"
    fi
  done
else
  result model:build "FAIL (see $out/model_build.log)"
fi

# Build the bench once, with random initial values for the runs below
echo "building the bench"
rtl_packages=$(ls rtl/*_pkg.sv 2>/dev/null)
rtl_modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module ecr_router_tb -Mdir "$out/obj" \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    model/ecr_model_pkg.sv $rtl_packages $rtl_modules tb/sram/*.v tb/ecr_router_tb.sv \
    > "$out/build.log" 2>&1; then
  result build "FAIL (see $out/build.log)"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Run every entry, each from its own random start
start_seed=11
for run in "test=workload" "test=random seed=1" "test=random seed=2" "test=special" \
           "test=stall" "test=backpressure" "test=reset_core" "test=reset_ring" \
           "test=reset_all" "test=ring_bist" "test=bist_fail sram_fault=u_part2" "test=shift"; do
  args=""
  for word in $run; do
    args="$args +$word"
  done
  name=$(echo "$run" | tr ' ' ',')
  log=$out/$(echo "$run" | tr ' =' '__').log
  start_seed=$((start_seed + 1))
  begin=$(date +%s.%N)
  timeout 120 "$out/obj/Vecr_router_tb" +verilator+quiet +verilator+rand+reset+2 \
    +verilator+seed+$start_seed $args +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $begin }")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result "$name" "pass ($seconds s)"
  else
    result "$name" "FAIL ($seconds s, exit $status): $(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")"
  fi
  grep '^FIGURE' "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
