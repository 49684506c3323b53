# The 512-domain derivative (DOMAINS at 128) of revision 0x02: both levels built from the sources
# by the released stages, in a build folder of its own, with the derivative's sources (d128/rtl)
# and revision 0x02's units (grade/rtl) in place of the release's, and the derivative's outline,
# pin file and bump file as settings. The release's and the grade's builds are not touched.

D128 := $(BUILD)/d128
# a source is taken from d128/rtl, else revision 0x02's unit from grade/rtl, else rtl/
d128_rtl = $(foreach file,$(1),$(firstword $(wildcard d128/rtl/$(notdir $(file)) grade/rtl/$(notdir $(file))) $(file)))
D128_SLICE_RTL := $(call d128_rtl,$(SLICE_RTL))
D128_TOP_RTL := $(call d128_rtl,$(TOP_RTL))
# the slice's outline (width and height, um), chosen with the top's spine so that the top is 3:2
# (doc/plan.rst, The 512-domain derivative); empty until the first synthesis sizes it
D128_SLICE_OUTLINE ?=
D128_MAKE = $(MAKE) --no-print-directory BUILD=$(D128) SLICE_RTL="$(D128_SLICE_RTL)" TOP_RTL="$(D128_TOP_RTL)" \
  THREADS=$(THREADS) SLICE_OUTLINE="$(D128_SLICE_OUTLINE)"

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
