# CONTINUOUS INTEGRATION
# Each level's layout runs at full size to its CI stage, through detailed
# routing once the level routes. The database that the stage leaves is held
# to the flow's checks and proved equal to the RTL.
mma_tile_CI_STAGE ?= finish
mma_tile_CI_DATABASE ?= final
mma_tile_CI_ROUTED ?= 1
mma_top_CI_STAGE ?= finish
mma_top_CI_DATABASE ?= final
mma_top_CI_ROUTED ?= 1
mma_tile_l16_CI_STAGE ?= finish
mma_tile_l16_CI_DATABASE ?= final
mma_tile_l16_CI_ROUTED ?= 1
mma_top_l16_CI_STAGE ?= finish
mma_top_l16_CI_DATABASE ?= final
mma_top_l16_CI_ROUTED ?= 1
EQUIV_SCRIPT ?= tools/equiv.sh
OPENROAD ?= openroad

.PHONY: ci test-equiv test-flow-report $(foreach level,$(LEVELS),ci-flow-$(level) equiv-$(level) flow-report-$(level))
ci:
	bash scripts/ci.sh

$(foreach level,$(LEVELS),ci-flow-$(level)): ci-flow-%:
	$(MAKE) $($*_CI_STAGE)-$*

$(foreach level,$(LEVELS),equiv-$(level)): equiv-%:
	DESIGN_FILES="$(call design_files,$*)" DESIGN_DEFINES="$(call design_defines,$*)" DESIGN_BLACKBOXES="$($*_BOXES)" \
	    MACRO_LIBS="$($*_LIBS_SLOW)" THREADS=$(THREADS) \
	    bash $(EQUIV_SCRIPT) $* $(BUILD)/$*/$($*_CI_DATABASE).odb $(BUILD)/$*/synth.v

# The accumulate adder with the size ignored in its carry select must be
# found unequal; any other end of the run fails this test.
test-equiv: place-mma_tile
	DESIGN_FILES="$(subst rtl/mma_tile_adder.sv,tests/cases/equiv/mma_tile_adder_wrong.sv,$(call design_files,mma_tile))" \
	    THREADS=$(THREADS) bash $(EQUIV_SCRIPT) mma_tile $(BUILD)/mma_tile/place.odb $(BUILD)/mma_tile/synth.v \
	    > $(BUILD)/test-equiv.log 2>&1; \
	    grep -q "Verdict: NOT-EQUIVALENT" $(BUILD)/test-equiv.log

$(foreach level,$(LEVELS),flow-report-$(level)): flow-report-%:
	LEVEL=$* STAGE=$($*_CI_DATABASE) ROUTED=$($*_CI_ROUTED) BUILD_DIR=$(BUILD)/$* MACRO_LEFS="$($*_LEFS)" \
	    MACRO_LIBS_SLOW="$($*_LIBS_SLOW)" MACRO_LIBS_FAST="$($*_LIBS_FAST)" SDC_FILE="$($*_SDC)" \
	    $(OPENROAD) -exit -no_init scripts/check_flow.tcl > $(BUILD)/$*/check_flow.log 2>&1 || \
	    { tail -n 20 $(BUILD)/$*/check_flow.log; exit 1; }
	@tail -n 1 $(BUILD)/$*/check_flow.log

# A constraint that names a missing port, constraints that leave the ports
# free, and constraints without the clock, which leave every register
# unclocked, must each fail the flow check on the finished tile.
test-flow-report: finish-mma_tile
	for sdc in tests/cases/flow/unmatched.sdc tests/cases/flow/unconstrained.sdc tests/cases/flow/unclocked.sdc; do \
	    LEVEL=mma_tile STAGE=final BUILD_DIR=$(BUILD)/mma_tile MACRO_LEFS= MACRO_LIBS_SLOW= MACRO_LIBS_FAST= \
	        SDC_FILE=$$sdc $(OPENROAD) -exit -no_init scripts/check_flow.tcl > $(BUILD)/test-flow-report.log 2>&1; \
	    status=$$?; \
	    grep -q "^FAIL mma_tile final" $(BUILD)/test-flow-report.log && [ $$status -ne 0 ] || \
	        { echo "the flow check passed on $$sdc"; exit 1; }; \
	done
	@echo "the flow check failed on each bad input"
