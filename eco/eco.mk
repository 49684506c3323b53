# metal-only change on the spares of the released layouts, in a build folder of its own;
# the release's databases are only read

ECO := $(BUILD)/eco
ECO_SLICE := $(ECO)/rob_slice
ECO_TOP := $(ECO)/rob_top
# the change's wires stay on these layers, so every layer above them is held
ECO_LAYERS := M2-M3

.PHONY: eco-rtl eco-synth-slice eco-synth-top eco-metal-slice eco-metal-top eco-gds-slice eco-gds-top eco-views-slice \
  eco-signoff-slice eco-signoff-top

# the RTL, model and benches with the change's patches, as a copy, with the change's own benches
ECO_PATCHES := eco/rob_slice.patch eco/rob_top.patch eco/model.patch eco/bench.patch
ECO_BENCHES := $(wildcard eco/tb/*.sv)
eco-rtl: $(ECO)/rtl/patched
$(ECO)/rtl/patched: $(wildcard rtl/*.v) $(wildcard tb/*.sv) $(ECO_PATCHES) $(ECO_BENCHES)
	rm -rf $(ECO)/rtl $(ECO)/tb
	@mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(if $(ECO_BENCHES),cp $(ECO_BENCHES) $(ECO)/tb/)
	@touch $@

# synthesis of the patched RTL, the reference for the changed layouts
eco-synth-slice: $(ECO_SLICE)/synth/rob_slice.v
$(ECO_SLICE)/synth/rob_slice.v: $(ECO)/rtl/patched constraints/rob_slice.sdc tools/synth.tcl
	@mkdir -p $(ECO_SLICE)/logs
	SYNTH_TOP=rob_slice SYNTH_OUT=$(ECO_SLICE)/synth SYNTH_SDC=constraints/rob_slice.sdc \
	  SYNTH_FILES="$(addprefix $(ECO)/,$(SLICE_RTL))" SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_RUN) > $(ECO_SLICE)/logs/synth.log 2>&1 || (tail -30 $(ECO_SLICE)/logs/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_SLICE)/logs/synth.log

eco-synth-top: $(ECO_TOP)/synth/rob_top.v
$(ECO_TOP)/synth/rob_top.v: $(ECO)/rtl/patched constraints/rob_top.sdc tools/synth.tcl $(ECO_SLICE)/views/rob_slice_ss.lib
	@mkdir -p $(ECO_TOP)/logs
	SYNTH_TOP=rob_top SYNTH_OUT=$(ECO_TOP)/synth SYNTH_SDC=constraints/rob_top.sdc SYNTH_BLACKBOX=rob_slice \
	  SYNTH_FILES="$(addprefix $(ECO)/,$(TOP_RTL))" SYNTH_LIBS="$(SS_LIBS) $(ECO_SLICE)/views/rob_slice_ss.lib" \
	  SYNTH_LEFS="$(LEFS) $(ECO_SLICE)/views/rob_slice.lef" SYNTH_DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(ECO_TOP)/logs/synth.log 2>&1 || (tail -30 $(ECO_TOP)/logs/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_TOP)/logs/synth.log

# The release's database is read, never made here: a stamp of its content, with the
# change's own inputs, decides when the stage runs again.
define eco_stamp
@mkdir -p $(@D)
@test -f $(1) || { echo "$(1) is missing: build the release first"; exit 1; }
@cat $(1) $(filter-out FORCE,$^) | md5sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the stage: edits from the change file, a scratch routing session, and the splice
ECO_STAGE = ECO_LAYERS=$(ECO_LAYERS) ECO_DIR=$(@D) BUILD_DIR=$(@D)
define eco_steps
@mkdir -p $(@D)/logs
@for step in edit route splice; do \
  echo "eco $$step: $(@D)"; \
  ECO_STEP=$$step $(1) $(PNR_RUN) -log $(@D)/logs/eco_$$step.log flow/eco_metal.tcl > /dev/null || \
    { grep -h "FLOW-FAIL\|^\[ERROR" $(@D)/logs/eco_$$step.log; exit 1; }; \
  $(MAKE) -s check-log LOG=$(@D)/logs/eco_$$step.log || exit 1; \
done
@grep -E "^(edit|route|splice)" $(@D)/reports/eco.summary
endef

eco-metal-slice: $(ECO_SLICE)/5_eco.odb
$(ECO_SLICE)/stamps/eco.sum: eco/rob_slice.eco flow/eco_metal.tcl flow/common.tcl FORCE
	$(call eco_stamp,$(BUILD)/rob_slice/5_eco.odb)
$(ECO_SLICE)/5_eco.odb: $(ECO_SLICE)/stamps/eco.sum
	$(call eco_steps,$(SLICE_FAST) $(ECO_STAGE) ECO_START=$(BUILD)/rob_slice/5_eco.odb ECO_CHANGE=eco/rob_slice.eco \
	  ECO_SDC=constraints/rob_slice.sdc)

eco-metal-top: $(ECO_TOP)/5_eco.odb
$(ECO_TOP)/stamps/eco.sum: eco/rob_top.eco flow/eco_metal.tcl flow/common.tcl FORCE
	$(call eco_stamp,$(BUILD)/rob_top/5_eco.odb)
$(ECO_TOP)/5_eco.odb: $(ECO_TOP)/stamps/eco.sum
	$(call eco_steps,$(TOP_FAST) $(TOP_ENV) $(ECO_STAGE) ECO_START=$(BUILD)/rob_top/5_eco.odb ECO_CHANGE=eco/rob_top.eco \
	  ECO_SDC=constraints/rob_top.sdc)

# streams as in the main flow, from the DEF in its own folder; the top takes the changed slice
eco-gds-slice: $(ECO_SLICE)/6_final.gds
$(ECO_SLICE)/stamps/gds.sum: FORCE
	$(call stamp_setting,placement blockages $(GDS_PLACEMENT_BLOCKAGES))
$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/5_eco.odb scripts/gds_merge.py $(ECO_SLICE)/stamps/gds.sum
	$(GDS_RUN) -rd design=rob_slice -rd def_path=$(ECO_SLICE)/5_eco.def -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty="fakeram.*" -rd output=$@ > $(ECO_SLICE)/logs/6_gds.log 2>&1 || (tail -20 $(ECO_SLICE)/logs/6_gds.log; exit 1)
	@tail -1 $(ECO_SLICE)/logs/6_gds.log

eco-gds-top: $(ECO_TOP)/6_final.gds
$(ECO_TOP)/stamps/gds.sum: FORCE
	$(call stamp_setting,placement blockages $(GDS_PLACEMENT_BLOCKAGES))
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/5_eco.odb $(ECO_SLICE)/6_final.gds scripts/gds_merge.py $(ECO_TOP)/stamps/gds.sum
	$(GDS_RUN) -rd design=rob_top -rd def_path=$(ECO_TOP)/5_eco.def -rd lefs="$(LEFS) $(ECO_SLICE)/views/rob_slice.lef" \
	  -rd cells="$(CELL_GDS) $(ECO_SLICE)/6_final.gds" -rd allow_empty="fakeram.*" -rd output=$@ \
	  > $(ECO_TOP)/logs/6_gds.log 2>&1 || (tail -20 $(ECO_TOP)/logs/6_gds.log; exit 1)
	@tail -1 $(ECO_TOP)/logs/6_gds.log

# views of the changed slice for the top, one session a corner, by the slice's own script
eco-views-slice: $(ECO_SLICE)/views/rob_slice_ss.lib
$(ECO_SLICE)/views/rob_slice_ss.lib: $(ECO_SLICE)/5_eco.odb flow/rob_slice/views.tcl constraints/rob_slice.sdc
	@mkdir -p $(ECO_SLICE)/views
	BUILD_DIR=$(ECO_SLICE) VIEW_CORNER=ff FLOW_LIBS="$(FF_LIBS)" $(PNR_RUN) -log $(ECO_SLICE)/logs/views_ff.log flow/rob_slice/views.tcl > /dev/null
	BUILD_DIR=$(ECO_SLICE) VIEW_CORNER=tt FLOW_LIBS="$(TT_LIBS)" $(PNR_RUN) -log $(ECO_SLICE)/logs/views_tt.log flow/rob_slice/views.tcl > /dev/null
	BUILD_DIR=$(ECO_SLICE) VIEW_CORNER=ss FLOW_LIBS="$(SS_LIBS)" $(PNR_RUN) -log $(ECO_SLICE)/logs/views_ss.log flow/rob_slice/views.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(ECO_SLICE)/logs/views_ss.log

# every chain shifted through the changed netlists, since a change that moves a register's
# loads can take a scan input with them, and equivalence compares the functional mode alone
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_SLICE)/5_eco.odb $(ECO_TOP)/5_eco.odb
	SCANSHIFT_DIR=$(ECO)/scanshift/rob_slice tools/scanshift/run.sh rob_slice $(ECO_SLICE)/rob_slice.v
	SCANSHIFT_DIR=$(ECO)/scanshift/rob_top tools/scanshift/run.sh rob_top $(ECO_TOP)/rob_top.v $(ECO_SLICE)/rob_slice.v

# sign-off of each changed level
eco-signoff-slice: $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/synth/rob_slice.v
	signoff run signoff/rob_slice_eco.toml --out $(BUILD)/signoff/rob_slice_eco -j $(THREADS) $(SIGNOFF_FLAGS)
eco-signoff-top: $(ECO_TOP)/6_final.gds $(ECO_TOP)/synth/rob_top.v
	signoff run signoff/rob_top_eco.toml --out $(BUILD)/signoff/rob_top_eco -j $(THREADS) $(SIGNOFF_FLAGS)

# Bad change files that the stage's edit step must refuse, each with the message it must give
# on its first line (# expect: ...), on the released slice.
ECO_CASES := $(sort $(wildcard tests/cases/eco/*.eco))
.PHONY: eco-cases
eco-cases: $(BUILD)/rob_slice/5_eco.odb
	@for case in $(ECO_CASES); do \
	  name=$$(basename $$case .eco); dir=$(ECO)/cases/$$name; rm -rf $$dir; mkdir -p $$dir/logs; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if ECO_STEP=edit $(SLICE_FAST) ECO_LAYERS=$(ECO_LAYERS) ECO_DIR=$$dir BUILD_DIR=$$dir \
	    ECO_START=$(BUILD)/rob_slice/5_eco.odb ECO_CHANGE=$$case ECO_SDC=constraints/rob_slice.sdc \
	    $(PNR_RUN) -log $$dir/logs/eco_edit.log flow/eco_metal.tcl > /dev/null 2>&1; then \
	    echo "the ECO stage took the bad change file $$case"; exit 1; fi; \
	  grep -h "FLOW-FAIL.*$$expected" $$dir/logs/eco_edit.log || { echo "$$case failed without '$$expected'"; exit 1; }; \
	done
	@echo "eco cases: refused as they must"

# The change at both levels, from the release's databases, and its whole sign-off. Each level's
# sign-off runs every check with the change's configuration; the project's own checks follow.
.PHONY: eco-build change-signoff
eco-build:
	$(MAKE) -j1 eco-rtl eco-synth-slice eco-metal-slice eco-gds-slice eco-views-slice \
	  eco-synth-top eco-metal-top eco-gds-top eco-views-top
change-signoff: eco-build
	$(MAKE) -j1 -k eco-bench eco-scan-shift eco-cases eco-check-spares eco-spare-cases eco-spare-map \
	  eco-signoff-slice eco-signoff-top eco-nets eco-nets-case eco-flat-timing eco-changed-paths eco-changed-paths-case \
	  eco-flat-ir eco-engine eco-handoff


# whole-engine checks and hand-off of the changed levels
include eco/eco_checks.mk
