# PROJECT'S OWN CHECKS
# What sign-off does not measure, run once both levels have a layout and a
# whole sign-off run: scan shift through every chain, a four-state run of the
# RTL, flat timing across the hierarchy, the levels' summed IR drop with
# their clock figures, each level's LEF and Liberty views against its own
# timing, and each level's spare cells. Each check prints one PASS or FAIL
# line, and fails when it cannot run.

CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECK_STAGE ?= final
SIGNOFF_OUT ?= $(BUILD)/signoff
SCAN_SIMULATOR ?= verilator
TIMER ?= sta

# The specification's limit on the static drop of each rail, which the two
# levels share.
IR_DROP_LIMIT := 3.0

MEMORY_MODELS := sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv
MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(memory).lib)
SCAN_MODELS := tests/scan/scan_flops.sv sim/ICGx1_ASAP7_75t_R.sv
TOP_MODES := func=constraints/mma_top/func.sdc shift=constraints/mma_top/shift.sdc

OWN_CHECKS := scan-shift-mma_tile scan-shift-mma_top four-state flat-timing flat-timing-1550 flat-timing-1650 \
    hierarchy-figures hierarchy-figures-1550 hierarchy-figures-1650 formal gate-proof views-mma_tile views-mma_tile-1550 \
    views-mma_tile-1650 views-mma_top views-mma_top-1550 views-mma_top-1650 spares-mma_tile spares-mma_top spare-overflow-mma_top idle-power-mma_top test-idle-power
# The 16-lane derivative's, at its one grade.
OWN_CHECKS_L16 := scan-shift-mma_tile_l16 scan-shift-mma_top_l16 four-state-l16 flat-timing-l16 hierarchy-figures-l16 \
    formal-l16 gate-proof-l16 views-mma_tile_l16 views-mma_top_l16 spares-mma_tile_l16 spares-mma_top_l16 \
    spare-overflow-mma_top_l16 idle-power-mma_top_l16

# SPEED GRADES
# The checks that read the functional constraints run at each grade: with
# GRADE unset for the specification's 1.45 GHz, and at 1550 and 1650 on the
# grades' sign-off runs.
AT_1450 := env -u GRADE
AT_1550 := env GRADE=1550
AT_1650 := env GRADE=1650

.PHONY: own-checks test-own-checks $(OWN_CHECKS) $(OWN_CHECKS_L16) flat-timing-place tile-budgets views

own-checks:
	@status=0; for check in $(OWN_CHECKS) $(OWN_CHECKS_L16); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# NETLIST OF A LAYOUT
# Written from the DEF of CHECK_STAGE, which the GDS is also made from.
define layout_netlist
	@mkdir -p $(CHECKS_DIR)/$(1)
	@env DEF=$(BUILD)/$(1)/$(CHECK_STAGE).def NETLIST=$(CHECKS_DIR)/$(1)/$(CHECK_STAGE).v MACRO_LEFS="$($(1)_LEFS)" \
	    $(OPENROAD) -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/layout_views.tcl \
	    > $(CHECKS_DIR)/$(1)/$(CHECK_STAGE)_netlist.log 2>&1 || \
	    { echo "FAIL no netlist of $(1) from $(BUILD)/$(1)/$(CHECK_STAGE).def, log in $(CHECKS_DIR)/$(1)"; exit 1; }
endef

# SCAN SHIFT
# Chain lengths, spare flops included, are those that the tree stage
# recorded when it laid the chains anew. At the top, the tiles' chains take
# the low scan bits, four a tile.
scan-shift-mma_tile scan-shift-mma_tile_l16: scan-shift-%:
	$(call layout_netlist,$*)
	$(PYTHON) scripts/check_scan_shift.py --netlist $(CHECKS_DIR)/$*/$(CHECK_STAGE).v --top $* \
	    --record $(BUILD)/$*/cts.log --models $(SCAN_MODELS) --work $(CHECKS_DIR)/$*/scan \
	    --threads $(CHECKS_THREADS) --simulator $(SCAN_SIMULATOR)

