#!/bin/sh
# Mutants of the release 1.2 status fields

set -u
cd "$(dirname "$0")/.."

: "${SIM_RUN:?set SIM_RUN to the simulator command}"
mutants=${1:-eco/mutants}
source_copy=build/eco/src
out=build/eco/mutants
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
period=0.7407
killed=0
survived=0
broken=0

# Copy the patched sources without their build output
fresh_copy() {
  rm -rf "$1" && mkdir -p "$1" || return 1
  for item in rtl model tb tests design.json; do
    cp -r "$source_copy/$item" "$1/" || return 1
  done
}

# Build the bench in a copy and run its status test
# Sets status_result to pass, fail or error, and status_detail to the reason.
run_status_test() {
  copy=$1
  echo "  building the bench"
  rtl_packages=$(ls "$copy"/rtl/*_pkg.sv 2>/dev/null)
  rtl_modules=$(ls "$copy"/rtl/*.sv | grep -v '_pkg\.sv$')
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique \
      --top-module ecr_router_tb -Mdir "$copy/obj" \
      -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
      -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
      -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
      "$copy/model/ecr_model_pkg.sv" $rtl_packages $rtl_modules "$copy"/tb/sram/*.v "$copy/tb/ecr_router_tb.sv" \
      > "$copy/build.log" 2>&1; then
    status_result=error
    status_detail="bench build failed, see $copy/build.log"
    return
  fi

  echo "  running +test=status"
  log=$copy/status.log
  timeout 120 "$copy/obj/Vecr_router_tb" +verilator+quiet +verilator+rand+reset+2 \
    +verilator+seed+1 +test=status +period_ns=$period > "$log" 2>&1
  exit_code=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $exit_code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    status_result=pass
    status_detail="BENCH PASS"
  elif grep -q '^BENCH FAIL' "$log"; then
    status_result=fail
    status_detail=$(grep -m 1 -e '^ERROR' -e '^BENCH FAIL' "$log")
  else
    status_result=error
    status_detail="no verdict (exit $exit_code), see $log"
  fi
}

# Run the ring's unit bench in a copy with the simulator
# Sets unit_result and unit_detail as above.
run_unit_bench() {
  copy=$1
  echo "  running ecr_control_ring_tb"
  {
    for cell in AO INVBUF SEQ SIMPLE OA; do
      ls "$cells"/asap7sc7p5t_${cell}_RVT_TT_*.v
    done
    ls "$copy"/tb/sram/*.v "$copy"/rtl/*.sv
  } > "$copy/sources.f"
  log=$copy/unit.log
  timeout 300 $SIM_RUN -f "$copy/sources.f" "$copy/tests/unit/ecr_control_ring_tb.sv" \
    --top ecr_control_ring_tb --seed 1 -nospecify > "$log" 2>&1
  if grep -v '^\s*$' "$log" | tail -n 1 | grep -q 'ecr_control_ring_tb PASS' && ! grep -q 'FAIL' "$log"; then
    unit_result=pass
    unit_detail="PASS"
  elif grep -q -e 'ecr_control_ring_tb FAIL' -e 'ring: time-out' "$log"; then
    unit_result=fail
    unit_detail=$(grep -m 1 -e '^ERROR' -e 'ecr_control_ring_tb FAIL' "$log")
  else
    unit_result=error
    unit_detail="no verdict, see $log"
  fi
}

if [ ! -f "$source_copy/design.json" ]; then
  echo "mutants: no patched copy in $source_copy, run make eco-sources first"
  exit 2
fi
if ! ls "$mutants"/*.patch > /dev/null 2>&1; then
  echo "mutants: no mutant patches in $mutants"
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"

# Check that the unmutated copy passes both checks
echo "reference: the patched sources as they are"
if ! fresh_copy "$out/reference"; then
  echo "mutants: could not copy $source_copy"
  exit 2
fi
run_status_test "$out/reference"
run_unit_bench "$out/reference"
if [ "$status_result" != pass ] || [ "$unit_result" != pass ]; then
  echo "reference              FAILS (status test: $status_detail; unit bench: $unit_detail)"
  echo "mutants: the unmutated copy fails the checks, so no mutant can be judged"
  exit 1
fi
echo "reference              passes both checks"

# Apply each mutant to its own copy and run both checks
for patch_file in "$mutants"/*.patch; do
  name=$(basename "$patch_file" .patch)
  copy=$out/$name
  echo "$name: $(grep -m 1 '^+[^+]' "$patch_file" | sed 's/^+ *//')"
  if ! fresh_copy "$copy" || ! patch -p1 -s -N -d "$copy" < "$patch_file" > "$copy.patch.log" 2>&1; then
    printf '%-22s %s\n' "$name" "ERROR: the patch does not apply, see $copy.patch.log"
    broken=$((broken + 1))
    continue
  fi
  run_status_test "$copy"
  run_unit_bench "$copy"
  if [ "$status_result" = error ] || [ "$unit_result" = error ]; then
    printf '%-22s %s\n' "$name" "ERROR (status test: $status_detail; unit bench: $unit_detail)"
    broken=$((broken + 1))
  elif [ "$status_result" = fail ] || [ "$unit_result" = fail ]; then
    printf '%-22s %s\n' "$name" "killed"
    echo "  status test: $status_detail"
    echo "  unit bench: $unit_detail"
    killed=$((killed + 1))
  else
    printf '%-22s %s\n' "$name" "SURVIVED"
    survived=$((survived + 1))
  fi
done

echo "$killed killed, $survived survived, $broken could not be judged"
if [ "$broken" -gt 0 ]; then
  exit 2
fi
[ "$survived" -eq 0 ]
