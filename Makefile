include tools/tools.mk
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF_JOBS ?= $(THREADS)
OPENROAD ?= openroad
PYTHON ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(foreach flavor,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

.PHONY: all tile top handoff test-checks signoff
all: handoff-mma_top
tile: handoff-mma_tile
top: handoff-mma_top
handoff: handoff-mma_tile handoff-mma_top handoff-mma_tile_l16 handoff-mma_top_l16

# Every level from the RTL to GDS and its whole sign-off runs at every
# grade, the tile first, since the top's run needs the tile's to have
# passed, the derivative's final DEFs against its release, and the
# project's own checks across them.
signoff: signoff-mma_tile signoff-mma_tile_1550 signoff-mma_tile_1650 signoff-mma_top signoff-mma_top_1550 \
    signoff-mma_top_1650 signoff-mma_tile_l16 signoff-mma_top_l16
	@status=0; $(MAKE) hash-mma_tile_l16 hash-mma_top_l16 || status=1; $(MAKE) own-checks || status=1; exit $$status

# SPEED GRADES
# The layout grade is a setting of each design: the 32-lane block's two
# levels are laid out once with the constraints of the 1.65 GHz grade
# (GRADE=1650) and signed off under the configurations of the
# specification's 1.45 GHz and of both grades; the 16-lane derivative keeps
# the 1.55 GHz layout grade of its release. Sign-off runs set GRADE only
# from their configuration.
LAYOUT_GRADE := 1650
mma_tile_l16_LAYOUT_GRADE := 1550
mma_top_l16_LAYOUT_GRADE := 1550
# The tile's netlist is synthesized at 1.55 GHz: at 1.65 GHz synthesis
# spends about 130 um2 more on the multiplier, more than the tile's rows
# hold, where the layout's threshold swaps and sizing close it for less.
mma_tile_SYNTH_GRADE := 1550
GRADES := 1450 1550 1650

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
design_defines = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json')).get('defines', [])))")

# The hand-off views of level $(1) from its build folder $(2), with the stamp
# and log of stage folder $(3), and $(4) more options of its spare list.
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo -changed)

define handoff_views
	$(call run_stage,$(3),handoff,\
	    echo "views of commit $(HANDOFF_COMMIT)" && rm -rf $(2)/handoff && mkdir -p $(2)/handoff && \
	    cp $(2)/final.gds $(2)/handoff/$(1).gds && \
	    cp $(2)/final.v $(2)/handoff/$(1).v && \
	    cp $(2)/final.spef $(2)/handoff/$(1).spef && \
	    cp $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) \
	        $(2)/handoff/ && \
	    for view in $($(1)_HANDOFF_VIEWS); do \
	        mode=$${view%%:*}; grade=$${view#*:}; grade=$${grade%%:*}; name=$${view##*:}; \
	        env $($(1)_ENV) BUILD_DIR=$(2) GRADE=$$grade CORNERS="$(HANDOFF_CORNERS)" MODE_SDC=constraints/$($(1)_SDC_DIR)/$$mode.sdc \
	            VIEW=$(2)/handoff/$(1)_$$name.sdc $(PNR) flow/handoff/constraints.tcl || exit 1; \
	    done && \
	    for corner in $(HANDOFF_CORNERS); do \
	        env $($(1)_ENV) BUILD_DIR=$(2) CORNERS=$$corner LEVEL_SDC=$($(1)_SDC) VIEW=$(2)/handoff/$(1)_clock.txt \
	            $(PNR) flow/handoff/clock.tcl || exit 1; \
	    done && \
	    $(if $($(1)_HANDOFF_FILES),cp $($(1)_HANDOFF_FILES) $(2)/handoff/ &&) \
	    $(PYTHON_EXE) scripts/spare_map.py --def $(2)/final.def --level $(1) --lefs $(KIT_LEFS) $($(1)_LEFS) \
	        --settings $($(1)_SETTINGS) --block $($(1)_BLOCK) --list $(2)/handoff/$(1)_spares.csv $(4) && \
	    $(PYTHON_EXE) flow/handoff/manifest.py --level $(1) --folder $(2)/handoff \
	        --database $(2)/final.odb --grades $($(1)_HANDOFF_GRADES) --allow-empty $($(1)_GDS_EMPTY),\
	    $(addprefix $(2)/,final.odb final.def final.gds final.v final.spef $(1).lef) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) $($(1)_FLOW_IN) \
	    $($(1)_LIBS_TYPICAL) $(HANDOFF_SCRIPTS) $($(1)_HANDOFF_FILES))
