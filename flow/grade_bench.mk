# The 1,100 MHz grade's cases and bench runs, on the grade's copy of the sources

GRADE_CORE_PS := $(shell $(PYTHON) -c 'print(round($(GRADE_CORE_NS) * 1000))')
GRADE_ADC_PS := $(shell $(PYTHON) -c 'print(round($(GRADE_ADC_NS) * 1000))')

.PHONY: cases-1100 grade-bench grade-latency function-1100 function-1100-signoff

cases-1100:
	$(PYTHON) model/gen_cases.py --jobs $(THREADS) --core-ps $(GRADE_CORE_PS) --adc-ps $(GRADE_ADC_PS) --out $(GRADE_CASES)

# The idle-gate check runs on its own fixed clocks and reads no case.
grade-bench: $(GRADE_SOURCE)/applied
	BENCH_BUILD_DIR=$(abspath $(GRADE_BUILD)/bench) CASE_ROOT=$(abspath $(GRADE_CASES)) PERIOD_NS=$(GRADE_CORE_NS) \
	  bash $(GRADE_SOURCE)/tests/run_bench.sh
	IDLE_GATE_BUILD_DIR=$(abspath $(GRADE_BUILD)/idle_gate) bash $(GRADE_SOURCE)/tests/idle_gate/run.sh

# The latency bench is not part of the copy, and its script builds the RTL of the
# folder that it stands in, so it is copied in beside the grade's RTL. Its clocks are
# fixed at 1.000 ns and 2.133 ns, nearly the grade's ratio, and it counts the loops
# in ticks and words, which do not depend on the period.
$(GRADE_SOURCE)/tests/latency/run.sh: $(GRADE_SOURCE)/applied tests/latency/run.sh tests/latency/latency_tb.sv
	@mkdir -p $(@D)
	cp tests/latency/run.sh tests/latency/latency_tb.sv $(@D)

grade-latency: $(GRADE_SOURCE)/tests/latency/run.sh
	LATENCY_BUILD_DIR=$(abspath $(GRADE_BUILD)/latency) CASE_ROOT=$(abspath $(GRADE_CASES)) bash $<

function-1100: grade-bench function-1100-signoff

# CI's checks of the grade: the sign-off command's lock, design and bench checks of
# both configurations, on the grade's copy
function-1100-signoff: $(GRADE_SOURCE)/applied
	$(SIGNOFF) run -j $(THREADS) signoff/tcr_lane_1100.toml --only lock,design,bench --out $(BUILD)/signoff/function_tcr_lane_1100
	$(SIGNOFF) run -j $(THREADS) signoff/agung_tcr_1100.toml --only lock,design,bench --out $(BUILD)/signoff/function_agung_tcr_1100
