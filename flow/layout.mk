# Lane layout through detailed placement, and the floorplan check

LANE_BUILD ?= build/tcr_lane
LANE_NETLIST ?= $(LANE_BUILD)/synth.v
LANE_SDC_FUNC ?= constraints/tcr_lane_func.sdc
LANE_SDC_SHIFT ?= constraints/tcr_lane_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

LANE_STAGES := 1_floorplan 2_scan_swap 3_pins 4_taps 5_pdn 6_global_place 7_scan_stitch 8_repair 9_detail_place
# LANE_SETTINGS and TOP_SETTINGS name a grade's own settings, read after the levels' own.
LANE_SETTINGS ?=
TOP_SETTINGS ?=
LANE_COMMON := flow/lane/settings.tcl flow/lane/load.tcl $(LANE_SETTINGS)

# ROUTE_HOOKS names the scripts that a release's settings source after detailed routing.
ROUTE_HOOKS ?=
# LANE_PIN_PLACES names a file of pin places to copy in place of the pin stage's own.
LANE_PIN_PLACES ?=

export LANE_BUILD LANE_NETLIST LANE_SDC_FUNC LANE_SDC_SHIFT PLATFORM_DIR LANE_PIN_PLACES LANE_SETTINGS TOP_SETTINGS

define lane_stage
$(LANE_BUILD)/$(1).odb: $(call content,flow/lane/$(2).tcl $(3) $(LANE_COMMON))
	@mkdir -p $(LANE_BUILD)/logs
	$(PNR) -exit flow/lane/$(2).tcl > $(LANE_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(LANE_BUILD)/logs/$(1).log; exit 1; }
	@grep -h '^stage ' $(LANE_BUILD)/logs/$(1).log
endef

$(eval $(call lane_stage,1_floorplan,floorplan,$(LANE_NETLIST) $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT)))
$(eval $(call lane_stage,2_scan_swap,scan_swap,$(LANE_BUILD)/1_floorplan.odb flow/scan/swap_flops.tcl))
$(eval $(call lane_stage,3_pins,pins,$(LANE_BUILD)/2_scan_swap.odb $(LANE_PIN_PLACES)))
$(eval $(call lane_stage,4_taps,taps,$(LANE_BUILD)/3_pins.odb))
$(eval $(call lane_stage,5_pdn,pdn,$(LANE_BUILD)/4_taps.odb))
$(eval $(call lane_stage,6_global_place,global_place,$(LANE_BUILD)/5_pdn.odb))
$(eval $(call lane_stage,7_scan_stitch,scan_stitch,$(LANE_BUILD)/6_global_place.odb flow/scan/stitch_chains.tcl))
$(eval $(call lane_stage,8_repair,repair,$(LANE_BUILD)/7_scan_stitch.odb))
$(eval $(call lane_stage,9_detail_place,detail_place,$(LANE_BUILD)/8_repair.odb))

# The chain list comes with the stitched database. The make of a release's scripts
# reads folders whose lists came otherwise, as they stand.
ifndef ECO_SCRIPTS_MAKE
$(LANE_BUILD)/chains.txt: $(call content,$(LANE_BUILD)/7_scan_stitch.odb)
	@test -f $@
endif

.PHONY: lane-place lane-floorplan lane-clean-layout check-floorplan-lane check-floorplan-bad floorplan-bad-case

lane-floorplan: $(LANE_BUILD)/5_pdn.odb

lane-place: $(LANE_BUILD)/9_detail_place.odb

lane-clean-layout:
	rm -f $(foreach stage,$(LANE_STAGES),$(LANE_BUILD)/$(stage).odb $(LANE_BUILD)/$(stage).def)

check-floorplan-lane: $(LANE_BUILD)/9_detail_place.odb
	$(PYTHON) flow/check_floorplan.py --level lane --settings flow/lane/settings.tcl \
	  --def $(LANE_BUILD)/9_detail_place.def --chains $(LANE_BUILD)/chains.txt

# The bad case must fail, with every FAIL line that its list expects and no unreadable input.
FLOORPLAN_CASE := tests/cases/floorplan

check-floorplan-bad:
	@mkdir -p $(LANE_BUILD)
	@status=0; $(PYTHON) flow/check_floorplan.py --level lane \
	  --settings flow/lane/settings.tcl --settings $(FLOORPLAN_CASE)/bad_settings.tcl \
	  --def $(FLOORPLAN_CASE)/bad_lane.def --chains $(FLOORPLAN_CASE)/bad_chains.txt \
	  > $(LANE_BUILD)/check_floorplan_bad.txt 2>&1 || status=$$?; \
	cat $(LANE_BUILD)/check_floorplan_bad.txt; \
	missing=0; \
	while IFS='|' read -r rule fragment; do \
	  case "$$rule" in ''|'#'*) continue;; esac; \
	  grep -F "FAIL $$rule: " $(LANE_BUILD)/check_floorplan_bad.txt | grep -qF -- "$$fragment" \
	    || { echo "bad floorplan case: no FAIL $$rule line with '$$fragment'"; missing=1; }; \
	done < $(FLOORPLAN_CASE)/expected_failures.txt; \
	if grep -q '^FAIL input' $(LANE_BUILD)/check_floorplan_bad.txt; then missing=1; fi; \
	if [ $$status -ne 1 ] || [ $$missing -ne 0 ]; then \
	  echo "bad floorplan case: exit $$status, expected 1 with the listed failures"; exit 1; \
	fi; \
	echo "bad floorplan case failed as expected"

