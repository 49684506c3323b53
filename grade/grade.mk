# The 1 GHz grade of revision 0x02: both levels built from the sources by the same stages,
# in a build folder of its own, with the grade's units (grade/rtl) in place of the release's
# and the grade's constraints. The release's build and files are not touched.

GRADE := $(BUILD)/1ghz
GRADE_UNITS := $(wildcard grade/rtl/*.v)
grade_rtl = $(foreach file,$(1),$(if $(wildcard grade/rtl/$(notdir $(file))),grade/rtl/$(notdir $(file)),$(file)))
GRADE_SLICE_RTL := $(call grade_rtl,$(SLICE_RTL))
GRADE_TOP_RTL := $(call grade_rtl,$(TOP_RTL))
# the drop-in: layout-8's slice outline (um) and pin places (flow/rob_slice/pins.txt, generated
# by scripts/pin_file.py from layout-8's slice); the top's pins and outline follow from its pin
# file and the slice's outline already
GRADE_SLICE_OUTLINE := 158.76 79.38
# low-threshold cells give the flops and the clock trees (doc/plan.rst, the 1 GHz grade)
GRADE_VTS := LVT RVT SLVT
GRADE_CLOCK_VT := L
GRADE_MAKE = FLOW_CLOCK_VT=$(GRADE_CLOCK_VT) $(MAKE) --no-print-directory VTS="$(GRADE_VTS)" BUILD=$(GRADE) SLICE_RTL="$(GRADE_SLICE_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
  SLICE_SDC=constraints/rob_slice_1ghz.sdc TOP_SDC=constraints/rob_top_1ghz.sdc THREADS=$(THREADS) \
  SLICE_OUTLINE="$(GRADE_SLICE_OUTLINE)" SLICE_PINS=flow/rob_slice/pins.txt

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

# revision 0x02 on layout-8 timed under the grade's constraints, before any change: every
# failing end point of each level and of both flat, every mode at SS and FF, then the classes
GRADE_BASELINE := $(GRADE)/baseline
.PHONY: grade-baseline
grade-baseline: $(ECO_SLICE)/views/rob_slice_ss.lib $(ECO_TOP)/views/rob_top_ss.lib
	@mkdir -p $(GRADE_BASELINE)
	@for mode in func bist shift; do for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  PATHS_MODE=$$mode PATHS_LEVEL=rob_slice PATHS_LIBS="$$libs" PATHS_NETLIST=$(ECO_SLICE)/views/rob_slice.v \
	    PATHS_SPEF=$(ECO_SLICE)/views/rob_slice.spef PATHS_SDC=constraints/rob_slice_1ghz.sdc \
	    PATHS_OUT=$(GRADE_BASELINE)/slice_$${mode}_$$corner.txt sta -no_splash -exit -threads $(THREADS) \
	    scripts/failing_endpoints.tcl > $(GRADE_BASELINE)/slice_$${mode}_$$corner.log 2>&1 || exit 1; \
	  PATHS_MODE=$$mode PATHS_LEVEL=rob_top PATHS_LIBS="$$libs $(ECO_SLICE)/views/rob_slice_$$corner.lib" \
	    PATHS_NETLIST=$(ECO_TOP)/views/rob_top.v PATHS_SPEF=$(ECO_TOP)/views/rob_top.spef \
	    PATHS_SDC=constraints/rob_top_1ghz.sdc PATHS_OUT=$(GRADE_BASELINE)/top_$${mode}_$$corner.txt \
	    sta -no_splash -exit -threads $(THREADS) scripts/failing_endpoints.tcl > $(GRADE_BASELINE)/top_$${mode}_$$corner.log 2>&1 || exit 1; \
	  PATHS_MODE=$$mode PATHS_LEVEL=flat PATHS_LIBS="$$libs" PATHS_TOP=$(ECO_TOP)/views PATHS_SLICE=$(ECO_SLICE)/views \
	    PATHS_SDC=constraints/rob_top_1ghz.sdc PATHS_OUT=$(GRADE_BASELINE)/flat_$${mode}_$$corner.txt \
	    sta -no_splash -exit -threads $(THREADS) scripts/failing_endpoints.tcl > $(GRADE_BASELINE)/flat_$${mode}_$$corner.log 2>&1 || exit 1; \
	  for level in slice top flat; do grep -q "^failing endpoints written" $(GRADE_BASELINE)/$${level}_$${mode}_$$corner.log \
	    || { echo "grade baseline: $$level $$mode $$corner did not finish"; exit 1; }; done; \
	done; done
	python3 scripts/path_classes.py $(GRADE_BASELINE)/*_ss.txt $(GRADE_BASELINE)/*_ff.txt
	python3 scripts/path_classes.py --kind min $(GRADE_BASELINE)/*_ff.txt
