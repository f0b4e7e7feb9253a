# Hand-off views of both levels, each read back by the tool that would consume it

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2
HANDOFF_TIMER ?= sta -no_init -no_splash -threads $(HANDOFF_THREADS)
KLAYOUT ?= klayout
export HANDOFF_THREADS

LANE_HANDOFF := $(HANDOFF)/tcr_lane
TOP_HANDOFF := $(HANDOFF)/agung_tcr

# views of a level: $(call handoff_views,FOLDER,LEVEL)
handoff_views = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode).sdc)
LANE_HANDOFF_VIEWS := $(call handoff_views,$(LANE_HANDOFF),tcr_lane)
TOP_HANDOFF_VIEWS := $(call handoff_views,$(TOP_HANDOFF),agung_tcr)

# The last layout stage of each level writes final.odb beside its own database.
$(LANE_BUILD)/final.odb: $(call content,$(LANE_BUILD)/14_final.odb)
	@test -f $@

$(TOP_BUILD)/final.odb: $(call content,$(TOP_BUILD)/16_fill.odb)
	@test -f $@

# lane views
#
# The lane's own abstract script writes its LEF and each corner's Liberty view
# and SPEF, one session each, into the work folder.
LANE_HANDOFF_WORK := $(HANDOFF_WORK)/tcr_lane

$(LANE_HANDOFF)/tcr_lane.lef: $(call content,$(LANE_BUILD)/final.odb flow/lane/abstract.tcl flow/lane/settings.tcl \
    flow/handoff/lane_view.tcl)
	@mkdir -p $(LANE_HANDOFF_WORK) $(@D)
	ABSTRACT_STAGE=final ABSTRACT_DIR=$(LANE_HANDOFF_WORK) ABSTRACT_VIEW=lef \
	  $(PNR) -exit flow/handoff/lane_view.tcl > $(LANE_HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -n 20 $(LANE_HANDOFF_WORK)/lef.log; exit 1; }
	cp $(LANE_HANDOFF_WORK)/tcr_lane.lef $@

$(LANE_HANDOFF)/tcr_lane_%.lib $(LANE_HANDOFF)/tcr_lane_%.spef: $(call content,$(LANE_BUILD)/final.odb \
    flow/lane/abstract.tcl flow/lane/settings.tcl flow/handoff/lane_view.tcl $(LANE_SDC_FUNC))
	@mkdir -p $(LANE_HANDOFF_WORK) $(LANE_HANDOFF)
	ABSTRACT_STAGE=final ABSTRACT_DIR=$(LANE_HANDOFF_WORK) ABSTRACT_VIEW=$* \
	  $(PNR) -exit flow/handoff/lane_view.tcl > $(LANE_HANDOFF_WORK)/$*.log 2>&1 \
	  || { tail -n 20 $(LANE_HANDOFF_WORK)/$*.log; exit 1; }
	@grep -h '^abstract ' $(LANE_HANDOFF_WORK)/$*.log
	cp $(LANE_HANDOFF_WORK)/tcr_lane_$*.lib $(LANE_HANDOFF)/tcr_lane_$*.lib
	cp $(LANE_HANDOFF_WORK)/abstract/final_$*.spef $(LANE_HANDOFF)/tcr_lane_$*.spef

$(LANE_HANDOFF)/tcr_lane.v: $(call content,$(LANE_BUILD)/final.odb flow/handoff/netlist.tcl)
	@mkdir -p $(LANE_HANDOFF_WORK) $(@D)
	HANDOFF_DB=$(call source_of,$<) HANDOFF_NETLIST=$@ $(PNR) -exit flow/handoff/netlist.tcl > $(LANE_HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -n 20 $(LANE_HANDOFF_WORK)/netlist.log; exit 1; }

$(LANE_HANDOFF)/tcr_lane.gds: $(call content,$(LANE_BUILD)/final.gds)
	@mkdir -p $(@D)
	cp $(call source_of,$<) $@

$(LANE_HANDOFF)/tcr_lane_func.sdc: $(call content,$(LANE_SDC_FUNC))
	@mkdir -p $(@D)
	cp $(call source_of,$<) $@

$(LANE_HANDOFF)/tcr_lane_shift.sdc: $(call content,$(LANE_SDC_SHIFT))
	@mkdir -p $(@D)
	cp $(call source_of,$<) $@

# top views
#
# Each corner's Liberty view of the top is written over the lane's hand-off
# view of that corner.
TOP_HANDOFF_WORK := $(HANDOFF_WORK)/agung_tcr

$(TOP_HANDOFF)/agung_tcr.lef: $(call content,$(TOP_BUILD)/final.odb flow/top/abstract.tcl flow/top/settings.tcl)
	@mkdir -p $(TOP_HANDOFF_WORK) $(@D)
	ABSTRACT_DIR=$(TOP_HANDOFF_WORK) ABSTRACT_VIEW=lef $(PNR) -exit flow/top/abstract.tcl \
	  > $(TOP_HANDOFF_WORK)/lef.log 2>&1 || { tail -n 20 $(TOP_HANDOFF_WORK)/lef.log; exit 1; }
	cp $(TOP_HANDOFF_WORK)/agung_tcr.lef $@

$(TOP_HANDOFF)/agung_tcr_%.lib $(TOP_HANDOFF)/agung_tcr_%.spef: $(call content,$(TOP_BUILD)/final.odb \
    $(LANE_HANDOFF)/tcr_lane_%.lib flow/top/abstract.tcl flow/top/settings.tcl $(TOP_SDC_FUNC))
	@mkdir -p $(TOP_HANDOFF_WORK) $(TOP_HANDOFF)
	ABSTRACT_DIR=$(TOP_HANDOFF_WORK) ABSTRACT_VIEW=$* TOP_LANE_VIEWS=$(LANE_HANDOFF) \
	  $(PNR) -exit flow/top/abstract.tcl > $(TOP_HANDOFF_WORK)/$*.log 2>&1 \
	  || { tail -n 20 $(TOP_HANDOFF_WORK)/$*.log; exit 1; }
	@grep -h '^abstract ' $(TOP_HANDOFF_WORK)/$*.log
	cp $(TOP_HANDOFF_WORK)/agung_tcr_$*.lib $(TOP_HANDOFF)/agung_tcr_$*.lib
	cp $(TOP_HANDOFF_WORK)/abstract/final_$*.spef $(TOP_HANDOFF)/agung_tcr_$*.spef

$(TOP_HANDOFF)/agung_tcr.v: $(call content,$(TOP_BUILD)/final.odb flow/handoff/netlist.tcl)
	@mkdir -p $(TOP_HANDOFF_WORK) $(@D)
	HANDOFF_DB=$(call source_of,$<) HANDOFF_NETLIST=$@ $(PNR) -exit flow/handoff/netlist.tcl > $(TOP_HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -n 20 $(TOP_HANDOFF_WORK)/netlist.log; exit 1; }

$(TOP_HANDOFF)/agung_tcr.gds: $(call content,$(TOP_BUILD)/final.gds)
	@mkdir -p $(@D)
	cp $(call source_of,$<) $@

$(TOP_HANDOFF)/agung_tcr_func.sdc: $(call content,$(TOP_SDC_FUNC))
	@mkdir -p $(@D)
	cp $(call source_of,$<) $@

$(TOP_HANDOFF)/agung_tcr_shift.sdc: $(call content,$(TOP_SDC_SHIFT))
	@mkdir -p $(@D)
	cp $(call source_of,$<) $@

# read-back
#
# Each read-back leaves its log and exit code and never stops make, so that
# every one runs. The README step reports them and the handoff target judges,
# so the READMEs follow the exit codes by date and not by content.
# A read-back whose tool is missing exits with 127 and fails like any other.
HANDOFF_READBACK := $(HANDOFF_WORK)/readback
HANDOFF_LAYER_TABLES := -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp

# $(call handoff_timing,LEVEL,FOLDER,STEM) runs the timer's read-back of one corner and
# mode, where STEM is CORNER_MODE and names the log.
define handoff_timing
@mkdir -p $(HANDOFF_READBACK)
@status=0; stem=$(3); \
HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(2) HANDOFF_LANE_VIEWS=$(LANE_HANDOFF) \
  HANDOFF_CORNER=$${stem%_*} HANDOFF_MODE=$${stem#*_} HANDOFF_REPORT=$(HANDOFF_READBACK)/$(1)_$(3) \
  $(HANDOFF_TIMER) -exit flow/handoff/read_timing.tcl > $(HANDOFF_READBACK)/$(1)_$(3).log 2>&1 || status=$$?; \
echo $$status > $(HANDOFF_READBACK)/$(1)_$(3).status; \
grep -h '^PASS report_checks\|^FAIL' $(HANDOFF_READBACK)/$(1)_$(3).log | sed 's/^/$(1) $(3): /' \
  || echo "$(1) $(3): exit $$status, $$(tail -n 1 $(HANDOFF_READBACK)/$(1)_$(3).log)"
endef

# $(call handoff_layout,LEVEL,FOLDER,EMPTY CELLS ALLOWED)
define handoff_layout
@mkdir -p $(HANDOFF_READBACK)
@status=0; \
$(KLAYOUT) -b -r flow/handoff/check_layout.py -rd gds=$(2)/$(1).gds -rd lef=$(2)/$(1).lef -rd cell=$(1) \
  $(HANDOFF_LAYER_TABLES) -rd allow_empty=$(3) \
  > $(HANDOFF_READBACK)/$(1)_layout.log 2>&1 || status=$$?; \
echo $$status > $(HANDOFF_READBACK)/$(1)_layout.status; \
grep -h '^FAIL' $(HANDOFF_READBACK)/$(1)_layout.log | sed 's/^/$(1) layout: /' || echo "$(1) layout: exit $$status"
endef

HANDOFF_STEMS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)_$(mode)))

$(HANDOFF_READBACK)/tcr_lane_%.status: $(call content,$(LANE_HANDOFF_VIEWS) flow/handoff/read_timing.tcl)
	$(call handoff_timing,tcr_lane,$(LANE_HANDOFF),$*)

$(HANDOFF_READBACK)/agung_tcr_%.status: $(call content,$(TOP_HANDOFF_VIEWS) $(LANE_HANDOFF_VIEWS) \
    flow/handoff/read_timing.tcl)
	$(call handoff_timing,agung_tcr,$(TOP_HANDOFF),$*)

# The SRAM has no layout in the kit, so its cell in the top's GDS is empty by name.
$(HANDOFF_READBACK)/tcr_lane_layout.status: $(call content,$(LANE_HANDOFF)/tcr_lane.gds $(LANE_HANDOFF)/tcr_lane.lef \
    flow/handoff/check_layout.py)
	$(call handoff_layout,tcr_lane,$(LANE_HANDOFF),)

$(HANDOFF_READBACK)/agung_tcr_layout.status: $(call content,$(TOP_HANDOFF)/agung_tcr.gds $(TOP_HANDOFF)/agung_tcr.lef \
    flow/handoff/check_layout.py)
	$(call handoff_layout,agung_tcr,$(TOP_HANDOFF),fake*)

handoff_checks = $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_READBACK)/$(1)_$(stem).status) \
  $(HANDOFF_READBACK)/$(1)_layout.status
handoff_check_args = $(foreach stem,$(HANDOFF_STEMS),--check "timing $(subst _, ,$(stem))=$(HANDOFF_READBACK)/$(1)_$(stem)") \
  --check "layout=$(HANDOFF_READBACK)/$(1)_layout"
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

$(LANE_HANDOFF)/README.txt: $(call content,$(LANE_HANDOFF_VIEWS) flow/handoff/readme.py) $(call handoff_checks,tcr_lane)
	$(PYTHON) flow/handoff/readme.py --level tcr_lane --dir $(LANE_HANDOFF) --rules $(HANDOFF_RULES) \
	  --source "Made by make handoff from $(LANE_BUILD)/final.odb, with the GDS of $(LANE_BUILD)/final.gds." \
	  --source "Each Liberty view and SPEF comes from a session with only that corner's libraries loaded," \
	  --source "on the functional constraints less their set_driving_cell lines, with propagated clocks." \
	  --source "The SDCs are copies of $(LANE_SDC_FUNC) and $(LANE_SDC_SHIFT), which load the sign-off" \
	  --source "SDC procedures (SIGNOFF_SDC_PROCS) for their port budgets." \
	  $(call handoff_check_args,tcr_lane) --out $@

