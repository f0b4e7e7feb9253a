# The low-power release (release 1.3): release 1.1's sources with the patches of
# lowpower/ after those of eco/, implemented again at 1.0 GHz inside release 1.1's
# outlines, in a folder of its own with settings of its own. Releases 1.0, 1.1 and
# the grade keep their folders, scripts and settings.

LP_BUILD := $(BUILD)/lp13
LP_SOURCE := $(LP_BUILD)/source
LP_CASES := tests/cases
# release 1.1's block in idle (runs/1.1/measure-power.csv, run signoff-005)
LP_IDLE_LIMIT_MW := 2.6756

ifeq ($(GRADE_MAKE)$(LP_MAKE),)
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))

# The list of patches is rewritten only when it changes, so that a patch taken out
# also makes the copy again.
$(LP_BUILD)/patches.txt: lp-patch-list
	@test -f $@

.PHONY: lp-patch-list
lp-patch-list:
	@mkdir -p $(LP_BUILD)
	@list='$(LP_PATCHES)'; if [ ! -f $(LP_BUILD)/patches.txt ] || [ "$$(cat $(LP_BUILD)/patches.txt)" != "$$list" ]; then \
	  echo "$$list" > $(LP_BUILD)/patches.txt; fi

# The release's copy: release 1.1's copy, the release's patches, and design files that
# name the copy's sources. The copy's files take the time they are written, so that
# the checksum stamps of the stages behind them are looked at again.
$(LP_SOURCE)/applied: $(call content,$(ECO_SOURCE)/applied $(LP_PATCHES) flow/lowpower/design_move.py flow/lowpower.mk) \
    $(LP_BUILD)/patches.txt
	@rm -rf $(LP_SOURCE)
	@mkdir -p $(LP_SOURCE)
	@cd $(ECO_SOURCE) && tar -cf - --exclude=./applied . | tar -xmf - -C $(abspath $(LP_SOURCE))
	@for patch in $(LP_PATCHES); do \
	  echo "low power: applying $$patch"; \
	  patch -d $(LP_SOURCE) -p1 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "low power: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) flow/lowpower/design_move.py --from $(ECO_SOURCE) --to $(LP_SOURCE) design.json designs/tcr_lane.json
	@cd $(LP_SOURCE) && find . -type f ! -name applied | LC_ALL=C sort | xargs sha1sum > applied

.PHONY: lp-source
lp-source: $(LP_SOURCE)/applied

