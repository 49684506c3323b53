# The 512-domain derivative (DOMAINS at 128) of revision 0x02: both levels built from the sources
# by the released stages, in a build folder of its own, with the derivative's sources (d128/rtl)
# in place of rtl/'s, and the derivative's outline,
# pin file and bump file as settings. The release's and the grade's builds are not touched.

D128 := $(BUILD)/d128
# a source is taken from d128/rtl, else rtl/
d128_rtl = $(foreach file,$(1),$(firstword $(wildcard d128/rtl/$(notdir $(file))) $(file)))
D128_SLICE_RTL := $(call d128_rtl,$(SLICE_RTL))
D128_TOP_RTL := $(call d128_rtl,$(TOP_RTL))
# the slice's outline (width and height, um), chosen with the top's spine from the first
# synthesis so that the slice is 2:1 at about 54 % and the top 3:2 (doc/plan.rst, The 512-domain
# derivative, Outlines)
D128_SLICE_OUTLINE := 163.08 81.54
# the slice's pins as the pin placer put them in run d128-1 (make d128-slice-pin-file), so that a
# later slice netlist keeps every pin that the top is routed to
D128_SLICE_PINS := d128/rob_slice_pins.txt
# the top's pins from the pin placer under the released side rules on the derivative's floorplan
# (make d128-pin-file), and its bump grids on the M9 columns of the released phase, with the VSS
# rows as far from the north edge as from the south
D128_TOP_PINS := d128/rob_top_pins.txt
D128_BUMP_FIRST := 33.08
D128_BUMP_PHASE := 8.16
# the top's port budgets' reference register picked on each stage's parasitics, since one picked
# before the wires are extracted can stand far off the mean
D128_REFERENCE_EXTRACTED := 1
D128_BUMPS := signoff/rob_top_d128.bumps.toml
D128_MAKE = $(MAKE) --no-print-directory BUILD=$(D128) SLICE_RTL="$(D128_SLICE_RTL)" TOP_RTL="$(D128_TOP_RTL)" \
  THREADS=$(THREADS) SLICE_OUTLINE="$(D128_SLICE_OUTLINE)" SLICE_PINS=$(D128_SLICE_PINS) TOP_PINS=$(D128_TOP_PINS) \
  TOP_BUMP_FIRST=$(D128_BUMP_FIRST) TOP_BUMP_PHASE=$(D128_BUMP_PHASE) TOP_BUMPS=$(D128_BUMPS) \
  GDS_PLACEMENT_BLOCKAGES=0 TOP_REFERENCE_EXTRACTED=$(D128_REFERENCE_EXTRACTED)

.PHONY: d128-slice d128-top d128-print
d128-slice:
	$(D128_MAKE) slice
d128-top:
	$(D128_MAKE) top
d128-print:
	@echo "slice: $(D128_SLICE_RTL)"; echo "top: $(D128_TOP_RTL)"

# any stage target of the main make file on the derivative's build: make d128-do-place-slice
d128-do-%:
	$(D128_MAKE) $*

# The top's pin file: the floorplan of the derivative's top netlist with the pin placer under the
# released rules (completions west, egress east, the rest south under the channel), written out
# by scripts/pin_file.py. Run once for the plan; the file is kept so that the pins stay put.
D128_PIN_RULES := $(D128)/pin_rules
.PHONY: d128-pin-file
d128-pin-file:
	$(D128_MAKE) synth-top
	@rm -rf $(D128_PIN_RULES); mkdir -p $(D128_PIN_RULES)/logs
	ln -s $(abspath $(D128)/rob_top/synth) $(D128_PIN_RULES)/synth
	BUILD_DIR=$(D128_PIN_RULES) FLOW_LIBS="$(SS_LIBS) $(D128)/rob_slice/views/rob_slice_ss.lib" \
	  FLOW_LEFS="$(LEFS) $(D128)/rob_slice/views/rob_slice.lef" FLOW_SDC=$(TOP_SDC) FLOW_PIN_RULES=1 \
	  FLOW_BUMP_FIRST=$(D128_BUMP_FIRST) FLOW_BUMP_PHASE=$(D128_BUMP_PHASE) \
	  $(PNR_RUN) -log $(D128_PIN_RULES)/logs/1_floorplan.log flow/rob_top/floorplan.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(D128_PIN_RULES)/logs/1_floorplan.log
	python3 scripts/pin_file.py $(D128_PIN_RULES)/1_floorplan.def \
	  "the pin placer under the released side rules on the derivative's top floorplan (make d128-pin-file)" $(D128_TOP_PINS)

# The slice's pin file, written from the routed slice of run d128-1, whose pins the pin placer
# had placed on the north edge; a slice built from the file keeps them
.PHONY: d128-slice-pin-file
d128-slice-pin-file:
	python3 scripts/pin_file.py $(D128)/rob_slice/5_eco.def \
	  "the derivative's slice of run d128-1, placed by the pin placer (make d128-slice-pin-file)" $(D128_SLICE_PINS)

