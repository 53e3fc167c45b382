#!/bin/sh
# Unit benches

# SIM_RUN is the simulator's compile-and-run command, from the tools include.
set -u
cd "$(dirname "$0")/../.."

: "${SIM_RUN:?set SIM_RUN to the simulator command}"
out=build/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
passed=0
failed=0
mkdir -p "$out"

# List the sources once
{
  for cell in AO INVBUF SEQ SIMPLE OA; do
    ls "$cells"/asap7sc7p5t_${cell}_RVT_TT_*.v
  done
  ls tb/sram/*.v rtl/*.sv
} > "$out/sources.f"

# Run each bench and read its last line
for bench in tests/unit/*_tb.sv; do
  name=$(basename "$bench" .sv)
  log=$out/$name.log
  echo "running $name"
  if timeout 300 $SIM_RUN -f "$out/sources.f" "$bench" --top "$name" --seed 1 -nospecify > "$log" 2>&1 \
      && grep -v '^\s*$' "$log" | tail -n 1 | grep -q 'PASS' \
      && ! grep -q 'FAIL' "$log"; then
    passed=$((passed + 1))
    echo "  pass"
  else
    failed=$((failed + 1))
    echo "  FAIL, see $log"
    tail -n 3 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
