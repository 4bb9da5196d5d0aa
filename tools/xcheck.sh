#!/bin/sh
# Four-state check of one level in Poppy: no control output unknown after reset.
# Usage: tools/xcheck.sh ssb_part|ssb_top OUT_DIR [PLUSARGS...]
set -eu
level=$1
out=$2
shift 2
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
files="rtl/common/ssb_pkg.sv rtl/part/ssb_rom_pkg.sv $(ls rtl/common/*.sv | grep -v ssb_pkg.sv) $(ls rtl/part/*.sv | grep -v ssb_rom_pkg.sv) rtl/sram_models/*.sv"
if [ "$level" = ssb_top ]; then
  files="$files rtl/top/*.sv"
fi
echo $files tb/xcheck/${level}_xcheck_tb.sv | tr ' ' '\n' > "$out/files.f"
status=0
poppy sim -f "$out/files.f" $(for file in $cells; do echo -v $file; done) -nospecify --timescale 1ns/1ps --top ${level}_xcheck_tb --seed 1 --threads 2 "$@" > "$out/xcheck.log" 2>&1 || status=$?
tail -3 "$out/xcheck.log"
# Only the bench's own pass line counts; a crash or a missing line fails
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS $level" "$out/xcheck.log"; then
  echo "xcheck $level: FAIL (exit $status)"
  exit 1
fi
echo "xcheck $level: PASS"
