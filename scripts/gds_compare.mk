# released streams against a reference, layer by layer

.PHONY: release-gds-compare release-gds-reference release-gds-compare-recipe gds-reference-slice gds-reference-top \
  eco-gds-reference-slice eco-gds-reference-top gds-compare-cases

RELEASED_STREAMS := rob_slice rob_top eco/rob_slice eco/rob_top 1ghz/rob_slice 1ghz/rob_top
GDS_COMPARE_DIR := $(BUILD)/gds_compare
# placement blockages must be in the reference alone, and every other layer equal
GDS_COMPARE = klayout -zz -r scripts/gds_layers.py -rd allowed=31/0 -rd expect_only_in_reference=31/0 \
  -rd threads=$(THREADS)

# $(call gds_compare,REFERENCE): each released stream of the build against its reference, where %
# in REFERENCE stands for the stream's folder; every stream is compared before the target fails
define gds_compare
@mkdir -p $(GDS_COMPARE_DIR)
@failed=0; for stream in $(RELEASED_STREAMS); do \
  log=$(GDS_COMPARE_DIR)/$$(echo $$stream | tr / _).log; \
  echo "$$stream:"; \
  if $(GDS_COMPARE) -rd reference=$(subst %,$$stream,$(1)) -rd candidate=$(BUILD)/$$stream/6_final.gds \
    -rd top=$$(basename $$stream) > $$log 2>&1 && grep -q "^GDS LAYERS PASS" $$log; then :; else failed=1; fi; \
  grep -h -E "^(FAIL|layer|GDS LAYERS)|layers compared" $$log || tail -5 $$log; \
done; \
if [ $$failed = 1 ]; then echo "release GDS compare failed: see $(GDS_COMPARE_DIR)"; exit 1; fi
endef

# the streams as built against those of another build, such as the previous release's
# (GDS_REFERENCE=FOLDER)
GDS_REFERENCE :=
release-gds-compare:
	@test -n "$(GDS_REFERENCE)" || { echo "release-gds-compare: GDS_REFERENCE names no build folder"; exit 1; }
	$(call gds_compare,$(GDS_REFERENCE)/%/6_final.gds)

# The reference of a build without the previous release's files: the released recipe, placement
# blockages included, applied to the same final DEF. It stands for the released stream because
# the release run checks each 5_eco.def against the previous release's by checksum.
define gds_reference
@mkdir -p $(@D)
$(GDS_MERGE) -rd placement_blockages=1 -rd design=$(1) -rd def_path=$(2) -rd lefs="$(3)" -rd cells="$(CELL_GDS) $(4)" \
  -rd allow_empty="fakeram.*" -rd output=$@ > $(@D)/6_gds.log 2>&1 || (tail -20 $(@D)/6_gds.log; exit 1)
@tail -1 $(@D)/6_gds.log
endef

gds-reference-slice: $(S)/reference/6_final_blockages.gds
$(S)/reference/6_final_blockages.gds: $(S)/5_eco.odb scripts/gds_merge.py
	$(call gds_reference,rob_slice,$(S)/5_eco.def,$(LEFS))
gds-reference-top: $(T)/reference/6_final_blockages.gds
$(T)/reference/6_final_blockages.gds: $(T)/5_eco.odb $(S)/reference/6_final_blockages.gds scripts/gds_merge.py
	$(call gds_reference,rob_top,$(T)/5_eco.def,$(LEFS) $(S)/views/rob_slice.lef,$(S)/reference/6_final_blockages.gds)

ECO_SLICE_REFERENCE := $(ECO_SLICE)/reference/6_final_blockages.gds
eco-gds-reference-slice: $(ECO_SLICE_REFERENCE)
$(ECO_SLICE_REFERENCE): $(ECO_SLICE)/5_eco.odb scripts/gds_merge.py
	$(call gds_reference,rob_slice,$(ECO_SLICE)/5_eco.def,$(LEFS))
eco-gds-reference-top: $(ECO_TOP)/reference/6_final_blockages.gds
$(ECO_TOP)/reference/6_final_blockages.gds: $(ECO_TOP)/5_eco.odb $(ECO_SLICE_REFERENCE) scripts/gds_merge.py
	$(call gds_reference,rob_top,$(ECO_TOP)/5_eco.def,$(LEFS) $(ECO_SLICE)/views/rob_slice.lef,$(ECO_SLICE_REFERENCE))

release-gds-reference: gds-reference-slice gds-reference-top eco-gds-reference-slice eco-gds-reference-top
	$(GRADE_MAKE) gds-reference-slice gds-reference-top

release-gds-compare-recipe: release-gds-reference
	$(call gds_compare,$(BUILD)/%/reference/6_final_blockages.gds)

# Bad streams derived from the slice's (tests/cases/gds_layers): each must fail the comparison
# with its own message, and the good pair must then pass, so that a case fails for its fault alone.
GDS_CASES := tests/cases/gds_layers/cases.txt
GDS_CASE_REFERENCE := $(S)/reference/6_final_blockages.gds
GDS_CASE_STREAM := $(S)/6_final.gds
gds-compare-cases: $(GDS_CASE_REFERENCE) $(GDS_CASE_STREAM)
	@mkdir -p $(GDS_COMPARE_DIR)/cases
	@grep -v "^#" $(GDS_CASES) | while read -r fault side expected; do \
	  bad=$(GDS_COMPARE_DIR)/cases/$$fault.gds; log=$(GDS_COMPARE_DIR)/cases/$$fault.log; rm -f $$bad; \
	  klayout -zz -r tests/cases/gds_layers/bad_gds.py -rd fault=$$fault -rd stream=$(GDS_CASE_STREAM) \
	    -rd reference=$(GDS_CASE_REFERENCE) -rd output=$$bad > $$log 2>&1 || { cat $$log; exit 1; }; \
	  if [ $$side = reference ]; then pair="-rd reference=$$bad -rd candidate=$(GDS_CASE_STREAM)"; \
	  else pair="-rd reference=$(GDS_CASE_REFERENCE) -rd candidate=$$bad"; fi; \
	  if $(GDS_COMPARE) $$pair -rd top=rob_slice >> $$log 2>&1; then \
	    echo "the comparison passed the fault $$fault"; exit 1; fi; \
	  grep -E "$$expected" $$log || { echo "the fault $$fault failed without '$$expected': see $$log"; exit 1; }; \
	done
	@$(GDS_COMPARE) -rd reference=$(GDS_CASE_REFERENCE) -rd candidate=$(GDS_CASE_STREAM) -rd top=rob_slice \
	  > $(GDS_COMPARE_DIR)/cases/good.log 2>&1 || { cat $(GDS_COMPARE_DIR)/cases/good.log; exit 1; }
	@grep "^GDS LAYERS PASS" $(GDS_COMPARE_DIR)/cases/good.log
	@echo "GDS compare cases: failed as they must, and the good pair passed"