scan-shift-mma_top scan-shift-mma_top_l16: scan-shift-%:
	$(call layout_netlist,$($*_BOXES))
	$(call layout_netlist,$*)
	$(PYTHON) scripts/check_scan_shift.py --netlist $(CHECKS_DIR)/$*/$(CHECK_STAGE).v \
	    $(CHECKS_DIR)/$($*_BOXES)/$(CHECK_STAGE).v --top $* --record $(BUILD)/$*/cts.log \
	    --block-record $(BUILD)/$($*_BOXES)/cts.log --blocks 8 --models $(SCAN_MODELS) $(MEMORY_MODELS) \
	    --work $(CHECKS_DIR)/$*/scan --threads $(CHECKS_THREADS) --simulator $(SCAN_SIMULATOR)

# FOUR-STATE RESET
# The simulator's four-state command comes from SIM_FOUR_STATE in the tool
# layer, given the bench's top module and its list of sources.
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
four_state = $(PYTHON) scripts/check_four_state.py --models $(MEMORY_MODELS) sim/ICGx1_ASAP7_75t_R.sv \
    --work $(1) --simulate "$(call SIM_FOUR_STATE,xcheck_tb,$(1)/sources.f)"

four-state:
	$(call four_state,$(FOUR_STATE_DIR))

# The 16-lane derivative, from its own design description.
.PHONY: four-state-l16
four-state-l16:
	$(call four_state,$(FOUR_STATE_DIR)_l16) --design designs/mma_top_l16.json

# FLAT TIMING
# From the netlists and parasitics of the levels' sign-off runs.
flat-timing:
	$(AT_1450) $(PYTHON) scripts/check_flat_timing.py --top-out $(SIGNOFF_OUT)/mma_top \
	    --block-out $(SIGNOFF_OUT)/mma_tile --mode $(TOP_MODES) --macro-libs $(MEMORY_LIBS) --timer $(TIMER) \
	    --work $(CHECKS_DIR)/flat --jobs $(CHECKS_THREADS)

flat-timing-1550:
	$(AT_1550) $(PYTHON) scripts/check_flat_timing.py --top-out $(SIGNOFF_OUT)/mma_top_1550 \
	    --block-out $(SIGNOFF_OUT)/mma_tile_1550 --mode $(TOP_MODES) --macro-libs $(MEMORY_LIBS) --timer $(TIMER) \
	    --work $(CHECKS_DIR)/flat_1550 --jobs $(CHECKS_THREADS)

flat-timing-1650:
	$(AT_1650) $(PYTHON) scripts/check_flat_timing.py --top-out $(SIGNOFF_OUT)/mma_top_1650 \
	    --block-out $(SIGNOFF_OUT)/mma_tile_1650 --mode $(TOP_MODES) --macro-libs $(MEMORY_LIBS) --timer $(TIMER) \
	    --work $(CHECKS_DIR)/flat_1650 --jobs $(CHECKS_THREADS)

flat-timing-l16:
	$(AT_1450) $(PYTHON) scripts/check_flat_timing.py --top mma_top_l16 --block mma_tile_l16 \
	    --top-out $(SIGNOFF_OUT)/mma_top_l16 --block-out $(SIGNOFF_OUT)/mma_tile_l16 --mode $(TOP_MODES) \
	    --macro-libs $(MEMORY_LIBS) --timer $(TIMER) --work $(CHECKS_DIR)/flat_l16 --jobs $(CHECKS_THREADS)

