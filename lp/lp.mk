# The low-power build of the 900 MHz part (revision 0x02 with its window state and other slice
# groups clock-gated), in a build folder of its own, with the changed units from lp/rtl and
# revision 0x02's units otherwise. The released builds and files are not touched.

LP := $(BUILD)/lp

# activity of the slice's state groups under the locked workloads: the slice's first run
# (the slice's power workload) and the engine's sustained workload, on a design's RTL
LP_ACTIVITY_DESIGNS ?= designs/rob_slice.json design.json
.PHONY: lp-activity
lp-activity: eco-rtl
	@for design in $(LP_ACTIVITY_DESIGNS); do \
	  case $$design in *slice*) test=stream ;; *) test=workload ;; esac; \
	  tools/lp_activity.sh $$design $$test $(LP)/activity || exit 1; done

# power by part and register group from a level's sign-off run and its final DEF
.PHONY: lp-power-groups
lp-power-groups:
	python3 scripts/power_groups.py $(POWER_RUN) $(POWER_DEF)

# the slice: lp/rtl's units in place of rtl/'s
lp_rtl = $(foreach file,$(1),$(or $(wildcard lp/rtl/$(notdir $(file))),$(file)))
LP_SLICE_RTL := $(call lp_rtl,$(SLICE_RTL))
LP_TOP_RTL := $(call lp_rtl,$(TOP_RTL))
# the drop-in: layout-8's slice outline (um) and pin places, as the 1 GHz grade keeps them
LP_SLICE_OUTLINE := 158.76 79.38
# The tree builder balances the registers behind the 130 gates against the rest. At the
# released slew aim (40 ps) the timing view's insertion delay came 31 to 49 ps over layout-8's
# at SS; at 60 ps, with fewer buffers behind the gates, it came 7 to 23 ps under, and at 50 ps
# within 9 ps at SS and FF. The tree stage then repairs setup to 50 ps, the plan's margin on
# the window and picker registers with propagated clocks.
LP_CLOCK_SLEW := 50
LP_CLOCK_SETUP_MARGIN := 50
# The window's gate enables and the picker form a logic cluster east of the banks. With one
# site each side of a cell it took 175 overflow at global route after repair and left 3,982
# router violations there; lower density and the placer's routability options did not move it,
# and one more site west of each cell routed clean.
LP_PLACE_PADDING := 2 1
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) SLICE_RTL="$(LP_SLICE_RTL)" TOP_RTL="$(LP_TOP_RTL)" THREADS=$(THREADS) \
  SLICE_OUTLINE="$(LP_SLICE_OUTLINE)" SLICE_PINS=flow/rob_slice/pins.txt \
  SLICE_CLOCK_SLEW=$(LP_CLOCK_SLEW) SLICE_CLOCK_SETUP_MARGIN=$(LP_CLOCK_SETUP_MARGIN) SLICE_PLACE_PADDING="$(LP_PLACE_PADDING)"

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
.PHONY: lp-gate-slack lp-grant-trial lp-grant-power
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

# the grant variant on to its final layout and its power on the slice's workload, by the power
# check alone with the low-power configuration pointed at the trial's layout
lp-grant-power: lp-grant-trial
	$(LP_MAKE) BUILD=$(LP_GRANT) SLICE_RTL="$(subst lp/rtl/rob_slice_window.v,$(LP_GRANT)/rtl/lp/rtl/rob_slice_window.v,$(LP_SLICE_RTL))" \
	  slice
	sed 's|build/lp/rob_slice/|$(LP_GRANT)/rob_slice/|' signoff/rob_slice_lp.toml > $(LP_GRANT)/rob_slice_lp_grant.toml
	signoff run $(LP_GRANT)/rob_slice_lp_grant.toml --only power --out $(BUILD)/signoff/rob_slice_lp_grant -j $(THREADS)

