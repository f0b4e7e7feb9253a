# The 1,100 MHz grade (release 1.2): release 1.1's sources, with the grade's own
# patches after those of eco/, implemented again at 909 ps and 1,939 ps inside
# release 1.1's outlines. Releases 1.0 and 1.1 keep their folders and scripts.

GRADE_BUILD := $(BUILD)/g1100
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_CASES := tests/cases/grade_1100
GRADE_CORE_NS := 0.909
GRADE_ADC_NS := 1.939

ifndef GRADE_MAKE
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

# The grade's copy: release 1.1's copy, the grade's patches, and design files that
# name the grade's clocks and case folder
$(GRADE_SOURCE)/applied: $(call content,$(ECO_SOURCE)/applied $(GRADE_PATCHES) flow/grade/design_grade.py flow/grade.mk)
	@rm -rf $(GRADE_SOURCE)
	@mkdir -p $(GRADE_SOURCE)
	@cd $(ECO_SOURCE) && tar -cf - --exclude=./applied . | tar -xf - -C $(abspath $(GRADE_SOURCE))
	@for patch in $(GRADE_PATCHES); do \
	  echo "grade: applying $$patch"; \
	  patch -d $(GRADE_SOURCE) -p1 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) flow/grade/design_grade.py --from $(ECO_SOURCE) --to $(GRADE_SOURCE) --core-ns $(GRADE_CORE_NS) \
	  --adc-ns $(GRADE_ADC_NS) --case-root $(GRADE_CASES) \
	  --sdc constraints/agung_tcr_func.sdc=constraints/agung_tcr_1100_func.sdc \
	  --sdc constraints/tcr_lane_func.sdc=constraints/tcr_lane_1100_func.sdc \
	  --sdc constraints/agung_tcr_shift.sdc=constraints/agung_tcr_1100_shift.sdc \
	  --sdc constraints/tcr_lane_shift.sdc=constraints/tcr_lane_1100_shift.sdc design.json designs/tcr_lane.json
	@cd $(GRADE_SOURCE) && find . -type f ! -name applied | LC_ALL=C sort | xargs sha1sum > applied

.PHONY: grade-source
grade-source: $(GRADE_SOURCE)/applied

# Both levels of the grade, in a make of their own whose build folder is the grade's.
# Every path that the layout and the project's scripts read is given here, because an
# exported value would otherwise reach the inner make and win over its defaults.
GRADE_LANE_RTL = $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(LANE_RTL))
GRADE_TOP_RTL = $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(TOP_RTL))
GRADE_LANE := $(GRADE_BUILD)/tcr_lane
GRADE_TOP := $(GRADE_BUILD)/agung_tcr
GRADE_RUNS := runs/1.2
GRADE_VARS = GRADE_MAKE=1 ECO_SCRIPTS_MAKE=1 BUILD=$(GRADE_BUILD) LANE_RTL="$(GRADE_LANE_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
  SYNTH_SETTINGS=tools/synth_1100.tcl TOP_SETTINGS=flow/grade/top_settings.tcl LANE_BUILD=$(GRADE_LANE) TOP_BUILD=$(GRADE_TOP) TOP_LANE_VIEWS=$(GRADE_LANE)/views \
  LANE_NETLIST=$(GRADE_LANE)/synth.v TOP_NETLIST=$(GRADE_TOP)/synth.v \
  LANE_SDC_FUNC=constraints/tcr_lane_1100_func.sdc LANE_SDC_SHIFT=constraints/tcr_lane_1100_shift.sdc \
  TOP_SDC_FUNC=constraints/agung_tcr_1100_func.sdc TOP_SDC_SHIFT=constraints/agung_tcr_1100_shift.sdc \
  RUNS_DIR=$(GRADE_RUNS) SIGNOFF_CONFIG_SUFFIX=_1100 \
  MEASURE_BUILD=$(GRADE_BUILD)/measure MEASURE_LANE_DEF=$(GRADE_LANE)/final.def MEASURE_LANE_SPEF=$(GRADE_LANE)/final.spef \
  MEASURE_LANE_LEF=$(GRADE_LANE)/views/tcr_lane.lef MEASURE_TOP_DEF=$(GRADE_TOP)/final.def MEASURE_TOP_SPEF=$(GRADE_TOP)/final.spef \
  MEASURE_LANE_PLACED_DEF=$(GRADE_LANE)/9_detail_place.def MEASURE_LANE_SIGNOFF=$(BUILD)/signoff/tcr_lane_1100 \
  MEASURE_TOP_SIGNOFF=$(BUILD)/signoff/agung_tcr_1100 SCAN_SIM_DIR=$(GRADE_BUILD)/scansim \
  HOLD_RECORD_BUILD=$(GRADE_BUILD)/hold_record HANDOFF=$(GRADE_BUILD)/handoff \
  MEASURE_POWER_CASES=$(GRADE_CASES) MEASURE_POWER_PERIOD_NS=$(GRADE_CORE_NS) \
  HOLD_LANE_CTS_DB=$(GRADE_LANE)/10_cts.odb HOLD_LANE_REPAIR_DEF=$(GRADE_LANE)/11_cts_repair.def \
  HOLD_TOP_CTS_DB=$(GRADE_TOP)/11_cts.odb HOLD_TOP_REPAIR_DEF=$(GRADE_TOP)/12_cts_repair.def
