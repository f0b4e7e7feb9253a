# Hold-fix record of both levels, per corner

HOLD_RECORD_BUILD ?= build/hold_record
HOLD_RECORD_CORNERS ?= SS TT FF
HOLD_RECORD_THREADS ?= 4

HOLD_LANE_CTS_DB ?= $(LANE_BUILD)/10_cts.odb
HOLD_LANE_REPAIR_DEF ?= $(LANE_BUILD)/11_cts_repair.def
HOLD_LANE_FINAL_DB ?= $(LANE_BUILD)/final.odb
HOLD_LANE_SPEF ?= $(LANE_BUILD)/final.spef
HOLD_TOP_CTS_DB ?= $(TOP_BUILD)/11_cts.odb
HOLD_TOP_REPAIR_DEF ?= $(TOP_BUILD)/12_cts_repair.def
HOLD_TOP_FINAL_DB ?= $(TOP_BUILD)/final.odb
HOLD_TOP_SPEF ?= $(TOP_BUILD)/final.spef
HOLD_LANE_VIEWS ?= $(TOP_LANE_VIEWS)

HOLD_RECORD_CASE := tests/cases/measure
HOLD_RECORD_PY = $(PYTHON) flow/measure/hold_record.py $(addprefix --lef ,$(MEASURE_KIT_LEFS) $(MEASURE_LANE_LEF)) \
  $(addprefix --corner ,$(HOLD_RECORD_CORNERS))

# The classes are read off each database's DEF, which every stage writes beside it.
hold_def = $(patsubst %.odb,%.def,$(1))
hold_sdc = $(if $(filter lane,$(1)),$(LANE_SDC_$(2)),$(TOP_SDC_$(2)))

# $(call hold_session,LEVEL,STAGE,CORNER,DATABASE,PARASITICS) times one level, one
# database and one corner. The folder is emptied first, so that a failed session
# leaves no older report behind.
define hold_session
rm -rf $(HOLD_RECORD_BUILD)/$(1)_$(2)_$(3); \
HOLD_LEVEL=$(1) HOLD_CORNER=$(3) HOLD_DB=$(4) HOLD_PARASITICS=$(5) HOLD_LANE_VIEWS=$(HOLD_LANE_VIEWS) \
  HOLD_SDC_FUNC=$(call hold_sdc,$(1),FUNC) HOLD_SDC_SHIFT=$(call hold_sdc,$(1),SHIFT) \
  HOLD_OUT=$(HOLD_RECORD_BUILD)/$(1)_$(2)_$(3) HOLD_THREADS=$(HOLD_RECORD_THREADS) \
  $(PNR) -exit flow/measure/hold_slack.tcl > $(HOLD_RECORD_BUILD)/$(1)_$(2)_$(3).log 2>&1 || true; \
grep -h '^hold \|^FAIL' $(HOLD_RECORD_BUILD)/$(1)_$(2)_$(3).log || tail -n 3 $(HOLD_RECORD_BUILD)/$(1)_$(2)_$(3).log;
endef

hold_sessions = $(foreach corner,$(HOLD_RECORD_CORNERS), \
  $(call hold_session,lane,before,$(corner),$(HOLD_LANE_CTS_DB),placement) \
  $(call hold_session,lane,routed,$(corner),$(HOLD_LANE_FINAL_DB),$(HOLD_LANE_SPEF)) \
  $(call hold_session,top,before,$(corner),$(HOLD_TOP_CTS_DB),placement) \
  $(call hold_session,top,routed,$(corner),$(HOLD_TOP_FINAL_DB),$(HOLD_TOP_SPEF)))

hold_session_args = $(foreach corner,$(HOLD_RECORD_CORNERS), \
  --session lane before $(corner) $(HOLD_RECORD_BUILD)/lane_before_$(corner) $(call hold_def,$(HOLD_LANE_CTS_DB)) \
  --session lane routed $(corner) $(HOLD_RECORD_BUILD)/lane_routed_$(corner) $(call hold_def,$(HOLD_LANE_FINAL_DB)) \
  --session top before $(corner) $(HOLD_RECORD_BUILD)/top_before_$(corner) $(call hold_def,$(HOLD_TOP_CTS_DB)) \
  --session top routed $(corner) $(HOLD_RECORD_BUILD)/top_routed_$(corner) $(call hold_def,$(HOLD_TOP_FINAL_DB)))

.PHONY: hold-record hold-record-whatif hold-record-bad