# The tile's shortest external paths at FF, from the levels' sign-off runs,
# which give its minimum input and output delays (plan, Timing budgets).
BUDGETS_DIR := $(CHECKS_DIR)/budgets
tile-budgets:
	@mkdir -p $(BUDGETS_DIR)
	env LEVEL=tile TOP=mma_tile NETLIST=$(SIGNOFF_OUT)/mma_tile/layout/final.v \
	    SPEF=$(SIGNOFF_OUT)/mma_tile/parasitics/FF.spef SDC=$(mma_tile_SDC) MACRO_LIBS= \
	    $(TIMER) -no_splash -no_init -exit scripts/tile_budgets.tcl > $(BUDGETS_DIR)/tile.log 2>&1 || \
	    { tail -n 5 $(BUDGETS_DIR)/tile.log; exit 1; }
	latency=$$(awk '$$1 == "BUDGET" && $$2 == "latency" {print $$3}' $(BUDGETS_DIR)/tile.log); \
	test -n "$$latency" || { echo "FAIL no tile latency in $(BUDGETS_DIR)/tile.log"; exit 1; }; \
	env LEVEL=top TILE_LATENCY=$$latency BLOCK=mma_tile TOP=mma_top NETLIST=$(SIGNOFF_OUT)/mma_top/layout/final.v \
	    SPEF=$(SIGNOFF_OUT)/mma_top/parasitics/FF.spef SDC=$(mma_top_SDC) \
	    MACRO_LIBS="$(BUILD)/mma_tile/mma_tile_fast.lib $(MEMORY_LIBS)" \
	    $(TIMER) -no_splash -no_init -exit scripts/tile_budgets.tcl > $(BUDGETS_DIR)/top.log 2>&1 || \
	    { tail -n 5 $(BUDGETS_DIR)/top.log; exit 1; }
	grep "^BUDGET" $(BUDGETS_DIR)/tile.log $(BUDGETS_DIR)/top.log

# The same on the placed levels, with ideal clocks and the parasitics that
# placement estimates, for a look before the layouts are routed.
PLACED_DIR := $(CHECKS_DIR)/placed
define placed_views
	@mkdir -p $(PLACED_DIR)/$(1)/layout $(PLACED_DIR)/$(1)/parasitics
	env DEF=$(BUILD)/$(1)/place.def NETLIST=$(PLACED_DIR)/$(1)/layout/final.v \
	    SPEF=$(PLACED_DIR)/$(1)/parasitics/SS.spef MACRO_LEFS="$($(1)_LEFS)" MACRO_LIBS="$($(1)_LIBS_SLOW)" \
	    $(OPENROAD) -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/layout_views.tcl \
	    > $(PLACED_DIR)/$(1)/views.log 2>&1 || { tail -n 5 $(PLACED_DIR)/$(1)/views.log; exit 1; }
	cp $(PLACED_DIR)/$(1)/parasitics/SS.spef $(PLACED_DIR)/$(1)/parasitics/FF.spef
endef

flat-timing-place:
	$(call placed_views,mma_tile)
	$(call placed_views,mma_top)
	$(PYTHON) scripts/check_flat_timing.py --top-out $(PLACED_DIR)/mma_top --block-out $(PLACED_DIR)/mma_tile \
	    --mode $(TOP_MODES) --macro-libs $(MEMORY_LIBS) --timer $(TIMER) --clocks ideal \
	    --work $(CHECKS_DIR)/flat_place --jobs $(CHECKS_THREADS)

# LOAD STAGING GUARD
# The proof that the one surviving control mutant of the block changes no
# output, with its bad inputs, which must fail.
formal:
	FORMAL_DIR=$(CHECKS_DIR)/formal FORMAL_JOBS=$(CHECKS_THREADS) tests/formal/run.sh

.PHONY: formal-l16
formal-l16:
	FORMAL_DIR=$(CHECKS_DIR)/formal_l16 FORMAL_JOBS=$(CHECKS_THREADS) tests/formal/run.sh mma_top_l16

# MEMORY AND TILE CLOCK GATES
# Proofs that each memory gate and the tiles' gate pass every edge that their
# memory or tiles need, with their bad inputs, which must fail.
gate-proof:
	GATE_PROOF_DIR=$(CHECKS_DIR)/gate_proof GATE_PROOF_JOBS=$(CHECKS_THREADS) tests/formal/gate_proof.sh

.PHONY: gate-proof-l16
gate-proof-l16:
	GATE_PROOF_DIR=$(CHECKS_DIR)/gate_proof_l16 GATE_PROOF_JOBS=$(CHECKS_THREADS) tests/formal/gate_proof.sh mma_top_l16

# IR DROP AND CLOCKS
hierarchy-figures:
	$(PYTHON) scripts/check_hierarchy.py --report mma_tile=$(SIGNOFF_OUT)/mma_tile/report.json \
	    mma_top=$(SIGNOFF_OUT)/mma_top/report.json --ir-limit $(IR_DROP_LIMIT)