# Both levels, in a make of their own whose build folder is the release's. Every path
# that the layout and the project's scripts read is given here, because an exported
# value would otherwise reach the inner make and win over its defaults.
LP_LANE_RTL = $(patsubst rtl/%,$(LP_SOURCE)/rtl/%,$(LANE_RTL))
LP_TOP_RTL = $(patsubst rtl/%,$(LP_SOURCE)/rtl/%,$(TOP_RTL))
LP_LANE := $(LP_BUILD)/tcr_lane
LP_TOP := $(LP_BUILD)/agung_tcr
LP_RUNS := runs/1.3
LP_VARS = LP_MAKE=1 GRADE_MAKE=1 ECO_SCRIPTS_MAKE=1 BUILD=$(LP_BUILD) LANE_RTL="$(LP_LANE_RTL)" TOP_RTL="$(LP_TOP_RTL)" \
  SYNTH_SETTINGS=tools/synth_low_power.tcl LANE_SETTINGS=flow/lowpower/lane_settings.tcl TOP_SETTINGS=flow/lowpower/top_settings.tcl \
  ROUTE_HOOKS=flow/lowpower/vt_recovery.tcl \
  LANE_BUILD=$(LP_LANE) TOP_BUILD=$(LP_TOP) TOP_LANE_VIEWS=$(LP_LANE)/views \
  LANE_NETLIST=$(LP_LANE)/synth.v TOP_NETLIST=$(LP_TOP)/synth.v \
  LANE_SDC_FUNC=constraints/tcr_lane_func.sdc LANE_SDC_SHIFT=constraints/tcr_lane_shift.sdc \
  TOP_SDC_FUNC=constraints/agung_tcr_func.sdc TOP_SDC_SHIFT=constraints/agung_tcr_shift.sdc \
  RUNS_DIR=$(LP_RUNS) SIGNOFF_CONFIG_SUFFIX=_low_power \
  MEASURE_BUILD=$(LP_BUILD)/measure MEASURE_LANE_DEF=$(LP_LANE)/final.def MEASURE_LANE_SPEF=$(LP_LANE)/final.spef \
  MEASURE_LANE_LEF=$(LP_LANE)/views/tcr_lane.lef MEASURE_TOP_DEF=$(LP_TOP)/final.def MEASURE_TOP_SPEF=$(LP_TOP)/final.spef \
  MEASURE_LANE_PLACED_DEF=$(LP_LANE)/9_detail_place.def MEASURE_LANE_SIGNOFF=$(BUILD)/signoff/tcr_lane_low_power \
  MEASURE_TOP_SIGNOFF=$(BUILD)/signoff/agung_tcr_low_power SCAN_SIM_DIR=$(LP_BUILD)/scansim \
  HOLD_RECORD_BUILD=$(LP_BUILD)/hold_record HANDOFF=$(LP_BUILD)/handoff \
  MEASURE_POWER_CASES=$(LP_CASES) MEASURE_POWER_PERIOD_NS=1.0 MEASURE_POWER_IDLE_LIMIT_MW=$(LP_IDLE_LIMIT_MW) \
  MEASURE_KEPT_OUTLINE=$(ECO_LANE)/final.def \
  HOLD_LANE_CTS_DB=$(LP_LANE)/10_cts.odb HOLD_LANE_REPAIR_DEF=$(LP_LANE)/11_cts_repair.def \
  HOLD_TOP_CTS_DB=$(LP_TOP)/11_cts.odb HOLD_TOP_REPAIR_DEF=$(LP_TOP)/12_cts_repair.def
LP_MAKE_CALL = $(MAKE) --no-print-directory $(LP_VARS) LANE_PIN_PLACES=$(LP_LANE)/pin_places.tcl