floorplan-bad-case:
	$(PYTHON) $(FLOORPLAN_CASE)/make_bad_lane.py

# ---------------------------------------------------------------------------
# Lane abstracts and the top's layout through detailed placement

# The lane's LEF and its timing view of each corner, each written in a session of
# its own from the lane's last stage.
LANE_ABSTRACT_STAGE ?= $(lastword $(LANE_STAGES))
LANE_CORNERS := SS TT FF
LANE_VIEWS := $(LANE_BUILD)/tcr_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_BUILD)/tcr_lane_$(corner).lib)

$(LANE_BUILD)/tcr_lane.lef: $(call content,$(LANE_BUILD)/$(LANE_ABSTRACT_STAGE).odb flow/lane/abstract.tcl flow/lane/settings.tcl)
	@mkdir -p $(LANE_BUILD)/logs
	ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) ABSTRACT_VIEW=lef $(PNR) -exit flow/lane/abstract.tcl \
	  > $(LANE_BUILD)/logs/abstract_lef.log 2>&1 || { tail -n 30 $(LANE_BUILD)/logs/abstract_lef.log; exit 1; }
	@grep -h '^abstract ' $(LANE_BUILD)/logs/abstract_lef.log

$(LANE_BUILD)/tcr_lane_%.lib: $(call content,$(LANE_BUILD)/$(LANE_ABSTRACT_STAGE).odb flow/lane/abstract.tcl flow/lane/settings.tcl $(LANE_SDC_FUNC))
	@mkdir -p $(LANE_BUILD)/logs
	ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) ABSTRACT_VIEW=$* $(PNR) -exit flow/lane/abstract.tcl \
	  > $(LANE_BUILD)/logs/abstract_$*.log 2>&1 || { tail -n 30 $(LANE_BUILD)/logs/abstract_$*.log; exit 1; }
	@grep -h '^abstract ' $(LANE_BUILD)/logs/abstract_$*.log

# The top is placed on the routed lane's views, whose LEF equals the placed lane's
# and whose timing carries the lane's clock tree. TOP_LANE_VIEWS=$(LANE_BUILD) takes
# the placed lane's abstracts instead, for a top that starts before the lane is routed.
TOP_BUILD ?= build/agung_tcr
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SDC_FUNC ?= constraints/agung_tcr_func.sdc
TOP_SDC_SHIFT ?= constraints/agung_tcr_shift.sdc
TOP_LANE_VIEWS ?= $(LANE_BUILD)/views
TOP_STAGES := 1_floorplan 2_scan_swap 3_pins 4_macros 5_taps 6_pdn 7_global_place 8_scan_stitch 9_repair 10_detail_place
TOP_COMMON := flow/top/settings.tcl flow/top/load.tcl $(TOP_SETTINGS) $(TOP_LANE_VIEWS)/tcr_lane.lef $(TOP_LANE_VIEWS)/tcr_lane_SS.lib

export TOP_BUILD TOP_NETLIST TOP_SDC_FUNC TOP_SDC_SHIFT TOP_LANE_VIEWS

define top_stage
$(TOP_BUILD)/$(1).odb: $(call content,flow/top/$(2).tcl $(3) $(TOP_COMMON))
	@mkdir -p $(TOP_BUILD)/logs
	$(PNR) -exit flow/top/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -h '^stage \|^floorplan: \|^timing \|^area: ' $(TOP_BUILD)/logs/$(1).log
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)))
$(eval $(call top_stage,2_scan_swap,scan_swap,$(TOP_BUILD)/1_floorplan.odb flow/scan/swap_flops.tcl))
$(eval $(call top_stage,3_pins,pins,$(TOP_BUILD)/2_scan_swap.odb))
$(eval $(call top_stage,4_macros,macros,$(TOP_BUILD)/3_pins.odb))
$(eval $(call top_stage,5_taps,taps,$(TOP_BUILD)/4_macros.odb))
$(eval $(call top_stage,6_pdn,pdn,$(TOP_BUILD)/5_taps.odb))
$(eval $(call top_stage,7_global_place,global_place,$(TOP_BUILD)/6_pdn.odb))
$(eval $(call top_stage,8_scan_stitch,scan_stitch,$(TOP_BUILD)/7_global_place.odb flow/scan/stitch_chains.tcl))
$(eval $(call top_stage,9_repair,repair,$(TOP_BUILD)/8_scan_stitch.odb))
$(eval $(call top_stage,10_detail_place,detail_place,$(TOP_BUILD)/9_repair.odb))

ifndef ECO_SCRIPTS_MAKE
$(TOP_BUILD)/chains.txt: $(call content,$(TOP_BUILD)/8_scan_stitch.odb)
	@test -f $@
endif

.PHONY: lane-abstract top-floorplan top-place top-clean-layout check-floorplan-top check-floorplan-top-bad \
  floorplan-top-bad-case

lane-abstract: $(LANE_VIEWS)

top-floorplan: $(TOP_BUILD)/6_pdn.odb

top-place: $(TOP_BUILD)/10_detail_place.odb

top-clean-layout:
	rm -f $(foreach stage,$(TOP_STAGES),$(TOP_BUILD)/$(stage).odb $(TOP_BUILD)/$(stage).def) $(TOP_BUILD)/chains.txt

check-floorplan-top: $(TOP_BUILD)/10_detail_place.odb
	$(PYTHON) flow/check_floorplan.py --level top --settings flow/top/settings.tcl \
	  --def $(TOP_BUILD)/10_detail_place.def --chains $(TOP_BUILD)/chains.txt \
	  --lef $(TOP_LANE_VIEWS)/tcr_lane.lef $(FLOORPLAN_TOP_FLAGS)

# The bad top case must fail, with every FAIL line that its list expects and no unreadable input.
check-floorplan-top-bad:
	@mkdir -p $(TOP_BUILD)
	@status=0; $(PYTHON) flow/check_floorplan.py --level top \
	  --settings flow/top/settings.tcl --settings $(FLOORPLAN_CASE)/bad_top_settings.tcl \
	  --def $(FLOORPLAN_CASE)/bad_top.def --chains $(FLOORPLAN_CASE)/bad_top_chains.txt \
	  --lef $(FLOORPLAN_CASE)/bad_top_lane.lef \
	  > $(TOP_BUILD)/check_floorplan_bad.txt 2>&1 || status=$$?; \
	cat $(TOP_BUILD)/check_floorplan_bad.txt; \
	missing=0; \
	while IFS='|' read -r rule fragment; do \
	  case "$$rule" in ''|'#'*) continue;; esac; \
	  grep -F "FAIL $$rule: " $(TOP_BUILD)/check_floorplan_bad.txt | grep -qF -- "$$fragment" \
	    || { echo "bad top case: no FAIL $$rule line with '$$fragment'"; missing=1; }; \
	done < $(FLOORPLAN_CASE)/expected_top_failures.txt; \
	if grep -q '^FAIL input' $(TOP_BUILD)/check_floorplan_bad.txt; then missing=1; fi; \
	if [ $$status -ne 1 ] || [ $$missing -ne 0 ]; then \
	  echo "bad top case: exit $$status, expected 1 with the listed failures"; exit 1; \
	fi; \
	echo "bad top case failed as expected"

floorplan-top-bad-case:
	$(PYTHON) $(FLOORPLAN_CASE)/make_bad_top.py

# ---------------------------------------------------------------------------
# Lane back end: clock trees to the final database, the GDS and the routed views
#
# These stages follow the placed lane and leave LANE_STAGES, and so the placed
# abstracts that the top uses, as they are.

LANE_BACK_STAGES := 10_cts 11_cts_repair 12_global_route 13_detail_route 14_final
LANE_BACK_COMMON := $(LANE_COMMON) flow/lane/scenes.tcl flow/lane/hold_buffers.tcl
LANE_VIEW_DIR := $(LANE_BUILD)/views
LANE_ROUTED_VIEWS := $(LANE_VIEW_DIR)/tcr_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEW_DIR)/tcr_lane_$(corner).lib)
LANE_CELL_FLAVOURS := L R SL

define lane_back_stage
$(LANE_BUILD)/$(1).odb: $(call content,flow/lane/$(2).tcl $(3) $(LANE_BACK_COMMON) $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT))
	@mkdir -p $(LANE_BUILD)/logs
	$(PNR) -exit flow/lane/$(2).tcl > $(LANE_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(LANE_BUILD)/logs/$(1).log; exit 1; }
	@grep -h '^stage \|^timing \|^clock \|^hold all\|^Total \|Number of violations = ' $(LANE_BUILD)/logs/$(1).log | tail -n 20
endef

$(eval $(call lane_back_stage,10_cts,cts,$(LANE_BUILD)/9_detail_place.odb))
$(eval $(call lane_back_stage,11_cts_repair,cts_repair,$(LANE_BUILD)/10_cts.odb))
$(eval $(call lane_back_stage,12_global_route,global_route,$(LANE_BUILD)/11_cts_repair.odb))
$(eval $(call lane_back_stage,13_detail_route,detail_route,$(LANE_BUILD)/12_global_route.odb $(ROUTE_HOOKS)))
$(eval $(call lane_back_stage,14_final,final,$(LANE_BUILD)/13_detail_route.odb))

$(LANE_BUILD)/final.def: $(call content,$(LANE_BUILD)/14_final.odb)
	@test -f $@

$(LANE_BUILD)/reports/routed_timing.rpt: $(call content,$(LANE_BUILD)/14_final.odb flow/lane/routed_timing.tcl $(LANE_BACK_COMMON))
	$(PNR) -exit flow/lane/routed_timing.tcl > $(LANE_BUILD)/logs/routed_timing.log 2>&1 \
	  || { tail -n 30 $(LANE_BUILD)/logs/routed_timing.log; exit 1; }
	@grep -h '^timing \|^clock \|^hold ' $(LANE_BUILD)/logs/routed_timing.log

