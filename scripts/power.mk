# IDLE POWER
# Measured at TT at each grade from a simulation of the final netlists of
# both levels, each level on its own database and parasitics. The sustained
# figures are the sign-off runs' own, read from SUSTAINED_RUNS.
POWER_DIR := $(CHECKS_DIR)/power
TOP_BUILD ?= $(BUILD)/mma_top
TILE_BUILD ?= $(BUILD)/mma_tile
SUSTAINED_RUNS ?= $(SIGNOFF_OUT)
SUSTAINED_REPORT_1450 ?= $(SUSTAINED_RUNS)/mma_top/report.json
SUSTAINED_REPORT_1550 ?= $(SUSTAINED_RUNS)/mma_top_1550/report.json
SUSTAINED_REPORT_1650 ?= $(SUSTAINED_RUNS)/mma_top_1650/report.json
SUSTAINED_TILE_1450 ?= $(SUSTAINED_RUNS)/mma_tile/power/instances.tsv
SUSTAINED_TILE_1550 ?= $(SUSTAINED_RUNS)/mma_tile_1550/power/instances.tsv
SUSTAINED_TILE_1650 ?= $(SUSTAINED_RUNS)/mma_tile_1650/power/instances.tsv
POWER_LIMITS_1450 ?= signoff/mma_top.limits.toml
POWER_LIMITS_1550 ?= signoff/mma_top_1550.limits.toml
POWER_LIMITS_1650 ?= signoff/mma_top_1650.limits.toml
IDLE_EDGES := 1200
IDLE_SHARE := 0.10
PERIOD_NS_1450 := 0.6896
PERIOD_NS_1550 := 0.6451
PERIOD_NS_1650 := 0.6060
PERIOD_PS_1450 := 689.6
PERIOD_PS_1550 := 645.1
PERIOD_PS_1650 := 606.0
TILE_SCOPES := $(foreach tile,0 1 2 3 4 5 6 7,tile$(tile)=idle_tb/dut/u_tile$(tile))
TOP_CELL ?= mma_top
TILE_CELL ?= mma_tile
IDLE_DEFINES ?=

IDLE_MEASURES := $(foreach grade,$(GRADES),idle-power-measure-$(grade))
IDLE_CHECKS := $(foreach grade,$(GRADES),idle-power-check-$(grade))
.PHONY: idle-power-mma_top $(IDLE_MEASURES) $(IDLE_CHECKS)

# Every grade is measured before any is judged, so that a failed check
# still leaves every breakdown.
idle-power-mma_top:
	@for grade in $(GRADES); do $(MAKE) --no-print-directory idle-power-measure-$$grade || exit 1; done
	@status=0; for grade in $(GRADES); do $(MAKE) --no-print-directory idle-power-check-$$grade || status=1; done; \
	exit $$status

# $(1) is the level's name in the output, $(2) its build folder, $(3) its
# blocks, $(4) its macros, $(5) the scopes of its instances and $(6) the
# period in ps that its clock port must show, where the bench drives it.
define idle_timer
	env THREADS=$(CHECKS_THREADS) POWER_DIR=$(POWER_DIR)/$* DATABASE=$(2)/final.odb SPEF=$(2)/final.spef \
	    SDC=$(2)/final.sdc PERIOD_PS=$(6) MACRO_LIBS="$(if $(3),$(TILE_BUILD)/$(TILE_CELL)_typical.lib $(MEMORY_LIBS))" \
	    BLOCKS="$(3)" MACROS="$(4)" SCOPES="$(5)" ACTIVITY=$(POWER_DIR)/$*/idle.vcd \
	    $(PNR) scripts/idle_power.tcl > $(POWER_DIR)/$*/$(1).log 2>&1 || \
	    { grep "IDLE POWER ERROR" $(POWER_DIR)/$*/$(1).log || tail -n 20 $(POWER_DIR)/$*/$(1).log; exit 1; }
	@grep -q "IDLE POWER DONE" $(POWER_DIR)/$*/$(1).log || { echo "FAIL the $(1) power run did not finish"; exit 1; }
endef