hierarchy-figures-1550:
	$(PYTHON) scripts/check_hierarchy.py --report mma_tile=$(SIGNOFF_OUT)/mma_tile_1550/report.json \
	    mma_top=$(SIGNOFF_OUT)/mma_top_1550/report.json --ir-limit $(IR_DROP_LIMIT)

hierarchy-figures-1650:
	$(PYTHON) scripts/check_hierarchy.py --report mma_tile=$(SIGNOFF_OUT)/mma_tile_1650/report.json \
	    mma_top=$(SIGNOFF_OUT)/mma_top_1650/report.json --ir-limit $(IR_DROP_LIMIT)

hierarchy-figures-l16:
	$(PYTHON) scripts/check_hierarchy.py --report mma_tile_l16=$(SIGNOFF_OUT)/mma_tile_l16/report.json \
	    mma_top_l16=$(SIGNOFF_OUT)/mma_top_l16/report.json --ir-limit $(IR_DROP_LIMIT)

# TIMING VIEWS
# Each level's LEF and Liberty views, timed as the level above reads them,
# against the level's own timing on the netlist and parasitics that they
# were written from, at SS and FF. The tile's are the views that the top
# reads, and the block's those of its hand-off folder. The tolerance is 2% of
# the functional period at each grade (integration notes, Timing views).
# The slow view's minimum period must be within the functional period of
# every grade that the level signs off at, whichever grade's rule runs.
VIEWS_TOLERANCE := 13.8
VIEWS_TOLERANCE_1550 := 12.9
VIEWS_TOLERANCE_1650 := 12.1
VIEWS_DIR := $(CHECKS_DIR)/views
mma_tile_CHECKED_VIEWS := $(BUILD)/mma_tile/mma_tile
mma_tile_CHECKED_LAYOUT := $(BUILD)/mma_tile/final
mma_tile_VIEWS_PERIODS := 0.6896 0.6451 0.6060
mma_top_CHECKED_VIEWS := $(BUILD)/mma_top/handoff/mma_top
mma_top_CHECKED_LAYOUT := $(BUILD)/mma_top/handoff/mma_top
mma_top_VIEWS_PERIODS := 0.6896 0.6451 0.6060
mma_tile_l16_CHECKED_VIEWS := $(BUILD)/mma_tile_l16/mma_tile_l16
mma_tile_l16_CHECKED_LAYOUT := $(BUILD)/mma_tile_l16/final
mma_tile_l16_VIEWS_PERIODS := 0.6896
mma_top_l16_CHECKED_VIEWS := $(BUILD)/mma_top_l16/handoff/mma_top_l16
mma_top_l16_CHECKED_LAYOUT := $(BUILD)/mma_top_l16/handoff/mma_top_l16
mma_top_l16_VIEWS_PERIODS := 0.6896

views: views-mma_tile views-mma_top views-mma_tile-1550 views-mma_top-1550 views-mma_tile-1650 views-mma_top-1650
views-mma_tile views-mma_tile-1550 views-mma_tile-1650: abstract-mma_tile
views-mma_top views-mma_top-1550 views-mma_top-1650: handoff-mma_top
views-mma_tile_l16: abstract-mma_tile_l16
views-mma_top_l16: handoff-mma_top_l16

# $(1) is the level, $(2) the grade's setting of GRADE, $(3) the tolerance,
# $(4) the work folder and $(5) the views' cell where it is not the level.
define check_views
	$(2) $(PYTHON) scripts/check_views.py --level $(or $(5),$(1)) --lef $($(1)_CHECKED_VIEWS).lef \
	    --views SS=$($(1)_CHECKED_VIEWS)_slow.lib FF=$($(1)_CHECKED_VIEWS)_fast.lib \
	    --netlist $($(1)_CHECKED_LAYOUT).v --spef $($(1)_CHECKED_LAYOUT).spef --sdc $($(1)_SDC) \
	    --macro-lefs $($(1)_LEFS) --macro-libs $(addprefix SS=,$($(1)_LIBS_SLOW)) $(addprefix FF=,$($(1)_LIBS_FAST)) \
	    --tolerance $(3) --periods-ns $($(1)_VIEWS_PERIODS) --timer $(OPENROAD) --work $(4) --jobs $(CHECKS_THREADS)
