ECO_VIEWS := VIEWS_TOP=$(ECO_TOP) VIEWS_SLICE=$(ECO_SLICE)/views

.PHONY: eco-views-top eco-flat-timing eco-flat-ir eco-engine eco-reset-flops eco-handoff eco-power

# views of the changed top, one session a corner, timed with the changed slice's views
eco-views-top:
	$(MAKE) views-top $(ECO_VIEWS)

# The main rule's stamp reads the top's database alone, which a new view of the changed slice does
# not reach (the change's top stage times with the release's slice views), so those views are added.
$(ECO_TOP)/stamps/views.sum: $(ECO_SLICE)/views/rob_slice_ss.lib $(ECO_SLICE)/views/rob_slice_tt.lib \
  $(ECO_SLICE)/views/rob_slice_ff.lib $(ECO_SLICE)/views/rob_slice.lef

# flat timing of the changed engine, every mode at SS and FF
eco-flat-timing:
	@mkdir -p $(ECO_TOP)/logs
	$(MAKE) flat-timing $(ECO_VIEWS) FLAT_TOP_VIEWS=$(ECO_TOP)/views FLAT_SLICE_VIEWS=$(ECO_SLICE)/views \
	  FLAT_LOGS=$(ECO_TOP)/logs

# static drop across both changed levels, at the power of the change's own sign-off
ECO_SLICE_POWER ?= $(BUILD)/signoff/rob_slice_eco/power/instances.tsv
ECO_TOP_POWER ?= $(BUILD)/signoff/rob_top_eco/power/instances.tsv
eco-flat-ir: $(ECO_SLICE)/5_eco.odb $(ECO_TOP)/5_eco.odb
	$(MAKE) flat-ir FLAT_IR_TOP_DEF=$(ECO_TOP)/5_eco.def FLAT_IR_SLICE_DEF=$(ECO_SLICE)/5_eco.def \
	  FLAT_IR_SLICE_POWER=$(ECO_SLICE_POWER) FLAT_IR_TOP_POWER=$(ECO_TOP_POWER) FLAT_IR_OUT=$(ECO)/flat_ir

# march, shift, reset and their failing cases on the changed views' netlists
ECO_ENGINE := ENGINE_TOP=$(ECO_TOP)/views/rob_top.v ENGINE_SLICE=$(ECO_SLICE)/views/rob_slice.v ENGINE_DIR=$(ECO)/engine \
  ENGINE_BENCH_DIR=$(abspath $(ECO)/tb)
eco-engine: eco-views-top $(ECO)/rtl/patched
	$(MAKE) engine $(ECO_ENGINE)
	$(MAKE) eco-reset-flops

# The reset run watches control outputs only, and a spare flop of a change may feed none of
# them (a status bit read through the registers), so every spare flop in use is watched as well.
# The case gives the first slice spare in use its own QN as D, and the watch must find it unknown.
# the parity counters, whose gates the change gave a new enable
ECO_WATCH_TOP := u_top_regs\.parity_counter\[\d\]\.count\[\d+\]
eco-reset-flops: eco-views-top
	ENGINE_DIR=$(ECO)/engine ENGINE_THREADS=$(THREADS) ENGINE_WATCH_TOP='$(ECO_WATCH_TOP)' \
	  tools/engine/reset_flops.sh $(ECO_TOP)/views/rob_top.v \
	  $(ECO_SLICE)/views/rob_slice.v
	@flop=$$(cut -f1 $(ECO)/engine/reset_flops/flops.txt | sed -n 's/^dut\.u_slice0\.\(spare_\)/\1/p' | head -1); \
	  if [ -z "$$flop" ]; then echo "no slice spare flop in use for the failing case"; exit 1; fi; \
	  mkdir -p $(ECO)/engine/cases/reset_flops; \
	  python3 tests/cases/netlist_edit.py $(ECO_SLICE)/views/rob_slice.v $(ECO)/engine/cases/reset_flops/rob_slice.v \
	    --instance $$flop --pin D --net @QN || exit 1; \
	  if ENGINE_DIR=$(ECO)/engine/cases ENGINE_THREADS=$(THREADS) tools/engine/reset_flops.sh $(ECO_TOP)/views/rob_top.v \
	    $(ECO)/engine/cases/reset_flops/rob_slice.v > $(ECO)/engine/cases/reset_flops.log 2>&1; then \
	    echo "the spare flop watch passed $$flop fed from its own QN"; exit 1; fi; \
	  grep "u_slice[0-3]\.$$flop is unknown" $(ECO)/engine/cases/reset_flops.log || exit 1; \
	  echo "reset flops case: $$flop from its own QN failed as it must"

