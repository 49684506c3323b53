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

# the slice: revision 0x02's units (grade/rtl holds them written out) with lp/rtl's in their place
lp_rtl = $(foreach file,$(1),$(or $(wildcard lp/rtl/$(notdir $(file))),$(wildcard grade/rtl/$(notdir $(file))),$(file)))
LP_SLICE_RTL := $(call lp_rtl,$(SLICE_RTL))
LP_TOP_RTL := $(call lp_rtl,$(TOP_RTL))
# the drop-in: layout-8's slice outline (um) and pin places, as the 1 GHz grade keeps them
LP_SLICE_OUTLINE := 158.76 79.38
# The tree builder balances the registers behind the 130 gates against the rest. At the
# released slew aim (40 ps) each window gate drives its 16 registers through a buffer, and the
# whole tree came 32 ps later than layout-8's; at 60 ps the gates drive them directly and
# the tree's latency is layout-8's. The tree stage then repairs setup to 50 ps, the plan's
# margin on the window and picker registers with propagated clocks.
LP_CLOCK_SLEW := 60
LP_CLOCK_SETUP_MARGIN := 50
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) SLICE_RTL="$(LP_SLICE_RTL)" TOP_RTL="$(LP_TOP_RTL)" THREADS=$(THREADS) \
  SLICE_OUTLINE="$(LP_SLICE_OUTLINE)" SLICE_PINS=flow/rob_slice/pins.txt \
  SLICE_CLOCK_SLEW=$(LP_CLOCK_SLEW) SLICE_CLOCK_SETUP_MARGIN=$(LP_CLOCK_SETUP_MARGIN)

.PHONY: lp-slice lp-print
lp-slice:
	$(LP_MAKE) slice
lp-print:
	@echo "slice: $(LP_SLICE_RTL)"; echo "top: $(LP_TOP_RTL)"

# any stage target of the main make file on the low-power build: make lp-do-clock-slice
lp-do-%:
	$(LP_MAKE) $*

# Setup at SS on the built tree, before routing, of each gate's enable and of every register of
# the picker and the window, which must keep 50 ps (the plan's test for a variant); a variant
# that the placed design times with ideal clocks cannot be judged there
LP_GATE_GROUPS := window u_window.g_domain*/ENA pending u_window.u_pending_gate*/ENA \
  spares u_outq.g_spare*/ENA bank_data g_bank*u_data_gate*/ENA
LP_LOOP_UNITS := window u_window.* picker u_picker.*
lp_gate_slack = BUILD_DIR=$(1) FLOW_SDC=$(SLICE_SDC) GATE_SLACK_MIN=50 GATE_SLACK_OUT=$(1)/reports/gate_slack.txt \
  GATE_SLACK_GATES='$(LP_GATE_GROUPS)' GATE_SLACK_UNITS='$(LP_LOOP_UNITS)' \
  $(PNR_RUN) -log $(1)/logs/gate_slack.log scripts/gate_slack.tcl > /dev/null; \
  cat $(1)/reports/gate_slack.txt; grep -q "^GATE SLACK PASS" $(1)/reports/gate_slack.txt
.PHONY: lp-gate-slack lp-grant-trial
lp-gate-slack: $(LP)/rob_slice/3_clock.odb
	$(call lp_gate_slack,$(LP)/rob_slice)

# the grant variant (lp/trials/grant.patch on the window unit), built to the tree and timed the same way
LP_GRANT := $(BUILD)/lp_grant
lp-grant-trial:
	@mkdir -p $(LP_GRANT)/rtl/lp/rtl
	cp lp/rtl/rob_slice_window.v $(LP_GRANT)/rtl/lp/rtl/
	patch -d $(LP_GRANT)/rtl -p1 --no-backup-if-mismatch < lp/trials/grant.patch
	$(LP_MAKE) BUILD=$(LP_GRANT) SLICE_RTL="$(subst lp/rtl/rob_slice_window.v,$(LP_GRANT)/rtl/lp/rtl/rob_slice_window.v,$(LP_SLICE_RTL))" \
	  clock-slice
	$(call lp_gate_slack,$(LP_GRANT)/rob_slice)