endef

views-mma_tile views-mma_top views-mma_tile_l16 views-mma_top_l16: views-%:
	$(call check_views,$*,$(AT_1450),$(VIEWS_TOLERANCE),$(VIEWS_DIR)/$*)

views-mma_tile-1550 views-mma_top-1550: views-%-1550:
	$(call check_views,$*,$(AT_1550),$(VIEWS_TOLERANCE_1550),$(VIEWS_DIR)/$*_1550)

views-mma_tile-1650 views-mma_top-1650: views-%-1650:
	$(call check_views,$*,$(AT_1650),$(VIEWS_TOLERANCE_1650),$(VIEWS_DIR)/$*_1650)

# SPARE CELLS
# Every group of the CHECK_STAGE layout against its mix and tie nets, and
# every logic cell within the distance of a group, in um from centre to
# centre. The map of the groups is written beside the other checks.
SPARE_DISTANCE_mma_tile ?= 20
SPARE_DISTANCE_mma_top ?= 30
SPARE_GROUPS_mma_tile := 18
SPARE_GROUPS_mma_top := 30
SPARE_DISTANCE_mma_tile_l16 ?= 20
SPARE_DISTANCE_mma_top_l16 ?= 30
SPARE_GROUPS_mma_tile_l16 := 18
SPARE_GROUPS_mma_top_l16 := 30

spares-mma_tile: finish-mma_tile
spares-mma_top: finish-mma_top
spares-mma_tile_l16: finish-mma_tile_l16
spares-mma_top_l16: finish-mma_top_l16
spares-mma_tile spares-mma_top spares-mma_tile_l16 spares-mma_top_l16: spares-%:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_map.py --def $(BUILD)/$*/$(CHECK_STAGE).def --level $* --lefs $(KIT_LEFS) $($*_LEFS) \
	    --settings $($*_SETTINGS) --block $($*_BLOCK) --max-distance $(SPARE_DISTANCE_$*) \
	    --min-groups $(SPARE_GROUPS_$*) --map $(CHECKS_DIR)/spares_$*.txt

# A top group may stand on a cell that the global route overflows only as
# some pin register's one group within reach. The layout is the global
# route's, whose congestion report it is.
spare-overflow-mma_top: groute-mma_top
spare-overflow-mma_top_l16: groute-mma_top_l16
spare-overflow-mma_top spare-overflow-mma_top_l16: spare-overflow-%:
	$(PYTHON) scripts/check_spare_overflow.py --def $(BUILD)/$*/groute.def --lef $(KIT_LEFS) $($*_LEFS) \
	    --level $* --reach $(SPARE_DISTANCE_$*) --congestion $(BUILD)/$*/groute_congestion.rpt

# HOLD CELLS AND POWER BY GROUP
# Reports, not held to a target. The hold buffers of each level's
# CHECK_STAGE layout by the class of pin that their chains end on, and the
# power of each level's sign-off run by group, which must add up to the
# run's total. The top reads the tile's run for the power of its tiles.
hold_classes = $(PYTHON) scripts/hold_classes.py --def $(BUILD)/$(1)/$(CHECK_STAGE).def --lef $(KIT_LEFS) $($(1)_LEFS) \
    $(if $($(1)_BOXES),--blocks $($(1)_BOXES)) --out $(CHECKS_DIR)/$(1)/$(CHECK_STAGE)_hold_classes.txt
power_groups = $(PYTHON) scripts/power_groups.py --instances $(SIGNOFF_OUT)/$(1)/power/instances.tsv \
    --def $(SIGNOFF_OUT)/$(1)/layout/final.def --report $(SIGNOFF_OUT)/$(1)/report.json \
    --lef $(KIT_LEFS) $($(1)_LEFS) --clock clk --limits signoff/$(1).limits.toml \
    $(foreach box,$($(1)_BOXES),--block $(box)=$(SIGNOFF_OUT)/$(box)/report.json) \
    --out $(CHECKS_DIR)/$(1)/power_groups.txt