# the locked benches with revision 0x02's patches (make eco-rtl) and the derivative's own patch,
# as a copy, with the derivative's own benches beside them
D128_BENCH_PATCHES := d128/bench.patch
D128_BENCHES := $(wildcard d128/tb/*.sv)
.PHONY: d128-tb
d128-tb: $(D128)/tb/patched
$(D128)/tb/patched: $(ECO)/tb/patched $(D128_BENCH_PATCHES) $(D128_BENCHES)
	rm -rf $(D128)/tb
	@mkdir -p $(D128)
	cp -r $(ECO)/tb $(D128)/tb
	for patch in $(D128_BENCH_PATCHES); do patch -d $(D128) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(if $(D128_BENCHES),cp $(D128_BENCHES) $(D128)/tb/)
	@touch $@

# the derivative's own bench targets
include d128/bench.mk

# sign-off of both levels and the project's own checks of the derivative, one at a time; the
# engine runs take the derivative's bench copy (make d128-tb)
D128_SIGNOFF_VARS = SLICE_CONFIG=rob_slice_d128 TOP_CONFIG=rob_top_d128 SIGNOFF_DIR=$(BUILD)/signoff \
  BUDGET_RUN=$(BUDGET_RUN) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" ENGINE_BENCH_DIR=$(abspath $(D128)/tb)
.PHONY: d128-signoff-slice d128-signoff-top d128-own-checks d128-signoff d128-handoff
d128-signoff-slice: d128-tb
	$(D128_MAKE) $(D128_SIGNOFF_VARS) signoff-slice
d128-signoff-top: d128-tb
	$(D128_MAKE) $(D128_SIGNOFF_VARS) signoff-top
d128-own-checks: d128-tb
	$(D128_MAKE) $(D128_SIGNOFF_VARS) own-checks

# both levels to GDS with their views, the sign-off of each and every own check of the
# derivative; a failing level does not stop the rest, but the target fails at the end
d128-handoff:
	$(D128_MAKE) handoff HANDOFF=$(BUILD)/handoff_d128
d128-signoff: d128-tb
	$(D128_MAKE) slice top views-top
	$(MAKE) d128-handoff
	$(D128_MAKE) $(D128_SIGNOFF_VARS) -j1 -k signoff-slice signoff-top own-checks; status=$$?; \
	  $(MAKE) d128-read-views || status=1; $(MAKE) d128-read-views-cases || status=1; \
	  $(MAKE) d128-check-cases || status=1; $(MAKE) d128-path-budget || status=1; \
	  $(MAKE) d128-bench || status=1; $(MAKE) d128-bench-cases || status=1; $(MAKE) d128-cells || status=1; \
	  exit $$status

# the placed cells of each level by kind, hold and repair cells among them, and the SLVT share
# of the stage's cells, the released 900 MHz part first and the derivative second
.PHONY: d128-cells
d128-cells:
	@for level in rob_slice rob_top; do \
	  python3 scripts/cell_counts.py $$level $(BUILD)/$$level/5_eco.def $(D128)/$$level/5_eco.def || exit 1; \
	  grep -H "slvt" $(BUILD)/$$level/reports/5_eco.summary $(D128)/$$level/reports/5_eco.summary || exit 1; done

# the worst path of each class split into its budget, flat at SS on the derivative's views, with
# the 900 MHz constraints and the classes of grade/path_classes.txt
D128_BUDGET_OUT := $(D128)/path_budget
.PHONY: d128-path-budget
d128-path-budget:
	@rm -rf $(D128_BUDGET_OUT); mkdir -p $(D128_BUDGET_OUT)
	PATHS_MODE=func PATHS_LIBS="$(SS_LIBS)" PATHS_TOP=$(D128)/rob_top/views PATHS_SLICE=$(D128)/rob_slice/views \
	  PATHS_SDC=constraints/rob_top.sdc PATHS_CLASSES=grade/path_classes.txt PATHS_OUT=$(D128_BUDGET_OUT) \
	  sta -no_splash -exit -threads $(THREADS) scripts/path_budget.tcl > $(D128_BUDGET_OUT)/run.log 2>&1 \
	  || { grep "budget error\|^Error" $(D128_BUDGET_OUT)/run.log; exit 1; }
	@grep -q "^class paths written" $(D128_BUDGET_OUT)/run.log || { echo "path budget: the run did not finish"; exit 1; }
	python3 scripts/path_budget.py --external cpl=500 --external eg=722 $(D128_BUDGET_OUT)/*.json

# the floorplan check on the derivative's placed levels, and on a bad case of each that it must fail
.PHONY: d128-check-cases
d128-check-cases:
	@for level in rob_slice rob_top; do \
	  lefs="$(LEFS)"; [ $$level = rob_top ] && lefs="$(LEFS) $(D128)/rob_slice/views/rob_slice.lef"; \
	  case=tests/cases/bad_floorplan_d128_$${level#rob_}.tcl; log=$(D128)/$$level/logs/check_case.log; \
	  if CHECK_LEVEL=$$level CHECK_DEF=$(D128)/$$level/2_place.def CHECK_CASE=$$case FLOW_LEFS="$$lefs" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "the check passed $$case"; exit 1; fi; \
	  grep "^MISS" $$log; grep -q "^CHECK FAIL" $$log || { echo "$$case: the check did not finish"; exit 1; }; \
	  echo "$$case: failed as it must"; done
	$(D128_MAKE) check-slice check-top

# pictures of the derivative's routed levels
.PHONY: d128-images
d128-images: $(D128)/rob_slice/5_eco.odb $(D128)/rob_top/5_eco.odb
	FLOW_LEFS="$(LEFS)" IMAGE_DEF=$(D128)/rob_slice/5_eco.def IMAGE_PNG=runs/rob_slice_d128.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl
	FLOW_LEFS="$(LEFS) $(D128)/rob_slice/views/rob_slice.lef" IMAGE_DEF=$(D128)/rob_top/5_eco.def \
	  IMAGE_PNG=runs/rob_top_d128.png IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

# the derivative's spare map and scan pin map, generated into doc/
.PHONY: d128-docs
d128-docs:
	$(D128_MAKE) spare-map scan-map BUDGET_RUN=$(BUDGET_RUN)
	cp $(D128)/docs/spares.rst doc/spares_d128.rst
	{ echo ".. generated by make d128-docs from d128/scan_intro.rst and the tables of scripts/scan_map.py, do not edit"; \
	  echo; cat d128/scan_intro.rst $(D128)/scan_tables.rst; } > doc/scan_d128.rst
	@echo "doc/spares_d128.rst and doc/scan_d128.rst updated"

# the main make file's docs target would copy the derivative's generated sections over the
# released documents
.PHONY: d128-do-docs
d128-do-docs:
	@echo "make d128-docs writes the derivative's own maps; the released documents are not touched"; exit 1

# the release bars of both levels, each run in a folder of its own beside the plain runs, after
# make d128-signoff (the top reads the slice's plain report); the top fails there on its pending
# drop row, which the release bars do not accept
.PHONY: d128-release-signoff
d128-release-signoff:
	signoff run signoff/rob_slice_d128.toml --release --out $(BUILD)/signoff/release_rob_slice_d128 -j $(THREADS); \
	  status=$$?; signoff run signoff/rob_top_d128.toml --release --out $(BUILD)/signoff/release_rob_top_d128 \
	  -j $(THREADS) || status=1; exit $$status

# The hand-off views read once each by the tool that consumes them: Liberty, netlist, parasitics
# and constraints by the timer, the abstracts by the placer, the layouts by KLayout. The netlists
# are compared with the ones that sign-off wrote from the DEFs and read (its layout/final.v), and
# sign-off's own copy of each DEF (layout/final.def) with the build's. Each mode's clocks and port
# delays are compared with the project's constraints that the sign-off configuration names, and
# each Liberty's conditions with the kit's cell libraries of its corner.
# D128_VIEWS may name a released hand-off folder instead of the build's.
D128_VIEWS ?= $(BUILD)/handoff_d128
D128_VIEWS_LAYOUT ?= $(D128)
D128_VIEWS_SIGNOFF ?= $(BUILD)/signoff
D128_VIEWS_OUT ?= $(D128)/read_views
READ_VIEWS = python3 scripts/read_views.py \
  --slice-signoff $(D128_VIEWS_SIGNOFF)/rob_slice_d128 --top-signoff $(D128_VIEWS_SIGNOFF)/rob_top_d128 \
  --slice-config signoff/rob_slice_d128.toml --top-config signoff/rob_top_d128.toml --placer "$(PNR_RUN)" \
  --platform $(PLATFORM_DIR) --ss-libs "$(SS_LIBS)" --tt-libs "$(TT_LIBS)" --ff-libs "$(FF_LIBS)" --threads $(THREADS)
.PHONY: d128-read-views d128-read-views-cases
d128-read-views:
	@$(READ_VIEWS) --views $(D128_VIEWS) --layout $(D128_VIEWS_LAYOUT) --out $(D128_VIEWS_OUT)

# each case is the real views with one fault (tests/cases/views_bad.py), and the check must
# fail on it with the line that names the fault
D128_VIEW_CASES := liberty_direction liberty_related liberty_corner lef_pin def_orientation gds_three_slices \
  sdc_unmatched netlist_pin missing_spef sdc_empty sdc_period liberty_wrong_corner
D128_VIEW_CASES_OUT := $(D128)/read_views_cases
d128-read-views-cases:
	@for case in $(D128_VIEW_CASES); do \
	  out=$(D128_VIEW_CASES_OUT)/$$case; rm -rf $$out; \
	  python3 tests/cases/views_bad.py $$case $(D128_VIEWS) $(D128_VIEWS_LAYOUT) $$out || exit 1; \
	  if $(READ_VIEWS) --views $$out/views --layout $$out/layout --out $$out/read > $$out/read.log 2>&1; then \
	    echo "the check passed the case $$case"; exit 1; fi; \
	  grep -q "^read views: " $$out/read.log || { echo "$$case: the check did not finish"; exit 1; }; \
	  while read -r pattern; do \
	    grep -E "$$pattern" $$out/read.log || { echo "$$case: no line matches $$pattern"; exit 1; }; \
	  done < $$out/expected; \
	  echo "$$case: failed as it must"; done