# The GDS is merged from the DEF and the cells' own layouts with the platform's
# layer map, and the script opens the result again to check it.
$(LANE_BUILD)/final.gds: $(call content,$(LANE_BUILD)/final.def flow/lane/merge_gds.py)
	$(PYTHON) flow/lane/merge_gds.py --def $(call source_of,$<) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --out $@

# Views of the routed lane, each from a session of its own
$(LANE_VIEW_DIR)/tcr_lane.lef: $(call content,$(LANE_BUILD)/14_final.odb flow/lane/abstract.tcl flow/lane/settings.tcl)
	@mkdir -p $(LANE_BUILD)/logs
	ABSTRACT_STAGE=14_final ABSTRACT_DIR=$(LANE_VIEW_DIR) ABSTRACT_VIEW=lef $(PNR) -exit flow/lane/abstract.tcl \
	  > $(LANE_BUILD)/logs/views_lef.log 2>&1 || { tail -n 30 $(LANE_BUILD)/logs/views_lef.log; exit 1; }
	@grep -h '^abstract ' $(LANE_BUILD)/logs/views_lef.log

$(LANE_VIEW_DIR)/tcr_lane_%.lib: $(call content,$(LANE_BUILD)/14_final.odb flow/lane/abstract.tcl flow/lane/settings.tcl $(LANE_SDC_FUNC))
	@mkdir -p $(LANE_BUILD)/logs
	ABSTRACT_STAGE=14_final ABSTRACT_DIR=$(LANE_VIEW_DIR) ABSTRACT_VIEW=$* $(PNR) -exit flow/lane/abstract.tcl \
	  > $(LANE_BUILD)/logs/views_$*.log 2>&1 || { tail -n 30 $(LANE_BUILD)/logs/views_$*.log; exit 1; }
	@grep -h '^abstract ' $(LANE_BUILD)/logs/views_$*.log

.PHONY: lane-cts lane-route lane-final lane-routed-timing lane-gds lane-views lane-back lane-clean-back

lane-cts: $(LANE_BUILD)/11_cts_repair.odb

lane-route: $(LANE_BUILD)/13_detail_route.odb

lane-final: $(LANE_BUILD)/final.def

lane-routed-timing: $(LANE_BUILD)/reports/routed_timing.rpt

lane-gds: $(LANE_BUILD)/final.gds

lane-views: $(LANE_ROUTED_VIEWS)

lane-back: lane-routed-timing lane-gds lane-views

lane-clean-back:
	rm -f $(foreach stage,$(LANE_BACK_STAGES),$(LANE_BUILD)/$(stage).odb $(LANE_BUILD)/$(stage).def) \
	  $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds $(LANE_ROUTED_VIEWS)

# ---------------------------------------------------------------------------
# Top back end: clock trees to the final database, timing on extracted wires and the GDS
#
# The top's tree is balanced to the lane latency that the lane views give, so
# these stages want the routed lane's views: make them with
# TOP_LANE_VIEWS=$(LANE_VIEW_DIR).

TOP_BACK_STAGES := 11_cts 12_cts_repair 13_global_route 14_detail_route 15_antenna 16_fill
TOP_BACK_COMMON := $(TOP_COMMON) flow/top/scenes.tcl flow/top/hold_buffers.tcl $(TOP_LANE_VIEWS)/tcr_lane_FF.lib
TOP_LANE_GDS ?= $(LANE_BUILD)/final.gds

define top_back_stage
$(TOP_BUILD)/$(1).odb: $(call content,flow/top/$(2).tcl $(3) $(TOP_BACK_COMMON) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT))
	@mkdir -p $(TOP_BUILD)/logs
	$(PNR) -exit flow/top/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -h '^stage \|^timing \|^clock \|^gate \|^sram clock \|^hold all\|^route\|^antenna \|^area: ' $(TOP_BUILD)/logs/$(1).log | tail -n 40
endef

$(eval $(call top_back_stage,11_cts,cts,$(TOP_BUILD)/10_detail_place.odb))
$(eval $(call top_back_stage,12_cts_repair,cts_repair,$(TOP_BUILD)/11_cts.odb))
$(eval $(call top_back_stage,13_global_route,global_route,$(TOP_BUILD)/12_cts_repair.odb))
$(eval $(call top_back_stage,14_detail_route,detail_route,$(TOP_BUILD)/13_global_route.odb flow/top/hold_trim.tcl flow/top/test_leg_trim.tcl $(ROUTE_HOOKS)))
$(eval $(call top_back_stage,15_antenna,antenna,$(TOP_BUILD)/14_detail_route.odb))
$(eval $(call top_back_stage,16_fill,fill,$(TOP_BUILD)/15_antenna.odb))

$(TOP_BUILD)/final.def: $(call content,$(TOP_BUILD)/16_fill.odb)
	@test -f $@

