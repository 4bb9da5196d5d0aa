#!/bin/sh
# Unit bench of the register ring node in Poppy
# Usage: tools/unit_sim.sh OUT_DIR [RTL_DIR]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
rtl=${2:-$root/rtl}
mkdir -p "$out"
for file in ssb_pkg.sv ssb_sync.sv ssb_ring_node.sv; do
  echo "$rtl/common/$file"
done > "$out/files.f"
echo "$root/tb/unit/ssb_ring_node_tb.sv" >> "$out/files.f"
status=0
poppy sim -f "$out/files.f" --timescale 1ns/1ps --top ssb_ring_node_tb --seed 1 --threads 2 > "$out/unit.log" 2>&1 || status=$?
tail -3 "$out/unit.log"
# Only the bench's own pass line counts; a crash, a missing line or a failure line fails
if [ $status -ne 0 ] || grep -q -e "^UNIT FAIL" -e "ERROR" "$out/unit.log" || ! grep -q "^UNIT PASS ssb_ring_node" "$out/unit.log"; then
  echo "unit ssb_ring_node: FAIL (exit $status)"
  exit 1
fi
echo "unit ssb_ring_node: PASS"
