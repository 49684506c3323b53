# spare cells: the check of each level against its plan, the bad cases and the spare map

SPARE_STAGE ?= 5_eco
SPARE_WORK ?= $(BUILD)/spares
SPARE_CHECK = openroad -exit -no_splash -threads 1 scripts/check_spares.tcl
SPARE_TOP_LEFS = $(LEFS) $(S)/views/rob_slice.lef

# $(call spare_check,LEVEL,DEF,LEFS[,CHANGE]): prints the misses and the result line, and fails unless it passed;
# with a change file it checks a changed layout and also prints the spares used and the free stock
spare_check = mkdir -p $(SPARE_WORK); \
  SPARES_LEVEL=$(1) SPARES_DEF=$(2) SPARES_PLAN=$(BUILD)/$(1)/reports/spares.plan FLOW_LEFS="$(3)" SPARES_CHANGE="$(4)" \
    $(SPARE_CHECK) > $(SPARE_WORK)/$(1)$(if $(4),_eco).log 2>&1; status=$$?; \
  grep -E "^(MISS|USED|STOCK|SPARES) " $(SPARE_WORK)/$(1)$(if $(4),_eco).log || tail -5 $(SPARE_WORK)/$(1)$(if $(4),_eco).log; \
  [ $$status -eq 0 ] && grep -q "^SPARES PASS" $(SPARE_WORK)/$(1)$(if $(4),_eco).log

.PHONY: check-spares check-spares-slice check-spares-top spare-cases spare-map

# both levels are checked before the target fails
check-spares: $(S)/5_eco.odb $(T)/5_eco.odb
	@failed=0; \
	{ $(call spare_check,rob_slice,$(S)/5_eco.def,$(LEFS)); } || failed=1; \
	{ $(call spare_check,rob_top,$(T)/5_eco.def,$(SPARE_TOP_LEFS)); } || failed=1; \
	exit $$failed

# one level at another stage, such as SPARE_STAGE=2_place after the placement
check-spares-slice: $(S)/$(SPARE_STAGE).odb
	@$(call spare_check,rob_slice,$(S)/$(SPARE_STAGE).def,$(LEFS))
check-spares-top: $(T)/$(SPARE_STAGE).odb
	@$(call spare_check,rob_top,$(T)/$(SPARE_STAGE).def,$(SPARE_TOP_LEFS))

# $(call spare_cases,CASES,GOOD_DEF,CHANGE): each case of the file derives a bad layout and plan from the
# slice's good ones and must fail with its own miss. The good layout must then pass, so that a case fails for
# its fault alone.
spare_cases = mkdir -p $(SPARE_WORK); \
  grep -v "^\#" $(1) | while read -r fault expected; do \
  rm -f $(SPARE_WORK)/case_$$fault.def $(SPARE_WORK)/case_$$fault.plan; \
  SPARES_FAULT=$$fault SPARES_GOOD_DEF=$(2) SPARES_GOOD_PLAN=$(S)/reports/spares.plan SPARES_CHANGE="$(3)" \
    SPARES_BAD_DEF=$(SPARE_WORK)/case_$$fault.def SPARES_BAD_PLAN=$(SPARE_WORK)/case_$$fault.plan FLOW_LEFS="$(LEFS)" \
    openroad -exit -no_splash -threads 1 tests/cases/spares/bad_def.tcl > $(SPARE_WORK)/case_$$fault.log 2>&1 \
    && [ -s $(SPARE_WORK)/case_$$fault.def ] && [ -s $(SPARE_WORK)/case_$$fault.plan ] || { \
    echo "no bad layout for the $$fault case, see $(SPARE_WORK)/case_$$fault.log"; exit 1; }; \
  if SPARES_LEVEL=rob_slice SPARES_DEF=$(SPARE_WORK)/case_$$fault.def SPARES_PLAN=$(SPARE_WORK)/case_$$fault.plan \
    SPARES_CHANGE="$(3)" FLOW_LEFS="$(LEFS)" $(SPARE_CHECK) > $(SPARE_WORK)/check_$$fault.log 2>&1; then \
    echo "the spare check passed the $$fault case"; exit 1; fi; \
  echo "$$fault:"; \
  grep -E "$$expected" $(SPARE_WORK)/check_$$fault.log | head -3 | grep . || { \
    echo "the $$fault case failed without the expected miss, see $(SPARE_WORK)/check_$$fault.log"; exit 1; }; \
  grep "^SPARES FAIL" $(SPARE_WORK)/check_$$fault.log || exit 1; \
  done

SPARE_CASE_DEF ?= $(S)/$(SPARE_STAGE).def
spare-cases: $(SPARE_CASE_DEF:.def=.odb)
	@$(call spare_cases,tests/cases/spares/cases.txt,$(SPARE_CASE_DEF))
	@$(call spare_check,rob_slice,$(SPARE_CASE_DEF),$(LEFS))
	@echo "spare cases: failed as they must, and the good layout passed"

spare-map: $(S)/5_eco.odb $(T)/5_eco.odb
	@mkdir -p $(BUILD)/docs
	python3 scripts/spare_map.py --run $(BUDGET_RUN) --out $(BUILD)/docs/spares.rst \
	  --lefs "$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  --level rob_slice $(S)/reports/spares.plan $(S)/5_eco.def \
	  --level rob_top $(T)/reports/spares.plan $(T)/5_eco.def
