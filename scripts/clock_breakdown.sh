#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

lane_netlist=${FLAT_LANE_NETLIST:-build/views/xpc_lane/xpc_lane.v}
top_netlist=${FLAT_TOP_NETLIST:-build/views/xpc_top/xpc_top.v}
flat_spef=${FLAT_SPEF:-build/views/flat/xpc_top_flat_CORNER.spef}
lane_odb=${CLOCK_LANE_ODB:-build/xpc_lane/results/asap7/xpc_lane/eco/6_final.odb}
top_odb=${CLOCK_TOP_ODB:-build/xpc_top/results/asap7/xpc_top/trim/6_final.odb}
out=${CLOCK_BREAKDOWN_OUT:-build/reports/clock_breakdown}
mkdir -p "$out"

for file in $lane_netlist $top_netlist $lane_odb $top_odb ${flat_spef/CORNER/SS} ${flat_spef/CORNER/FF}; do
  [ -f "$file" ] || { echo "FAIL inputs: $file does not exist"; exit 1; }
done

# routed clock wires of each level
CLOCK_WIRES_ODB=$lane_odb CLOCK_WIRES_OUT=$out/wires_lane.csv \
  openroad -no_init -exit -threads 1 scripts/clock_wires.tcl > "$out/wires_lane.log" 2>&1 || { echo "FAIL wires: see $out/wires_lane.log"; exit 1; }
CLOCK_WIRES_ODB=$top_odb CLOCK_WIRES_OUT=$out/wires_top.csv \
  openroad -no_init -exit -threads 1 scripts/clock_wires.tcl > "$out/wires_top.log" 2>&1 || { echo "FAIL wires: see $out/wires_top.log"; exit 1; }

# one corner per session, because generated views and latencies mix corners otherwise
for corner in SS FF; do
  FLAT_CORNER=$corner FLAT_LANE_NETLIST=$lane_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_SPEF=${flat_spef/CORNER/$corner} CLOCK_WIRES_TOP=$out/wires_top.csv CLOCK_WIRES_LANE=$out/wires_lane.csv \
    timeout 3600 sta -no_init -exit -threads 1 scripts/clock_breakdown.tcl > "$out/$corner.log" 2>&1 &
done
wait

failed=0
for corner in SS FF; do
  grep -E '^(MEAN|GROUP|FAIL) ' "$out/$corner.log"
  grep '^SEGMENT' "$out/$corner.log" | cut -f2- > "$out/segments_$corner.tsv"
  [ -s "$out/segments_$corner.tsv" ] || { echo "FAIL breakdown at $corner: no segment, see $out/$corner.log"; failed=1; }
  grep -E '^Error' "$out/$corner.log" | head -3 | sed "s/^/FAIL breakdown at $corner: /" | grep . && failed=1
done
exit $failed
