# gate-level runs of the whole engine: the top's final netlist with the slice's in all
# four instances, outside CI

ENGINE_TOP ?= $(BUILD)/rob_top/views/rob_top.v
ENGINE_SLICE ?= $(BUILD)/rob_slice/views/rob_slice.v
ENGINE_DIR ?= $(BUILD)/engine
ENGINE_RUN = ENGINE_DIR=$(ENGINE_DIR) ENGINE_THREADS=$(THREADS)

.PHONY: engine engine-march engine-shift engine-reset engine-cases

engine-march:
	$(ENGINE_RUN) tools/engine/march.sh $(ENGINE_TOP) $(ENGINE_SLICE)

engine-shift:
	$(ENGINE_RUN) tools/engine/shift.sh $(ENGINE_TOP) $(ENGINE_SLICE)

engine-reset:
	$(ENGINE_RUN) tools/engine/reset.sh $(ENGINE_TOP) $(ENGINE_SLICE)

# each run on its netlist copy with one connection changed; every case must fail
engine-cases:
	ENGINE_DIR=$(ENGINE_DIR)/cases ENGINE_THREADS=$(THREADS) tools/engine/bad_case.sh march $(ENGINE_TOP) $(ENGINE_SLICE)
	ENGINE_DIR=$(ENGINE_DIR)/cases ENGINE_THREADS=$(THREADS) tools/engine/bad_case.sh shift $(ENGINE_TOP) $(ENGINE_SLICE)
	ENGINE_DIR=$(ENGINE_DIR)/cases ENGINE_THREADS=$(THREADS) tools/engine/bad_case.sh reset $(ENGINE_TOP) $(ENGINE_SLICE)
	ENGINE_DIR=$(ENGINE_DIR)/cases ENGINE_THREADS=$(THREADS) tools/engine/bad_case.sh reset-slice $(ENGINE_TOP) $(ENGINE_SLICE)

engine: engine-march engine-shift engine-reset engine-cases
