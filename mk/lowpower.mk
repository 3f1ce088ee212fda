# POWER RECOVERY
# Release 1.3 is the 1.0625 GHz product of release 1.1 with less power on the
# same workload, built from the patches under lowpower/ (mk/variant.mk) in
# build/lp. Its testbench runs at the product's own period. Flat timing holds
# the core clock's skew across the hierarchy to 85 ps, the project's 15 ps of
# margin under the specification's 100 ps, and every clock gate is checked in
# reset and when idle.
$(eval $(call variant_rules,lp,build/lp,lowpower,lp,,CLOCK_SKEW_LIMIT=85 check-gates))

# RELEASE 1.3 FIGURES
# The power recovery's sign-off figures against those of run release-1.3, for
# a later release that rebuilds it
.PHONY: release-1.3-figures
release-1.3-figures:
	python3 scripts/compare_figures.py --record runs/release_1_3.csv \
	  mru_lane_lp=build/signoff/mru_lane_lp/report.json sheratan_mru_lp=build/signoff/sheratan_mru_lp/report.json
