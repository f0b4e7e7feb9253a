# AGUNG-TCR: test cases, bench, synthesis, lane layout, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
export THREADS

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_FLAVOURS := LVT RVT SLVT

# Slow corner. The first library sets the units, so LVT comes first and the SRAM view,
# which is in ns, comes last.
SLOW_LIBS := $(foreach vt,$(CELL_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeregfile_128x64.lib

# The constraints take their port budgets from the SDC procedures of sign-off, which
# sign-off loads itself and every other reader finds here.
export SIGNOFF_SDC_PROCS ?= $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))../sdc.tcl)

# sources, as the design files list them
rtl_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_RTL := $(call rtl_of,design.json)
LANE_RTL := $(call rtl_of,designs/tcr_lane.json)
RTL_INCLUDES := $(wildcard rtl/*.svh)

# tools, then the lane layout, whose rules name them
LANE_BUILD ?= $(BUILD)/tcr_lane
include tools/tools.mk
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
endif
include flow/hold_record.mk flow/handoff.mk
LANE_LAST := $(LANE_BUILD)/$(lastword $(LANE_STAGES))
equiv-lane: $(LANE_LAST).odb

.PHONY: cases bench synth-lane synth-top cells function function-lane function-top early-lane early-top ci signoff signoff-lane signoff-top handoff

# test inputs and bench
cases:
	$(PYTHON) model/gen_cases.py

bench:
	tests/run_bench.sh

# synthesis
synth-lane: $(BUILD)/tcr_lane/synth.v
synth-top: $(BUILD)/agung_tcr/synth.v

$(BUILD)/tcr_lane/rtl.f: designs/tcr_lane.json
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_RTL) > $@

$(BUILD)/agung_tcr/rtl.f: design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $@

# The lane is synthesized alone. The top holds it as a black box, since it is hardened.
$(BUILD)/tcr_lane/synth.v: $(BUILD)/tcr_lane/rtl.f $(LANE_RTL) $(RTL_INCLUDES) \
    constraints/tcr_lane_func.sdc tools/synth.tcl
	@test -f $(SIGNOFF_SDC_PROCS) || { echo "no sign-off SDC procedures at $(SIGNOFF_SDC_PROCS)"; exit 1; }
	$(call synthesize,tcr_lane,$<,constraints/tcr_lane_func.sdc,rst_core_n rst_adc_n,)

$(BUILD)/agung_tcr/synth.v: $(BUILD)/agung_tcr/rtl.f $(TOP_RTL) $(RTL_INCLUDES) \
    constraints/agung_tcr_func.sdc tools/synth.tcl
	@test -f $(SIGNOFF_SDC_PROCS) || { echo "no sign-off SDC procedures at $(SIGNOFF_SDC_PROCS)"; exit 1; }
	$(call synthesize,agung_tcr,$<,constraints/agung_tcr_func.sdc,rst_core_n rst_adc0_n rst_adc1_n rst_adc2_n rst_adc3_n,tcr_lane)

# The top's count holds each lane once, as a black box.
cells: synth-lane synth-top
	@lane=$$(awk 'NR == 1 {print $$3}' $(BUILD)/tcr_lane/cells.txt); \
	  top=$$(awk 'NR == 1 {print $$3}' $(BUILD)/agung_tcr/cells.txt); \
	  echo "cells: $$lane a lane, $$top at the top, $$((4 * lane + top - 4)) in all"

# sign-off checks that CI runs
function: function-lane function-top

function-lane:
	$(SIGNOFF) run -j $(THREADS) signoff/tcr_lane.toml --only lock,design,bench,mutants,coverage

function-top:
	$(SIGNOFF) run -j $(THREADS) signoff/agung_tcr.toml --only lock,design,bench,mutants,coverage

early-lane: $(LANE_LAST).odb
	$(SIGNOFF) run -j $(THREADS) signoff/tcr_lane.toml --early $(LANE_LAST).def

early-top: $(BUILD)/agung_tcr/synth.v
	$(SIGNOFF) run -j $(THREADS) signoff/agung_tcr.toml --early $<

# Every step's failure fails the run. Sign-off's verdicts OPEN and PARTIAL exit 0.
ci: function cells lane-place equiv-lane early-lane early-top \
    check-floorplan-lane check-floorplan-bad

# Whole sign-off, outside CI. The top's layout ends at detailed placement for now, so
# after the lane's run this names what the top still lacks and fails.
# Whole rebuild and sign-off of both levels: the lane to GDS and its views, the top
# on them to GDS, the sign-off command on each level (the lane first, whose run the
# top's levels check reads), the project's own measurements and scan simulations,
# and the hand-off views. Run it as make -k signoff, so that one miss hides no other.
signoff: signoff-lane signoff-top measure flat-timing scan-sim-lane scan-sim-top handoff

signoff-lane: lane-back
	$(SIGNOFF) run -j $(THREADS) signoff/tcr_lane.toml

signoff-top: top-back signoff-lane
	$(SIGNOFF) run -j $(THREADS) signoff/agung_tcr.toml

# hand-off views of both levels, built and never committed
HANDOFF := $(BUILD)/handoff
TOP_VIEW_CORNERS := SS TT FF

handoff: lane-back top-back
	@mkdir -p $(HANDOFF)/tcr_lane $(HANDOFF)/agung_tcr
	cp $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.spef $(LANE_ROUTED_VIEWS) \
	  constraints/tcr_lane_func.sdc constraints/tcr_lane_shift.sdc $(HANDOFF)/tcr_lane/
	EXPORT_DB=$(LANE_BUILD)/final.odb EXPORT_NETLIST=$(HANDOFF)/tcr_lane/tcr_lane.v \
	  $(PNR) -exit flow/export_netlist.tcl > $(HANDOFF)/tcr_lane/netlist.log 2>&1
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.spef \
	  constraints/agung_tcr_func.sdc constraints/agung_tcr_shift.sdc $(HANDOFF)/agung_tcr/
	EXPORT_DB=$(TOP_BUILD)/final.odb EXPORT_NETLIST=$(HANDOFF)/agung_tcr/agung_tcr.v \
	  $(PNR) -exit flow/export_netlist.tcl > $(HANDOFF)/agung_tcr/netlist.log 2>&1
	for view in lef $(TOP_VIEW_CORNERS); do \
	  ABSTRACT_VIEW=$$view ABSTRACT_DIR=$(HANDOFF)/agung_tcr $(PNR) -exit flow/top/abstract.tcl \
	    > $(HANDOFF)/agung_tcr/abstract_$$view.log 2>&1 || exit 1; \
	done
	ls -l $(HANDOFF)/tcr_lane $(HANDOFF)/agung_tcr
