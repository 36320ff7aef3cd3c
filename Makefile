include tools/tools.mk

BUILD := build
OPENROAD ?= openroad
PYTHON ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(foreach flavor,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

.PHONY: all tile top test-checks
all: place-mma_top
tile: place-mma_tile
top: place-mma_top

# STAGES
# Each stage writes its database under build/LEVEL/ and runs only when the
# content of its inputs, its command or the tools changed since its last good
# run. The hash is kept in a stamp file, since dates in a restored build folder
# tell nothing.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( { echo '$(2) $(3)'; echo '$(TOOL_VERSIONS)'; sha256sum $(4); } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD)/$(1)/$(2).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1) $(2): running, log in $(BUILD)/$(1)/$(2).log"; \
	    if ! ( $(3) ) > $(BUILD)/$(1)/$(2).log 2>&1; then \
	        tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; \
	    fi; \
	    echo $$hash > $$stamp; \
	fi
endef

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# LEVELS
# LEVEL_FLOW is the folder of its layout scripts and LEVEL_SDC the
# constraints of synthesis and layout. LEVEL_BOXES are the modules that
# synthesis leaves as instances, with their views in LEVEL_LEFS and
# LEVEL_LIBS_SLOW and _FAST, which LEVEL_VIEWS builds.
mma_tile_FLOW := flow/tile
mma_tile_SDC := constraints/mma_tile/func.sdc
mma_tile_BOXES :=
mma_tile_LEFS :=
mma_tile_LIBS_SLOW :=
mma_tile_LIBS_FAST :=
mma_tile_VIEWS :=

MEMORIES := fakeram7_64x256 fakeregfile_128x64
mma_top_FLOW := flow/top
mma_top_SDC := constraints/mma_top/func.sdc
mma_top_BOXES := mma_tile
mma_top_LEFS := $(BUILD)/mma_tile/mma_tile.lef $(foreach memory,$(MEMORIES),$(PLATFORM)/lef/$(memory).lef)
mma_top_LIBS_SLOW := $(BUILD)/mma_tile/mma_tile_slow.lib $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
mma_top_LIBS_FAST := $(BUILD)/mma_tile/mma_tile_fast.lib $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
mma_top_VIEWS := abstract-mma_tile

COMMON_FLOW := $(wildcard flow/common/*.tcl)

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_CONSTRAINTS = $$(wildcard constraints/$(1)/*.sdc) $$(wildcard constraints/common/*.sdc)
$(1)_ENV = BUILD_DIR=$$($(1)_DIR) MACRO_LEFS="$$($(1)_LEFS)" \
    MACRO_LIBS_SLOW="$$($(1)_LIBS_SLOW)" MACRO_LIBS_FAST="$$($(1)_LIBS_FAST)"
$(1)_FLOW_IN = $$($(1)_CONSTRAINTS) $(COMMON_FLOW) $$($(1)_FLOW)/settings.tcl $$($(1)_LEFS) $$($(1)_LIBS_SLOW)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1) picture-$(1) check-$(1) early-$(1) clean-$(1)

synth-$(1): $$($(1)_VIEWS)
	$$(call run_stage,$(1),synth,\
	    env DESIGN_TOP=$(1) DESIGN_FILES="$$(call design_files,$(1))" DESIGN_SDC="$$($(1)_SDC)" \
	    DESIGN_BLACKBOXES="$$($(1)_BOXES)" MACRO_LIBS="$$($(1)_LIBS_SLOW)" SYNTH_DIR=$$($(1)_DIR) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $$(SYNTH),\
	    designs/$(1).json $$(call design_files,$(1)) $$($(1)_CONSTRAINTS) $$($(1)_LIBS_SLOW) \
	    tools/synth.tcl flow/common/kit.tcl)

floorplan-$(1): synth-$(1)
	$$(call run_stage,$(1),floorplan,\
	    env $$($(1)_ENV) $$(PNR) $$($(1)_FLOW)/floorplan.tcl,\
	    $$($(1)_DIR)/synth.v $$($(1)_FLOW_IN) $$($(1)_FLOW)/floorplan.tcl)

place-$(1): floorplan-$(1)
	$$(call run_stage,$(1),place,\
	    env $$($(1)_ENV) $$(PNR) $$($(1)_FLOW)/place.tcl,\
	    $$($(1)_DIR)/floorplan.odb $$($(1)_FLOW_IN) $$($(1)_FLOW)/place.tcl)

# Views of a level for the level above, one corner a session.
abstract-$(1): place-$(1)
	$$(call run_stage,$(1),abstract,\
	    for corner in slow fast; do \
	        env $$($(1)_ENV) CORNERS=$$$$corner ABSTRACT_STAGE=place $$(PNR) $$($(1)_FLOW)/abstract.tcl || exit 1; \
	    done,\
	    $$($(1)_DIR)/place.odb $$($(1)_FLOW_IN) $$($(1)_FLOW)/abstract.tcl)

# A picture of the placed layout, drawn by OpenROAD's own viewer.
picture-$(1): place-$(1)
	$$(call run_stage,$(1),picture,\
	    env QT_QPA_PLATFORM=offscreen DEF=$$($(1)_DIR)/place.def IMAGE=$$($(1)_DIR)/place.png \
	    RESOLUTION=0.1 MACRO_LEFS="$$($(1)_LEFS)" $(OPENROAD) -no_init -exit flow/common/picture.tcl,\
	    $$($(1)_DIR)/place.def flow/common/kit.tcl flow/common/picture.tcl)

# Floorplan, scan and flavor targets held by the project's own checks.
check-$(1): place-$(1)
	$(PYTHON) scripts/check_floorplan.py --def $$($(1)_DIR)/place.def --lef $(KIT_LEFS) $$($(1)_LEFS) \
	    --settings $$($(1)_FLOW)/settings.tcl
	$(PYTHON) scripts/check_scan.py --def $$($(1)_DIR)/place.def --lef $(KIT_LEFS) $$($(1)_LEFS) \
	    --settings $$($(1)_FLOW)/settings.tcl
	$(PYTHON) scripts/check_layers.py --def $$($(1)_DIR)/place.def --settings $$($(1)_FLOW)/settings.tcl \
	    --limits signoff/$(1).limits.toml
	$(PYTHON) scripts/check_flavors.py --def $$($(1)_DIR)/place.def --lef $(KIT_LEFS) $$($(1)_LEFS)

# Sign-off's early checks of constraints and taps on the placed layout.
early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/place.def

clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(foreach level,mma_tile mma_top,$(eval $(call level_rules,$(level))))

# CHECKS OF THE CHECKS
# Each check must fail on its bad input and when its input is missing.
test-checks:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/layout/pin_off_edge.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl
	! $(PYTHON) scripts/check_scan.py --def tests/cases/layout/flop_off_chain.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl
	! $(PYTHON) scripts/check_layers.py --def tests/cases/layout/wire_above_top.def \
	    --settings flow/tile/settings.tcl --limits signoff/mma_tile.limits.toml
	! $(PYTHON) scripts/check_flavors.py --def tests/cases/layout/fast_flavor_only.def --lef $(KIT_LEFS)
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/layout/missing.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl
	@echo "every check failed on its bad input"
