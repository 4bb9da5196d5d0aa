#!/usr/bin/env bash
# Scan shift simulation of stitched netlists in Verilator, with the kit's cell models and our SRAM models
# tools/scan_sim.sh WORK_DIR part|top NETLIST... (stimulus.txt in WORK_DIR, response.txt written there)
set -euo pipefail
work=$1
level=$2
shift 2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
root=$(cd "$(dirname "$0")/.." && pwd)

mkdir -p "$work/src"
rm -f "$work/response.txt"

# The kit models the RVT cells only; the LVT and SLVT cells have the same function
sources=()
for netlist in "$@"; do
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/src/$(basename "$netlist")"
  sources+=("$work/src/$(basename "$netlist")")
done

# The flops come from flow/metrics/flop_models.v, so the kit's are left out of a scratch copy
awk '/^module (SDFH|DFFHQN|DFFASRHQN)x/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$work/src/seq_latches.v"

width=$(head -n 1 "$work/stimulus.txt" | tr -d '\n' | wc -c)
defines=(+define+SCAN_WIDTH=$width)
[ "$level" = top ] && defines+=(+define+SCAN_TOP)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --x-initial unique --x-assign unique -j 3 \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  "${defines[@]}" \
  "$root/flow/metrics/scan_shift_tb.sv" "${sources[@]}" \
  "$root"/rtl/sram_models/*.sv \
  "$root/flow/metrics/flop_models.v" "$work/src/seq_latches.v" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cells/empty.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

cd "$work"
./obj/scan_shift +verilator+rand+reset+2 +verilator+seed+7 > run.log 2>&1 || { tail -20 run.log; exit 1; }
grep '^scan_shift_tb:' run.log
