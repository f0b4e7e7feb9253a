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
	  --adc-ns $(GRADE_ADC_NS) --case-root $(GRADE_CASES) design.json designs/tcr_lane.json
	@cd $(GRADE_SOURCE) && find . -type f ! -name applied | LC_ALL=C sort | xargs sha1sum > applied

.PHONY: grade-source
grade-source: $(GRADE_SOURCE)/applied
endif
