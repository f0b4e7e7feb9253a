# AGUNG-TCR: test cases, bench, synthesis, lane layout, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

BUILD := build

# Where the project's scripts write their tables, and the suffix of the sign-off
# configurations that they read: release 1.0's by default, 1.1's under eco-scripts.
RUNS_DIR ?= runs
SIGNOFF_CONFIG_SUFFIX ?=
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

# Stages are redone when their inputs' content changes, not their dates. Each input
# has a checksum stamp under build/stamps that is rewritten only when the checksum
# changes, and make sees a stamp that it did not rewrite as unchanged.
STAMP_DIR := $(BUILD)/stamps
content = $(foreach file,$(1),$(STAMP_DIR)/$(file).sum)
source_of = $(patsubst $(STAMP_DIR)/%.sum,%,$(1))

$(STAMP_DIR)/%.sum: %
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $<); if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

# tools, then the lane layout, whose rules name them
LANE_BUILD ?= $(BUILD)/tcr_lane
include tools/tools.mk
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
endif
include flow/hold_record.mk flow/handoff.mk
include flow/eco.mk flow/grade.mk flow/grade_bench.mk flow/lowpower.mk
LANE_LAST := $(LANE_BUILD)/$(lastword $(LANE_STAGES))
equiv-lane: $(LANE_LAST).odb

.PHONY: cases bench synth-lane synth-top cells function function-lane function-top early-lane early-top ci signoff signoff-lane signoff-top \
  release release-lane release-top

# test inputs and bench
cases:
	$(PYTHON) model/gen_cases.py

bench:
	tests/run_bench.sh

# synthesis
synth-lane: $(BUILD)/tcr_lane/synth.v
synth-top: $(BUILD)/agung_tcr/synth.v

$(BUILD)/tcr_lane/rtl.f: $(call content,designs/tcr_lane.json)
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_RTL) > $@

$(BUILD)/agung_tcr/rtl.f: $(call content,design.json)
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $@

# The lane is synthesized alone. The top holds it as a black box, since it is hardened.
$(BUILD)/tcr_lane/synth.v: $(call content,$(BUILD)/tcr_lane/rtl.f $(LANE_RTL) $(RTL_INCLUDES) \
    $(LANE_SDC_FUNC) tools/synth.tcl $(SYNTH_SETTINGS))
	@test -f $(SIGNOFF_SDC_PROCS) || { echo "no sign-off SDC procedures at $(SIGNOFF_SDC_PROCS)"; exit 1; }
	$(call synthesize,tcr_lane,$(call source_of,$<),$(LANE_SDC_FUNC),rst_core_n rst_adc_n,)

$(BUILD)/agung_tcr/synth.v: $(call content,$(BUILD)/agung_tcr/rtl.f $(TOP_RTL) $(RTL_INCLUDES) \
    $(TOP_SDC_FUNC) tools/synth.tcl $(SYNTH_SETTINGS))
	@test -f $(SIGNOFF_SDC_PROCS) || { echo "no sign-off SDC procedures at $(SIGNOFF_SDC_PROCS)"; exit 1; }
	$(call synthesize,agung_tcr,$(call source_of,$<),$(TOP_SDC_FUNC),rst_core_n rst_adc0_n rst_adc1_n rst_adc2_n rst_adc3_n,tcr_lane)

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
ci: function function-eco function-1100-signoff function-lp-signoff cells lane-place equiv-lane early-lane early-top \
    check-floorplan-lane check-floorplan-bad check-floorplan-same-bad check-power-split-bad \
    check-earlier-releases-bad check-idle-limit-bad check-kept-outline-bad lp-equal lp-equal-bad

# Whole rebuild and sign-off of every release: each level's layout to GDS and its
# views (release 1.0, its ECO as release 1.1, the 1,100 MHz grade and the low-power
# release), the sign-off command on each level (a lane first, whose run its top's
# levels check reads), the project's own measurements and scan simulations, and the
# hand-off views. Run it as make -k signoff, so that one miss hides no other, and with
# SIGNOFF_FLAGS=--record to write the runs' figures to runs/signoff.csv.
#
# The layouts take minutes and are built first, one release after the other, since
# each later one starts from the one before, and the earlier releases' final DEFs are
# compared with their sums. The sign-off runs take hours, and the four releases' runs
# go side by side, SIGNOFF_JOBS at a time, each on THREADS threads. The project's
# scripts follow, the releases' side by side, each in folders of its own, with fewer
# power runs at a time in each.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 3
SCRIPTS_POWER_JOBS ?= 2

.PHONY: layouts scripts-1.0

layouts: lane-back top-back eco eco-lane-back eco-top grade-top lp-top

scripts-1.0:
	$(MAKE) -k -j 1 measure scan-sim-lane scan-sim-top handoff hold-record

signoff:
	@status=0; \
	$(MAKE) -k layouts || status=1; \
	$(MAKE) check-earlier-releases || status=1; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-top signoff-eco-top signoff-1100-top signoff-lp-top || status=1; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) MEASURE_POWER_JOBS=$(SCRIPTS_POWER_JOBS) scripts-1.0 eco-scripts grade-scripts lp-scripts \
	  || status=1; \
	exit $$status

signoff-lane: lane-back
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/tcr_lane.toml

signoff-top: top-back signoff-lane
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/agung_tcr.toml

# The release bars on the build that make signoff left, each level into a folder of
# its own, so that the top's levels check still reads the lane's whole run.
release: release-lane release-top release-eco release-1100 release-lp

release-lane:
	$(SIGNOFF) run -j $(THREADS) --release --out $(BUILD)/release/tcr_lane signoff/tcr_lane.toml

release-top:
	$(SIGNOFF) run -j $(THREADS) --release --out $(BUILD)/release/agung_tcr signoff/agung_tcr.toml