endef

# LEVELS
# LEVEL_FLOW is the folder of its layout scripts and LEVEL_SDC the
# constraints of synthesis and layout. LEVEL_BOXES are the modules that
# synthesis leaves as instances, with their views in LEVEL_LEFS and
# LEVEL_LIBS_SLOW, _FAST and _TYPICAL, which LEVEL_VIEWS builds. LEVEL_GDS
# are the layouts of those instances for the GDS, built by LEVEL_GDS_VIEWS,
# and LEVEL_GDS_EMPTY the cells that may stay empty there.
mma_tile_FLOW := flow/tile
mma_tile_SDC_DIR := mma_tile
mma_tile_SDC := constraints/mma_tile/func.sdc
mma_tile_BOXES :=
mma_tile_LEFS :=
mma_tile_LIBS_SLOW :=
mma_tile_LIBS_FAST :=
mma_tile_LIBS_TYPICAL :=
mma_tile_VIEWS :=
mma_tile_GDS :=
mma_tile_GDS_VIEWS :=
mma_tile_GDS_EMPTY :=
mma_tile_PICTURE_WIDTH := 1200

MEMORIES := fakeram7_64x256 fakeregfile_128x64
mma_top_FLOW := flow/top
mma_top_SDC_DIR := mma_top
mma_top_SDC := constraints/mma_top/func.sdc
mma_top_BOXES := mma_tile
mma_top_LEFS := $(BUILD)/mma_tile/mma_tile.lef $(foreach memory,$(MEMORIES),$(PLATFORM)/lef/$(memory).lef)
mma_top_LIBS_SLOW := $(BUILD)/mma_tile/mma_tile_slow.lib $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
mma_top_LIBS_FAST := $(BUILD)/mma_tile/mma_tile_fast.lib $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
mma_top_LIBS_TYPICAL := $(BUILD)/mma_tile/mma_tile_typical.lib $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
mma_top_VIEWS := abstract-mma_tile
mma_top_GDS := $(BUILD)/mma_tile/final.gds
mma_top_GDS_VIEWS := gds-mma_tile
mma_top_GDS_EMPTY := "fake*"
mma_top_PICTURE_WIDTH := 800

# THE 16-LANE DERIVATIVE
# Its levels take release 3.0's layout scripts and constraints, with their
# own settings read over release 3.0's, their own outline and pin file, and
# the derivative's tile in the top (plan, A 16-lane derivative with its own
# outline).
mma_tile_l16_FLOW := flow/tile
mma_tile_l16_SETTINGS := flow/tile/settings_l16.tcl
mma_tile_l16_BLOCK := flow/common/block_l16.tcl
mma_tile_l16_SDC_DIR := mma_tile
mma_tile_l16_SDC := constraints/mma_tile/func.sdc
mma_tile_l16_BOXES :=
mma_tile_l16_LEFS :=
mma_tile_l16_LIBS_SLOW :=
mma_tile_l16_LIBS_FAST :=
mma_tile_l16_LIBS_TYPICAL :=
mma_tile_l16_VIEWS :=
mma_tile_l16_GDS :=
mma_tile_l16_GDS_VIEWS :=
mma_tile_l16_GDS_EMPTY :=
mma_tile_l16_PICTURE_WIDTH := 1200
mma_tile_l16_PICTURE_SCRIPT := flow/pictures/mma_tile.tcl