# The top: the 900 MHz part's, kept whole, since the low-power slice keeps its outline, pins and
# ports; its stream and views take the low-power slice's
LP_TOP := $(LP)/rob_top
LP_SLICE := $(LP)/rob_slice
LP_VIEWS := VIEWS_TOP=$(LP_TOP) VIEWS_SLICE=$(LP_SLICE)/views
.PHONY: lp-top lp-views-top
$(LP_TOP)/stamps/kept.sum: FORCE
	@mkdir -p $(@D)
	@test -f $(T)/5_eco.odb || { echo "$(T)/5_eco.odb is missing: build the 900 MHz part first"; exit 1; }
	@cat $(T)/5_eco.odb | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(LP_TOP)/5_eco.odb: $(LP_TOP)/stamps/kept.sum
	@mkdir -p $(LP_TOP)/synth $(LP_TOP)/logs $(LP_TOP)/reports
	cp $(T)/5_eco.odb $(T)/5_eco.def $(LP_TOP)/
	cp $(T)/synth/rob_top.v $(LP_TOP)/synth/
	@cmp -s $(T)/5_eco.def $(LP_TOP)/5_eco.def && echo "low-power top: the 900 MHz part's top database kept"
$(LP_TOP)/synth/rob_top.v: $(LP_TOP)/5_eco.odb

$(LP_TOP)/6_final.gds: $(LP_TOP)/5_eco.odb $(LP_SLICE)/6_final.gds scripts/gds_merge.py $(LP_SLICE)/stamps/gds.sum
	$(GDS_RUN) -rd design=rob_top -rd def_path=$(LP_TOP)/5_eco.def -rd lefs="$(LEFS) $(LP_SLICE)/views/rob_slice.lef" \
	  -rd cells="$(CELL_GDS) $(LP_SLICE)/6_final.gds" -rd allow_empty="fakeram.*" -rd output=$@ \
	  > $(LP_TOP)/logs/6_gds.log 2>&1 || (tail -20 $(LP_TOP)/logs/6_gds.log; exit 1)
	@tail -1 $(LP_TOP)/logs/6_gds.log
lp-top: $(LP_TOP)/6_final.gds

# views of the kept top, timed with the low-power slice's views, one session a corner
lp-views-top: $(LP_TOP)/5_eco.odb
	$(MAKE) views-top $(LP_VIEWS)
$(LP_TOP)/stamps/views.sum: $(LP_SLICE)/views/rob_slice_ss.lib $(LP_SLICE)/views/rob_slice_tt.lib \
  $(LP_SLICE)/views/rob_slice_ff.lib $(LP_SLICE)/views/rob_slice.lef

# clock-pin slew of the final slice at every corner and mode, the gates included
.PHONY: lp-clock-slew
lp-clock-slew: $(LP_SLICE)/views/rob_slice_ss.lib
	@failed=0; for mode in func bist shift; do for corner in ss tt ff; do \
	  case $$corner in ss) libs="$(SS_LIBS)" ;; tt) libs="$(TT_LIBS)" ;; ff) libs="$(FF_LIBS)" ;; esac; \
	  SLEW_CORNER=$$corner SLEW_MODE=$$mode SLEW_VIEWS=$(LP_SLICE)/views SLEW_LIMIT=60 SLEW_LIBS="$$libs" \
	    SLEW_SDC=$(SLICE_SDC) sta -no_splash -exit scripts/clock_slew.tcl > $(LP_SLICE)/logs/clock_slew_$${mode}_$$corner.log 2>&1; \
	  grep -h -E "^slew |error" $(LP_SLICE)/logs/clock_slew_$${mode}_$$corner.log; \
	  grep -q "^CLOCK SLEW PASS" $(LP_SLICE)/logs/clock_slew_$${mode}_$$corner.log || failed=1; \
	done; done; exit $$failed

# the low-power slice in lockstep with the released one under the same ports, then its hand mutants
.PHONY: lp-lockstep lp-lockstep-cases
lp-lockstep:
	tools/lp_lockstep.sh $(LP)/lockstep
lp-lockstep-cases:
	tools/lp_lockstep_cases.sh $(LP)/lockstep_cases

