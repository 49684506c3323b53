# benches of the 512-domain derivative, on a folder of its units (the derivative's sources,
# revision 0x02's units and the rest of rtl/, as the build takes them)

D128_RTL_DIR := $(D128)/rtl
.PHONY: d128-rtl d128-bench d128-bench-cases d128-locked-bench
d128-rtl: $(D128_RTL_DIR)/copied
$(D128_RTL_DIR)/copied: $(D128_TOP_RTL)
	rm -rf $(D128_RTL_DIR)
	@mkdir -p $(D128_RTL_DIR)
	cp $(D128_TOP_RTL) $(D128_RTL_DIR)/
	@touch $@

# the derivative's own bench, every test, and its rates test on the released revision 0x02 RTL
# (where every other test must fail), the figures side by side
d128-bench: d128-tb d128-rtl
	tools/d128_bench.sh $(D128_RTL_DIR) $(D128)/bench

# hand mutants that the bench or the patched locked benches must catch
d128-bench-cases: d128-tb d128-rtl
	tools/d128_bench_cases.sh $(D128_RTL_DIR) $(D128)/tb $(D128)/bench_cases

# every locked bench test with the derivative's patch, on the derivative's RTL
d128-locked-bench: d128-tb d128-rtl
	tools/d128_locked_bench.sh $(D128_RTL_DIR) $(D128)/tb $(D128)/locked