# Every part runs, and the target ends with the worst exit code of them.
hold-record:
	@test -n "$(HOLD_RECORD_BUILD)" && mkdir -p $(HOLD_RECORD_BUILD)
	@$(hold_sessions)
	@rm -f $(HOLD_RECORD_BUILD)/flat_hold.csv
	@MEASURE_BUILD=$(HOLD_RECORD_BUILD) MEASURE_LEVELS=top MEASURE_MODES="func shift" \
	  MEASURE_CORNERS="$(HOLD_RECORD_CORNERS)" MEASURE_THREADS=$(HOLD_RECORD_THREADS) \
	  flow/measure/sessions.sh flat_hold $(HOLD_RECORD_BUILD)/flat_hold.csv || true
	@worst=0; \
	$(HOLD_RECORD_PY) levels --share lane=$(MEASURE_LANE_DEF) --share top=$(MEASURE_TOP_DEF) \
	  $(hold_session_args) --share-out $(RUNS_DIR)/hold-record-share.csv --slack-out $(RUNS_DIR)/hold-record-slack.csv \
	  || worst=$$?; \
	status=0; \
	$(HOLD_RECORD_PY) flat --top-def $(MEASURE_TOP_DEF) --lane-def $(MEASURE_LANE_DEF) \
	  --sessions $(HOLD_RECORD_BUILD)/flat_hold.csv --out $(RUNS_DIR)/hold-record-flat.csv || status=$$?; \
	[ $$status -gt $$worst ] && worst=$$status; \
	exit $$worst

# What-if repairs: the repair stage after the clock tree, on the same database,
# with one corner's libraries at a time, beside the as-built repair at SS and FF
# and the routed level.
hold_whatif = $(foreach corner,$(HOLD_RECORD_CORNERS), \
  rm -rf $(HOLD_RECORD_BUILD)/whatif_$(1)_$(corner); \
  HOLD_WHATIF_CORNER=$(corner) HOLD_WHATIF_DB=$(2) HOLD_WHATIF_DIR=$(HOLD_RECORD_BUILD)/whatif_$(1)_$(corner) \
    HOLD_WHATIF_THREADS=$(HOLD_RECORD_THREADS) $(PNR) -exit flow/$(1)/whatif_hold.tcl \
    > $(HOLD_RECORD_BUILD)/whatif_$(1)_$(corner).log 2>&1 || true; \
  grep -h '^hold all\|^whatif' $(HOLD_RECORD_BUILD)/whatif_$(1)_$(corner).log \
    || tail -n 3 $(HOLD_RECORD_BUILD)/whatif_$(1)_$(corner).log;)

hold_whatif_args = $(foreach level,lane top,$(foreach corner,$(HOLD_RECORD_CORNERS), \
  --repair $(level) "$(corner) alone" $(HOLD_RECORD_BUILD)/whatif_$(level)_$(corner)/whatif.def)) \
  --repair lane "as built, SS and FF" $(HOLD_LANE_REPAIR_DEF) --repair lane "as built, routed" $(MEASURE_LANE_DEF) \
  --repair top "as built, SS and FF" $(HOLD_TOP_REPAIR_DEF) --repair top "as built, routed" $(MEASURE_TOP_DEF)

hold-record-whatif:
	@test -n "$(HOLD_RECORD_BUILD)" && mkdir -p $(HOLD_RECORD_BUILD)
	@$(call hold_whatif,lane,$(HOLD_LANE_CTS_DB))
	@$(call hold_whatif,top,$(HOLD_TOP_CTS_DB))
	$(HOLD_RECORD_PY) whatif $(hold_whatif_args) --out $(RUNS_DIR)/hold-record-whatif.csv