GRADE_MAKE_CALL = $(MAKE) --no-print-directory $(GRADE_VARS) LANE_PIN_PLACES=$(GRADE_LANE)/pin_places.tcl

# The lane's pins, copied from release 1.1's routed lane
$(GRADE_LANE)/pin_places.tcl: $(call content,$(ECO_LANE)/final.def flow/grade/pins_from_def.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/grade/pins_from_def.py --def $(ECO_LANE)/final.def --out $@

.PHONY: grade-lane grade-top grade-synth
grade-synth: $(GRADE_SOURCE)/applied
	$(GRADE_MAKE_CALL) synth-lane synth-top

grade-lane: $(GRADE_SOURCE)/applied $(GRADE_LANE)/pin_places.tcl
	$(GRADE_MAKE_CALL) lane-back

grade-top: grade-lane
	$(GRADE_MAKE_CALL) top-back

# Sign-off of the grade: the lane first, whose whole run the top's levels check reads
.PHONY: signoff-1100-lane signoff-1100-top grade-scripts release-1100

signoff-1100-lane: grade-lane $(ECO_LANE)/final.def
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/tcr_lane_1100.toml

signoff-1100-top: grade-top $(ECO_TOP)/final.def signoff-1100-lane
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/agung_tcr_1100.toml

# The project's scripts on the grade, with their tables in runs/1.2
GRADE_SCRIPTS ?= measure scan-sim-lane scan-sim-top handoff hold-record

grade-scripts: $(GRADE_SOURCE)/applied $(GRADE_LANE)/pin_places.tcl check-floorplan-1100-top
	@mkdir -p $(GRADE_RUNS)
	$(GRADE_MAKE_CALL) -k -j 1 $(GRADE_SCRIPTS)

release-1100:
	$(SIGNOFF) run -j $(THREADS) --release --out $(BUILD)/release/tcr_lane_1100 signoff/tcr_lane_1100.toml
	$(SIGNOFF) run -j $(THREADS) --release --out $(BUILD)/release/agung_tcr_1100 signoff/agung_tcr_1100.toml

# The split of the lane's port budgets: the time that the grade's top takes on each
# side of every lane port, from the lane's slacks and the flat ones through its pins
.PHONY: grade-boundary
grade-boundary: export MEASURE_MODES = func
grade-boundary:
	@mkdir -p $(GRADE_PLAN) $(GRADE_RUNS)
	$(GRADE_PATHS_ENV) MEASURE_LANE_DEF=$(GRADE_LANE)/final.def MEASURE_LANE_SPEF=$(GRADE_LANE)/final.spef \
	  flow/grade/paths.sh lane SS $(GRADE_PLAN)/boundary_lane.csv boundary
	$(GRADE_PATHS_ENV) MEASURE_LANE_DEF=$(GRADE_LANE)/final.def MEASURE_LANE_SPEF=$(GRADE_LANE)/final.spef \
	  MEASURE_TOP_DEF=$(GRADE_TOP)/final.def MEASURE_TOP_SPEF=$(GRADE_TOP)/final.spef MEASURE_LANE_LEF=$(GRADE_LANE)/views/tcr_lane.lef \
	  flow/grade/paths.sh top SS $(GRADE_PLAN)/boundary_flat.csv boundary
	$(PYTHON) flow/grade/boundary_split.py --lane $(GRADE_PLAN)/boundary_lane.csv --flat $(GRADE_PLAN)/boundary_flat.csv \
	  --budget 'ted_*=600' --budget '*=500' --out $(GRADE_RUNS)/boundary-split.csv

# The grade's floorplan check holds its lanes and SRAMs to release 1.1's places and
# orientations, besides the top's own rules. The bad case must fail with every line
# that its list expects.
.PHONY: check-floorplan-1100-top check-floorplan-same-bad

check-floorplan-1100-top: $(ECO_TOP)/final.def
	$(GRADE_MAKE_CALL) check-floorplan-top FLOORPLAN_TOP_FLAGS="--same-macros $(ECO_TOP)/final.def"

check-floorplan-same-bad:
	@mkdir -p $(GRADE_BUILD)
	@status=0; $(PYTHON) flow/check_floorplan.py --level top \
	  --settings flow/top/settings.tcl --settings $(FLOORPLAN_CASE)/bad_top_settings.tcl \
	  --def $(FLOORPLAN_CASE)/bad_top.def --chains $(FLOORPLAN_CASE)/bad_top_chains.txt \
	  --lef $(FLOORPLAN_CASE)/bad_top_lane.lef --same-macros $(FLOORPLAN_CASE)/same_macros_reference.def \
	  > $(GRADE_BUILD)/check_floorplan_same_bad.txt 2>&1 || status=$$?; \
	grep same_macros $(GRADE_BUILD)/check_floorplan_same_bad.txt; \
	missing=0; \
	while IFS='|' read -r rule fragment; do \
	  case "$$rule" in ''|'#'*) continue;; esac; \
	  grep -F "FAIL $$rule: " $(GRADE_BUILD)/check_floorplan_same_bad.txt | grep -qF -- "$$fragment" \
	    || { echo "bad same-macros case: no FAIL $$rule line with '$$fragment'"; missing=1; }; \
	done < $(FLOORPLAN_CASE)/expected_same_macros_failures.txt; \
	if grep -q '^FAIL input' $(GRADE_BUILD)/check_floorplan_same_bad.txt; then missing=1; fi; \
	if [ $$status -ne 1 ] || [ $$missing -ne 0 ]; then \
	  echo "bad same-macros case: exit $$status, expected 1 with the listed failures"; exit 1; \
	fi; \
	echo "bad same-macros case failed as expected"

