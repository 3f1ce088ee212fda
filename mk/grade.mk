# SPEED GRADES
# A speed grade is release 1.1 at another clock, built from the patches under
# grades/GRADE/ (mk/variant.mk). Only the 1.125 GHz grade exists, whose
# testbench runs take its period too.
GRADE ?= 1125
GRADE_PERIOD_NS_1125 := 0.8889
$(eval $(call variant_rules,grade,build/grade/$(GRADE),grades/$(GRADE),$(GRADE),+period_ns=$(GRADE_PERIOD_NS_$(GRADE))))