mma_top_l16_FLOW := flow/top
mma_top_l16_SETTINGS := flow/top/settings_l16.tcl
mma_top_l16_BLOCK := flow/common/block_l16.tcl
mma_top_l16_PINS := flow/top/pins_l16.csv
mma_top_l16_SDC_DIR := mma_top
mma_top_l16_SDC := constraints/mma_top/func.sdc
mma_top_l16_BOXES := mma_tile_l16
mma_top_l16_LEFS := $(BUILD)/mma_tile_l16/mma_tile_l16.lef $(foreach memory,$(MEMORIES),$(PLATFORM)/lef/$(memory).lef)
mma_top_l16_LIBS_SLOW := $(BUILD)/mma_tile_l16/mma_tile_l16_slow.lib $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
mma_top_l16_LIBS_FAST := $(BUILD)/mma_tile_l16/mma_tile_l16_fast.lib $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
mma_top_l16_LIBS_TYPICAL := $(BUILD)/mma_tile_l16/mma_tile_l16_typical.lib $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
mma_top_l16_VIEWS := abstract-mma_tile_l16
mma_top_l16_GDS := $(BUILD)/mma_tile_l16/final.gds
mma_top_l16_GDS_VIEWS := gds-mma_tile_l16
mma_top_l16_GDS_EMPTY := "fake*"
mma_top_l16_PICTURE_WIDTH := 800
mma_top_l16_PICTURE_SCRIPT := flow/pictures/mma_top.tcl