.PHONY: hold-classes power-groups
hold-classes:
	@mkdir -p $(CHECKS_DIR)/mma_tile $(CHECKS_DIR)/mma_top
	$(call hold_classes,mma_tile)
	$(call hold_classes,mma_top)

power-groups:
	@mkdir -p $(CHECKS_DIR)/mma_tile $(CHECKS_DIR)/mma_top
	$(call power_groups,mma_tile)
	$(call power_groups,mma_top)

# CHECKS OF THE OWN CHECKS
# Each check passes on its good case, where there is one, and fails on each
# bad case with the failure that the case was written for.
CASES := tests/cases
comma := ,
CASES_DIR := $(CHECKS_DIR)/cases
scan_case = $(PYTHON) scripts/check_scan_shift.py --netlist $(CASES)/scan/$(1).v --top scan_case \
    --record $(CASES)/scan/$(2).log --models $(SCAN_MODELS) --work $(CASES_DIR)/scan_$(1)_$(2) --threads 2 \
    --simulator $(SCAN_SIMULATOR) $(3)
flat_case = $(PYTHON) scripts/check_flat_timing.py --top case_top --block case_tile --top-out $(CASES)/flat/$(1) \
    --block-out $(CASES)/flat/$(2) --mode func=$(CASES)/flat/$(3).sdc --timer $(TIMER) \
    --work $(CASES_DIR)/flat_$(1)_$(2)_$(3) --jobs 2
hierarchy_case = $(PYTHON) scripts/check_hierarchy.py --report mma_tile=$(CASES)/hierarchy/tile_report.json \
    mma_top=$(CASES)/hierarchy/$(1) --ir-limit $(IR_DROP_LIMIT)
hold_case = $(PYTHON) scripts/hold_classes.py --def $(CASES)/layout/$(1).def --lef $(KIT_LEFS) \
    --out $(CASES_DIR)/hold_$(1).txt
views_case = $(PYTHON) scripts/check_views.py --level case_block --lef $(CASES)/views/$(1).lef \
    --views SS=$(CASES)/views/$(2).lib FF=$(CASES)/views/$(3).lib --netlist $(CASES)/views/case_block.v \
    --spef $(CASES)/views/case_block.spef --sdc $(CASES)/views/case_block.sdc --tolerance $(VIEWS_TOLERANCE) \
    --periods-ns 1.0 0.9 --timer $(OPENROAD) --work $(CASES_DIR)/views_$(1)_$(2)_$(3) --jobs 2
spare_case = $(PYTHON) scripts/spare_map.py --def $(CASES)/$(1).def --level mma_tile --lefs $(KIT_LEFS) \
    --settings $(CASES)/spares/settings.tcl --max-distance 20 --min-groups 2 \
    --list $(CASES_DIR)/spares_$(notdir $(1)).csv --map $(CASES_DIR)/spares_$(notdir $(1)).txt
power_case = $(PYTHON) scripts/power_groups.py --instances $(CASES)/power/$(1).tsv --def $(CASES)/layout/hold_chains.def \
    --report $(CASES)/power/$(2).json --lef $(KIT_LEFS) --clock clk --out $(CASES_DIR)/power_$(1)_$(2).txt

# expect_failure: a command, then a text that its output must hold
define expect_failure
	@echo "expect failure: $(2)"
	@output=$$($(1) 2>&1); status=$$?; echo "$$output" | tail -n 4; \
	if [ $$status -eq 0 ] || ! echo "$$output" | grep -q -- "$(2)"; then \
	    echo "FAIL the check did not fail with '$(2)'"; exit 1; fi
endef

