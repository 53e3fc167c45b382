# Shared steps of the final netlist runs

# Write a netlist from a database, unless one from the same database is there
# The .source file holds the database's path, size and time, so a netlist is
# never reused for another layout, however the file times fall.
write_netlist() {
  if [ ! -f "$1" ]; then
    echo "no database $1"
    return 1
  fi
  origin="$(realpath "$1") $(stat -c '%s %Y' "$1")"
  if [ -f "$2" ] && [ "$(cat "$2.source" 2>/dev/null)" = "$origin" ]; then
    echo "netlist $2 is from $1, kept"
    return 0
  fi
  : "${PNR_RUN:?set PNR_RUN to the router command}"
  echo "writing $2 from $1"
  rm -f "$2" "$2.source"
  SCAN_DATABASE=$1 SCAN_NETLIST=$2 timeout 900 $PNR_RUN tests/scan/write_netlist.tcl > "$2.log" 2>&1 \
    && grep -q '^write_netlist: done' "$2.log" \
    && echo "$origin" > "$2.source"
}

# Copy the cell models for every threshold into $1
# Each flop's output is given 50 ps, so that clock buffers and gates, which
# take no time without timing, can't race the data of a flop on an earlier
# branch of the tree. The kit repeats its primitives in two files, so they
# are collected once into a file of their own that is read first.
copy_cell_models() {
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  echo "copying the cell models into $1"
  mkdir -p "$1"
  {
    echo '`timescale 1ns/10ps'
    awk '/^primitive/ { split($2, parts, "("); inside = 1; keep = !(parts[1] in seen); seen[parts[1]] = 1 }
         inside && keep { print }
         /^endprimitive/ { inside = 0 }' "$kit"/asap7sc7p5t_*_RVT_TT_*.v
  } > "$1/asap7_primitives.v"
  for threshold in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      sed -e '/^primitive/,/^endprimitive/d' \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.05) (\2, \3);/' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold}/g" \
        "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v
    done > "$1/asap7_${threshold}VT.v"
  done
  [ -s "$1/asap7_primitives.v" ] && [ -s "$1/asap7_SLVT.v" ]
}