COMMON_FLOW := $(wildcard flow/common/*.tcl) tools/layout.tcl
PICTURE_SCALE := 2
KIT_GDS := $(foreach flavor,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KIT_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_LAYERS := $(PLATFORM)/KLayout/asap7.lyt

# Layout stages in order, each reading the database of the one before. A
# level's eco stage runs where its flow has an eco.tcl, and the finish stage
# reads the database of the last routed stage.
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_LAYOUT_GRADE ?= $(LAYOUT_GRADE)
$(1)_SYNTH_GRADE ?= $$($(1)_LAYOUT_GRADE)
$(1)_SETTINGS ?= $$($(1)_FLOW)/settings.tcl
$(1)_BLOCK ?= flow/common/block.tcl
$(1)_PICTURE_SCRIPT ?= flow/pictures/$(1).tcl
$(1)_PINS ?= $$(wildcard $$($(1)_FLOW)/pins.csv)
$(1)_CONSTRAINTS = $$(wildcard constraints/$$($(1)_SDC_DIR)/*.sdc) $$(wildcard constraints/common/*.sdc)
$(1)_ENV = GRADE=$$($(1)_LAYOUT_GRADE) BUILD_DIR=$$($(1)_DIR) LEVEL_SETTINGS=$$($(1)_SETTINGS) MACRO_LEFS="$$($(1)_LEFS)" \
    MACRO_LIBS_SLOW="$$($(1)_LIBS_SLOW)" MACRO_LIBS_FAST="$$($(1)_LIBS_FAST)" \
    MACRO_LIBS_TYPICAL="$$($(1)_LIBS_TYPICAL)"
$(1)_FLOW_IN = $$($(1)_CONSTRAINTS) $(COMMON_FLOW) $$($(1)_FLOW)/settings.tcl $$($(1)_SETTINGS) $$($(1)_LEFS) $$($(1)_LIBS_SLOW) \
    $$($(1)_LIBS_FAST)
$(1)_ROUTED := $$(if $$(wildcard $$($(1)_FLOW)/eco.tcl),eco,route)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1) \
    abstract-$(1) handoff-$(1) picture-$(1) picture-place-$(1) check-$(1) check-place-$(1) early-$(1) \
    signoff-$(1) clean-$(1)

synth-$(1): $$($(1)_VIEWS)
	$$(call run_stage,$(1),synth,\
	    env GRADE=$$($(1)_SYNTH_GRADE) DESIGN_TOP=$(1) DESIGN_FILES="$$(call design_files,$(1))" \
	    DESIGN_DEFINES="$$(call design_defines,$(1))" DESIGN_SDC="$$($(1)_SDC)" \
	    DESIGN_BLACKBOXES="$$($(1)_BOXES)" MACRO_LIBS="$$($(1)_LIBS_SLOW)" SYNTH_DIR=$$($(1)_DIR) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $$(call SYNTH,$$($(1)_DIR)),\
	    designs/$(1).json $$(call design_files,$(1)) $$($(1)_CONSTRAINTS) $$($(1)_LIBS_SLOW) \
	    tools/synth.tcl flow/common/kit.tcl)

floorplan-$(1): synth-$(1)
	$$(call run_stage,$(1),floorplan,\
	    env $$($(1)_ENV) $$(PNR) $$($(1)_FLOW)/floorplan.tcl,\
	    $$($(1)_DIR)/synth.v $$($(1)_FLOW_IN) $$($(1)_PINS) $$($(1)_FLOW)/floorplan.tcl)

place-$(1): floorplan-$(1)
	$$(call run_stage,$(1),place,\
	    env $$($(1)_ENV) $$(PNR) $$($(1)_FLOW)/place.tcl,\
	    $$($(1)_DIR)/floorplan.odb $$($(1)_FLOW_IN) $$($(1)_FLOW)/place.tcl)

cts-$(1): place-$(1)
	$$(call run_stage,$(1),cts,\
	    env $$($(1)_ENV) $$(PNR) $$($(1)_FLOW)/cts.tcl,\
	    $$($(1)_DIR)/place.odb $$($(1)_FLOW_IN) $$($(1)_FLOW)/cts.tcl)

# Global route, judged before the detailed route: the stage fails on
# overflow or on a setup miss that the detailed route would not close.
groute-$(1): cts-$(1)
	$$(call run_stage,$(1),groute,\
	    env $$($(1)_ENV) $$(PNR) $$($(1)_FLOW)/groute.tcl,\
	    $$($(1)_DIR)/cts.odb $$($(1)_FLOW_IN) $$($(1)_FLOW)/groute.tcl)

route-$(1): groute-$(1)
	$$(call run_stage,$(1),route,\
	    env $$($(1)_ENV) $$(PNR) $$($(1)_FLOW)/route.tcl,\
	    $$($(1)_DIR)/groute.odb $$($(1)_FLOW_IN) $$($(1)_FLOW)/route.tcl)

# A scripted ECO on the routed database mends the last misses.
eco-$(1): route-$(1)
	$$(call run_stage,$(1),eco,\
	    env $$($(1)_ENV) $$(PNR) $$($(1)_FLOW)/eco.tcl,\
	    $$($(1)_DIR)/route.odb $$($(1)_FLOW_IN) $$($(1)_FLOW)/eco.tcl)

finish-$(1): $$($(1)_ROUTED)-$(1)
	$$(call run_stage,$(1),finish,\
	    env $$($(1)_ENV) ROUTED_STAGE=$$($(1)_ROUTED) $$(PNR) $$($(1)_FLOW)/finish.tcl,\
	    $$($(1)_DIR)/$$($(1)_ROUTED).odb $$($(1)_FLOW_IN) $$($(1)_FLOW)/finish.tcl)

# GDS from the final DEF, with the kit's cells and the instances' own
# layouts kept as instances.
gds-$(1): finish-$(1) $$($(1)_GDS_VIEWS)
	$$(call run_stage,$(1),gds,\
	    $$(PYTHON_EXE) flow/common/gds.py --def $$($(1)_DIR)/final.def --layers $(KIT_LAYERS) \
	    --lef $(KIT_TECH_LEF) $(KIT_LEFS) $$($(1)_LEFS) --gds $(KIT_GDS) $$($(1)_GDS) \
	    --allow-empty $$($(1)_GDS_EMPTY) --out $$($(1)_DIR)/final.gds,\
	    $$($(1)_DIR)/final.def flow/common/gds.py $$($(1)_LEFS) $$($(1)_GDS))

# Views of a level for the level above, from its final database, one corner
# a session. The level above signs off at the typical corner too.
abstract-$(1): finish-$(1)
	$$(call run_stage,$(1),abstract,\
	    for corner in slow fast typical; do \
	        env $$($(1)_ENV) CORNERS=$$$$corner $$(PNR) $$($(1)_FLOW)/abstract.tcl || exit 1; \
	    done,\
	    $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.spef $$($(1)_FLOW_IN) $$($(1)_FLOW)/abstract.tcl)

# The hand-off views under build/LEVEL/handoff/: the final GDS, netlist and
# parasitics, the abstract's LEF and Liberty, each mode's constraints as
# sign-off reads them, written out with their reference registers resolved,
# and the list of spare cells for metal-only changes.
# The clock's insertion delay is measured one corner a session. The manifest
# lists every file and fails on a view that is missing or inconsistent.
handoff-$(1): gds-$(1) abstract-$(1)
	$$(call handoff_views,$(1),$$($(1)_DIR),$(1),)

# Pictures of the final and of the placed layout, drawn by OpenROAD's own
# viewer at PICTURE_SCALE times their width and scaled down, since the
# viewer leaves out cells of less than about a pixel. The tile adds its spare
# cells alone, and the top the placement density and the spare cells of its
# south region.
picture-$(1): finish-$(1)
	$$(call run_stage,$(1),picture,\
	    rm -f $$($(1)_DIR)/final_full.png $$($(1)_DIR)/final.png $$($(1)_DIR)/final_spares*.png && \
	    env QT_QPA_PLATFORM=offscreen BUILD_DIR=$$($(1)_DIR) STAGE=final BOXES="$$($(1)_BOXES)" \
	    SCALE=$(PICTURE_SCALE) WIDTH=$$($(1)_PICTURE_WIDTH) MACRO_LEFS="$$($(1)_LEFS)" \
	    $(OPENROAD) -no_init -exit $$($(1)_PICTURE_SCRIPT) && \
	    $$(PYTHON_EXE) flow/pictures/shrink.py --factor $(PICTURE_SCALE) $$($(1)_DIR)/final_full.png \
	    $$($(1)_DIR)/final.png && \
	    if [ -f $$($(1)_DIR)/final_spares_full.png ]; then \
	        $$(PYTHON_EXE) flow/pictures/shrink.py --factor $(PICTURE_SCALE) $$($(1)_DIR)/final_spares_full.png \
	            $$($(1)_DIR)/final_spares.png; fi,\
	    $$($(1)_DIR)/final.def flow/common/kit.tcl $$($(1)_PICTURE_SCRIPT) flow/pictures/shrink.py)

picture-place-$(1): place-$(1)
	$$(call run_stage,$(1),picture_place,\
	    rm -f $$($(1)_DIR)/place_full.png $$($(1)_DIR)/place.png && \
	    env QT_QPA_PLATFORM=offscreen BUILD_DIR=$$($(1)_DIR) STAGE=place BOXES="$$($(1)_BOXES)" \
	    SCALE=$(PICTURE_SCALE) WIDTH=$$($(1)_PICTURE_WIDTH) MACRO_LEFS="$$($(1)_LEFS)" \
	    $(OPENROAD) -no_init -exit $$($(1)_PICTURE_SCRIPT) && \
	    $$(PYTHON_EXE) flow/pictures/shrink.py --factor $(PICTURE_SCALE) $$($(1)_DIR)/place_full.png \
	    $$($(1)_DIR)/place.png,\
	    $$($(1)_DIR)/place.def flow/common/kit.tcl $$($(1)_PICTURE_SCRIPT) flow/pictures/shrink.py)

# Floorplan, scan, layer and flavor targets held by the project's own checks,
# on the placed and on the final layout.
check-place-$(1): place-$(1)
	$$(call layout_checks,$(1),place)

check-$(1): finish-$(1)
	$$(call layout_checks,$(1),final)

# Sign-off's early checks of constraints and taps on the placed layout.
early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/place.def

# The whole sign-off, one at a time on the machine. SIGNOFF_ARGS=--record
# renews the level's row in runs/signoff.csv. Its jobs change no figure, so
# they need not be the layout's threads.
signoff-$(1): gds-$(1)
	@if pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q "[s]ignoff run signoff/"; then \
	    echo "another whole sign-off run is going"; exit 1; fi
	env -u GRADE signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

clean-$(1):
	rm -rf $$($(1)_DIR)
endef

define layout_checks
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/$(1)/$(2).def --lef $(KIT_LEFS) $($(1)_LEFS) \
	    --settings $($(1)_SETTINGS) --block $($(1)_BLOCK) --stage $(2) $(if $($(1)_PINS),--pins $($(1)_PINS))
	$(PYTHON) scripts/check_scan.py --def $(BUILD)/$(1)/$(2).def --lef $(KIT_LEFS) $($(1)_LEFS) \
	    --settings $($(1)_SETTINGS)
	$(PYTHON) scripts/check_layers.py --def $(BUILD)/$(1)/$(2).def --settings $($(1)_SETTINGS) \
	    --limits signoff/$(1).limits.toml
	$(PYTHON) scripts/check_flavors.py --def $(BUILD)/$(1)/$(2).def --lef $(KIT_LEFS) $($(1)_LEFS)
endef

# HAND-OFF
# Each level's views at every corner and in every mode, with the files in
# LEVEL_HANDOFF_FILES delivered beside them as they are.
HANDOFF_CORNERS := slow typical fast
# Constraint views as mode:grade:name, the functional mode at each grade
# that the level signs off.
mma_tile_HANDOFF_GRADES := 1550 1650
mma_top_HANDOFF_GRADES := 1550 1650
mma_tile_l16_HANDOFF_GRADES := 1550
mma_top_l16_HANDOFF_GRADES := 1550
handoff_view_list = func:1450:func $(foreach grade,$($(1)_HANDOFF_GRADES),func:$(grade):func_$(grade)) shift:1450:shift
mma_tile_HANDOFF_VIEWS := $(call handoff_view_list,mma_tile)
mma_top_HANDOFF_VIEWS := $(call handoff_view_list,mma_top)
mma_tile_l16_HANDOFF_VIEWS := $(call handoff_view_list,mma_tile_l16)
mma_top_l16_HANDOFF_VIEWS := $(call handoff_view_list,mma_top_l16)
HANDOFF_SCRIPTS := flow/handoff/constraints.tcl flow/handoff/clock.tcl flow/handoff/manifest.py scripts/spare_map.py \
    scripts/check_scan.py scripts/layout_files.py
mma_tile_HANDOFF_FILES :=
mma_top_HANDOFF_FILES := flow/top/pins.csv
mma_tile_l16_HANDOFF_FILES :=
mma_top_l16_HANDOFF_FILES := flow/top/pins_l16.csv

LEVELS := mma_tile mma_top mma_tile_l16 mma_top_l16
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The 32-lane levels sign off at both grades too, on the same layouts.
.PHONY: signoff-mma_tile_1550 signoff-mma_top_1550 signoff-mma_tile_1650 signoff-mma_top_1650
signoff-mma_tile_1550 signoff-mma_tile_1650: gds-mma_tile
signoff-mma_top_1550 signoff-mma_top_1650: gds-mma_top
signoff-mma_tile_1550 signoff-mma_top_1550 signoff-mma_tile_1650 signoff-mma_top_1650: signoff-%:
	@if pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q "[s]ignoff run signoff/"; then \
	    echo "another whole sign-off run is going"; exit 1; fi
	env -u GRADE signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# FINAL LAYOUTS
# Each level's final DEF must come out byte for byte as its run record
# gives: the 32-lane block's new layouts, and the derivative's as released.
LAYOUT_HASHES := runs/layout_hashes.rst

.PHONY: $(foreach level,$(LEVELS),hash-$(level))
$(foreach level,$(LEVELS),hash-$(level)): hash-%: finish-%
	$(PYTHON) scripts/check_base_hash.py --def $($*_DIR)/final.def --level $* --record $(LAYOUT_HASHES)

# WORST PATHS BY CLASS
# Each level's path classes at SS in mode func, timed from the netlist and
# parasitics of its sign-off run in SIGNOFF_OUT, the top with the tile's
# Liberty view. PATH_CLASS_LIBS can name a copy of the views that the top's
# run read, where the build's own have changed since.
PATH_CLASSES_DIR := $(BUILD)/path_classes
PATH_CLASS_LIBS ?= $(mma_top_LIBS_SLOW)
PATH_CLASS_LIBS_FAST ?= $(mma_top_LIBS_FAST)

# $(1) is the level, $(2) its macros' Liberty, $(3) the grade's suffix of
# the sign-off run and report, $(4) the grade's setting of GRADE, and $(5)
# the sign-off configuration where it is not the level's.
define path_classes
	$(4) LEVEL=$(1) SIGNOFF_RUN=$(SIGNOFF_OUT)/$(or $(5),$(1))$(3) CORNER=SS MODE=func MACRO_LIBS="$(2)" $(6) \
	    REPORT=$(PATH_CLASSES_DIR)/$(or $(5),$(1))$(3)$(7).txt $(TIMER) -no_splash -no_init -threads $(CHECKS_THREADS) \
	    -exit scripts/path_classes.tcl > $(PATH_CLASSES_DIR)/$(or $(5),$(1))$(3)$(7).log 2>&1 || \
	    { grep "PATH CLASSES ERROR" $(PATH_CLASSES_DIR)/$(or $(5),$(1))$(3)$(7).log || \
	      tail -n 20 $(PATH_CLASSES_DIR)/$(or $(5),$(1))$(3)$(7).log; exit 1; }
endef

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	rm -f $(PATH_CLASSES_DIR)/*.txt
	$(call path_classes,mma_tile,$(mma_tile_LIBS_SLOW),,env -u GRADE)
	$(call path_classes,mma_top,$(PATH_CLASS_LIBS),,env -u GRADE)
	$(call path_classes,mma_tile,$(mma_tile_LIBS_SLOW),_1550,env GRADE=1550)
	$(call path_classes,mma_top,$(PATH_CLASS_LIBS),_1550,env GRADE=1550)
	$(call path_classes,mma_tile,$(mma_tile_LIBS_SLOW),_1650,env GRADE=1650)
	$(call path_classes,mma_top,$(PATH_CLASS_LIBS),_1650,env GRADE=1650)
	$(call path_classes,mma_top,$(PATH_CLASS_LIBS_FAST),,env -u GRADE,,CORNER=FF DELAY=min,_hold)
	$(call path_classes,mma_tile_l16,$(mma_tile_l16_LIBS_SLOW),,env -u GRADE)
	$(call path_classes,mma_top_l16,$(mma_top_l16_LIBS_SLOW),,env -u GRADE)
	$(call path_classes,mma_top_l16,$(mma_top_l16_LIBS_FAST),,env -u GRADE,,CORNER=FF DELAY=min,_hold)
	@{ echo "Worst setup path of each class at SS (0.63 V, 100 C) with 5% OCV and propagated clocks,"; \
	  echo "timed from each level's sign-off run with its netlist, parasitics, libraries and"; \
	  echo "constraints, at checkout $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes'). Cells are those on the"; \
	  echo "data path between the launching and the capturing element, and buffers counts the"; \
	  echo "buffers and inverters among them. The tables of each top named hold give the worst"; \
	  echo "hold path of each class at FF (0.77 V, 0 C) instead."; \
	  for report in mma_tile mma_top mma_tile_1550 mma_top_1550 mma_tile_1650 mma_top_1650 mma_top_hold \
	      mma_tile_l16 mma_top_l16 mma_top_l16_hold; do \
	      echo; cat $(PATH_CLASSES_DIR)/$$report.txt; done; } \
	  > $(PATH_CLASSES_DIR)/path_classes.txt
	@cat $(PATH_CLASSES_DIR)/path_classes.txt

# CHECKS OF THE CHECKS
# Each check must fail on its bad input and when its input is missing.
test-checks:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/layout/pin_off_edge.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/layout/south_pins.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl --pins tests/cases/layout/south_pins.csv
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/layout/south_pins.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl --pins tests/cases/layout/swapped_pins.csv
	! $(PYTHON) scripts/check_scan.py --def tests/cases/layout/flop_off_chain.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl
	! $(PYTHON) scripts/check_scan.py --def tests/cases/layout/plain_flop_off_chain.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl
	! $(PYTHON) scripts/check_scan.py --def tests/cases/layout/spare_flop_off_chain.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl
	$(PYTHON) scripts/check_scan.py --def tests/cases/spares/good.def --lef $(KIT_LEFS) \
	    --settings tests/cases/spares/settings.tcl
	! $(PYTHON) scripts/check_layers.py --def tests/cases/layout/wire_above_top.def \
	    --settings flow/tile/settings.tcl --limits signoff/mma_tile.limits.toml
	! $(PYTHON) scripts/check_flavors.py --def tests/cases/layout/fast_flavor_only.def --lef $(KIT_LEFS)
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/layout/missing.def --lef $(KIT_LEFS) \
	    --settings flow/tile/settings.tcl
	$(PYTHON) scripts/check_base_hash.py --def tests/cases/eco/start.def --level case_top \
	    --record tests/cases/eco/start_hash.rst
	! $(PYTHON) scripts/check_base_hash.py --def tests/cases/eco/start.def --level case_top \
	    --record tests/cases/eco/wrong_hash.rst
	! $(PYTHON) scripts/check_base_hash.py --def tests/cases/eco/missing.def --level case_top \
	    --record tests/cases/eco/start_hash.rst
	$(PYTHON) scripts/check_spare_overflow.py --def tests/cases/overflow/strip.def --lef $(KIT_LEFS) \
	    --level mma_top --reach 30 --congestion tests/cases/overflow/good.rpt
	$(PYTHON) scripts/check_spare_overflow.py --def tests/cases/overflow/strip.def --lef $(KIT_LEFS) \
	    --level mma_top --reach 30 --congestion tests/cases/overflow/empty.rpt
	! $(PYTHON) scripts/check_spare_overflow.py --def tests/cases/overflow/strip.def --lef $(KIT_LEFS) \
	    --level mma_top --reach 30 --congestion tests/cases/overflow/shared.rpt
	! $(PYTHON) scripts/check_spare_overflow.py --def tests/cases/overflow/strip.def --lef $(KIT_LEFS) \
	    --level mma_top --reach 30 --congestion tests/cases/overflow/garbled.rpt
	! $(PYTHON) scripts/check_spare_overflow.py --def tests/cases/overflow/strip.def --lef $(KIT_LEFS) \
	    --level mma_top --reach 30 --congestion tests/cases/overflow/missing.rpt
	@echo "every check failed on its bad input"

include scripts/ci.mk
include scripts/checks.mk
include scripts/power.mk