test-own-checks:
	$(call scan_case,good,chains)
	$(call expect_failure,$(call scan_case,broken_chain,chains),the chain is broken)
	$(call expect_failure,$(call scan_case,inverted_chain,chains),it shifts as 3 flops$(comma) not inverting)
	$(call expect_failure,$(call scan_case,good,long_chain),expected 4 flops)
	$(call expect_failure,$(call scan_case,good,chains,--plusargs @$(CASES)/scan/scan_en_one_cycle.args),under two periods)
	$(call expect_failure,$(call scan_case,good,chains,--period-ns 1.0),under two functional periods)
	$(call expect_failure,$(call scan_case,good,missing),cannot run)
	$(call expect_failure,$(call four_state,$(CASES_DIR)/four_state_no_reset) --plusargs @$(CASES)/xcheck/no_reset.args,op_ready x)
	$(call expect_failure,$(call four_state,$(CASES_DIR)/four_state_rows) --plusargs @$(CASES)/xcheck/undefined_rows.args,unknown bits in ro_data)
	$(call flat_case,top,tile,slow_clock)
	$(call expect_failure,$(call flat_case,top,tile,fast_clock),setup slack)
	$(call expect_failure,$(call flat_case,top,bare_tile,slow_clock),loaded drivers have no parasitics)
	$(call expect_failure,$(call flat_case,top,tile,mean_reference),took 0 port references)
	$(call expect_failure,$(call flat_case,missing,tile,slow_clock),cannot run: missing)
	$(call expect_failure,$(call hierarchy_case,top_over_share.json),over 3.0%)
	$(call expect_failure,$(call hierarchy_case,missing.json),cannot run)
	@mkdir -p $(CASES_DIR)
	$(call hold_case,hold_chains)
	$(call expect_failure,$(call hold_case,hold_dangling),hold cell hold3 drives no pin)
	$(call expect_failure,$(call hold_case,missing),cannot run)
	$(call power_case,instances,report)
	$(call expect_failure,$(call power_case,truncated,report),cannot parse line 10)
	$(call expect_failure,$(call power_case,instances,other_total),the run's total is 0.116 mW)
	$(call expect_failure,$(call power_case,missing,report),cannot run)
	$(call spare_case,spares/good)
	$(call expect_failure,$(call spare_case,spares/missing_cell),group lane0_0 lacks spare_lane0_0_XOR2x1_0)
	$(call expect_failure,$(call spare_case,spares/output_connected),output spare_control_0_NAND2x1_1/Y is connected)
	$(call expect_failure,$(call spare_case,spares/input_other_net),input spare_lane0_0_AOI21x1_0/B is on d)
	$(call expect_failure,$(call spare_case,spares/flop_clock),spare_control_0_SDFHx1_1 is clocked from spare_control_0_tie_0_lo)
	$(call expect_failure,$(call spare_case,spares/flop_gated_clock),spare_control_0_SDFHx1_1 is clocked from clk_gated$(comma) behind clock gate)
	$(call expect_failure,$(call spare_case,spares/flop_enable_tied),spare_control_0_SDFHx1_0 has its scan enable on spare_control_0_tie_1_lo)
	$(call expect_failure,$(call spare_case,spares/flop_off_chain),spare_lane0_0_SDFHx1_1 is on no scan chain)
	$(call expect_failure,$(call spare_case,spares/far_cell),the worst lane2_xor at 59.46 um)
	$(call expect_failure,$(call spare_case,layout/hold_chains),no spare groups)
	$(call expect_failure,$(call spare_case,spares/missing),cannot run)
	$(call expect_failure,$(call spare_case,spares/good) --used $(CASES)/spares/used_but_tied.txt,spare_lane0_0_NAND2x1_0 is named as used but is still tied)
	$(call views_case,case_block,case_block_slow,case_block_fast)
	$(call expect_failure,$(call views_case,case_block,case_block_slow_late,case_block_fast),SS: setup slack of d)
	$(call expect_failure,$(call views_case,case_block,case_block_slow,case_block_slow),FF: setup slack of q)
	$(call expect_failure,$(call views_case,case_block_without_q,case_block_slow,case_block_fast),port q is timed on the block and missing from the view)
	$(call expect_failure,$(call views_case,case_block,case_block_slow_long_period,case_block_fast),SS: the view's minimum period of 950.0 ps is over the period of 900.0 ps)
	$(call expect_failure,$(call views_case,case_block,case_block_slow_no_period,case_block_fast),SS: the view gives no minimum period at clk)
	$(call expect_failure,$(call views_case,missing,case_block_slow,case_block_fast),cannot run: missing)
	@echo "every own check failed on its bad input"