# The README's picture of the grade's top, beside release 1.1's
.PHONY: picture-1100
picture-1100: $(GRADE_TOP)/final.def $(GRADE_LANE)/views/tcr_lane.lef
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,$(LANE_CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(GRADE_LANE)/views/tcr_lane.lef" \
	  PICTURE_DEF=$(GRADE_TOP)/final.def PICTURE_PNG=doc/layout-1100.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl

# Any other target of the flow or the scripts on the grade: make grade-run GRADE_TARGETS="..."
.PHONY: grade-run
grade-run: $(GRADE_SOURCE)/applied $(GRADE_LANE)/pin_places.tcl
	$(GRADE_MAKE_CALL) $(GRADE_TARGETS)
endif

# The plan of closure: the failing setup endpoints of release 1.1's routed databases
# under the grade's constraints at SS, at each level and flat across the hierarchy
GRADE_PLAN := $(GRADE_BUILD)/plan
GRADE_PATHS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_TIMER="$(MEASURE_TIMER)" OPENROAD="$(OPENROAD)" \
  MEASURE_THREADS=$(THREADS) MEASURE_LANE_INSTANCES="$(MEASURE_LANE_INSTANCES)" \
  LANE_SDC_FUNC=constraints/tcr_lane_1100_func.sdc LANE_SDC_SHIFT=constraints/tcr_lane_1100_shift.sdc \
  TOP_SDC_FUNC=constraints/agung_tcr_1100_func.sdc TOP_SDC_SHIFT=constraints/agung_tcr_1100_shift.sdc

.PHONY: grade-plan-paths
grade-plan-paths: export PATHS_SLACK_MAX = 300
grade-plan-paths:
	@mkdir -p $(GRADE_PLAN)
	$(GRADE_PATHS_ENV) MEASURE_LANE_DEF=$(ECO_LANE)/final.def MEASURE_LANE_SPEF=$(ECO_LANE)/final.spef \
	  flow/grade/paths.sh lane SS $(GRADE_PLAN)/lane_SS.csv
	$(GRADE_PATHS_ENV) MEASURE_LANE_DEF=$(ECO_LANE)/final.def MEASURE_LANE_SPEF=$(ECO_LANE)/final.spef \
	  MEASURE_TOP_DEF=$(ECO_TOP)/final.def MEASURE_TOP_SPEF=$(ECO_TOP)/final.spef MEASURE_LANE_LEF=$(ECO_LANE)/views/tcr_lane.lef \
	  flow/grade/paths.sh top SS $(GRADE_PLAN)/flat_SS.csv
	$(PYTHON) flow/grade/classify_paths.py --part lane=$(GRADE_PLAN)/lane_SS.csv --part flat=$(GRADE_PLAN)/flat_SS.csv \
	  --out $(GRADE_PLAN)/classes.csv

.PHONY: sram-checks-1100
sram-checks-1100: grade-top
	$(GRADE_MAKE_CALL) sram-checks