# The drop-in: the slice's timing views keep the 900 MHz part's insertion delay within 10 ps at
# SS and FF (the top's tree and the chip's are balanced to it), and both abstracts keep its
# outline and pins. A view of the 1 GHz grade and an abstract of the derivative must fail.
LP_INSERTION_LIMIT := 10
.PHONY: lp-drop-in lp-drop-in-cases
lp-drop-in: $(LP_SLICE)/views/rob_slice_ss.lib $(LP_TOP)/views/rob_top_ss.lib
	@failed=0; for corner in ss ff; do \
	  python3 scripts/view_insertion.py $(S)/views/rob_slice_$$corner.lib $(LP_SLICE)/views/rob_slice_$$corner.lib \
	    --limit $(LP_INSERTION_LIMIT) || failed=1; done; \
	python3 scripts/lef_pins.py $(S)/views/rob_slice.lef $(LP_SLICE)/views/rob_slice.lef --macro rob_slice || failed=1; \
	python3 scripts/lef_pins.py $(T)/views/rob_top.lef $(LP_TOP)/views/rob_top.lef --macro rob_top || failed=1; \
	exit $$failed
lp-drop-in-cases: $(LP_SLICE)/views/rob_slice_ss.lib
	@if python3 scripts/view_insertion.py $(S)/views/rob_slice_ff.lib $(GRADE)/rob_slice/views/rob_slice_ff.lib \
	  --limit $(LP_INSERTION_LIMIT) > $(LP)/drop_in_case.log; then echo "the grade's view passed the insertion check"; exit 1; fi
	@grep "^VIEW INSERTION FAIL" $(LP)/drop_in_case.log
	@if python3 scripts/lef_pins.py $(S)/views/rob_slice.lef $(D128)/rob_slice/views/rob_slice.lef --macro rob_slice \
	  > $(LP)/drop_in_case.log; then echo "the derivative's abstract passed the pin check"; exit 1; fi
	@grep "^LEF PINS FAIL" $(LP)/drop_in_case.log
	@echo "drop-in cases: failed as they must"

# sign-off of both levels, the flat checks and the engine, with the low-power configurations
LP_SIGNOFF_VARS = SLICE_CONFIG=rob_slice_lp TOP_CONFIG=rob_top_lp SIGNOFF_DIR=$(BUILD)/signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
.PHONY: lp-signoff-slice lp-signoff-top lp-flat-timing lp-select-paths lp-flat-ir lp-engine lp-handoff lp-power lp-cells lp-clock-report
lp-signoff-slice: $(LP_SLICE)/6_final.gds
	signoff run signoff/rob_slice_lp.toml --out $(BUILD)/signoff/rob_slice_lp -j $(THREADS) $(SIGNOFF_FLAGS)
lp-signoff-top: $(LP_TOP)/6_final.gds
	signoff run signoff/rob_top_lp.toml --out $(BUILD)/signoff/rob_top_lp -j $(THREADS) $(SIGNOFF_FLAGS)
lp-flat-timing: lp-views-top
	$(MAKE) flat-timing $(LP_VIEWS) FLAT_TOP_VIEWS=$(LP_TOP)/views FLAT_SLICE_VIEWS=$(LP_SLICE)/views FLAT_LOGS=$(LP_TOP)/logs
lp-select-paths: lp-views-top
	$(MAKE) select-paths select-paths-case FLAT_TOP_VIEWS=$(LP_TOP)/views FLAT_SLICE_VIEWS=$(LP_SLICE)/views FLAT_LOGS=$(LP_TOP)/logs
lp-flat-ir:
	$(MAKE) flat-ir $(LP_SIGNOFF_VARS) FLAT_IR_TOP_DEF=$(LP_TOP)/5_eco.def FLAT_IR_SLICE_DEF=$(LP_SLICE)/5_eco.def \
	  FLAT_IR_OUT=$(LP)/flat_ir
lp-engine: lp-views-top eco-rtl
	$(MAKE) engine ENGINE_TOP=$(LP_TOP)/views/rob_top.v ENGINE_SLICE=$(LP_SLICE)/views/rob_slice.v ENGINE_DIR=$(LP)/engine \
	  ENGINE_BENCH_DIR=$(abspath $(ECO)/tb)