$(TOP_BUILD)/reports/routed_timing.rpt: $(call content,$(TOP_BUILD)/16_fill.odb flow/top/routed_timing.tcl $(TOP_BACK_COMMON))
	$(PNR) -exit flow/top/routed_timing.tcl > $(TOP_BUILD)/logs/routed_timing.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/routed_timing.log; exit 1; }
	@grep -h '^timing \|^clock \|^hold ' $(TOP_BUILD)/logs/routed_timing.log

# The lane's GDS goes in as its macro. The SRAM has no layout and stays an
# empty cell, which the merge allows by name only.
$(TOP_BUILD)/final.gds: $(call content,$(TOP_BUILD)/final.def flow/top/merge_gds.py $(TOP_LANE_GDS))
	$(PYTHON) flow/top/merge_gds.py --def $(call source_of,$<) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(TOP_LANE_VIEWS)/tcr_lane.lef \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --macro tcr_lane=$(TOP_LANE_GDS) --allow-empty 'fake*' --out $@

.PHONY: top-cts top-route top-final top-routed-timing top-gds top-back top-clean-back

top-cts: $(TOP_BUILD)/12_cts_repair.odb

top-route: $(TOP_BUILD)/14_detail_route.odb

top-final: $(TOP_BUILD)/final.def

top-routed-timing: $(TOP_BUILD)/reports/routed_timing.rpt

top-gds: $(TOP_BUILD)/final.gds

top-back: top-routed-timing top-gds

top-clean-back:
	rm -f $(foreach stage,$(TOP_BACK_STAGES),$(TOP_BUILD)/$(stage).odb $(TOP_BUILD)/$(stage).def) \
	  $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds

# ---------------------------------------------------------------------------
# Measurements of the built levels, each written to $(RUNS_DIR)/measure-*.csv
#
# Every target fails when one of its inputs is missing. MEASURE_PARASITICS=placed
# lets the timing sessions read a top without its own SPEF or tree, and marks
# every row it writes.

MEASURE_BUILD ?= build/measure
MEASURE_LANE_DEF ?= $(LANE_BUILD)/final.def
MEASURE_LANE_PLACED_DEF ?= $(LANE_BUILD)/9_detail_place.def
MEASURE_LANE_SPEF ?= $(LANE_BUILD)/final.spef
MEASURE_LANE_LEF ?= $(LANE_VIEW_DIR)/tcr_lane.lef
MEASURE_TOP_DEF ?= $(TOP_BUILD)/final.def
MEASURE_TOP_SPEF ?= $(TOP_BUILD)/final.spef
MEASURE_PARASITICS ?= required
MEASURE_THREADS ?= 2
MEASURE_CASES := tests/cases/measure
OPENROAD ?= openroad -no_init -no_splash

# The router's SPEF names cells as its own database does, and only the router
# reads it back in full (openroad left 18,390 lane drivers unannotated), so the
# timing sessions run in it.
MEASURE_TIMER ?= $(PNR)

