# The 1 GHz grade: both levels built from the sources by the same stages, on the 900 MHz
# part's outlines and pins, in a build folder of its own, with the grade's constraints

GRADE := $(BUILD)/1ghz
GRADE_SLICE_RTL := $(SLICE_RTL)
GRADE_TOP_RTL := $(TOP_RTL)
# low-threshold cells give the flops and the clock trees (doc/plan.rst, the 1 GHz grade)
GRADE_VTS := LVT RVT SLVT
GRADE_CLOCK_VT := L
GRADE_FLOP_VT := L
GRADE_MAKE = FLOW_CLOCK_VT=$(GRADE_CLOCK_VT) FLOW_FLOP_VT=$(GRADE_FLOP_VT) $(MAKE) --no-print-directory VTS="$(GRADE_VTS)" BUILD=$(GRADE) SLICE_RTL="$(GRADE_SLICE_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
  SLICE_SDC=constraints/rob_slice_1ghz.sdc TOP_SDC=constraints/rob_top_1ghz.sdc THREADS=$(THREADS)

.PHONY: grade-slice grade-top grade-print
grade-slice:
	$(GRADE_MAKE) slice
grade-top:
	$(GRADE_MAKE) top
grade-print:
	@echo "slice: $(GRADE_SLICE_RTL)"; echo "top: $(GRADE_TOP_RTL)"

# any stage target of the main make file on the grade's build: make grade-do-place-slice
grade-do-%:
	$(GRADE_MAKE) $*

