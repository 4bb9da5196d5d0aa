#!/usr/bin/env bash
# Gate-level TAP and BIST simulation of the routed top in Verilator, with the kit's cell models
#   tools/bist_sim.sh build WORK_DIR TOP_NETLIST PART_NETLIST [SRAM_MODEL...]
#   tools/bist_sim.sh run WORK_DIR [PLUSARG...]
set -euo pipefail
step=$1
work=$2
shift 2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
root=$(cd "$(dirname "$0")/.." && pwd)

if [ "$step" = run ]; then
  [ -x "$work/obj/bist_tap" ] || { echo "FAIL bist_tap: no simulation built in $work"; exit 1; }
  cd "$work"
  status=0
  ./obj/bist_tap +verilator+rand+reset+2 +verilator+seed+7 "$@" || status=$?
  [ $status -eq 0 ] || echo "FAIL bist_tap: simulation exited with $status"
  exit $status
fi

[ "$step" = build ] || { echo "bist_sim.sh: unknown step $step"; exit 1; }
top=$1
part=$2
shift 2
models=("$@")
[ ${#models[@]} -gt 0 ] || models=("$root"/rtl/sram_models/*.sv)

rm -rf "$work/src" "$work/obj"
mkdir -p "$work/src"

# The kit models the RVT cells only; the LVT and SLVT cells have the same function
for netlist in "$top" "$part"; do
  [ -s "$netlist" ] || { echo "FAIL bist_tap: no netlist $netlist"; exit 1; }
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/src/$(basename "$netlist")"
done

# The flops come from flow/metrics/flop_models.v, so the kit's are left out of a scratch copy
awk '/^module (SDFH|DFFHQN|DFFASRHQN)x/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$work/src/seq_latches.v"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --x-initial unique --x-assign unique -j "${BIST_JOBS:-4}" \
  --top-module bist_tap_tb -Mdir "$work/obj" -o bist_tap \
  "$root/tb/netlist/bist_tap_tb.sv" "$work/src/$(basename "$top")" "$work/src/$(basename "$part")" \
  "${models[@]}" \
  "$root/flow/metrics/flop_models.v" "$work/src/seq_latches.v" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cells/empty.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL bist_tap: simulation did not build"; exit 1; }
echo "bist_sim: built $work/obj/bist_tap"