MEASURE_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(LANE_CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

export MEASURE_BUILD MEASURE_LANE_DEF MEASURE_LANE_SPEF MEASURE_LANE_LEF MEASURE_TOP_DEF MEASURE_TOP_SPEF \
  MEASURE_PARASITICS MEASURE_THREADS MEASURE_TIMER OPENROAD
MEASURE_LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
export MEASURE_LANE_INSTANCES

.PHONY: measure measure-clocks measure-hold measure-power measure-vt measure-ir flat-timing measure-test-legs \
  measure-bad

# Every measurement runs, and any failure fails the target.
measure:
	@status=0; for target in measure-clocks measure-hold measure-vt measure-ir flat-timing measure-test-legs \
	    measure-power; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

measure-clocks:
	MEASURE_MODES=func flow/measure/sessions.sh clocks $(RUNS_DIR)/measure-clocks.csv

flat-timing:
	MEASURE_LEVELS=top MEASURE_MODES="func shift" flow/measure/sessions.sh flat_timing $(RUNS_DIR)/measure-flat-timing.csv

# clk_test at each lane's two clock pins in shift mode, on the routed top with the
# lanes' timing views, at every corner
measure-test-legs:
	MEASURE_LEVELS=top MEASURE_CORNERS="SS TT FF" MEASURE_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  flow/measure/sessions.sh test_legs $(RUNS_DIR)/measure-test-legs.csv

measure-hold:
	$(PYTHON) flow/measure/hold.py --level lane=$(MEASURE_LANE_DEF) --level top=$(MEASURE_TOP_DEF) \
	  $(addprefix --lef ,$(MEASURE_KIT_LEFS) $(MEASURE_LANE_LEF)) \
	  --listing $(MEASURE_BUILD)/hold_buffers.txt --out $(RUNS_DIR)/measure-hold.csv

measure-vt:
	$(PYTHON) flow/measure/cells.py --lane-def $(MEASURE_LANE_DEF) --lane-placed-def $(MEASURE_LANE_PLACED_DEF) \
	  --top-def $(MEASURE_TOP_DEF) $(addprefix --lef ,$(MEASURE_KIT_LEFS)) --partition-lef $(MEASURE_LANE_LEF) \
	  $(if $(MEASURE_KEPT_OUTLINE),--kept-outline $(MEASURE_KEPT_OUTLINE)) --out $(RUNS_DIR)/measure-vt.csv

# A release that keeps an earlier lane's outline names that lane's DEF here.
MEASURE_KEPT_OUTLINE ?=

# Sign-off's IR check of each level, from the runs of 'make signoff' or any --out folder
MEASURE_LANE_SIGNOFF ?= build/signoff/tcr_lane
MEASURE_TOP_SIGNOFF ?= build/signoff/agung_tcr

measure-ir:
	$(PYTHON) flow/measure/ir.py --level lane=$(MEASURE_LANE_SIGNOFF) --level top=$(MEASURE_TOP_SIGNOFF) \
	  --out $(RUNS_DIR)/measure-ir.csv

# The power check of sign-off, run on the idle and the sustained workload of each
# level with the window of each run taken from its case files.
MEASURE_POWER := $(MEASURE_BUILD)/power
MEASURE_POWER_LEVELS := tcr_lane agung_tcr
# A grade at other clocks gives its case folder and core period, from which the
# windows are taken.
MEASURE_POWER_CASES ?= tests/cases
MEASURE_POWER_PERIOD_NS ?= 1.0
# A release that must draw no more in idle than an earlier one gives that block figure (mW).
MEASURE_POWER_IDLE_LIMIT_MW ?=
MEASURE_POWER_CASE_ARGS = --cases $(MEASURE_POWER_CASES) --period-ns $(MEASURE_POWER_PERIOD_NS)
# Each power run is a sign-off run of its own, and several go side by side.
MEASURE_POWER_JOBS ?= 5

measure-power:
	@mkdir -p $(MEASURE_POWER)
	@for level in $(MEASURE_POWER_LEVELS); do \
	  for run in idle workload; do \
	    $(PYTHON) flow/measure/power.py config --include signoff/$${level}$(SIGNOFF_CONFIG_SUFFIX).toml --name $${level}_$$run \
	      --run $$run $(MEASURE_POWER_CASE_ARGS) --out $(MEASURE_POWER)/$${level}_$$run.toml || exit 2; \
	  done; \
	done
	@printf '%s\n' $(foreach level,$(MEASURE_POWER_LEVELS),$(level)_idle $(level)_workload) $(MEASURE_POWER_LANE_RUNS) \
	  | xargs -P $(MEASURE_POWER_JOBS) -I {} sh -c '$(SIGNOFF) run -j $(MEASURE_THREADS) $(MEASURE_POWER)/{}.toml --only power \
	      --out $(MEASURE_POWER)/{} > $(MEASURE_POWER)/{}.log 2>&1; tail -n 1 $(MEASURE_POWER)/{}.log'
	$(PYTHON) flow/measure/power.py ratio \
	  --level lane=$(MEASURE_POWER)/tcr_lane_idle/report.json,$(MEASURE_POWER)/tcr_lane_workload/report.json \
	  --level top=$(MEASURE_POWER)/agung_tcr_idle/report.json,$(MEASURE_POWER)/agung_tcr_workload/report.json \
	  $(if $(MEASURE_POWER_IDLE_LIMIT_MW),--idle-limit-mw $(MEASURE_POWER_IDLE_LIMIT_MW)) --out $(RUNS_DIR)/measure-power.csv

# Bad cases: each measurement must fail on its own case as the list expects, and
# a missing input must fail too.
MEASURE_BAD_SESSION = MEASURE_LEVEL=lane MEASURE_CORNER=SS MEASURE_MODES=func MEASURE_LANE_DEF= \
  MEASURE_LANE_NETLIST=$(MEASURE_CASES)/bad_clock_lane.v MEASURE_SDC_FUNC=$(MEASURE_CASES)/bad_clock_lane.sdc
MEASURE_BAD := $(MEASURE_BUILD)/bad
# The clk_test leg cases have a folder of their own (tests/cases/test_legs).
LEGS_CASES := tests/cases/test_legs
MEASURE_BAD_LEGS = MEASURE_CORNER=SS MEASURE_TOP_DEF= MEASURE_TOP_NETLIST=$(LEGS_CASES)/bad_legs_top.v \
  MEASURE_LANE_LEF=$(LEGS_CASES)/bad_legs_lane.lef MEASURE_LANE_VIEWS=$(LEGS_CASES)/bad_legs_views \
  MEASURE_SDC_SHIFT=$(LEGS_CASES)/bad_legs_shift.sdc

measure-bad:
	@mkdir -p $(MEASURE_BAD)
	@status=0; \
	flow/measure/expect.sh clocks env $(MEASURE_BAD_SESSION) MEASURE_PARASITICS=none \
	  MEASURE_OUT=$(MEASURE_BAD)/clocks.csv $(MEASURE_TIMER) -exit flow/measure/clocks.tcl || status=1; \
	flow/measure/expect.sh clocks_no_spef env $(MEASURE_BAD_SESSION) MEASURE_PARASITICS=required \
	  MEASURE_LANE_SPEF=$(MEASURE_CASES)/bad_clock_lane.spef \
	  MEASURE_OUT=$(MEASURE_BAD)/clocks_no_spef.csv $(MEASURE_TIMER) -exit flow/measure/clocks.tcl || status=1; \
	flow/measure/expect.sh flat_timing env $(MEASURE_BAD_SESSION) MEASURE_PARASITICS=none \
	  MEASURE_OUT=$(MEASURE_BAD)/flat_timing.csv $(MEASURE_TIMER) -exit flow/measure/flat_timing.tcl || status=1; \
	flow/measure/expect.sh flat_timing_typical env $(MEASURE_BAD_SESSION) MEASURE_CORNER=TT MEASURE_PARASITICS=none \
	  MEASURE_OUT=$(MEASURE_BAD)/flat_timing_typical.csv $(MEASURE_TIMER) -exit flow/measure/flat_timing.tcl || status=1; \
	MEASURE_CASES=$(LEGS_CASES) flow/measure/expect.sh test_legs env $(MEASURE_BAD_LEGS) MEASURE_PARASITICS=none \
	  MEASURE_OUT=$(MEASURE_BAD)/test_legs.csv $(MEASURE_TIMER) -exit flow/measure/test_legs.tcl || status=1; \
	MEASURE_CASES=$(LEGS_CASES) flow/measure/expect.sh test_legs_no_spef env $(MEASURE_BAD_LEGS) \
	  MEASURE_PARASITICS=required MEASURE_TOP_SPEF=$(LEGS_CASES)/bad_legs_none.spef \
	  MEASURE_OUT=$(MEASURE_BAD)/test_legs_no_spef.csv $(MEASURE_TIMER) -exit flow/measure/test_legs.tcl || status=1; \
	flow/measure/expect.sh hold $(PYTHON) flow/measure/hold.py --level lane=$(MEASURE_CASES)/bad_hold_lane.def \
	  $(addprefix --lef ,$(MEASURE_KIT_LEFS)) --out $(MEASURE_BAD)/hold.csv || status=1; \
	flow/measure/expect.sh hold_no_tree $(PYTHON) flow/measure/hold.py --level lane=$(MEASURE_CASES)/bad_cells_lane.def \
	  $(addprefix --lef ,$(MEASURE_KIT_LEFS)) --out $(MEASURE_BAD)/hold_no_tree.csv || status=1; \
	flow/measure/expect.sh vt $(PYTHON) flow/measure/cells.py --lane-def $(MEASURE_CASES)/bad_cells_lane.def \
	  --top-def $(MEASURE_CASES)/bad_cells_top.def $(addprefix --lef ,$(MEASURE_KIT_LEFS)) \
	  --partition-lef $(MEASURE_CASES)/bad_partition.lef --out $(MEASURE_BAD)/vt.csv || status=1; \
	flow/measure/expect.sh ir $(PYTHON) flow/measure/ir.py --level lane=$(MEASURE_CASES)/bad_ir_lane \
	  --level top=$(MEASURE_CASES)/bad_ir_top --out $(MEASURE_BAD)/ir.csv || status=1; \
	flow/measure/expect.sh ir_missing $(PYTHON) flow/measure/ir.py --level lane=$(MEASURE_CASES)/bad_ir_lane \
	  --level top=$(MEASURE_CASES)/bad_ir_none --out $(MEASURE_BAD)/ir_missing.csv || status=1; \
	flow/measure/expect.sh power $(PYTHON) flow/measure/power.py ratio \
	  --level lane=$(MEASURE_CASES)/bad_power_lane_idle/report.json,$(MEASURE_CASES)/bad_power_lane_workload/report.json \
	  --level top=$(MEASURE_CASES)/bad_power_top_idle/report.json,$(MEASURE_CASES)/bad_power_top_workload/report.json \
	  --out $(MEASURE_BAD)/power.csv || status=1; \
	flow/measure/expect.sh power_missing $(PYTHON) flow/measure/power.py ratio \
	  --level lane=$(MEASURE_CASES)/bad_power_lane_idle/report.json,$(MEASURE_CASES)/bad_power_lane_workload/report.json \
	  --level top=$(MEASURE_CASES)/bad_power_none/report.json,$(MEASURE_CASES)/bad_power_top_workload/report.json \
	  --out $(MEASURE_BAD)/power_missing.csv || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan shift simulation of each level through every chain
#
# A stage's netlist is shifted in Verilator with cell models from the kit's Liberty.
# Both levels run on their routed databases unless the stage variables name another
# stage. At the top each lane is a box of shift registers with the lengths of the
# lane's chain list, because the lane run checks its inside. SCAN_SIM_RUNNER, where it
# is set, names a simulator that builds and runs the bench in one call instead.

SCAN_SIM_DIR ?= build/scansim
SCAN_SIM_THREADS ?= 2
LANE_SCAN_STAGE ?= 14_final
TOP_SCAN_STAGE ?= 16_fill
SCAN_CASE := tests/cases/scan
SCAN_LANE_NETLIST := $(SCAN_SIM_DIR)/tcr_lane_$(LANE_SCAN_STAGE).v
SCAN_TOP_NETLIST := $(SCAN_SIM_DIR)/agung_tcr_$(TOP_SCAN_STAGE).v
SCAN_SIM_LIBS = $(filter-out %fakeregfile_128x64.lib,$(SLOW_LIBS))
SCAN_SIM = $(PYTHON) flow/scan/sim/scan_sim.py --threads $(SCAN_SIM_THREADS) $(addprefix --lib ,$(SCAN_SIM_LIBS)) \
  $(if $(SCAN_SIM_RUNNER),--runner '$(SCAN_SIM_RUNNER)')
SCAN_LANE_ARGS = --level tcr_lane --netlist $(SCAN_LANE_NETLIST) --test-clock clk_core --test-clock clk_adc --srams 0
SCAN_TOP_ARGS = --level agung_tcr --chains $(TOP_BUILD)/chains.txt \
  --lane-netlist $(SCAN_LANE_NETLIST) --lane-chains $(LANE_BUILD)/chains.txt \
  --model rtl/sim/fakeregfile_128x64.sv --test-clock clk_test \
  $(addprefix --free-clock ,clk_core clk_adc0 clk_adc1 clk_adc2 clk_adc3) --srams 4

$(SCAN_SIM_DIR)/tcr_lane_%.v: $(call content,$(LANE_BUILD)/%.odb flow/scan/sim/export_netlist.tcl)
	@mkdir -p $(@D)
	SCAN_SIM_DB=$(call source_of,$<) SCAN_SIM_NETLIST=$@ $(PNR) -exit flow/scan/sim/export_netlist.tcl \
	  > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }

$(SCAN_SIM_DIR)/agung_tcr_%.v: $(call content,$(TOP_BUILD)/%.odb flow/scan/sim/export_netlist.tcl)
	@mkdir -p $(@D)
	SCAN_SIM_DB=$(call source_of,$<) SCAN_SIM_NETLIST=$@ $(PNR) -exit flow/scan/sim/export_netlist.tcl \
	  > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }

.PHONY: scan-sim-lane scan-sim-top scan-sim-bad

scan-sim-lane: $(SCAN_LANE_NETLIST) $(LANE_BUILD)/chains.txt
	$(SCAN_SIM) $(SCAN_LANE_ARGS) --chains $(LANE_BUILD)/chains.txt --out $(SCAN_SIM_DIR)/tcr_lane \
	  | tee $(SCAN_SIM_DIR)/tcr_lane.txt

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(TOP_BUILD)/chains.txt $(LANE_BUILD)/chains.txt
	$(SCAN_SIM) $(SCAN_TOP_ARGS) --netlist $(SCAN_TOP_NETLIST) --out $(SCAN_SIM_DIR)/agung_tcr \
	  | tee $(SCAN_SIM_DIR)/agung_tcr.txt

# Each bad case must be rejected with the lines that its list expects. The lane's chain
# list has a flop dropped, a pair swapped and a lockup moved. The top's netlist has its
# SRAM write enables on a scan input, its lanes' test_mode tied low and two lane chains
# crossed at both ends.
scan-sim-bad: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(TOP_BUILD)/chains.txt $(LANE_BUILD)/chains.txt
	@mkdir -p $(SCAN_SIM_DIR)/bad
	$(PYTHON) flow/scan/sim/bad_inputs.py --edits $(SCAN_CASE)/lane_bad.edits \
	  --chains $(LANE_BUILD)/chains.txt $(SCAN_SIM_DIR)/bad/lane_chains.txt
	$(PYTHON) flow/scan/sim/bad_inputs.py --edits $(SCAN_CASE)/top_bad.edits \
	  --netlist $(SCAN_TOP_NETLIST) $(SCAN_SIM_DIR)/bad/agung_tcr.v
	@status=0; \
	$(SCAN_SIM) $(SCAN_LANE_ARGS) --chains $(SCAN_SIM_DIR)/bad/lane_chains.txt \
	  --out $(SCAN_SIM_DIR)/bad/tcr_lane --expect $(SCAN_CASE)/lane_bad.expected \
	  | tee $(SCAN_SIM_DIR)/bad/tcr_lane.txt || status=1; \
	$(SCAN_SIM) $(SCAN_TOP_ARGS) --netlist $(SCAN_SIM_DIR)/bad/agung_tcr.v \
	  --out $(SCAN_SIM_DIR)/bad/agung_tcr --expect $(SCAN_CASE)/top_bad.expected \
	  | tee $(SCAN_SIM_DIR)/bad/agung_tcr.txt || status=1; \
	exit $$status

# The worst functional paths into the SRAM's inputs at SS (setup) and FF (hold), with
# the library check time that the constraints' derate gives
.PHONY: sram-checks
sram-checks: $(TOP_BUILD)/final.spef
	@mkdir -p $(TOP_BUILD)/logs
	@for corner in SS FF; do \
	  SRAM_CHECK_CORNER=$$corner SRAM_CHECK_DIR=$(TOP_BUILD)/reports TOP_BUILD=$(TOP_BUILD) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	    TOP_SDC_FUNC=$(TOP_SDC_FUNC) $(PNR) -exit flow/measure/sram_checks.tcl > $(TOP_BUILD)/logs/sram_checks_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/logs/sram_checks_$$corner.log; exit 1; }; \
	  grep -h '^sram check' $(TOP_BUILD)/logs/sram_checks_$$corner.log; \
	done
