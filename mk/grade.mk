# SPEED GRADES
# A speed grade is release 1.1 at another clock, built from the patches under
# grades/GRADE/ (mk/variant.mk). Only the 1.125 GHz grade exists, whose
# testbench runs take its period too.
GRADE ?= 1125
GRADE_PERIOD_NS_1125 := 0.8889
$(eval $(call variant_rules,grade,build/grade/$(GRADE),grades/$(GRADE),$(GRADE),+period_ns=$(GRADE_PERIOD_NS_$(GRADE))))

# The grade's sign-off figures against those of release 1.2 (run release-1.2)
.PHONY: release-1.2-figures
release-1.2-figures:
	python3 scripts/compare_figures.py --record runs/release_1_2.csv \
	  mru_lane_1125=build/signoff/mru_lane_1125/report.json sheratan_mru_1125=build/signoff/sheratan_mru_1125/report.json
