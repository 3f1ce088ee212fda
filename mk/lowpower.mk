# POWER RECOVERY
# Release 1.3 is the 1.0625 GHz product of release 1.1 with less power on the
# same workload, built from the patches under lowpower/ (mk/variant.mk) in
# build/lp. Its testbench runs at the product's own period.
$(eval $(call variant_rules,lp,build/lp,lowpower,lp,))