lp-handoff: lp-views-top $(LP_TOP)/6_final.gds
	$(MAKE) handoff $(LP_VIEWS) HANDOFF=$(BUILD)/handoff_lp HANDOFF_SLICE=$(LP_SLICE) HANDOFF_TOP=$(LP_TOP)
# The engine's register clock arrivals on the flat design, by group, the released part's and the
# low-power build's at each corner; each port group's mean must stay within the port skew that
# sign-off allows (5 % of the period, 55.5 ps), since the chip's tree is balanced to them. The
# slices' own registers are shown beside them.
LP_PORT_SKEW := 55.5
lp-clock-report: lp-views-top
	@mkdir -p $(LP)/clock
	@for corner in ss tt ff; do \
	  case $$corner in ss) libs="$(SS_LIBS)" ;; tt) libs="$(TT_LIBS)" ;; ff) libs="$(FF_LIBS)" ;; esac; \
	  for build in part lp; do \
	    if [ $$build = part ]; then top=$(T)/views; slice=$(S)/views; else top=$(LP_TOP)/views; slice=$(LP_SLICE)/views; fi; \
	    CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_SDC=$(TOP_SDC) CLOCK_TOP=$$top CLOCK_SLICE=$$slice \
	      sta -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl > $(LP)/clock/$${build}_$$corner.txt 2>&1 \
	      || { tail -5 $(LP)/clock/$${build}_$$corner.txt; exit 1; }; \
	  done; \
	  python3 scripts/clock_compare.py $(LP)/clock/part_$$corner.txt $(LP)/clock/lp_$$corner.txt --limit $(LP_PORT_SKEW) \
	    --groups completion egress register --shown core_clk top u_slice0 u_slice1 u_slice2 u_slice3 || exit 1; \
	done

# the comparison against the 1 GHz grade's engine, whose trees are shorter, must fail, and the
# tree stage's gate timing with a limit above the layout's must fail
.PHONY: lp-clock-report-case lp-gate-slack-case
lp-clock-report-case:
	@CLOCK_CORNER=ss CLOCK_LIBS="$(SS_LIBS)" CLOCK_SDC=constraints/rob_top_1ghz.sdc CLOCK_TOP=$(GRADE)/rob_top/views \
	  CLOCK_SLICE=$(GRADE)/rob_slice/views sta -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl \
	  > $(LP)/clock/grade_ss.txt 2>&1 || { tail -5 $(LP)/clock/grade_ss.txt; exit 1; }
	@if python3 scripts/clock_compare.py $(LP)/clock/part_ss.txt $(LP)/clock/grade_ss.txt --limit $(LP_PORT_SKEW) \
	  --groups completion egress register > $(LP)/clock/case.log; then echo "the grade's arrivals passed"; exit 1; fi
	@grep "^CLOCK COMPARE FAIL" $(LP)/clock/case.log
lp-gate-slack-case: $(LP)/rob_slice/3_clock.odb
	@mkdir -p $(LP)/gate_slack_case/logs $(LP)/gate_slack_case/reports
	@cp $(LP)/rob_slice/3_clock.odb $(LP)/gate_slack_case/
	@if BUILD_DIR=$(LP)/gate_slack_case FLOW_SDC=$(SLICE_SDC) GATE_SLACK_MIN=150 \
	  GATE_SLACK_OUT=$(LP)/gate_slack_case/reports/gate_slack.txt GATE_SLACK_GATES='$(LP_GATE_GROUPS)' \
	  GATE_SLACK_UNITS='$(LP_LOOP_UNITS)' $(PNR_RUN) -log $(LP)/gate_slack_case/logs/gate_slack.log scripts/gate_slack.tcl \
	  > /dev/null && grep -q "^GATE SLACK PASS" $(LP)/gate_slack_case/reports/gate_slack.txt; then \
	  echo "the gate timing passed a 150 ps limit"; exit 1; fi
	@grep "^GATE SLACK FAIL" $(LP)/gate_slack_case/reports/gate_slack.txt