# The lane's pins, copied from release 1.1's routed lane
$(LP_LANE)/pin_places.tcl: $(call content,$(ECO_LANE)/final.def flow/grade/pins_from_def.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/grade/pins_from_def.py --def $(ECO_LANE)/final.def --out $@

.PHONY: lp-lane lp-top lp-synth
lp-synth: $(LP_SOURCE)/applied
	$(LP_MAKE_CALL) synth-lane synth-top

lp-lane: $(LP_SOURCE)/applied $(LP_LANE)/pin_places.tcl
	$(LP_MAKE_CALL) lane-back

lp-top: lp-lane
	$(LP_MAKE_CALL) top-back

# Sign-off: the lane first, whose whole run the top's levels check reads
.PHONY: signoff-lp-lane signoff-lp-top lp-scripts release-lp

signoff-lp-lane: lp-lane $(ECO_LANE)/final.def
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/tcr_lane_low_power.toml

signoff-lp-top: lp-top $(ECO_TOP)/final.def signoff-lp-lane
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/agung_tcr_low_power.toml

# The project's scripts on the release, with their tables in runs/1.3
LP_SCRIPTS ?= measure scan-sim-lane scan-sim-top handoff hold-record

lp-scripts: $(LP_SOURCE)/applied $(LP_LANE)/pin_places.tcl check-floorplan-lp-top
	@mkdir -p $(LP_RUNS)
	$(LP_MAKE_CALL) -k -j 1 $(LP_SCRIPTS)

release-lp:
	$(SIGNOFF) run -j $(THREADS) --release --out $(BUILD)/release/tcr_lane_low_power signoff/tcr_lane_low_power.toml
	$(SIGNOFF) run -j $(THREADS) --release --out $(BUILD)/release/agung_tcr_low_power signoff/agung_tcr_low_power.toml

# The floorplan check holds the lanes and SRAMs to release 1.1's places and
# orientations, besides the top's own rules.
.PHONY: check-floorplan-lp-top
check-floorplan-lp-top: $(ECO_TOP)/final.def
	$(LP_MAKE_CALL) check-floorplan-top FLOORPLAN_TOP_FLAGS="--same-macros $(ECO_TOP)/final.def"

# The bench's runs and the RTL check of the idle gates on the release's copy
.PHONY: lp-bench lp-latency function-lp-signoff
lp-bench: $(LP_SOURCE)/applied
	BENCH_BUILD_DIR=$(abspath $(LP_BUILD)/bench) CASE_ROOT=$(abspath $(LP_CASES)) bash $(LP_SOURCE)/tests/run_bench.sh
	IDLE_GATE_BUILD_DIR=$(abspath $(LP_BUILD)/idle_gate) bash $(LP_SOURCE)/tests/idle_gate/run.sh

# The latency bench builds the RTL of the folder that it stands in, so it is copied in
# beside the release's RTL.
$(LP_SOURCE)/tests/latency/run.sh: $(LP_SOURCE)/applied tests/latency/run.sh tests/latency/latency_tb.sv
	@mkdir -p $(@D)
	cp tests/latency/run.sh tests/latency/latency_tb.sv $(@D)

lp-latency: $(LP_SOURCE)/tests/latency/run.sh
	LATENCY_BUILD_DIR=$(abspath $(LP_BUILD)/latency) CASE_ROOT=$(abspath $(LP_CASES)) bash $<

# The four-state reset simulation, on the release's RTL with its new gate branches
$(LP_SOURCE)/tests/xcheck/run.sh: $(LP_SOURCE)/applied tests/xcheck/run.sh tests/xcheck/xcheck_tb.sv tools/four_state_sim.sh
	@mkdir -p $(@D) $(LP_SOURCE)/tools
	cp tests/xcheck/run.sh tests/xcheck/xcheck_tb.sv $(@D)
	cp tools/four_state_sim.sh $(LP_SOURCE)/tools

.PHONY: lp-xcheck
lp-xcheck: $(LP_SOURCE)/tests/xcheck/run.sh
	XCHECK_BUILD_DIR=$(abspath $(LP_BUILD)/xcheck) bash $<
	XCHECK_BUILD_DIR=$(abspath $(LP_BUILD)/xcheck_adc_first) bash $< +adc_first

# Release 1.3's RTL against release 1.1's, cycle for cycle at the ports of the top and
# of each lane over every bench run (tests/lp_equal), and the same comparison on copies
# of release 1.3 with one change each (tests/cases/lp_equal/changes.txt), every one of
# which it must find.
.PHONY: lp-equal lp-equal-bad
lp-equal: $(ECO_SOURCE)/applied $(LP_SOURCE)/applied
	LP_EQUAL_BUILD_DIR=$(abspath $(LP_BUILD)/lp_equal) bash tests/lp_equal/run.sh $(ECO_SOURCE) $(LP_SOURCE)

lp-equal-bad: $(ECO_SOURCE)/applied $(LP_SOURCE)/applied
	LP_EQUAL_BUILD_DIR=$(abspath $(LP_BUILD)/lp_equal_bad) bash tests/lp_equal/bad.sh $(ECO_SOURCE) \
	  $(LP_SOURCE) tests/cases/lp_equal/changes.txt

# CI's checks of the release: the sign-off command's lock, design and bench checks of
# both configurations, on the release's copy
function-lp-signoff: $(LP_SOURCE)/applied
	$(SIGNOFF) run -j $(THREADS) signoff/tcr_lane_low_power.toml --only lock,design,bench --out $(BUILD)/signoff/function_tcr_lane_low_power
	$(SIGNOFF) run -j $(THREADS) signoff/agung_tcr_low_power.toml --only lock,design,bench --out $(BUILD)/signoff/function_agung_tcr_low_power

# Power by unit and class of a whole sign-off run of each level
.PHONY: lp-power-split
LP_SPLIT_RUNS ?= tcr_lane_eco agung_tcr_eco tcr_lane_low_power agung_tcr_low_power
lp-power-split:
	@mkdir -p $(LP_RUNS)
	@for run in $(LP_SPLIT_RUNS); do \
	  test -f $(BUILD)/signoff/$$run/report.json || { echo "no sign-off run $$run"; exit 1; }; \
	  $(PYTHON) flow/lowpower/power_split.py --run $(BUILD)/signoff/$$run --macro fakeregfile_128x64 --macro tcr_lane \
	    --out $(LP_RUNS)/power-split-$$run.csv; \
	done

# Any other target of the flow or the scripts on the release: make lp-run LP_TARGETS="..."
.PHONY: lp-run
lp-run: $(LP_SOURCE)/applied $(LP_LANE)/pin_places.tcl
	$(LP_MAKE_CALL) $(LP_TARGETS)
endif

# The power split must fail on a run whose cells do not add up to its figures, and on
# a line that it cannot read.
.PHONY: check-power-split-bad
check-power-split-bad:
	@for name in unbalanced unparsed; do \
	  MEASURE_CASES=tests/cases/power_split MEASURE_BUILD=$(LP_BUILD)/power_split flow/measure/expect.sh $$name \
	    $(PYTHON) flow/lowpower/power_split.py --run tests/cases/power_split/$$name --macro fakeregfile_128x64 \
	    --out $(LP_BUILD)/power_split/$$name.csv || exit 1; \
	done

# The final DEFs of releases 1.0, 1.1 and 1.2 must come out of a rebuild as in run
# signoff-007, whose sums runs/1.3/earlier-releases.sha1 holds. The changed case must
# fail.
.PHONY: check-earlier-releases check-earlier-releases-bad
check-earlier-releases:
	cd $(BUILD) && sha1sum --check --strict $(abspath runs/1.3/earlier-releases.sha1)

check-earlier-releases-bad:
	@status=0; (cd tests/cases/earlier_releases && sha1sum --check --strict changed.sha1) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "changed DEF case: exit $$status, expected 1"; exit 1; fi; \
	echo "changed DEF case failed as expected"

# The power ratio must fail where the block draws more in idle than the figure it is
# given.
.PHONY: check-idle-limit-bad
check-idle-limit-bad:
	MEASURE_CASES=tests/cases/idle_limit MEASURE_BUILD=$(LP_BUILD)/idle_limit flow/measure/expect.sh idle_limit \
	  $(PYTHON) flow/measure/power.py ratio \
	  --level lane=tests/cases/idle_limit/lane_idle/report.json,tests/cases/idle_limit/lane_workload/report.json \
	  --level top=tests/cases/idle_limit/top_idle/report.json,tests/cases/idle_limit/top_workload/report.json \
	  --idle-limit-mw $(LP_IDLE_LIMIT_MW) --out $(LP_BUILD)/idle_limit/power.csv

# The README's picture of the release's top, beside release 1.1's
.PHONY: picture-lp
picture-lp: $(LP_TOP)/final.def $(LP_LANE)/views/tcr_lane.lef
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,$(LANE_CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LP_LANE)/views/tcr_lane.lef" \
	  PICTURE_DEF=$(LP_TOP)/final.def PICTURE_PNG=doc/layout-lp.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl

# The outline check of a kept lane must fail on a lane whose die and rows differ.
.PHONY: check-kept-outline-bad
check-kept-outline-bad:
	MEASURE_CASES=tests/cases/kept_outline MEASURE_BUILD=$(LP_BUILD)/kept_outline flow/measure/expect.sh kept_outline \
	  $(PYTHON) flow/measure/cells.py --lane-def tests/cases/measure/bad_cells_lane.def \
	  --kept-outline tests/cases/kept_outline/wider.def --top-def tests/cases/measure/bad_cells_top.def \
	  $(addprefix --lef ,$(MEASURE_KIT_LEFS)) --partition-lef tests/cases/measure/bad_partition.lef \
	  --out $(LP_BUILD)/kept_outline/vt.csv

.PHONY: sram-checks-lp
sram-checks-lp: lp-top
	$(LP_MAKE_CALL) sram-checks