# Bad cases: a lane whose buffers are a fifth of its area and whose routed hold
# fails in three classes, a session without its shift report, and a session
# without its SPEF.
hold-record-bad:
	@mkdir -p $(HOLD_RECORD_BUILD)
	@status=0; \
	MEASURE_BUILD=$(HOLD_RECORD_BUILD) flow/measure/expect.sh hold_record $(HOLD_RECORD_PY) levels \
	  --share lane=$(HOLD_RECORD_CASE)/bad_hold_lane.def \
	  --session lane routed SS $(HOLD_RECORD_CASE)/bad_hold_record $(HOLD_RECORD_CASE)/bad_hold_lane.def \
	  --share-out $(HOLD_RECORD_BUILD)/bad/share.csv --slack-out $(HOLD_RECORD_BUILD)/bad/slack.csv || status=1; \
	MEASURE_BUILD=$(HOLD_RECORD_BUILD) flow/measure/expect.sh hold_record_missing $(HOLD_RECORD_PY) levels \
	  --session lane routed SS $(HOLD_RECORD_CASE)/bad_hold_record_missing $(HOLD_RECORD_CASE)/bad_hold_lane.def \
	  --share-out $(HOLD_RECORD_BUILD)/bad/share_missing.csv \
	  --slack-out $(HOLD_RECORD_BUILD)/bad/slack_missing.csv || status=1; \
	MEASURE_BUILD=$(HOLD_RECORD_BUILD) flow/measure/expect.sh hold_record_no_spef env HOLD_LEVEL=lane HOLD_CORNER=SS \
	  HOLD_DB=$(HOLD_LANE_FINAL_DB) HOLD_PARASITICS=$(HOLD_RECORD_CASE)/bad_hold_record/final.spef \
	  HOLD_OUT=$(HOLD_RECORD_BUILD)/bad/no_spef $(PNR) -exit flow/measure/hold_slack.tcl || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Each lane's own power
#
# The lane's configuration places it at the bench instance dut.u_lane0, so the
# lane runs of measure-power count lane 0's activity. These runs give lanes 1 to
# 3 their own, from copies of the lane's configuration that name the other
# instances. measure-power then adds up the four lanes and splits the top's idle
# power by part, from the top's DEF.
MEASURE_POWER_OTHER_LANES ?= u_lane1 u_lane2 u_lane3

measure-power: measure-power-lanes
measure-power: export MEASURE_POWER_LANES = $(foreach lane,$(MEASURE_POWER_OTHER_LANES), \
  $(lane)=$(MEASURE_POWER)/tcr_lane_$(lane)_idle/report.json$(comma)$(MEASURE_POWER)/tcr_lane_$(lane)_workload/report.json)
measure-power: export MEASURE_POWER_TOP_DEF = $(MEASURE_TOP_DEF)

.PHONY: measure-power-lanes

# measure-power runs these with its own, side by side.
MEASURE_POWER_LANE_RUNS = $(foreach lane,$(MEASURE_POWER_OTHER_LANES),tcr_lane_$(lane)_idle tcr_lane_$(lane)_workload)

measure-power-lanes:
	@mkdir -p $(MEASURE_POWER)
	@for lane in $(MEASURE_POWER_OTHER_LANES); do \
	  for run in idle workload; do \
	    name=tcr_lane_$${lane}_$$run; \
	    rm -rf $(MEASURE_POWER)/$$name; \
	    $(PYTHON) flow/measure/power.py config --include signoff/tcr_lane$(SIGNOFF_CONFIG_SUFFIX).toml --name $$name --run $$run $(MEASURE_POWER_CASE_ARGS) \
	      --instance dut.$$lane --out $(MEASURE_POWER)/$$name.toml || exit 2; \
	  done; \
	done

# Bad cases of the power ratio's lanes and parts: a lane 0 run booked as lane 2,
# and a top whose DEF has no clock tree and whose runs have no instance listing.
MEASURE_POWER_BAD_LEVELS = --level lane=$(MEASURE_CASES)/bad_power_lane_idle/report.json$(comma)$(MEASURE_CASES)/bad_power_lane_workload/report.json \
  --level top=$(MEASURE_CASES)/bad_power_top_idle/report.json$(comma)$(MEASURE_CASES)/bad_power_top_workload/report.json

.PHONY: measure-power-bad
measure-bad: hold-record-bad measure-power-bad

measure-power-bad:
	@mkdir -p $(MEASURE_BAD)
	@status=0; \
	MEASURE_POWER_LANES="u_lane2=$(MEASURE_CASES)/bad_power_lane2/report.json,$(MEASURE_CASES)/bad_power_lane2/report.json" \
	  flow/measure/expect.sh power_lanes $(PYTHON) flow/measure/power.py ratio $(MEASURE_POWER_BAD_LEVELS) \
	  --out $(MEASURE_BAD)/power_lanes.csv || status=1; \
	MEASURE_POWER_TOP_DEF=$(MEASURE_CASES)/bad_cells_top.def \
	  flow/measure/expect.sh power_parts $(PYTHON) flow/measure/power.py ratio $(MEASURE_POWER_BAD_LEVELS) \
	  --out $(MEASURE_BAD)/power_parts.csv || status=1; \
	exit $$status
