# How each step of the flow is run. The Makefile at the root names only these variables.

# Synthesis: gatesyn with the script in this folder
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH = gatesyn tools/synth.tcl
# Lines of the synthesis log that sum up a run
SYNTH_SUMMARY := FLOW-040|^cells|^registers|^area|^worst

# Place and route: laypnr runs OpenROAD's Tcl, one stage a session
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT = laypnr -exit
# Tool commands beyond OpenROAD's, which the flow scripts call by neutral names
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Constraint checks: OpenSTA
STA_VERSION := $(shell sta -version 2>/dev/null | head -1)
STA = sta -exit

# Pictures: OpenROAD draws a DEF offscreen, since the layout tool draws none
PICTURE = openroad -exit
PYTHON = python3

# Equivalence of a layout stage with the RTL (EQUIV, EQUIV_FILES)
include tools/eqcheck.mk

TOOL_VERSIONS = $(SYNTH_VERSION) $(LAYOUT_VERSION) $(STA_VERSION)
