# Release 1.1: the patches of eco/ on a copy of the sources, the lane resynthesized
# from that copy for the equivalence proof, and the ECO stages on the routed lane of
# release 1.0. Release 1.0's sources, scripts and databases stay as they are.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_LANE := $(ECO_BUILD)/tcr_lane
ECO_TOP := $(ECO_BUILD)/agung_tcr

# The make of eco-scripts (below) reads the ECO's folders as the levels' own, so the
# rules that build them stay out of it.
ifndef ECO_SCRIPTS_MAKE
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# sources of the copy: what the patches may touch
ECO_COPIED := $(sort $(TOP_RTL) $(LANE_RTL) $(RTL_INCLUDES) $(wildcard rtl/sim/*.sv) $(wildcard tb/*.sv) design.json designs/tcr_lane.json \
  tests/run_bench.sh $(wildcard tests/sim/*.sv))
ECO_LANE_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(LANE_RTL))

# The copy's design files name the copied sources, so that sign-off and the bench
# read the patched RTL and testbench from there. The checksums of the copy stand in
# 'applied', so that what follows is redone when the copy's content changes.
$(ECO_SOURCE)/applied: $(call content,$(ECO_PATCHES) $(ECO_COPIED) flow/eco/design_copy.py flow/eco.mk)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) flow/eco/design_copy.py --source $(ECO_SOURCE) design.json designs/tcr_lane.json
	@cd $(ECO_SOURCE) && find . -type f ! -name applied | LC_ALL=C sort | xargs sha1sum > applied

# Synthesis of the patched lane with the settings of release 1.0, in a make of its
# own whose build folder is the ECO's
$(ECO_LANE)/synth.v: $(call content,$(ECO_SOURCE)/applied)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LANE_RTL="$(ECO_LANE_RTL)" $@

# ECO stages of the lane, each from the database of the last
ECO_LANE_COMMON := flow/eco/load.tcl flow/eco/chains.tcl flow/eco/report.tcl flow/lane/settings.tcl \
  flow/lane/scenes.tcl $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT)
ECO_LANE_ENV = ECO_BUILD=$(ECO_LANE) ECO_START=$(LANE_BUILD)/14_final.odb ECO_START_CHAINS=$(LANE_BUILD)/chains.txt

define eco_lane_stage
$(ECO_LANE)/$(1).odb: $(call content,flow/eco/$(2).tcl $(3) $(ECO_LANE_COMMON))
	@mkdir -p $(ECO_LANE)/logs
	$(ECO_LANE_ENV) $(PNR) -exit flow/eco/$(2).tcl > $(ECO_LANE)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_LANE)/logs/$(1).log; exit 1; }
	@grep -h '^stage \|^ECO: \|^ECO fillers\|^eco paths\|^timing \|Number of violations = ' $(ECO_LANE)/logs/$(1).log | tail -n 20
endef

$(eval $(call eco_lane_stage,e1_edit,lane_edit,$(LANE_BUILD)/14_final.odb $(LANE_BUILD)/chains.txt))
$(eval $(call eco_lane_stage,e2_route,lane_route,$(ECO_LANE)/e1_edit.odb))
$(eval $(call eco_lane_stage,14_final,lane_final,$(ECO_LANE)/e2_route.odb))

$(ECO_LANE)/chains.txt $(ECO_LANE)/eco_cells.txt: $(call content,$(ECO_LANE)/e1_edit.odb)
	@test -f $@

$(ECO_LANE)/final.def $(ECO_LANE)/final.odb: $(call content,$(ECO_LANE)/14_final.odb)
	@test -f $@

# The lane's own timing, GDS and view steps, on the ECO's folder
$(ECO_LANE)/reports/routed_timing.rpt: $(call content,$(ECO_LANE)/14_final.odb flow/lane/routed_timing.tcl $(LANE_BACK_COMMON))
	@mkdir -p $(ECO_LANE)/logs
	LANE_BUILD=$(ECO_LANE) $(PNR) -exit flow/lane/routed_timing.tcl > $(ECO_LANE)/logs/routed_timing.log 2>&1 \
	  || { tail -n 30 $(ECO_LANE)/logs/routed_timing.log; exit 1; }
	@grep -h '^timing \|^clock \|^hold ' $(ECO_LANE)/logs/routed_timing.log

$(ECO_LANE)/final.spef: $(call content,$(ECO_LANE)/reports/routed_timing.rpt)
	@test -f $@

$(ECO_LANE)/final.gds: $(call content,$(ECO_LANE)/final.def flow/lane/merge_gds.py)
	$(PYTHON) flow/lane/merge_gds.py --def $(call source_of,$<) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --out $@

ECO_LANE_VIEWS := $(ECO_LANE)/views/tcr_lane.lef $(foreach corner,$(LANE_CORNERS),$(ECO_LANE)/views/tcr_lane_$(corner).lib)

$(ECO_LANE)/views/tcr_lane.lef: $(call content,$(ECO_LANE)/14_final.odb flow/lane/abstract.tcl flow/lane/settings.tcl)
	@mkdir -p $(ECO_LANE)/logs
	LANE_BUILD=$(ECO_LANE) ABSTRACT_STAGE=14_final ABSTRACT_DIR=$(ECO_LANE)/views ABSTRACT_VIEW=lef \
	  $(PNR) -exit flow/lane/abstract.tcl > $(ECO_LANE)/logs/views_lef.log 2>&1 \
	  || { tail -n 30 $(ECO_LANE)/logs/views_lef.log; exit 1; }
	@grep -h '^abstract ' $(ECO_LANE)/logs/views_lef.log

$(ECO_LANE)/views/tcr_lane_%.lib: $(call content,$(ECO_LANE)/14_final.odb flow/lane/abstract.tcl flow/lane/settings.tcl $(LANE_SDC_FUNC))
	@mkdir -p $(ECO_LANE)/logs
	LANE_BUILD=$(ECO_LANE) ABSTRACT_STAGE=14_final ABSTRACT_DIR=$(ECO_LANE)/views ABSTRACT_VIEW=$* \
	  $(PNR) -exit flow/lane/abstract.tcl > $(ECO_LANE)/logs/views_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_LANE)/logs/views_$*.log; exit 1; }
	@grep -h '^abstract ' $(ECO_LANE)/logs/views_$*.log

# The top keeps its layout of release 1.0. Its folder for 1.1 holds copies of those
# databases, so that the project's scripts read both levels of 1.1 from one place,
# and a GDS merged with the ECO lane's.
ECO_TOP_COPIES := 16_fill.odb final.odb final.def final.spef chains.txt

$(addprefix $(ECO_TOP)/,$(ECO_TOP_COPIES)): $(ECO_TOP)/%: $(call content,$(TOP_BUILD)/%)
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/$* $@

$(ECO_TOP)/final.gds: $(call content,$(ECO_TOP)/final.def flow/top/merge_gds.py $(ECO_LANE)/final.gds $(ECO_LANE)/views/tcr_lane.lef)
	$(PYTHON) flow/top/merge_gds.py --def $(ECO_TOP)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(ECO_LANE)/views/tcr_lane.lef \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --macro tcr_lane=$(ECO_LANE)/final.gds --allow-empty 'fake*' --out $@

.PHONY: eco eco-lane eco-top eco-lane-back signoff-eco-lane signoff-eco-top release-eco

eco: $(ECO_LANE)/synth.v

eco-lane: $(ECO_LANE)/final.def $(ECO_LANE)/chains.txt

eco-lane-back: $(ECO_LANE)/reports/routed_timing.rpt $(ECO_LANE)/final.spef $(ECO_LANE)/final.gds $(ECO_LANE_VIEWS)

eco-top: $(addprefix $(ECO_TOP)/,$(ECO_TOP_COPIES)) $(ECO_TOP)/final.gds

signoff-eco-lane: eco eco-lane-back
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/tcr_lane_eco.toml

signoff-eco-top: eco-top signoff-eco-lane
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/agung_tcr_eco.toml

release-eco:
	$(SIGNOFF) run -j $(THREADS) --release --out $(BUILD)/release/tcr_lane_eco signoff/tcr_lane_eco.toml
	$(SIGNOFF) run -j $(THREADS) --release --out $(BUILD)/release/agung_tcr_eco signoff/agung_tcr_eco.toml

endif

# The project's scripts on the databases of release 1.1, in a make of their own that
# reads both levels from the ECO's folders and writes its tables to runs/1.1. The
# hold record's figures before repair come from the 1.0 stages, where the ECO started.
# The ECO's databases are taken as built (-o), since their stages are this file's.
# Every path that this make exports to its scripts is given here, because an
# exported value would otherwise reach the inner make and win over its defaults.
ECO_RUNS := runs/1.1
ECO_SCRIPT_VARS := ECO_SCRIPTS_MAKE=1 LANE_BUILD=$(ECO_LANE) TOP_BUILD=$(ECO_TOP) RUNS_DIR=$(ECO_RUNS) SIGNOFF_CONFIG_SUFFIX=_eco \
  TOP_LANE_VIEWS=$(ECO_LANE)/views MEASURE_LANE_DEF=$(ECO_LANE)/final.def MEASURE_LANE_SPEF=$(ECO_LANE)/final.spef \
  MEASURE_LANE_LEF=$(ECO_LANE)/views/tcr_lane.lef MEASURE_TOP_DEF=$(ECO_TOP)/final.def MEASURE_TOP_SPEF=$(ECO_TOP)/final.spef \
  MEASURE_BUILD=$(ECO_BUILD)/measure SCAN_SIM_DIR=$(ECO_BUILD)/scansim HOLD_RECORD_BUILD=$(ECO_BUILD)/hold_record \
  HANDOFF=$(ECO_BUILD)/handoff MEASURE_LANE_SIGNOFF=$(BUILD)/signoff/tcr_lane_eco \
  MEASURE_TOP_SIGNOFF=$(BUILD)/signoff/agung_tcr_eco MEASURE_LANE_PLACED_DEF=$(LANE_BUILD)/9_detail_place.def \
  HOLD_LANE_CTS_DB=$(LANE_BUILD)/10_cts.odb HOLD_LANE_REPAIR_DEF=$(LANE_BUILD)/11_cts_repair.def \
  HOLD_TOP_CTS_DB=$(TOP_BUILD)/11_cts.odb HOLD_TOP_REPAIR_DEF=$(TOP_BUILD)/12_cts_repair.def
ECO_AS_BUILT := $(addprefix -o ,$(ECO_LANE)/14_final.odb $(ECO_LANE)/final.gds $(ECO_TOP)/16_fill.odb $(ECO_TOP)/final.gds)
ECO_SCRIPTS ?= measure scan-sim-lane scan-sim-top handoff hold-record

.PHONY: eco-scripts eco-bench function-eco

eco-scripts:
	@mkdir -p $(ECO_RUNS)
	$(MAKE) --no-print-directory -k -j 1 $(ECO_SCRIPT_VARS) $(ECO_AS_BUILT) $(ECO_SCRIPTS)

# The bench's runs and the RTL check of the idle gates on the patched copy, with the
# project's case files
eco-bench: $(ECO_SOURCE)/applied
	BENCH_BUILD_DIR=$(abspath $(ECO_BUILD)/bench) CASE_ROOT=$(abspath tests/cases) bash $(ECO_SOURCE)/tests/run_bench.sh
	IDLE_GATE_BUILD_DIR=$(abspath $(ECO_BUILD)/idle_gate) bash $(ECO_SOURCE)/tests/idle_gate/run.sh

# CI's checks of the 1.1 configurations: the lock, the design files and the bench on
# the patched copy, and the idle gates
function-eco: $(ECO_SOURCE)/applied eco-bench
	$(SIGNOFF) run -j $(THREADS) signoff/tcr_lane_eco.toml --only lock,design,bench --out $(BUILD)/signoff/function_tcr_lane_eco
	$(SIGNOFF) run -j $(THREADS) signoff/agung_tcr_eco.toml --only lock,design,bench --out $(BUILD)/signoff/function_agung_tcr_eco

# Pictures: the README's of the 1.1 top, and the ECO's cells on the lane for its
# run record, coloured by fault
.PHONY: picture eco-picture

picture: $(ECO_TOP)/final.def $(ECO_LANE)/views/tcr_lane.lef
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,$(LANE_CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(ECO_LANE)/views/tcr_lane.lef" \
	  PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl

eco-picture: $(ECO_LANE)/final.def $(ECO_LANE)/eco_cells.txt
	$(PYTHON) flow/eco/picture.py --def $(ECO_LANE)/final.def --marks $(ECO_LANE)/eco_cells.txt \
	  $(foreach flavour,$(LANE_CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --out runs/eco-002-lane-cells.png