# hand-off views of both changed levels
eco-handoff:
	$(MAKE) handoff $(ECO_VIEWS) HANDOFF=$(ECO)/handoff HANDOFF_SLICE=$(ECO_SLICE) HANDOFF_TOP=$(ECO_TOP)

# engine power at TT on the workload, from the power check of each sign-off, before and after
POWER_BEFORE ?= $(BUILD)/signoff/rob_top $(BUILD)/signoff/rob_slice
POWER_AFTER ?= $(BUILD)/signoff/rob_top_eco $(BUILD)/signoff/rob_slice_eco
eco-power:
	python3 scripts/power_compare.py --before $(POWER_BEFORE) --after $(POWER_AFTER)

# Slack of every path that the change made or rerouted, at SS and FF in every mode, in the
# flat changed engine: the eight parity counters' gate enables at the top, and the new sticky
# flop's input and the read data of its bit in each slice. The names follow the change files.
ECO_PATH_SLICE_ENDS := spare_c18_flop0/D u_regs.reply_data[4]$$_DFFE_PP_/D
ECO_PATH_TOP_ENDS := $(foreach counter,0 1 2 3 4 5 6 7,u_top_regs.parity_counter[$(counter)].u_gate.u_icg/ENA)
ECO_PATH_ENDS := $(ECO_PATH_TOP_ENDS) $(foreach slice,0 1 2 3,$(addprefix u_slice$(slice)/,$(ECO_PATH_SLICE_ENDS)))
.PHONY: eco-changed-paths eco-changed-paths-case
eco-changed-paths: eco-views-top
	@mkdir -p $(ECO_TOP)/logs; failed=0; \
	for mode in func bist shift; do for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_LIBS="$$libs" PATHS_DESIGN=rob_top \
	    PATHS_NETLISTS="$(ECO_TOP)/views/rob_top.v $(ECO_SLICE)/views/rob_slice.v" \
	    PATHS_SPEF="- $(ECO_TOP)/views/rob_top.spef $(foreach slice,0 1 2 3,u_slice$(slice) $(ECO_SLICE)/views/rob_slice.spef)" \
	    PATHS_SDC=constraints/rob_top.sdc PATHS_ENDPOINTS='$(ECO_PATH_ENDS)' \
	    sta -no_splash -exit -threads $(THREADS) scripts/changed_paths.tcl > $(ECO_TOP)/logs/paths_$${mode}_$$corner.log 2>&1; \
	  grep -h -E "^path |^PATHS|^Error" $(ECO_TOP)/logs/paths_$${mode}_$$corner.log; \
	  grep -q "^PATHS PASS" $(ECO_TOP)/logs/paths_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed = 1 ]; then echo "changed paths: see $(ECO_TOP)/logs/paths_*.log"; exit 1; fi

# an endpoint that the layout does not hold must fail the path report, not vanish from it
eco-changed-paths-case: eco-views-top
	@mkdir -p $(ECO_TOP)/logs
	@if PATHS_MODE=func PATHS_CORNER=ss PATHS_LIBS="$(SS_LIBS) $(ECO_SLICE)/views/rob_slice_ss.lib" PATHS_DESIGN=rob_top \
	  PATHS_NETLISTS=$(ECO_TOP)/views/rob_top.v PATHS_SPEF="- $(ECO_TOP)/views/rob_top.spef" PATHS_SDC=constraints/rob_top.sdc \
	  PATHS_ENDPOINTS='u_top_regs.parity_counter[8].u_gate.u_icg/ENA' \
	  sta -no_splash -exit -threads $(THREADS) scripts/changed_paths.tcl > $(ECO_TOP)/logs/paths_case.log 2>&1; then \
	  echo "the path report passed an endpoint that does not exist"; exit 1; fi
	@grep "^PATHS FAIL u_top_regs.parity_counter\[8\]" $(ECO_TOP)/logs/paths_case.log
	@echo "changed paths case: failed as it must"

# every cell and net that the change altered, named, and counted against the frozen check
.PHONY: eco-nets eco-nets-case
eco-nets:
	@failed=0; for level in rob_slice rob_top; do \
	  python3 scripts/eco_nets.py $(BUILD)/$$level/5_eco.def $(ECO)/$$level/5_eco.def \
	    --report $(BUILD)/signoff/$${level}_eco/report.json > $(ECO)/$$level/reports/eco_nets.txt || failed=1; \
	  grep -E "^cells|^nets|^frozen|^ECO NETS" $(ECO)/$$level/reports/eco_nets.txt; \
	done; exit $$failed