# the 900 MHz part's layouts timed under the grade's constraints: every
# failing end point of each level and of both flat, every mode at SS and FF, then the classes
GRADE_BASELINE := $(GRADE)/baseline
.PHONY: grade-baseline
grade-baseline: $(S)/views/rob_slice_ss.lib $(T)/views/rob_top_ss.lib
	@mkdir -p $(GRADE_BASELINE)
	@for mode in func bist shift; do for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  PATHS_MODE=$$mode PATHS_LEVEL=rob_slice PATHS_LIBS="$$libs" PATHS_NETLIST=$(S)/views/rob_slice.v \
	    PATHS_SPEF=$(S)/views/rob_slice.spef PATHS_SDC=constraints/rob_slice_1ghz.sdc \
	    PATHS_OUT=$(GRADE_BASELINE)/slice_$${mode}_$$corner.txt sta -no_splash -exit -threads $(THREADS) \
	    scripts/failing_endpoints.tcl > $(GRADE_BASELINE)/slice_$${mode}_$$corner.log 2>&1 || exit 1; \
	  PATHS_MODE=$$mode PATHS_LEVEL=rob_top PATHS_LIBS="$$libs $(S)/views/rob_slice_$$corner.lib" \
	    PATHS_NETLIST=$(T)/views/rob_top.v PATHS_SPEF=$(T)/views/rob_top.spef \
	    PATHS_SDC=constraints/rob_top_1ghz.sdc PATHS_OUT=$(GRADE_BASELINE)/top_$${mode}_$$corner.txt \
	    sta -no_splash -exit -threads $(THREADS) scripts/failing_endpoints.tcl > $(GRADE_BASELINE)/top_$${mode}_$$corner.log 2>&1 || exit 1; \
	  PATHS_MODE=$$mode PATHS_LEVEL=flat PATHS_LIBS="$$libs" PATHS_TOP=$(T)/views PATHS_SLICE=$(S)/views \
	    PATHS_SDC=constraints/rob_top_1ghz.sdc PATHS_OUT=$(GRADE_BASELINE)/flat_$${mode}_$$corner.txt \
	    sta -no_splash -exit -threads $(THREADS) scripts/failing_endpoints.tcl > $(GRADE_BASELINE)/flat_$${mode}_$$corner.log 2>&1 || exit 1; \
	  for level in slice top flat; do grep -q "^failing endpoints written" $(GRADE_BASELINE)/$${level}_$${mode}_$$corner.log \
	    || { echo "grade baseline: $$level $$mode $$corner did not finish"; exit 1; }; done; \
	done; done
	python3 scripts/path_classes.py $(GRADE_BASELINE)/*_ss.txt $(GRADE_BASELINE)/*_ff.txt
	python3 scripts/path_classes.py --kind min $(GRADE_BASELINE)/*_ff.txt

# the worst path of each class of doc/plan.rst (the 1 GHz grade) split into its budget, on the
# flat engine at SS: BUDGET_TOP and BUDGET_SLICE name the views (the grade's by default)
BUDGET_TOP ?= $(GRADE)/rob_top/views
BUDGET_SLICE ?= $(GRADE)/rob_slice/views
BUDGET_OUT ?= $(GRADE)/path_budget
.PHONY: grade-path-budget
grade-path-budget:
	@rm -rf $(BUDGET_OUT); mkdir -p $(BUDGET_OUT)
	PATHS_MODE=func PATHS_LIBS="$(SS_LIBS)" PATHS_TOP=$(BUDGET_TOP) PATHS_SLICE=$(BUDGET_SLICE) \
	  PATHS_SDC=constraints/rob_top_1ghz.sdc PATHS_CLASSES=grade/path_classes.txt PATHS_OUT=$(BUDGET_OUT) \
	  sta -no_splash -exit -threads $(THREADS) scripts/path_budget.tcl > $(BUDGET_OUT)/run.log 2>&1 \
	  || { grep "budget error\|^Error" $(BUDGET_OUT)/run.log; exit 1; }
	@grep -q "^class paths written" $(BUDGET_OUT)/run.log || { echo "path budget: the run did not finish"; exit 1; }
	python3 scripts/path_budget.py --external cpl=500 --external eg=722 $(BUDGET_OUT)/*.json

# hand-off views, sign-off of both levels and the project's own checks of the grade, one at a time
# the engine runs take revision 0x02's benches (make eco-rtl)
GRADE_SIGNOFF_VARS = SLICE_CONFIG=rob_slice_1ghz TOP_CONFIG=rob_top_1ghz SIGNOFF_DIR=$(BUILD)/signoff \
  BUDGET_RUN=$(BUDGET_RUN) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" ENGINE_BENCH_DIR=$(abspath $(ECO)/tb)
.PHONY: grade-handoff grade-own-checks grade-signoff grade-docs
grade-handoff:
	$(GRADE_MAKE) handoff HANDOFF=$(BUILD)/handoff_1ghz
grade-own-checks: eco-rtl
	$(GRADE_MAKE) $(GRADE_SIGNOFF_VARS) own-checks
grade-signoff: grade-handoff eco-rtl
	$(GRADE_MAKE) $(GRADE_SIGNOFF_VARS) -j1 -k signoff-slice signoff-top own-checks; status=$$?; \
	  $(MAKE) grade-path-budget || status=1; $(MAKE) grade-bench || status=1; $(MAKE) grade-bench-cases || status=1; \
	  $(MAKE) grade-power || status=1; $(MAKE) grade-cells || status=1; exit $$status

# the grade's spare map, copied beside the release's; its budget tables stay in the build, since
# doc/budgets.rst derives the 900 MHz part's budgets
grade-docs:
	@for name in spares; do \
	  if [ -f $(GRADE)/docs/$$name.rst ]; then cp $(GRADE)/docs/$$name.rst doc/$${name}_1ghz.rst; echo "doc/$${name}_1ghz.rst updated"; fi; done

# the grade's own bench (grade/tb/rob_top_grade_tb.sv): every test on the grade's RTL and on the
# 900 MHz revision 0x02 RTL, the figures side by side; Verilator in place of Poppy with
# grade-bench-verilator, and hand mutants that the bench must catch with grade-bench-cases
.PHONY: grade-bench grade-bench-verilator grade-bench-cases
grade-bench: eco-rtl
	GRADE_BENCH_REFERENCE_PERIOD=1.111 tools/grade_bench.sh designs/rob_top_1ghz.json $(GRADE)/bench
grade-bench-verilator: eco-rtl
	tools/grade_bench.sh --verilator designs/rob_top_1ghz.json $(GRADE)/bench_verilator
grade-bench-cases: eco-rtl
	tools/grade_bench_cases.sh $(GRADE)/bench_cases

# power at TT with the workload, the 900 MHz part first and the grade second,
# and the placed cells of both by kind, hold cells among them
.PHONY: grade-power grade-cells
grade-power:
	python3 scripts/power_compare.py --before $(BUILD)/signoff/rob_top $(BUILD)/signoff/rob_slice \
	  --after $(BUILD)/signoff/rob_top_1ghz $(BUILD)/signoff/rob_slice_1ghz
grade-cells:
	@for level in rob_slice rob_top; do \
	  python3 scripts/cell_counts.py $$level $(BUILD)/$$level/5_eco.def $(GRADE)/$$level/5_eco.def || exit 1; done

# pictures of the grade's routed levels
.PHONY: grade-images
grade-images: $(GRADE)/rob_slice/5_eco.odb $(GRADE)/rob_top/5_eco.odb
	FLOW_LEFS="$(LEFS)" IMAGE_DEF=$(GRADE)/rob_slice/5_eco.def IMAGE_PNG=runs/rob_slice_1ghz.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl
	FLOW_LEFS="$(LEFS) $(GRADE)/rob_slice/views/rob_slice.lef" IMAGE_DEF=$(GRADE)/rob_top/5_eco.def \
	  IMAGE_PNG=runs/rob_top_1ghz.png IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl
