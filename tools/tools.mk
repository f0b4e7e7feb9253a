# Commands and options of synthesis, layout, simulation and equivalence checking

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
export SYNTH PNR SIM EQUIV

# The four tools and sign-off come installed on the machine and cannot be fetched.
.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF); do \
	  command -v $$tool > /dev/null || { echo "not on this machine: $$tool"; exit 1; }; \
	  printf '%-8s %s\n' $$tool "$$($$tool --version 2>&1 | head -n 1)"; \
	done

# synthesis
# SYNTH_SETTINGS names a script of a grade's own settings, sourced before the build.
SYNTH_SETTINGS ?=

# $(call synthesize,TOP,FILE LIST,SDC,RESET PORTS,BLACK BOXES) writes $(BUILD)/TOP/synth.v,
# its stages for the equivalence check and the cell counts in $(BUILD)/TOP/cells.txt.
define synthesize
@mkdir -p $(BUILD)/$(1)
@echo "synthesis: $(1), $(3)"
@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) \
  SYNTH_RESETS="$(4)" SYNTH_BLACKBOX="$(5)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) SYNTH_SETTINGS=$(SYNTH_SETTINGS) \
  $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/synth.log; exit 1; }
@grep -h 'FLOW-04[0-2]' $(BUILD)/$(1)/synth.log
@cat $(BUILD)/$(1)/cells.txt
endef

# equivalence of the lane's last placed netlist with its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with every input one level below. Scan is held off, and scan_out, which the
# chains drive only in the netlist, is removed from both sides. An x that the RTL leaves,
# such as a read past the end of a tap table, may take any value (golden_x dont_care).
# The Makefile adds the placed database as a prerequisite once the layout rules are read.
LANE_EQUIV := $(LANE_BUILD)/equiv
EQUIV_WALL_S ?= 1500
comma := ,
space := $(subst ,, )
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),"$(lib)")))

.PHONY: equiv-lane
equiv-lane: $(BUILD)/tcr_lane/synth.v
	@echo "equivalence: $(LANE_LAST).odb against the RTL of tcr_lane"
	@rm -rf $(LANE_EQUIV)
	@mkdir -p $(LANE_EQUIV)/in
	@EXPORT_DB=$(LANE_LAST).odb EXPORT_NETLIST=$(LANE_EQUIV)/in/placed.v \
	  $(PNR) -exit tools/eqcheck/export_netlist.tcl > $(LANE_EQUIV)/export.log 2>&1 \
	  || { tail -n 20 $(LANE_EQUIV)/export.log; exit 1; }
	@$(PYTHON) tools/eqcheck/remove_ports.py $(LANE_EQUIV)/in/placed.v $(LANE_EQUIV)/in/net.v tcr_lane scan_out
	@$(SYNTH) ref --top tcr_lane $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -I rtl \
	  --ignore-assertions --findings $(LANE_EQUIV)/in/ref.findings -o $(LANE_EQUIV)/in/ref.v \
	  $$(cat $(BUILD)/tcr_lane/rtl.f) > $(LANE_EQUIV)/ref.log 2>&1 \
	  || { tail -n 20 $(LANE_EQUIV)/ref.log; exit 1; }
	@cp -r $(BUILD)/tcr_lane/stages $(LANE_EQUIV)/in/stages
	@golden_x=free; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(LANE_EQUIV)/in/ref.findings; then golden_x=dont_care; fi; \
	  sed -e 's|@LIBS@|$(EQUIV_LIBS)|; s|@THREADS@|$(THREADS)|; s|@WALL@|$(EQUIV_WALL_S)|' \
	    -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/lane.yaml > $(LANE_EQUIV)/job.yaml
	@status=0; cd $$(realpath $(LANE_EQUIV)); \
	  $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 15 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of the placed lane: exit $$status"; exit 1; fi

# scan shift simulation: the simulator runs the generated shift bench in four states
SCAN_SIM_RUNNER ?= $(SIM) sim --threads 1 --build-threads 2
