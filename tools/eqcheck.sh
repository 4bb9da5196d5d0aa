#!/usr/bin/env bash
# Equivalence of a saved layout stage against the RTL:
#   tools/eqcheck.sh DESIGN BUILD_DIR STAGE WORK_DIR SDC SOURCES...
# Passes only on exit 0 of eqcheck with an EQUIVALENT verdict in its report.
set -euo pipefail

design=$1
build_dir=$2
stage=$3
work_dir=$4
sdc=$5
shift 5
sources=("$@")
threads=${EQUIV_THREADS:-2}
job_template=tools/eqcheck_$design.yaml

fail() {
  echo "equivalence $design: FAIL $*"
  exit 1
}

[ -f "$job_template" ] || fail "no job template $job_template"
[ -f "$build_dir/$stage.odb" ] || fail "no stage $build_dir/$stage.odb"
[ -f "$build_dir/synth/$design.v" ] || fail "no synthesized netlist $build_dir/synth/$design.v"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved work folder and every input lies in in/ below it.
rm -rf "$work_dir"
mkdir -p "$work_dir/in" "$work_dir/synth"
real_dir=$(realpath "$work_dir")

# Libraries as the synthesis reads them
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for sram in fakeram_256x64 fakeram_256x128 fakeram7_64x28; do
  libs+=("$lib_dir/$sram.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "missing library $lib"
done

# Stages of the synthesis
# A second run of the flow's script, with -stages. Its netlist must be the flow's, byte for byte,
# or the stages describe another build.
gatesyn tools/eqcheck_synth.tcl "$real_dir/in/stages" "$threads" \
  "$design" "$work_dir/synth" "$sdc" "${sources[@]}" > "$work_dir/synth.log" 2>&1 ||
  { tail -20 "$work_dir/synth.log"; fail "synthesis with stages"; }
cmp -s "$work_dir/synth/$design.v" "$build_dir/synth/$design.v" ||
  fail "the synthesis with stages gave another netlist than $build_dir/synth/$design.v"

# Netlist of the stage, and its copy without the scan outputs
BUILD_DIR=$build_dir STAGE=$stage OUT_DIR=$work_dir/in \
  laypnr -exit -threads "$threads" tools/eqcheck_netlist.tcl > "$work_dir/netlist.log" 2>&1 ||
  { tail -20 "$work_dir/netlist.log"; fail "netlist of $stage"; }
[ -s "$work_dir/in/${design}_noscan.v" ] || fail "no netlist written from $stage"

# Reference from the RTL, without the scan outputs
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$design" "${lib_options[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work_dir/in/findings.txt" -o "$work_dir/in/ref.v" "${sources[@]}" > "$work_dir/ref.log" 2>&1 ||
  { tail -20 "$work_dir/ref.log"; fail "reference"; }
if grep -q '^stop ' "$work_dir/in/findings.txt"; then
  grep '^stop ' "$work_dir/in/findings.txt"
  fail "the reference was stopped"
fi
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work_dir/in/findings.txt" || true

# Job
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" "$job_template" > "$work_dir/job.yaml"

# Proof
status=0
(cd "$real_dir" && eqcheck --config job.yaml) > "$work_dir/run.log" 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' "$work_dir/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400 || true

verdict=$(grep -m 1 -oE '"verdict": *"[A-Z-]+"' "$work_dir/report.json" 2>/dev/null | grep -oE '[A-Z-]+' || true)
if [ "$status" -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
  tail -5 "$work_dir/run.log"
  fail "exit $status, report: ${verdict:-none}"
fi
echo "equivalence $design at $stage: EQUIVALENT" | tee "$work_dir/verdict.txt"
