include tools/tools.mk

THREADS := 3
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# libraries, rvt first so that it gives the flops and clock buffers
VTS := RVT LVT SLVT
cell_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram_256x64.lib
SS_LIBS := $(call cell_libs,SS) $(MACRO_LIBS)
TT_LIBS := $(call cell_libs,TT) $(MACRO_LIBS)
FF_LIBS := $(call cell_libs,FF) $(MACRO_LIBS)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# DFFHQx4 has no scan twin, and every other flop but DFFHQN lacks one or has an asynchronous pin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

SLICE_RTL := $(sort $(wildcard rtl/rob_slice*.v) $(wildcard rtl/rob_march*.v)) \
  rtl/rob_sram_128x64.v rtl/rob_clock_gate.v rtl/rob_skid.v
TOP_RTL := $(sort $(wildcard rtl/*.v))
# constraints of each level; a grade's build names its own
SLICE_SDC := constraints/rob_slice.sdc
TOP_SDC := constraints/rob_top.sdc
# a drop-in build of the slice keeps a released outline and pin places; the release sizes its own
SLICE_OUTLINE :=
SLICE_PINS :=
SLICE_FLOORPLAN_ENV = $(if $(SLICE_OUTLINE),FLOW_OUTLINE="$(SLICE_OUTLINE)") $(if $(SLICE_PINS),FLOW_PINS=$(SLICE_PINS))
# the top's pin file and the origin of its bump grids (first VDD row and VDD column phase, um);
# a build on another outline names its own, the released ones by default
TOP_PINS := flow/rob_top/pins.txt
TOP_BUMP_FIRST :=
TOP_BUMP_PHASE :=
TOP_BUMPS := signoff/rob_top.bumps.toml
TOP_FLOORPLAN_ENV = $(if $(filter-out flow/rob_top/pins.txt,$(TOP_PINS)),FLOW_PINS=$(TOP_PINS)) \
  $(if $(TOP_BUMP_FIRST),FLOW_BUMP_FIRST=$(TOP_BUMP_FIRST)) $(if $(TOP_BUMP_PHASE),FLOW_BUMP_PHASE=$(TOP_BUMP_PHASE))

export PLATFORM_DIR
export FLOW_LEFS := $(LEFS)
export FLOW_LIBS := $(SS_LIBS)
export FLOW_THREADS := $(THREADS)
export FLOW_DONT_USE := $(DONT_USE)

S := $(BUILD)/rob_slice
T := $(BUILD)/rob_top

# a stamp holds the checksum of its inputs and is rewritten only when that changes,
# so a stage reruns when the content of its inputs changes, never for a date alone
define stamp
@mkdir -p $(@D)
@cat $(filter-out FORCE,$^) | md5sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a setting alone, for a target whose other inputs go by date
define stamp_setting
@mkdir -p $(@D)
@echo "$(1)" | md5sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the same, with the cell libraries' list counted as an input, since their order decides the
# threshold of the flops
define stamp_libs
@mkdir -p $(@D)
@{ cat $(filter-out FORCE,$^); echo "$(1)"; } | md5sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE all slice top synth-slice synth-top floorplan-slice place-slice floorplan-top place-top \
  clock-slice route-slice eco-slice gds-slice clock-top route-top eco-top gds-top \
  views-slice views-top handoff flat-timing signoff-slice signoff-top \
  equiv-slice ci-flow ci-early ci-check check-slice check-top \
  check-cases check-read-path check-merge-case flat-ir flat-ir-case images bumps clean-slice clean-top

all: handoff
slice: $(S)/6_final.gds $(S)/views/rob_slice_ss.lib
top: $(T)/6_final.gds

# synthesis
synth-slice: $(S)/synth/rob_slice.v
$(S)/stamps/synth.sum: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	$(call stamp_libs,$(SS_LIBS))
$(S)/synth/rob_slice.v: $(S)/stamps/synth.sum
	@mkdir -p $(S)/logs
	SYNTH_TOP=rob_slice SYNTH_OUT=$(S)/synth SYNTH_SDC=$(SLICE_SDC) \
	  SYNTH_FILES="$(SLICE_RTL)" SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(S)/logs/synth.log 2>&1 || (tail -30 $(S)/logs/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(S)/logs/synth.log

synth-top: $(T)/synth/rob_top.v
$(T)/stamps/synth.sum: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(S)/views/rob_slice_ss.lib FORCE
	$(call stamp_libs,$(SS_LIBS))
$(T)/synth/rob_top.v: $(T)/stamps/synth.sum
	@mkdir -p $(T)/logs
	SYNTH_TOP=rob_top SYNTH_OUT=$(T)/synth SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOX=rob_slice \
	  SYNTH_FILES="$(TOP_RTL)" SYNTH_LIBS="$(SS_LIBS) $(S)/views/rob_slice_ss.lib" SYNTH_LEFS="$(LEFS) $(S)/views/rob_slice.lef" \
	  SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_RUN) > $(T)/logs/synth.log 2>&1 || (tail -30 $(T)/logs/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(T)/logs/synth.log

# equivalence of the slice netlist with its RTL
equiv-slice: $(S)/equiv/passed
$(S)/stamps/equiv.sum: $(S)/synth/rob_slice.v FORCE
	$(stamp)
$(S)/equiv/passed: $(S)/stamps/equiv.sum
	@rm -f $@
	LIBS="$(SS_LIBS)" THREADS=$(THREADS) $(EQUIV) rob_slice $(S)/equiv $(S)/synth/rob_slice.v $(S)/synth/stages \
	  "'core_clk'" -- $(SLICE_RTL) > $(S)/logs/equiv.log 2>&1 || (tail -20 $(S)/logs/equiv.log; exit 1)
	@tail -3 $(S)/logs/equiv.log
	@touch $@

# slice layout
floorplan-slice: $(S)/1_floorplan.odb
$(S)/stamps/floorplan.sum: $(S)/synth/rob_slice.v $(SLICE_SDC) flow/common.tcl \
  flow/rob_slice/floorplan.tcl flow/rob_slice/pdn.tcl scripts/scan_swap.tcl $(SLICE_PINS) FORCE
	$(stamp)
$(S)/1_floorplan.odb: $(S)/stamps/floorplan.sum
	BUILD_DIR=$(S) FLOW_SDC=$(SLICE_SDC) $(SLICE_FLOORPLAN_ENV) $(PNR_RUN) -log $(S)/logs/1_floorplan.log flow/rob_slice/floorplan.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(S)/logs/1_floorplan.log

$(S)/stamps/global_place.sum: $(S)/1_floorplan.odb flow/common.tcl flow/rob_slice/global_place.tcl FORCE
	$(stamp)
$(S)/2_1_global_place.odb: $(S)/stamps/global_place.sum
	BUILD_DIR=$(S) FLOW_SDC=$(SLICE_SDC) $(PNR_RUN) -log $(S)/logs/2_1_global_place.log flow/rob_slice/global_place.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(S)/logs/2_1_global_place.log

place-slice: $(S)/2_place.odb
$(S)/stamps/place.sum: $(S)/2_1_global_place.odb flow/common.tcl flow/rob_slice/place.tcl scripts/scan_stitch.tcl scripts/spares.tcl FORCE
	$(stamp)
$(S)/2_place.odb: $(S)/stamps/place.sum
	BUILD_DIR=$(S) FLOW_SDC=$(SLICE_SDC) $(PNR_RUN) -log $(S)/logs/2_place.log flow/rob_slice/place.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(S)/logs/2_place.log
	@grep -E "^(setup|hold|cells|utilization)" $(S)/reports/2_place.summary

# clock tree, routing and repair on the routed slice, with hold at the fast corner too
# given on the command lines, since a target's own variables would also reach its prerequisites
SLICE_FAST = FLOW_FAST_LIBS="$(FF_LIBS)"
# the tree's slew aim and the setup margin of the tree stage (ps); a build may set its own
SLICE_CLOCK_SLEW :=
SLICE_CLOCK_SETUP_MARGIN :=
SLICE_CLOCK_SETTINGS = $(strip $(if $(SLICE_CLOCK_SLEW),slew $(SLICE_CLOCK_SLEW)) \
  $(if $(SLICE_CLOCK_SETUP_MARGIN),margin $(SLICE_CLOCK_SETUP_MARGIN)))
SLICE_CLOCK_ENV = $(if $(SLICE_CLOCK_SLEW),FLOW_CLOCK_SLEW=$(SLICE_CLOCK_SLEW)) \
  $(if $(SLICE_CLOCK_SETUP_MARGIN),FLOW_CLOCK_SETUP_MARGIN=$(SLICE_CLOCK_SETUP_MARGIN))
clock-slice: $(S)/3_clock.odb
$(S)/stamps/clock.sum: $(S)/2_place.odb flow/common.tcl flow/rob_slice/clock.tcl FORCE
	$(if $(SLICE_CLOCK_SETTINGS),$(call stamp_libs,$(SLICE_CLOCK_SETTINGS)),$(stamp))
$(S)/3_clock.odb: $(S)/stamps/clock.sum
	$(SLICE_FAST) $(SLICE_CLOCK_ENV) BUILD_DIR=$(S) FLOW_SDC=$(SLICE_SDC) $(PNR_RUN) -log $(S)/logs/3_clock.log flow/rob_slice/clock.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(S)/logs/3_clock.log
	@grep -E "^(setup|hold|cells|utilization|clock)" $(S)/reports/3_clock.summary

route-slice: $(S)/4_route.odb
$(S)/stamps/route.sum: $(S)/3_clock.odb flow/common.tcl flow/rob_slice/route.tcl FORCE
	$(stamp)
$(S)/4_route.odb: $(S)/stamps/route.sum
	$(SLICE_FAST) BUILD_DIR=$(S) FLOW_SDC=$(SLICE_SDC) $(PNR_RUN) -log $(S)/logs/4_route.log flow/rob_slice/route.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(S)/logs/4_route.log
	@grep -E "^(setup|hold|cells|utilization|overflow|drc)" $(S)/reports/4_route.summary

eco-slice: $(S)/5_eco.odb
$(S)/stamps/eco.sum: $(S)/4_route.odb flow/common.tcl flow/rob_slice/eco.tcl flow/rob_slice/read_hold.tcl FORCE
	$(stamp)
$(S)/5_eco.odb: $(S)/stamps/eco.sum
	$(SLICE_FAST) BUILD_DIR=$(S) FLOW_SDC=$(SLICE_SDC) $(PNR_RUN) -log $(S)/logs/5_eco.log flow/rob_slice/eco.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(S)/logs/5_eco.log
	@grep -E "^(setup|hold|cells|utilization|overflow|drc)" $(S)/reports/5_eco.summary

# The layout stream, merged from the final DEF and the cells' layouts. It leaves out the DEF's
# placement blockages, which would land on 31/0, a layer outside the kit's map. A build may set
# GDS_PLACEMENT_BLOCKAGES to 1 to write them.
GDS_PLACEMENT_BLOCKAGES := 0
GDS_MERGE = klayout -zz -r scripts/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_RUN = $(GDS_MERGE) -rd placement_blockages=$(GDS_PLACEMENT_BLOCKAGES)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-slice: $(S)/6_final.gds
$(S)/stamps/gds.sum: FORCE
	$(call stamp_setting,placement blockages $(GDS_PLACEMENT_BLOCKAGES))
$(S)/6_final.gds: $(S)/5_eco.odb scripts/gds_merge.py $(S)/stamps/gds.sum
	$(GDS_RUN) -rd design=rob_slice -rd def_path=$(S)/5_eco.def -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty="fakeram.*" -rd output=$@ > $(S)/logs/6_gds.log 2>&1 || (tail -20 $(S)/logs/6_gds.log; exit 1)
	@tail -1 $(S)/logs/6_gds.log

# views of the routed slice for the top, one session a corner
views-slice: $(S)/views/rob_slice_ss.lib
$(S)/stamps/views.sum: $(S)/5_eco.odb flow/rob_slice/views.tcl $(SLICE_SDC) FORCE
	$(stamp)
$(S)/views/rob_slice_ss.lib: $(S)/stamps/views.sum
	@mkdir -p $(S)/views
	BUILD_DIR=$(S) VIEW_CORNER=ff FLOW_LIBS="$(FF_LIBS)" FLOW_SDC=$(SLICE_SDC) $(PNR_RUN) -log $(S)/logs/views_ff.log flow/rob_slice/views.tcl > /dev/null
	BUILD_DIR=$(S) VIEW_CORNER=tt FLOW_LIBS="$(TT_LIBS)" FLOW_SDC=$(SLICE_SDC) $(PNR_RUN) -log $(S)/logs/views_tt.log flow/rob_slice/views.tcl > /dev/null
	BUILD_DIR=$(S) VIEW_CORNER=ss FLOW_LIBS="$(SS_LIBS)" FLOW_SDC=$(SLICE_SDC) $(PNR_RUN) -log $(S)/logs/views_ss.log flow/rob_slice/views.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(S)/logs/views_ss.log

# top layout
export SLICE_VIEWS := $(S)/views
floorplan-top: $(T)/1_floorplan.odb
$(T)/stamps/floorplan.sum: $(T)/synth/rob_top.v $(TOP_SDC) flow/common.tcl \
  flow/rob_top/floorplan.tcl $(TOP_PINS) flow/rob_top/pdn.tcl flow/rob_top/bumps.tcl scripts/scan_swap.tcl FORCE
	$(call stamp_libs,$(TOP_BUMP_FIRST) $(TOP_BUMP_PHASE))
$(T)/1_floorplan.odb: $(T)/stamps/floorplan.sum
	BUILD_DIR=$(T) FLOW_LIBS="$(SS_LIBS) $(S)/views/rob_slice_ss.lib" FLOW_LEFS="$(LEFS) $(S)/views/rob_slice.lef" \
	  FLOW_SDC=$(TOP_SDC) $(TOP_FLOORPLAN_ENV) $(PNR_RUN) -log $(T)/logs/1_floorplan.log flow/rob_top/floorplan.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(T)/logs/1_floorplan.log

place-top: $(T)/2_place.odb
$(T)/stamps/place.sum: $(T)/1_floorplan.odb flow/common.tcl flow/rob_top/place.tcl scripts/scan_stitch.tcl scripts/spares.tcl FORCE
	$(stamp)
$(T)/2_place.odb: $(T)/stamps/place.sum
	BUILD_DIR=$(T) FLOW_LIBS="$(SS_LIBS) $(S)/views/rob_slice_ss.lib" FLOW_LEFS="$(LEFS) $(S)/views/rob_slice.lef" \
	  FLOW_SDC=$(TOP_SDC) $(PNR_RUN) -log $(T)/logs/2_place.log flow/rob_top/place.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(T)/logs/2_place.log
	@grep -E "^(setup|hold|cells|utilization)" $(T)/reports/2_place.summary

TOP_FAST = FLOW_FAST_LIBS="$(FF_LIBS) $(S)/views/rob_slice_ff.lib"
TOP_ENV = BUILD_DIR=$(T) FLOW_LIBS="$(SS_LIBS) $(S)/views/rob_slice_ss.lib" FLOW_LEFS="$(LEFS) $(S)/views/rob_slice.lef" \
  $(if $(TOP_REFERENCE_EXTRACTED),FLOW_REFERENCE_EXTRACTED=1)
# the port budgets' reference register picked again on each stage's parasitics; off in the
# released builds
TOP_REFERENCE_EXTRACTED :=
TOP_STAGE_SETTINGS = $(if $(TOP_REFERENCE_EXTRACTED),reference extracted)
stamp_top_stage = $(if $(strip $(TOP_STAGE_SETTINGS)),$(call stamp_libs,$(TOP_STAGE_SETTINGS)),$(stamp))
clock-top: $(T)/3_clock.odb
$(T)/stamps/clock.sum: $(T)/2_place.odb flow/common.tcl flow/rob_top/clock.tcl flow/rob_top/hold.tcl tools/pnr_hooks.tcl FORCE
	$(stamp_top_stage)
$(T)/3_clock.odb: $(T)/stamps/clock.sum
	$(TOP_FAST) $(TOP_ENV) FLOW_SDC=$(TOP_SDC) $(PNR_RUN) -log $(T)/logs/3_clock.log flow/rob_top/clock.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(T)/logs/3_clock.log
	@grep -E "^(setup|hold|cells|utilization|clock)" $(T)/reports/3_clock.summary

route-top: $(T)/4_route.odb
$(T)/stamps/route.sum: $(T)/3_clock.odb flow/common.tcl flow/rob_top/route.tcl flow/rob_top/hold.tcl tools/pnr_hooks.tcl FORCE
	$(stamp_top_stage)
$(T)/4_route.odb: $(T)/stamps/route.sum
	$(TOP_FAST) $(TOP_ENV) FLOW_SDC=$(TOP_SDC) $(PNR_RUN) -log $(T)/logs/4_route.log flow/rob_top/route.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(T)/logs/4_route.log
	@grep -E "^(setup|hold|cells|utilization|overflow|drc)" $(T)/reports/4_route.summary

eco-top: $(T)/5_eco.odb
$(T)/stamps/eco.sum: $(T)/4_route.odb flow/common.tcl flow/rob_top/eco.tcl flow/rob_top/hold.tcl tools/pnr_hooks.tcl FORCE
	$(stamp_top_stage)
$(T)/5_eco.odb: $(T)/stamps/eco.sum
	$(TOP_FAST) $(TOP_ENV) FLOW_SDC=$(TOP_SDC) $(PNR_RUN) -log $(T)/logs/5_eco.log flow/rob_top/eco.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(T)/logs/5_eco.log
	@grep -E "^(setup|hold|cells|utilization|overflow|drc)" $(T)/reports/5_eco.summary

gds-top: $(T)/6_final.gds
$(T)/stamps/gds.sum: FORCE
	$(call stamp_setting,placement blockages $(GDS_PLACEMENT_BLOCKAGES))
$(T)/6_final.gds: $(T)/5_eco.odb $(S)/6_final.gds scripts/gds_merge.py $(T)/stamps/gds.sum
	$(GDS_RUN) -rd design=rob_top -rd def_path=$(T)/5_eco.def -rd lefs="$(LEFS) $(S)/views/rob_slice.lef" \
	  -rd cells="$(CELL_GDS) $(S)/6_final.gds" -rd allow_empty="fakeram.*" -rd output=$@ \
	  > $(T)/logs/6_gds.log 2>&1 || (tail -20 $(T)/logs/6_gds.log; exit 1)
	@tail -1 $(T)/logs/6_gds.log

# views of the routed top, one session a corner
VIEWS_TOP ?= $(T)
VIEWS_SLICE ?= $(S)/views
VIEWS_ENV = BUILD_DIR=$(VIEWS_TOP) FLOW_LIBS="$(SS_LIBS) $(VIEWS_SLICE)/rob_slice_ss.lib" \
  FLOW_LEFS="$(LEFS) $(VIEWS_SLICE)/rob_slice.lef"
views-top: $(VIEWS_TOP)/views/rob_top_ss.lib
$(VIEWS_TOP)/stamps/views.sum: $(VIEWS_TOP)/5_eco.odb flow/rob_top/views.tcl $(TOP_SDC) FORCE
	$(stamp)
$(VIEWS_TOP)/views/rob_top_ss.lib: $(VIEWS_TOP)/stamps/views.sum
	@mkdir -p $(VIEWS_TOP)/views
	$(VIEWS_ENV) VIEW_CORNER=ff FLOW_LIBS="$(FF_LIBS) $(VIEWS_SLICE)/rob_slice_ff.lib" \
	  FLOW_SDC=$(TOP_SDC) $(PNR_RUN) -log $(VIEWS_TOP)/logs/views_ff.log flow/rob_top/views.tcl > /dev/null
	$(VIEWS_ENV) VIEW_CORNER=tt FLOW_LIBS="$(TT_LIBS) $(VIEWS_SLICE)/rob_slice_tt.lib" \
	  FLOW_SDC=$(TOP_SDC) $(PNR_RUN) -log $(VIEWS_TOP)/logs/views_tt.log flow/rob_top/views.tcl > /dev/null
	$(VIEWS_ENV) VIEW_CORNER=ss FLOW_SDC=$(TOP_SDC) $(PNR_RUN) -log $(VIEWS_TOP)/logs/views_ss.log flow/rob_top/views.tcl > /dev/null
	@$(MAKE) -s check-log LOG=$(VIEWS_TOP)/logs/views_ss.log

# hand-off views of both levels
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SLICE ?= $(S)
HANDOFF_TOP ?= $(T)
handoff: $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_SLICE)/views/rob_slice_ss.lib $(HANDOFF_TOP)/6_final.gds \
  $(HANDOFF_TOP)/views/rob_top_ss.lib
	@mkdir -p $(HANDOFF)/rob_slice $(HANDOFF)/rob_top
	cp $(HANDOFF_SLICE)/6_final.gds $(HANDOFF)/rob_slice/rob_slice.gds
	cp $(HANDOFF_SLICE)/views/rob_slice.lef $(HANDOFF_SLICE)/views/rob_slice_ss.lib $(HANDOFF_SLICE)/views/rob_slice_tt.lib \
	  $(HANDOFF_SLICE)/views/rob_slice_ff.lib $(HANDOFF_SLICE)/views/rob_slice.v $(HANDOFF)/rob_slice/
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/rob_top/rob_top.gds
	cp $(HANDOFF_TOP)/views/rob_top.lef $(HANDOFF_TOP)/views/rob_top_ss.lib $(HANDOFF_TOP)/views/rob_top_tt.lib \
	  $(HANDOFF_TOP)/views/rob_top_ff.lib $(HANDOFF_TOP)/views/rob_top.v $(HANDOFF)/rob_top/
	for corner in ss tt ff; do \
	  cp $(HANDOFF_SLICE)/views/rob_slice.spef $(HANDOFF)/rob_slice/rob_slice_$$corner.spef; \
	  cp $(HANDOFF_TOP)/views/rob_top.spef $(HANDOFF)/rob_top/rob_top_$$corner.spef; done
	for mode in func bist shift; do \
	  SDC_LIBS="$(SS_LIBS)" SDC_NETLIST=$(HANDOFF_SLICE)/views/rob_slice.v SDC_SPEF=$(HANDOFF_SLICE)/views/rob_slice.spef \
	    SDC_DESIGN=rob_slice SDC_MODE=$$mode SDC_FILE=$(SLICE_SDC) SDC_OUT=$(HANDOFF)/rob_slice/rob_slice_$$mode.sdc \
	    sta -no_splash -exit scripts/write_sdc.tcl > $(HANDOFF_SLICE)/logs/write_sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_SLICE)/logs/write_sdc_$$mode.log; exit 1; }; \
	  SDC_LIBS="$(SS_LIBS) $(HANDOFF_SLICE)/views/rob_slice_ss.lib" SDC_NETLIST=$(HANDOFF_TOP)/views/rob_top.v \
	    SDC_SPEF=$(HANDOFF_TOP)/views/rob_top.spef SDC_DESIGN=rob_top SDC_MODE=$$mode SDC_FILE=$(TOP_SDC) \
	    SDC_OUT=$(HANDOFF)/rob_top/rob_top_$$mode.sdc \
	    sta -no_splash -exit scripts/write_sdc.tcl > $(HANDOFF_TOP)/logs/write_sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_TOP)/logs/write_sdc_$$mode.log; exit 1; }; \
	done
	@ls $(HANDOFF)/*

# timing of the flat design from both levels' final netlists and parasitics, every mode at SS and FF
FLAT_SDC ?= $(TOP_SDC)
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= ss ff
FLAT_TOP_VIEWS ?= $(T)/views
FLAT_SLICE_VIEWS ?= $(S)/views
FLAT_LOGS ?= $(T)/logs
flat-timing: $(FLAT_TOP_VIEWS)/rob_top_ss.lib
	@rm -f $(FLAT_LOGS)/flat_*.log; failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  if [ $$corner = ss ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(FLAT_SDC) \
	    FLAT_TOP=$(FLAT_TOP_VIEWS) FLAT_SLICE=$(FLAT_SLICE_VIEWS) \
	    sta -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $(FLAT_LOGS)/flat_$${mode}_$$corner.log 2>&1; \
	  grep -h -E "^flat |^Error" $(FLAT_LOGS)/flat_$${mode}_$$corner.log; \
	  grep -q "^FLAT PASS" $(FLAT_LOGS)/flat_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed = 1 ]; then echo "flat timing failed: see $(FLAT_LOGS)/flat_*.log"; exit 1; fi

# whole sign-off of each level, one at a time; a grade's build names its own configurations
SIGNOFF_FLAGS ?=
SLICE_CONFIG := rob_slice
TOP_CONFIG := rob_top
SIGNOFF_DIR := $(BUILD)/signoff
signoff-slice: $(S)/6_final.gds
	signoff run signoff/$(SLICE_CONFIG).toml --out $(SIGNOFF_DIR)/$(SLICE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top: $(T)/6_final.gds
	signoff run signoff/$(TOP_CONFIG).toml --out $(SIGNOFF_DIR)/$(TOP_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# floorplan and scan targets on a placed design, with the open tools
CHECK_RUN = FLOW_LEFS="$(LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
check-slice: $(S)/2_place.odb
	CHECK_LEVEL=rob_slice CHECK_DEF=$(S)/2_place.def $(CHECK_RUN) scripts/check_floorplan.tcl
check-top: $(T)/2_place.odb
	CHECK_LEVEL=rob_top CHECK_DEF=$(T)/2_place.def FLOW_LEFS="$(LEFS) $(S)/views/rob_slice.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# the check must fail on the bad case and pass on the real slice
check-cases: $(S)/2_place.odb
	@if CHECK_LEVEL=rob_slice CHECK_DEF=$(S)/2_place.def CHECK_CASE=tests/cases/bad_floorplan.tcl \
	  $(CHECK_RUN) scripts/check_floorplan.tcl > $(S)/logs/check_case.log 2>&1; then \
	  echo "the check passed tests/cases/bad_floorplan.tcl"; exit 1; fi
	@grep MISS $(S)/logs/check_case.log
	@echo "tests/cases/bad_floorplan.tcl: failed as it must"
	@for rules in all read_path; do \
	  if CHECK_RULES=$$rules CHECK_LEVEL=rob_slice CHECK_DEF=$(S)/2_place.def CHECK_CASE=tests/cases/bad_read_path.tcl \
	    $(CHECK_RUN) scripts/check_floorplan.tcl > $(S)/logs/check_read_path_$$rules.log 2>&1; then \
	    echo "the check passed tests/cases/bad_read_path.tcl ($$rules)"; exit 1; fi; \
	  grep "^MISS read path .*rd_out" $(S)/logs/check_read_path_$$rules.log || exit 1; \
	done
	@echo "tests/cases/bad_read_path.tcl: failed as it must"
	CHECK_LEVEL=rob_slice CHECK_DEF=$(S)/2_place.def $(CHECK_RUN) scripts/check_floorplan.tcl

# the read path rule alone on both final layouts
check-read-path: $(S)/5_eco.odb $(T)/5_eco.odb
	CHECK_RULES=read_path CHECK_LEVEL=rob_slice CHECK_DEF=$(S)/5_eco.def $(CHECK_RUN) scripts/check_floorplan.tcl
	CHECK_RULES=read_path CHECK_LEVEL=rob_top CHECK_DEF=$(T)/5_eco.def FLOW_LEFS="$(LEFS) $(S)/views/rob_slice.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# the GDS merge must stop on a cell that two of its inputs draw differently
MERGE_LEFS = $(LEFS)
MERGE_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
check-merge-case: $(S)/2_place.odb
	klayout -zz -r tests/cases/merge_bad_cell.py -rd source=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	  -rd output=$(S)/merge_bad_cell.gds
	@if klayout -zz -r scripts/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=rob_slice \
	  -rd def_path=$(S)/2_place.def -rd lefs="$(MERGE_LEFS)" -rd cells="$(MERGE_CELLS) $(S)/merge_bad_cell.gds" \
	  -rd allow_empty="fakeram.*" -rd output=$(S)/merge_bad.gds > $(S)/logs/merge_case.log 2>&1; then \
	  echo "the merge passed tests/cases/merge_bad_cell.py"; exit 1; fi
	@grep "differs from the cell" $(S)/logs/merge_case.log
	@echo "tests/cases/merge_bad_cell.py: failed as it must"

# static drop across both levels, with the slices' cells and grids placed into the top
FLAT_IR_TOP_DEF ?= $(T)/5_eco.def
FLAT_IR_SLICE_DEF ?= $(S)/5_eco.def
FLAT_IR_SLICE_POWER ?= $(SIGNOFF_DIR)/$(SLICE_CONFIG)/power/instances.tsv
FLAT_IR_TOP_POWER ?= $(SIGNOFF_DIR)/$(TOP_CONFIG)/power/instances.tsv
FLAT_IR_BUMPS ?= $(TOP_BUMPS)
FLAT_IR_OUT ?= $(BUILD)/flat_ir
FLAT_IR_RUN = python3 scripts/flat_ir.py --top-def $(FLAT_IR_TOP_DEF) --slice-def $(FLAT_IR_SLICE_DEF) \
  --slice-power $(FLAT_IR_SLICE_POWER) --top-power $(FLAT_IR_TOP_POWER) \
  --slice-signoff signoff/$(SLICE_CONFIG).toml --top-signoff signoff/$(TOP_CONFIG).toml --lefs "$(LEFS)" \
  --units-lib $(LIB_DIR)/fakeram7_128x64.lib --platform $(PLATFORM_DIR) --threads $(THREADS)
flat-ir:
	$(FLAT_IR_RUN) --bumps $(FLAT_IR_BUMPS) --out $(FLAT_IR_OUT)

# the same layouts fed without the VDD bumps over u_slice0: the check must find the drop, not an error (exit 1)
flat-ir-case:
	@mkdir -p $(FLAT_IR_OUT)_case
	python3 tests/cases/flat_ir_cut_feed.py $(FLAT_IR_BUMPS) $(FLAT_IR_OUT)_case/bumps.toml
	@$(FLAT_IR_RUN) --bumps $(FLAT_IR_OUT)_case/bumps.toml --out $(FLAT_IR_OUT)_case \
	  > $(FLAT_IR_OUT)_case/run.log 2>&1; status=$$?; cat $(FLAT_IR_OUT)_case/run.log; \
	  if [ $$status -ne 1 ]; then echo "tests/cases/flat_ir_cut_feed.py: exit $$status, not the drop failure"; exit 1; fi
	@grep -q "^flat IR drop: FAIL" $(FLAT_IR_OUT)_case/run.log
	@echo "tests/cases/flat_ir_cut_feed.py: failed as it must"

# continuous integration
ci-flow: $(S)/2_1_global_place.odb $(S)/equiv/passed
ci-early: $(S)/2_place.odb $(T)/synth/rob_top.v
	signoff run signoff/rob_slice.toml --early $(S)/2_place.def --out $(BUILD)/signoff/rob_slice.early -j $(THREADS)
	signoff run signoff/rob_top.toml --early $(T)/synth/rob_top.v --out $(BUILD)/signoff/rob_top.early -j $(THREADS)
ci-check: check-cases check-merge-case

# the supply bumps of the top floorplan, as the sign-off configuration's power sources
bumps: $(T)/1_floorplan.odb
	cp $(T)/bumps.toml $(TOP_BUMPS)

# layout pictures
images: $(S)/2_place.odb $(T)/2_place.odb $(S)/5_eco.odb $(T)/5_eco.odb
	FLOW_LEFS="$(LEFS)" IMAGE_DEF=$(S)/2_place.def IMAGE_PNG=runs/rob_slice_placed.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl
	FLOW_LEFS="$(LEFS) $(S)/views/rob_slice.lef" IMAGE_DEF=$(T)/2_place.def IMAGE_PNG=runs/rob_top_placed.png IMAGE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl
	FLOW_LEFS="$(LEFS)" IMAGE_DEF=$(S)/5_eco.def IMAGE_PNG=runs/rob_slice_routed.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl
	FLOW_LEFS="$(LEFS) $(S)/views/rob_slice.lef" IMAGE_DEF=$(T)/5_eco.def IMAGE_PNG=runs/rob_top_routed.png IMAGE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

# a stage fails on a flow error or a constraint that matches nothing
.PHONY: check-log
check-log:
	@if grep -E "^\[ERROR|FLOW-FAIL" $(LOG); then echo "failed: see $(LOG)"; exit 1; fi
	@if grep -E "^\[WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped)" $(LOG); then \
	  echo "a constraint matches nothing: see $(LOG)"; exit 1; fi

clean-slice:
	rm -rf $(S)
clean-top:
	rm -rf $(T)

print-%:
	@echo $($*)

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# the project's own checks on the final netlists and layouts
.PHONY: own-checks scan-shift clock-report
# each build shifts in a folder of its own, since make signoff runs builds side by side
scan-shift: $(S)/views/rob_slice.v $(T)/views/rob_top_ss.lib
	SCANSHIFT_DIR=$(BUILD)/scanshift/rob_slice tools/scanshift/run.sh rob_slice $(S)/views/rob_slice.v
	SCANSHIFT_DIR=$(BUILD)/scanshift/rob_top tools/scanshift/run.sh rob_top $(T)/views/rob_top.v $(S)/views/rob_slice.v
	SCANSHIFT_DIR=$(BUILD)/scanshift/bad_case tools/scanshift/bad_case.sh $(S)/views/rob_slice.v

clock-report: $(T)/views/rob_top_ss.lib
	@for corner in ss tt ff; do \
	  if [ $$corner = ss ]; then libs="$(SS_LIBS)"; elif [ $$corner = tt ]; then libs="$(TT_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_SDC=$(TOP_SDC) CLOCK_TOP=$(T)/views CLOCK_SLICE=$(S)/views \
	    sta -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl || exit 1; \
	done

# slack at the slice port groups in the flat design, then the table of doc/budgets.rst
BUDGET_RUN ?= layout-N
.PHONY: flat-budgets budget-cases scan-map bist-map
flat-budgets: $(T)/views/rob_top_ss.lib
	@mkdir -p $(T)/budgets; rm -f $(T)/budgets/*.txt
	@for mode in func bist shift; do for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_SDC) FLAT_TOP=$(T)/views \
	    FLAT_SLICE=$(S)/views BUDGET_REPORT=$(T)/budgets/$${mode}_$$corner.txt \
	    sta -no_splash -exit -threads $(THREADS) scripts/flat_budgets.tcl > $(T)/logs/budget_$${mode}_$$corner.log 2>&1 \
	    || { grep -h "budget error\|BUDGET" $(T)/logs/budget_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/flat_budgets.py --run $(BUDGET_RUN) --doc doc/budgets.rst --out $(BUILD)/docs/budgets.rst \
	  $(T)/budgets/*.txt

BUDGET_CASE = FLAT_MODE=func FLAT_CORNER=ss FLAT_LIBS="$(SS_LIBS)" FLAT_SDC=$(TOP_SDC) FLAT_SLICE=$(S)/views \
  BUDGET_REPORT=$(T)/budgets/case.txt sta -no_splash -exit -threads $(THREADS) scripts/flat_budgets.tcl
budget-cases: $(T)/views/rob_top_ss.lib
	@mkdir -p $(T)/budgets
	@for case in budget_no_pin budget_no_path; do \
	  if FLAT_TOP=$(T)/views BUDGET_GROUPS=tests/cases/$$case.tcl $(BUDGET_CASE) > $(T)/logs/$$case.log 2>&1; then \
	    echo "flat budgets passed tests/cases/$$case.tcl"; exit 1; fi; \
	  grep "^BUDGET FAIL" $(T)/logs/$$case.log; done
	@if FLAT_TOP=$(T)/no_views $(BUDGET_CASE) > $(T)/logs/budget_missing.log 2>&1; then \
	  echo "flat budgets passed a missing netlist"; exit 1; fi
	@grep "missing input" $(T)/logs/budget_missing.log
	@echo "flat budget cases: failed as they must"

# The generated sections of doc/budgets.rst and doc/bist.rst are written under build/docs, so that
# a run leaves the checkout as it was. This target takes them into the documents.
.PHONY: docs
docs:
	@for name in budgets bist spares spares_eco; do \
	  if [ -f $(BUILD)/docs/$$name.rst ]; then cp $(BUILD)/docs/$$name.rst doc/$$name.rst; echo "doc/$$name.rst updated"; fi; done

# repair and placement buffers of the top's stages, counted by the nets that they sit on
.PHONY: buffer-groups
buffer-groups: $(T)/5_eco.odb
	@mkdir -p $(T)/buffer_groups
	@for stage in 2_1_global_place 2_place 3_clock 5_eco; do \
	  BUFFER_STAGE=$(T)/$$stage.def FLOW_LEFS="$(LEFS) $(S)/views/rob_slice.lef" BUFFER_DUMP=$(T)/buffer_groups/$$stage.dump \
	    openroad -exit -no_splash scripts/buffer_groups.tcl > $(T)/buffer_groups/$$stage.txt || exit 1; \
	  echo "$(T)/buffer_groups/$$stage.txt"; done

# the flat timing table of a build for the run record, and a cut log that the table must refuse
.PHONY: flat-table flat-table-case
flat-table:
	@python3 scripts/flat_table.py $(BUILD)
flat-table-case:
	@rm -rf $(BUILD)/flat_table_case; mkdir -p $(BUILD)/flat_table_case/rob_top/logs
	@cp $(T)/logs/flat_*.log $(BUILD)/flat_table_case/rob_top/logs/
	@head -200 $(T)/logs/flat_func_ss.log > $(BUILD)/flat_table_case/rob_top/logs/flat_func_ss.log
	@if python3 scripts/flat_table.py $(BUILD)/flat_table_case > /dev/null; then echo "flat_table.py passed a cut log"; exit 1; fi
	@echo "flat table case: failed as it must"

# pin maps from the final layouts
scan-map: $(S)/5_eco.odb $(T)/5_eco.odb
	python3 scripts/scan_map.py $(S)/views/rob_slice.v $(T)/views/rob_top.v \
	  --def rob_slice=$(S)/5_eco.def --def rob_top=$(T)/5_eco.def -o $(BUILD)/scan_tables.rst
bist-map: $(S)/5_eco.odb $(T)/5_eco.odb
	python3 scripts/bist_map.py --run $(BUDGET_RUN) --doc doc/bist.rst --out $(BUILD)/docs/bist.rst --top $(T)/views/rob_top.v $(T)/5_eco.def \
	  --slice $(S)/views/rob_slice.v $(S)/5_eco.def $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(S)/views/rob_slice.lef

own-checks: scan-shift clock-report flat-timing flat-table-case flat-budgets budget-cases flat-ir flat-ir-case check-slice check-top check-read-path check-spares spare-cases spare-map engine
	python3 scripts/check_vt.py $(T)/views/rob_top.v $(S)/views/rob_slice.v
	python3 scripts/check_outline.py rob_slice $(S)/1_floorplan.def $(LEFS)
	python3 scripts/check_outline.py rob_top $(T)/5_eco.def $(LEFS) $(S)/views/rob_slice.lef

# Every level from the sources to GDS, the sign-off of each and the project's own checks, in
# two streams side by side, so that no more than two sign-off runs share the memory: the
# release with the metal-only change of revision 0x02 and then the low-power build, and the
# 512-domain derivative with the 1 GHz grade. Every released stream is then compared layer by
# layer with the released recipe on its own DEF. Each part is built and signed off whole. A
# failing level does not stop the rest, but the target fails at the end.
.PHONY: signoff release-signoff signoff-release-stream signoff-derivative-stream
release-signoff:
	$(MAKE) -j1 -k signoff-slice signoff-top own-checks
signoff: handoff eco-rtl
	$(MAKE) -k -j2 signoff-release-stream signoff-derivative-stream; status=$$?; \
	  $(MAKE) -j1 release-gds-compare-recipe gds-compare-cases || status=1; exit $$status
signoff-release-stream:
	$(MAKE) -j1 -k release-signoff change-signoff; status=$$?; $(MAKE) -j1 eco-power || status=1; \
	  $(MAKE) -j1 lp-signoff || status=1; exit $$status
signoff-derivative-stream:
	$(MAKE) -j1 d128-signoff; status=$$?; $(MAKE) -j1 grade-signoff || status=1; exit $$status

# whole-engine netlist runs
include tools/engine.mk

# spare cells
include scripts/spares.mk

# metal-only changes on the released layouts
include eco/eco.mk

# layer comparison of the released streams with a reference
include scripts/gds_compare.mk

# the 1 GHz grade
include grade/grade.mk

# the 512-domain derivative
include d128/d128.mk

# the low-power build of the 900 MHz part
include lp/lp.mk