$(IDLE_MEASURES): idle-power-measure-%:
	@mkdir -p $(POWER_DIR)/$*
	$(PYTHON) scripts/idle_activity.py --netlist $(TOP_BUILD)/final.v $(TILE_BUILD)/final.v \
	    --models $(SCAN_MODELS) $(MEMORY_MODELS) --simulator "$(IDLE_SIMULATOR)" --period-ns $(PERIOD_NS_$*) \
	    --idle-edges $(IDLE_EDGES) --work $(POWER_DIR)/sim --dump $(POWER_DIR)/$*/idle.vcd --threads $(CHECKS_THREADS) \
	    --cells $(TOP_CELL) $(TILE_CELL) $(if $(IDLE_DEFINES),--defines $(IDLE_DEFINES))
	$(call idle_timer,top,$(TOP_BUILD),$(TILE_CELL),$(MEMORIES),top=idle_tb/dut,$(PERIOD_PS_$*))
	$(call idle_timer,tile,$(TILE_BUILD),,,$(TILE_SCOPES),)
	$(PYTHON) scripts/power_breakdown.py --grade $* --period-ns $(PERIOD_NS_$*) --top-idle $(POWER_DIR)/$*/top.tsv \
	    --top-pins $(POWER_DIR)/$*/top_macro_pins.tsv --tile-idle $(foreach tile,0 1 2 3 4 5 6 7,$(POWER_DIR)/$*/tile$(tile).tsv) \
	    --top-def $(TOP_BUILD)/final.def --tile-def $(TILE_BUILD)/final.def \
	    --lef $(KIT_LEFS) $(TILE_BUILD)/$(TILE_CELL).lef $(foreach memory,$(MEMORIES),$(PLATFORM)/lef/$(memory).lef) \
	    --block $(TILE_CELL) \
	    --macro-libs $(MEMORY_LIBS) --limits $(POWER_LIMITS_$*) \
	    --top-sustained $(dir $(SUSTAINED_REPORT_$*))power/instances.tsv \
	    --top-sustained-activity $(dir $(SUSTAINED_REPORT_$*))activity/activity.tcl --tile-sustained $(SUSTAINED_TILE_$*) \
	    --out $(POWER_DIR)

# The 16-lane derivative at its one grade, with its own views and sign-off
# runs.
.PHONY: idle-power-mma_top_l16
idle-power-mma_top_l16:
	$(MAKE) --no-print-directory idle-power-mma_top GRADES=1450 TOP_CELL=mma_top_l16 TILE_CELL=mma_tile_l16 \
	    TOP_BUILD=$(BUILD)/mma_top_l16 TILE_BUILD=$(BUILD)/mma_tile_l16 POWER_DIR=$(CHECKS_DIR)/power_l16 \
	    IDLE_DEFINES=MMA_L16 SUSTAINED_REPORT_1450=$(SUSTAINED_RUNS)/mma_top_l16/report.json \
	    SUSTAINED_TILE_1450=$(SUSTAINED_RUNS)/mma_tile_l16/power/instances.tsv \
	    POWER_LIMITS_1450=signoff/mma_top_l16.limits.toml

$(IDLE_CHECKS): idle-power-check-%:
	$(PYTHON) scripts/check_idle_power.py --idle $(POWER_DIR)/idle_$*.json --sustained $(SUSTAINED_REPORT_$*) \
	    --share $(IDLE_SHARE)

# CHECKS OF THE IDLE CHECK
# The check passes within the share and fails over it, against a run of
# another grade and without a report. The bench fails on the netlists when
# its window starts with commands in flight, and the timer run when the
# activity is of another grade. Needs a measured 1450 grade.
idle_case = $(PYTHON) scripts/check_idle_power.py --idle $(CASES)/power/$(1).json --sustained $(CASES)/power/$(2).json

.PHONY: test-idle-power
test-idle-power:
	$(call idle_case,idle_within,sustained_1450)
	$(call expect_failure,$(call idle_case,idle_over,sustained_1450),over 10%)
	$(call expect_failure,$(call idle_case,idle_other_grade,sustained_1450),the sustained run is at 0.6896 ns)
	$(call expect_failure,$(call idle_case,idle_within,missing),cannot run)
	@mkdir -p $(POWER_DIR)/cases
	$(call expect_failure,$(PYTHON) scripts/idle_activity.py --netlist $(TOP_BUILD)/final.v $(TILE_BUILD)/final.v \
	    --models $(SCAN_MODELS) $(MEMORY_MODELS) --simulator "$(IDLE_SIMULATOR)" --period-ns $(PERIOD_NS_1450) \
	    --work $(POWER_DIR)/sim --dump $(POWER_DIR)/cases/in_flight.vcd --plusargs +skip_drain=1,still in flight)
	$(call expect_failure,env THREADS=$(CHECKS_THREADS) POWER_DIR=$(POWER_DIR)/cases DATABASE=$(TOP_BUILD)/final.odb \
	    SPEF=$(TOP_BUILD)/final.spef SDC=$(TOP_BUILD)/final.sdc PERIOD_PS=$(PERIOD_PS_1550) \
	    MACRO_LIBS="$(TILE_BUILD)/mma_tile_typical.lib $(MEMORY_LIBS)" BLOCKS=mma_tile MACROS="$(MEMORIES)" \
	    SCOPES=top=idle_tb/dut ACTIVITY=$(POWER_DIR)/1450/idle.vcd $(PNR) scripts/idle_power.tcl,not $(PERIOD_PS_1550) ps)
	@echo "the idle check, bench and timer run failed on their bad inputs"
