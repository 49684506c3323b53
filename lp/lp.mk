# The low-power build of the 900 MHz part (revision 0x02 with its window state and other slice
# groups clock-gated), in a build folder of its own, with the changed units from lp/rtl and
# revision 0x02's units otherwise. The released builds and files are not touched.

LP := $(BUILD)/lp

# activity of the slice's state groups under the locked workloads: the slice's first run
# (the slice's power workload) and the engine's sustained workload, on a design's RTL
LP_ACTIVITY_DESIGNS ?= designs/rob_slice_eco.json designs/rob_top_eco.json
.PHONY: lp-activity
lp-activity: eco-rtl
	@for design in $(LP_ACTIVITY_DESIGNS); do \
	  case $$design in *slice*) test=stream ;; *) test=workload ;; esac; \
	  tools/lp_activity.sh $$design $$test $(LP)/activity || exit 1; done

# power by part and register group from a level's sign-off run and its final DEF
.PHONY: lp-power-groups
lp-power-groups:
	python3 scripts/power_groups.py $(POWER_RUN) $(POWER_DEF)