# power at TT on the workload, the 900 MHz part first, and the cells of each slice
lp-power:
	python3 scripts/power_compare.py --before $(BUILD)/signoff/rob_top $(BUILD)/signoff/rob_slice \
	  --after $(BUILD)/signoff/rob_top_lp $(BUILD)/signoff/rob_slice_lp
	python3 scripts/power_groups.py $(BUILD)/signoff/rob_slice_lp $(LP_SLICE)/5_eco.def --top 12
lp-cells:
	python3 scripts/cell_counts.py rob_slice $(S)/5_eco.def $(LP_SLICE)/5_eco.def
	@grep -H "slvt" $(BUILD)/rob_slice/reports/5_eco.summary $(LP_SLICE)/reports/5_eco.summary

# the hand-off views read back by their consumers, as for the derivative (scripts/read_views.py)
LP_READ_VIEWS = python3 scripts/read_views.py \
  --slice-signoff $(BUILD)/signoff/rob_slice_lp --top-signoff $(BUILD)/signoff/rob_top_lp \
  --slice-config signoff/rob_slice_lp.toml --top-config signoff/rob_top_lp.toml --placer "$(PNR_RUN)" \
  --platform $(PLATFORM_DIR) --ss-libs "$(SS_LIBS)" --tt-libs "$(TT_LIBS)" --ff-libs "$(FF_LIBS)" --threads $(THREADS)
.PHONY: lp-read-views
lp-read-views:
	@$(LP_READ_VIEWS) --views $(BUILD)/handoff_lp --layout $(LP) --out $(LP)/read_views

# The low-power build whole: both levels, the sign-off of each and every own check; a failing
# check does not stop the rest, but the target fails at the end. The top's sign-off reads the
# slice's report for its power.
.PHONY: lp-signoff lp-release-signoff
lp-signoff: eco-rtl
	$(MAKE) lp-slice lp-top lp-views-top lp-handoff
	$(MAKE) -j1 -k lp-signoff-slice lp-signoff-top; status=$$?; \
	  for target in lp-top-kept lp-top-kept-case lp-drop-in lp-clock-slew lp-gate-slack lp-gate-slack-case \
	    lp-grant-trial lp-clock-report lp-change-benches lp-scan-shift lp-fourstate \
	    lp-clock-slew-case lp-flat-timing lp-select-paths lp-flat-ir lp-engine lp-read-views lp-lockstep lp-lockstep-cases lp-activity-lp \
	    lp-power lp-cells; do $(MAKE) $$target || status=1; done; exit $$status
lp-release-signoff:
	signoff run signoff/rob_slice_lp.toml --release --out $(BUILD)/signoff/release_rob_slice_lp -j $(THREADS) \
	  > $(BUILD)/signoff/release_rob_slice_lp.log 2>&1 & slice=$$!; \
	  signoff run signoff/rob_top_lp.toml --release --out $(BUILD)/signoff/release_rob_top_lp -j $(THREADS); status=$$?; \
	  wait $$slice || status=1; tail -3 $(BUILD)/signoff/release_rob_slice_lp.log; exit $$status

# the counters on the low-power RTL, whose window gates must open as the figures before the RTL said
.PHONY: lp-activity-lp
lp-activity-lp:
	$(MAKE) lp-activity LP_ACTIVITY_DESIGNS="designs/rob_slice_lp.json designs/rob_top_lp.json"

# the same check with a limit below the layout's slew must fail, not pass or stop
.PHONY: lp-clock-slew-case
lp-clock-slew-case: $(LP_SLICE)/views/rob_slice_ss.lib
	@if SLEW_CORNER=tt SLEW_MODE=func SLEW_VIEWS=$(LP_SLICE)/views SLEW_LIMIT=20 SLEW_LIBS="$(TT_LIBS)" SLEW_SDC=$(SLICE_SDC) \
	  sta -no_splash -exit scripts/clock_slew.tcl > $(LP_SLICE)/logs/clock_slew_case.log 2>&1; then \
	  echo "clock slew: the check exited 0 on a failure"; exit 1; fi
	@grep -q "^CLOCK SLEW FAIL func tt" $(LP_SLICE)/logs/clock_slew_case.log || { echo "clock slew: a 20 ps limit passed"; exit 1; }
	@grep "^clock slew:" $(LP_SLICE)/logs/clock_slew_case.log
	@echo "clock slew case: failed as it must"