# the released slice given as the changed one must not match the change's frozen counts
eco-nets-case:
	@if python3 scripts/eco_nets.py $(S)/5_eco.def $(S)/5_eco.def --report $(BUILD)/signoff/rob_slice_eco/report.json \
	  > $(ECO)/rob_slice/reports/eco_nets_case.txt; then echo "eco_nets.py passed the released slice"; exit 1; fi
	@grep "^ECO NETS FAIL" $(ECO)/rob_slice/reports/eco_nets_case.txt
	@echo "eco nets case: failed as it must"

# the change's own benches pass on the patched RTL, and each fails on the released RTL
.PHONY: eco-bench
eco-bench: $(ECO)/rtl/patched
	tools/eco_bench.sh $(ECO)/rtl pass $(ECO)/bench/patched
	tools/eco_bench.sh rtl fail $(ECO)/bench/released

# pictures of the change's new nets over the cells, around the spares that it uses
ECO_IMAGE_SLICE_AREA := 128 54 148 68
ECO_IMAGE_TOP_AREA := 135 80 190 125
.PHONY: eco-images
eco-images: $(ECO_SLICE)/5_eco.odb $(ECO_TOP)/5_eco.odb
	FLOW_LEFS="$(LEFS)" IMAGE_DEF=$(ECO_SLICE)/5_eco.def IMAGE_PNG=runs/rob_slice_eco.png IMAGE_RESOLUTION=0.02 \
	  IMAGE_AREA="$(ECO_IMAGE_SLICE_AREA)" IMAGE_NETS="$$(sed -n 's/^new net //p' eco/rob_slice.eco)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/eco_image.tcl > $(ECO_SLICE)/logs/image.log 2>&1
	FLOW_LEFS="$(LEFS) $(ECO_SLICE)/views/rob_slice.lef" IMAGE_DEF=$(ECO_TOP)/5_eco.def IMAGE_PNG=runs/rob_top_eco.png \
	  IMAGE_RESOLUTION=0.05 IMAGE_AREA="$(ECO_IMAGE_TOP_AREA)" IMAGE_NETS="$$(sed -n 's/^new net //p' eco/rob_top.eco)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/eco_image.tcl > $(ECO_TOP)/logs/image.log 2>&1

.PHONY: eco-check-spares eco-spare-cases eco-spare-map
# Changed layouts, each against its release's plan and the change file that made it. The top reads the changed
# slice's abstract where its views were written.
SPARE_ECO = $(BUILD)/eco
SPARE_SLICE_CHANGE ?= eco/rob_slice.eco
SPARE_TOP_CHANGE ?= eco/rob_top.eco
SPARE_ECO_TOP_LEFS = $(LEFS) $(firstword $(wildcard $(SPARE_ECO)/rob_slice/views/rob_slice.lef) $(S)/views/rob_slice.lef)

eco-check-spares: $(BUILD)/eco/rob_slice/5_eco.odb $(BUILD)/eco/rob_top/5_eco.odb
	@failed=0; \
	{ $(call spare_check,rob_slice,$(SPARE_ECO)/rob_slice/5_eco.def,$(LEFS),$(SPARE_SLICE_CHANGE)); } || failed=1; \
	{ $(call spare_check,rob_top,$(SPARE_ECO)/rob_top/5_eco.def,$(SPARE_ECO_TOP_LEFS),$(SPARE_TOP_CHANGE)); } || failed=1; \
	exit $$failed

# the cases of tests/cases/spares/eco_cases.txt on the changed slice, then the changed slice itself
eco-spare-cases: $(BUILD)/eco/rob_slice/5_eco.odb
	@$(call spare_cases,tests/cases/spares/eco_cases.txt,$(SPARE_ECO)/rob_slice/5_eco.def,$(SPARE_SLICE_CHANGE))
	@$(call spare_check,rob_slice,$(SPARE_ECO)/rob_slice/5_eco.def,$(LEFS),$(SPARE_SLICE_CHANGE))
	@echo "eco spare cases: failed as they must, and the changed layout passed"

eco-spare-map: $(BUILD)/eco/rob_slice/5_eco.odb $(BUILD)/eco/rob_top/5_eco.odb
	@mkdir -p $(BUILD)/docs
	python3 scripts/spare_map.py --run $(BUDGET_RUN) --out $(BUILD)/docs/spares_eco.rst \
	  --lefs "$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  --level rob_slice $(S)/reports/spares.plan $(SPARE_ECO)/rob_slice/5_eco.def --change rob_slice $(SPARE_SLICE_CHANGE) \
	  --level rob_top $(T)/reports/spares.plan $(SPARE_ECO)/rob_top/5_eco.def --change rob_top $(SPARE_TOP_CHANGE)
