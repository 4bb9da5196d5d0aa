# Esja-SSB: synthesis and layout, rebuilt from the committed sources into build/

include tools/tools.mk

BUILD := build
PART := $(BUILD)/ssb_part
TOP := $(BUILD)/ssb_top
MODES := func bist shift capture

COMMON_RTL := rtl/common/ssb_pkg.sv $(filter-out rtl/common/ssb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL := $(COMMON_RTL) rtl/part/ssb_rom_pkg.sv $(filter-out rtl/part/ssb_rom_pkg.sv,$(sort $(wildcard rtl/part/*.sv)))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
PART_SDC := constraints/ssb_part_common.sdc $(MODES:%=constraints/ssb_part_%.sdc)
TOP_SDC := constraints/ssb_top_common.sdc $(MODES:%=constraints/ssb_top_%.sdc)
PART_SETUP := flow/ssb_part/setup.tcl $(FLOW_LIB)
TOP_SETUP := flow/ssb_top/setup.tcl $(FLOW_LIB)

.PHONY: all synth-part floorplan-part place-part check-sdc-part check-floorplan-part abstract-part \
        synth-top check-sdc-top floorplan-top place-top ci-flow FORCE
.DELETE_ON_ERROR:
# One stage at a time: each tool already takes eight threads
.NOTPARALLEL:

all: place-part place-top

# A stage runs again only when the content of its inputs changes: each stage depends on a
# stamp that holds a hash of its inputs and the tool versions, rewritten only when that changes.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Partition
synth-part: $(PART)/synth/ssb_part.v
floorplan-part: $(PART)/2_2_pdn.odb
place-part: $(PART)/3_place.odb
check-sdc-part: $(MODES:%=$(PART)/synth/check_sdc_%.log)
check-floorplan-part: $(PART)/reports/check_floorplan.txt
abstract-part: $(PART)/abstract/ssb_part.lib

$(PART)/synth/inputs.sha: $(PART_RTL) tools/synth.tcl $(PART_SDC) FORCE
	$(content_stamp)
$(PART)/synth/ssb_part.v: $(PART)/synth/inputs.sha
	$(SYNTH) ssb_part $(@D) constraints/ssb_part_func.sdc $(PART_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^registers|^area|^worst" $(@D)/synth.log

$(PART)/synth/check_sdc_%.log: $(PART)/synth/ssb_part.v $(PART_SDC) flow/check_sdc.tcl $(FLOW_LIB)
	NETLIST=$< DESIGN=ssb_part MODE=$* $(STA) flow/check_sdc.tcl > $@.tmp 2>&1 || (grep -E "FAIL|Error" $@.tmp; exit 1)
	@mv $@.tmp $@
	@tail -1 $@

$(PART)/floorplan.sha: $(PART)/synth/ssb_part.v $(PART_SETUP) flow/ssb_part/floorplan.tcl $(PART_SDC) FORCE
	$(content_stamp)
$(PART)/2_1_floorplan.odb: $(PART)/floorplan.sha
	BUILD_DIR=$(PART) NETLIST=$(PART)/synth/ssb_part.v $(LAYOUT) flow/ssb_part/floorplan.tcl > $(PART)/floorplan.log 2>&1 || (tail -20 $(PART)/floorplan.log; exit 1)
	@grep -E "^outline|^utilization" $(PART)/floorplan.log

$(PART)/pdn.sha: $(PART)/2_1_floorplan.odb $(PART_SETUP) flow/ssb_part/pdn.tcl FORCE
	$(content_stamp)
$(PART)/2_2_pdn.odb: $(PART)/pdn.sha
	BUILD_DIR=$(PART) $(LAYOUT) flow/ssb_part/pdn.tcl > $(PART)/pdn.log 2>&1 || (tail -20 $(PART)/pdn.log; exit 1)

$(PART)/place.sha: $(PART)/2_2_pdn.odb $(PART_SETUP) flow/ssb_part/place.tcl $(PART_SDC) FORCE
	$(content_stamp)
$(PART)/3_place.odb: $(PART)/place.sha
	BUILD_DIR=$(PART) $(LAYOUT) flow/ssb_part/place.tcl > $(PART)/place.log 2>&1 || (tail -20 $(PART)/place.log; exit 1)
	@grep -E "^scan|^utilization|^worst|^total" $(PART)/place.log

# Global placement and stitched chains only, for CI
$(PART)/3_3_stitched.odb: $(PART)/place.sha
	BUILD_DIR=$(PART) STOP_AFTER=stitch $(LAYOUT) flow/ssb_part/place.tcl > $(PART)/place_global.log 2>&1 || (tail -20 $(PART)/place_global.log; exit 1)
	@grep -E "^scan" $(PART)/place_global.log

$(PART)/reports/check_floorplan.txt: $(PART)/3_place.odb flow/check_floorplan.tcl $(PART_SETUP)
	BUILD_DIR=$(PART) STAGE=3_place $(LAYOUT) flow/check_floorplan.tcl > $@.tmp 2>&1 || (grep -E "FAIL|Error" $@.tmp; exit 1)
	@mv $@.tmp $@
	@tail -1 $@

$(PART)/abstract/ssb_part.lib: $(PART)/3_place.odb flow/ssb_part/abstract.tcl $(PART_SETUP) $(PART_SDC)
	BUILD_DIR=$(PART) $(LAYOUT) flow/ssb_part/abstract.tcl > $(PART)/abstract.log 2>&1 || (tail -20 $(PART)/abstract.log; exit 1)

ci-flow: $(MODES:%=$(PART)/synth/check_sdc_%.log) $(PART)/3_3_stitched.odb flow/check_floorplan.tcl
	BUILD_DIR=$(PART) STAGE=3_3_stitched $(LAYOUT) flow/check_floorplan.tcl > $(PART)/reports/ci_check_floorplan.txt 2>&1 || \
	  (grep -E "FAIL|Error" $(PART)/reports/ci_check_floorplan.txt; exit 1)
	@tail -1 $(PART)/reports/ci_check_floorplan.txt

# Top, with the partition as a hardened block
synth-top: $(TOP)/synth/ssb_top.v
check-sdc-top: $(MODES:%=$(TOP)/synth/check_sdc_%.log)
floorplan-top: $(TOP)/2_2_pdn.odb
place-top: $(TOP)/3_place.odb

$(TOP)/synth/inputs.sha: $(TOP_RTL) rtl/part/ssb_part.sv $(PART)/abstract/ssb_part.lib tools/synth.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP)/synth/ssb_top.v: $(TOP)/synth/inputs.sha
	$(SYNTH) ssb_top $(@D) constraints/ssb_top_func.sdc -block $(PART)/abstract/ssb_part.lib $(TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^registers|^area|^worst" $(@D)/synth.log

$(TOP)/synth/check_sdc_%.log: $(TOP)/synth/ssb_top.v $(TOP_SDC) flow/check_sdc.tcl $(FLOW_LIB)
	NETLIST=$< DESIGN=ssb_top MODE=$* BLOCK_LIBS=$(PART)/abstract/ssb_part.lib CROSSINGS="clk ring_clk ring_clk clk clk tck tck clk" \
	  $(STA) flow/check_sdc.tcl > $@.tmp 2>&1 || (grep -E "FAIL|Error" $@.tmp; exit 1)
	@mv $@.tmp $@
	@tail -1 $@

$(TOP)/floorplan.sha: $(TOP)/synth/ssb_top.v $(PART)/abstract/ssb_part.lib $(TOP_SETUP) flow/ssb_top/floorplan.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.sha
	BUILD_DIR=$(TOP) PART_DIR=$(PART) NETLIST=$(TOP)/synth/ssb_top.v $(LAYOUT) flow/ssb_top/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)

$(TOP)/pdn.sha: $(TOP)/2_1_floorplan.odb $(TOP_SETUP) flow/ssb_top/pdn.tcl FORCE
	$(content_stamp)
$(TOP)/2_2_pdn.odb: $(TOP)/pdn.sha
	BUILD_DIR=$(TOP) PART_DIR=$(PART) $(LAYOUT) flow/ssb_top/pdn.tcl > $(TOP)/pdn.log 2>&1 || (tail -20 $(TOP)/pdn.log; exit 1)

$(TOP)/place.sha: $(TOP)/2_2_pdn.odb $(TOP_SETUP) flow/ssb_top/place.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP)/3_place.odb: $(TOP)/place.sha
	BUILD_DIR=$(TOP) PART_DIR=$(PART) $(LAYOUT) flow/ssb_top/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; exit 1)
	@grep -E "^scan|^utilization|^worst|^total" $(TOP)/place.log