# the picture of the low-power slice's routed layout
.PHONY: lp-images
lp-images: $(LP_SLICE)/5_eco.odb
	FLOW_LEFS="$(LEFS)" IMAGE_DEF=$(LP_SLICE)/5_eco.def IMAGE_PNG=runs/rob_slice_lp.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

# the kept top's database, netlist and synthesized netlist, equal to the 900 MHz part's; a copy
# whose DEF differs by one line must fail
LP_KEPT_REFERENCE ?= $(T)
.PHONY: lp-top-kept lp-top-kept-case
lp-top-kept: $(LP_TOP)/5_eco.odb
	@for file in 5_eco.def 5_eco.odb synth/rob_top.v; do \
	  cmp -s $(LP_KEPT_REFERENCE)/$$file $(LP_TOP)/$$file || { echo "low-power top: $$file differs from $(LP_KEPT_REFERENCE)/$$file"; exit 1; }; \
	  echo "low-power top: $$file equal to $(LP_KEPT_REFERENCE)/$$file ($$(md5sum < $(LP_TOP)/$$file | cut -c1-8))"; done
lp-top-kept-case: $(LP_TOP)/5_eco.odb
	@rm -rf $(LP)/top_kept_case; mkdir -p $(LP)/top_kept_case/synth
	@cp $(T)/5_eco.odb $(LP)/top_kept_case/; cp $(T)/synth/rob_top.v $(LP)/top_kept_case/synth/
	@sed '1a # changed' $(T)/5_eco.def > $(LP)/top_kept_case/5_eco.def
	@if $(MAKE) -s --no-print-directory lp-top-kept LP_KEPT_REFERENCE=$(LP)/top_kept_case > $(LP)/top_kept_case.log 2>&1; then \
	  echo "the kept-top check passed a changed DEF"; exit 1; fi
	@grep "differs" $(LP)/top_kept_case.log
	@echo "kept top case: failed as it must"

# revision 0x02's own benches on both netlists of both levels (synthesized and final)
.PHONY: lp-change-benches lp-scan-shift lp-fourstate
lp-change-benches: lp-views-top eco-rtl
	ENGINE_DIR=$(LP)/engine/synthesized ENGINE_THREADS=$(THREADS) ENGINE_BENCH_DIR=$(abspath $(ECO)/tb) \
	  tools/engine/change_benches.sh $(LP_TOP)/synth/rob_top.v $(LP_SLICE)/synth/rob_slice.v
	ENGINE_DIR=$(LP)/engine/final ENGINE_THREADS=$(THREADS) ENGINE_BENCH_DIR=$(abspath $(ECO)/tb) \
	  tools/engine/change_benches.sh $(LP_TOP)/views/rob_top.v $(LP_SLICE)/views/rob_slice.v

# every chain of the low-power slice and top shifted alone, and the four-state run on its RTL
lp-scan-shift: lp-views-top
	SCANSHIFT_DIR=$(LP)/scanshift/rob_slice tools/scanshift/run.sh rob_slice $(LP_SLICE)/views/rob_slice.v
	SCANSHIFT_DIR=$(LP)/scanshift/rob_top tools/scanshift/run.sh rob_top $(LP_TOP)/views/rob_top.v $(LP_SLICE)/views/rob_slice.v
lp-fourstate:
	FOURSTATE_DIR=$(LP)/fourstate/rob_slice FOURSTATE_RTL="$(LP_TOP_RTL)" tools/fourstate/run.sh rob_slice
	FOURSTATE_DIR=$(LP)/fourstate/rob_top FOURSTATE_RTL="$(LP_TOP_RTL)" tools/fourstate/run.sh rob_top
