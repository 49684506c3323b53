# Revision 0x02's benches: the locked benches and model with revision 0x02's patches, and the
# revision's own benches, as a copy in a build folder of its own. Every part's RTL is revision
# 0x02's and runs these.

ECO := $(BUILD)/eco

.PHONY: eco-rtl eco-bench
ECO_PATCHES := eco/model.patch eco/bench.patch
ECO_BENCHES := $(wildcard eco/tb/*.sv)
eco-rtl: $(ECO)/tb/patched
$(ECO)/tb/patched: $(wildcard tb/*.sv) $(ECO_PATCHES) $(ECO_BENCHES)
	rm -rf $(ECO)/tb
	@mkdir -p $(ECO)
	cp -r tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $(ECO_BENCHES) $(ECO)/tb/
	@touch $@

# revision 0x02's own benches on the RTL
eco-bench: $(ECO)/tb/patched
	tools/eco_bench.sh rtl pass $(ECO)/bench/rtl
