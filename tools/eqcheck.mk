# Equivalence of a layout stage against the RTL: eqcheck, with gatesyn's reference and stages

EQUIV_THREADS ?= 2
EQUIV = EQUIV_THREADS=$(EQUIV_THREADS) bash tools/eqcheck.sh
EQUIV_FILES := tools/eqcheck.sh tools/eqcheck_synth.tcl tools/eqcheck_netlist.tcl $(wildcard tools/eqcheck_*.yaml) tools/synth.tcl