$(TOP_HANDOFF)/README.txt: $(call content,$(TOP_HANDOFF_VIEWS) flow/handoff/readme.py) $(call handoff_checks,agung_tcr)
	$(PYTHON) flow/handoff/readme.py --level agung_tcr --dir $(TOP_HANDOFF) --rules $(HANDOFF_RULES) \
	  --source "Made by make handoff from $(TOP_BUILD)/final.odb, with the GDS of $(TOP_BUILD)/final.gds." \
	  --source "Each Liberty view and SPEF comes from a session with only that corner's libraries loaded," \
	  --source "the lane's hand-off view of the corner and the SRAM's typical view, on the functional" \
	  --source "constraints less their set_driving_cell lines, with propagated clocks." \
	  --source "The SDCs are copies of $(TOP_SDC_FUNC) and $(TOP_SDC_SHIFT), which load the sign-off" \
	  --source "SDC procedures (SIGNOFF_SDC_PROCS) for their port budgets." \
	  --note "The SRAM (fakeregfile_128x64) has no layout in the kit, so its cell in the GDS is empty." \
	  --note "Its typical Liberty view stands in at every corner, under the 10% derate of the constraints." \
	  $(call handoff_check_args,agung_tcr) --out $@

HANDOFF_ALL_CHECKS := $(call handoff_checks,tcr_lane) $(call handoff_checks,agung_tcr)

.PHONY: handoff handoff-bad

# The views are named here as well, so that make never takes them for
# intermediate files of the checksum stamps and deletes them.
handoff: $(LANE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS) $(LANE_HANDOFF)/README.txt $(TOP_HANDOFF)/README.txt
	@status=0; for check in $(HANDOFF_ALL_CHECKS); do \
	  grep -qx 0 $$check || { echo "read-back failed: $$(basename $$check .status)"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: a read-back failed, see the READMEs in $(HANDOFF)"; fi; \
	exit $$status

# Bad cases: the lane's views with the SS Liberty view cut short, its GDS top
# cell renamed, and no LEF. Each read-back must fail with the lines that the
# case list expects. The measurements' runner of bad cases serves here too.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_BAD := $(HANDOFF)/bad

handoff-bad: $(call content,$(LANE_HANDOFF_VIEWS))
	$(PYTHON) flow/handoff/bad_views.py --views $(LANE_HANDOFF) --level tcr_lane --out $(HANDOFF_BAD)/tcr_lane
	@status=0; \
	MEASURE_CASES=$(HANDOFF_CASES) MEASURE_BUILD=$(HANDOFF) flow/measure/expect.sh liberty_truncated \
	  env HANDOFF_LEVEL=tcr_lane HANDOFF_VIEWS=$(HANDOFF_BAD)/tcr_lane HANDOFF_CORNER=SS HANDOFF_MODE=func \
	  HANDOFF_REPORT=$(HANDOFF_BAD)/liberty_truncated $(HANDOFF_TIMER) -exit flow/handoff/read_timing.tcl || status=1; \
	MEASURE_CASES=$(HANDOFF_CASES) MEASURE_BUILD=$(HANDOFF) flow/measure/expect.sh gds_misnamed \
	  $(KLAYOUT) -b -r flow/handoff/check_layout.py -rd gds=$(HANDOFF_BAD)/tcr_lane/tcr_lane.gds \
	  -rd lef=$(HANDOFF_BAD)/tcr_lane/tcr_lane.lef -rd cell=tcr_lane $(HANDOFF_LAYER_TABLES) || status=1; \
	MEASURE_CASES=$(HANDOFF_CASES) MEASURE_BUILD=$(HANDOFF) flow/measure/expect.sh lef_missing \
	  $(KLAYOUT) -b -r flow/handoff/check_layout.py -rd gds=$(LANE_HANDOFF)/tcr_lane.gds \
	  -rd lef=$(HANDOFF_BAD)/tcr_lane/none.lef -rd cell=tcr_lane $(HANDOFF_LAYER_TABLES) || status=1; \
	exit $$status
