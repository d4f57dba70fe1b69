# Measurements across the levels

MEASURE := $(BUILD_ROOT)/measure
MEASURE_ECU_RUN ?= $(BUILD_ROOT)/signoff/ecu
MEASURE_GSC_RUN ?= $(BUILD_ROOT)/signoff/gsc
MEASURE_ECU_ODB ?= $(BUILD_ROOT)/ecu/6_final.odb
MEASURE_GSC_ODB ?= $(BUILD_ROOT)/gsc/final.odb
MEASURE_ECU_HOLD_CELLS ?= $(BUILD_ROOT)/ecu/hold_cells
MEASURE_GSC_HOLD_CELLS ?= $(BUILD_ROOT)/gsc/hold_cells
MEASURE_ECU_HOLD_STAGES ?= cts route
MEASURE_GSC_HOLD_STAGES ?= cts route eco1 eco2
MEASURE_MODES ?= func shift
MEASURE_CORNERS ?= slow fast
MEASURE_ECU_COPIES := $(foreach unit,0 1 2 3 4 5,u_core.g_unit[$(unit)].u_ecu)

# Limits from the GSC specification (Clocks, resets and modes; Power), and the
# hold buffer target from GSC sort controller (Targets and measured figures)
MEASURE_INSERTION_NS ?= 3.5
MEASURE_SKEW_NS ?= 0.6
MEASURE_HOLD_AREA_PCT ?= 8
MEASURE_IR_PCT ?= 3
MEASURE_SUPPLY_V ?= 1.2
MEASURE_UTILIZATION_PCT ?= 53
MEASURE_PINS ?= 80

# Die sizing at RTL freeze (GSC specification, Floorplan)
# Run 9's chip cells (483,224 um2), SRAMs (394,109 um2) and six tiles by their
# cells and bank (125,027 um2 each), the pad ring's own core side and the die
# that they fixed. Grid rounding is within the tolerance.
MEASURE_FREEZE_UM2 ?= 1627495
MEASURE_PAD_RING_CORE_UM ?= 1565
MEASURE_DIE_UM ?= 2427
MEASURE_UTILIZATION_TOLERANCE_PCT ?= 0.5

STA_SESSION = sta -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -exit

# Flat sessions
# The bond pads carry no timing and are the only cells without a view.
flat_CHIP_ENV = FLAT_TOP=gsc FLAT_TOP_RUN=$(MEASURE_GSC_RUN) FLAT_BLOCK=ecu FLAT_BLOCK_RUN=$(MEASURE_ECU_RUN) \
    FLAT_BLOCK_COPIES=$(words $(MEASURE_ECU_COPIES)) FLAT_SRAMS='$(gsc_MACROS)' FLAT_BLACK_BOXES=bondpad_70x70
flat_TILE_ENV = FLAT_TOP=ecu FLAT_TOP_RUN=$(MEASURE_ECU_RUN) FLAT_SRAMS='$(gsc_MACROS)' FLAT_MODE=func FLAT_CORNER=slow
clock_LIMITS = CLOCK_INSERTION_NS=$(MEASURE_INSERTION_NS) CLOCK_SKEW_NS=$(MEASURE_SKEW_NS)

# Run a flat script once for every mode and corner, and fail if any session fails
# Call as $(call flat_sessions,SCRIPT,SETTINGS)
define flat_sessions
	@mkdir -p $(MEASURE)/logs
	@failed=0; for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	    log=$(MEASURE)/logs/$(1)_$${mode}_$$corner.log; \
	    echo "$@: $$mode at $$corner, log $$log"; \
	    if ! env $(flat_CHIP_ENV) $(2) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/gsc_$$mode.sdc \
	        FLAT_REPORTS=$(MEASURE)/flat $(STA_SESSION) scripts/$(1).tcl 2>&1 | tee $$log | \
	        { grep -v '^Warning' || true; }; then failed=1; fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "$@: a session missed or failed"; exit 1; fi
endef

# Run a bad case, and pass only when the check fails with the expected line
# Call as $(call bad_case,LOG,COMMAND,PATTERN,CASE)
define bad_case
	@mkdir -p $(MEASURE)/logs
	@if $(2) > $(MEASURE)/logs/$(1).log 2>&1; then echo "$@: the check passed $(4)"; exit 1; fi
	@grep -q $(call quote,$(3)) $(MEASURE)/logs/$(1).log || \
	    { echo "$@: the check failed, but not on $(4); see $(MEASURE)/logs/$(1).log"; exit 1; }
	@grep $(call quote,$(3)) $(MEASURE)/logs/$(1).log
	@echo "$@: the check failed on $(4), as it must"
endef

.PHONY: measure-flat-timing measure-flat-timing-bad measure-clock measure-clock-bad
.PHONY: measure-hold-area measure-hold-area-bad measure-hold-area-case measure-utilization measure-utilization-bad
.PHONY: measure-ir measure-ir-bad measure-current measure-current-bad measure-pinout measure-pinout-bad
.PHONY: pad-list measure-pad-list-bad

# Flat timing
measure-flat-timing:
	$(call flat_sessions,flat_timing,)

flat_BAD = env $(flat_TILE_ENV) FLAT_SDC=tests/cases/measure_flat_hold.sdc FLAT_REPORTS=$(MEASURE)/flat_bad \
    $(STA_SESSION) scripts/flat_timing.tcl

measure-flat-timing-bad:
	$(call bad_case,flat_timing_bad,$(flat_BAD),^MISS hold/func/slow_1p08V_125C:,hold with 1 ns of uncertainty)

# Clock insertion delay and skew
measure-clock:
	$(call flat_sessions,clock_report,$(clock_LIMITS))

clock_BAD = env $(flat_TILE_ENV) FLAT_SDC=constraints/ecu_func.sdc CLOCK_INSERTION_NS=$(MEASURE_INSERTION_NS) \
    CLOCK_SKEW_NS=0.05 $(STA_SESSION) scripts/clock_report.tcl

measure-clock-bad:
	$(call bad_case,clock_report_bad,$(clock_BAD),^MISS skew/func/slow_1p08V_125C/clk/flops:,a skew limit of 0.05 ns)

# Hold cell area, each level with the records of its hold repair stages
hold_LEVELS = {$(MEASURE_ECU_ODB) $(MEASURE_ECU_HOLD_CELLS) $(MEASURE_ECU_HOLD_STAGES)} \
    {$(MEASURE_GSC_ODB) $(MEASURE_GSC_HOLD_CELLS) $(MEASURE_GSC_HOLD_STAGES)}

measure-hold-area:
	@mkdir -p $(MEASURE)/logs
	env HOLD_AREA_PCT=$(MEASURE_HOLD_AREA_PCT) HOLD_AREA_LEVELS='$(hold_LEVELS)' \
	    $(OPENROAD) -log $(MEASURE)/logs/hold_area.log scripts/hold_area.tcl

# The placed tile serves for the bad cases, with a record of its own
# The record's cts stage names a flop, and it has no route stage at all.
# Call as $(call hold_BAD,STAGES)
hold_BAD = env HOLD_AREA_PCT=$(MEASURE_HOLD_AREA_PCT) \
    HOLD_AREA_LEVELS='{$(BUILD_ROOT)/ecu/4_place.odb tests/cases/hold_area_flop $(1)}' $(OPENROAD) scripts/hold_area.tcl

measure-hold-area-bad:
	$(call bad_case,hold_area_bad_cell,$(call hold_BAD,cts),^MISS hold_area/ecu/cts: product_valid_reg is a sg13g2_sdfrbpq_1,a record that names a flop)
	$(call bad_case,hold_area_bad_record,$(call hold_BAD,route),^MISS hold_area/ecu/route: no record,a stage without a record)

# Record two hold repairs on the tile's tree, take four cells out again, and check the result
# The margins lie above the flow's, so that repair has work on a tile that met its own margin.
MEASURE_HOLD_CASE_DB ?= $(ECU)/5_cts.odb
hold_CASE = $(MEASURE)/cases/hold_area

measure-hold-area-case:
	@rm -rf $(hold_CASE) && mkdir -p $(hold_CASE)
	env $(ecu_cts_ENV) BUILD_DIR=$(hold_CASE) THREADS=$(THREADS) CASE_SOURCE_DB=$(MEASURE_HOLD_CASE_DB) \
	    CASE_DB=$(hold_CASE)/case.odb CASE_STAGE=cts CASE_HOLD_MARGINS='0.1 0.14' CASE_REMOVE=4 CASE_REMOVE_STAGE=cts \
	    $(OPENROAD) -log $(hold_CASE)/repair.log tests/cases/hold_area_repair.tcl > /dev/null
	@grep '^hold_record:\|^case:' $(hold_CASE)/repair.log
	env HOLD_AREA_PCT=$(MEASURE_HOLD_AREA_PCT) HOLD_AREA_LEVELS='{$(hold_CASE)/case.odb $(hold_CASE)/hold_cells cts}' \
	    $(OPENROAD) -log $(hold_CASE)/check.log scripts/hold_area.tcl > /dev/null
	@grep '^hold_area: cts \|^PASS\|^MISS' $(hold_CASE)/check.log
	@added=$$(awk '/^hold_record: cts,/ { sum += $$3 } END { print sum + 0 }' $(hold_CASE)/repair.log); \
	    set -- $$(awk '/^hold_area: cts / { print $$3, $$4, $$5 }' $(hold_CASE)/check.log); \
	    if [ "$$added" -gt 4 ] && [ "$$1" = "$$added" ] && [ "$$2" -eq $$((added - 4)) ] && [ "$$3" = 4 ]; then \
	        echo "$@: $$added cells recorded, $$2 present and 4 removed, as the case made them"; \
	    else echo "$@: the case recorded $$added cells and removed 4, the check found $$1 recorded, $$2 present, $$3 removed"; \
	        exit 1; fi

# Utilization
utilization_ENV = UTILIZATION_TILES=ecu UTILIZATION_TARGET_PCT=$(MEASURE_UTILIZATION_PCT) \
    UTILIZATION_FREEZE_UM2=$(MEASURE_FREEZE_UM2) UTILIZATION_PAD_RING_CORE_UM=$(MEASURE_PAD_RING_CORE_UM) \
    UTILIZATION_DIE_UM=$(MEASURE_DIE_UM) UTILIZATION_TOLERANCE_PCT=$(MEASURE_UTILIZATION_TOLERANCE_PCT)

measure-utilization:
	@mkdir -p $(MEASURE)/logs
	env $(utilization_ENV) UTILIZATION_DBS='$(MEASURE_ECU_ODB) $(MEASURE_GSC_ODB)' \
	    $(OPENROAD) -log $(MEASURE)/logs/utilization.log scripts/utilization.tcl

# Bad cases: a tile whose cells overfill its core, and a chip whose die and
# core have grown since RTL freeze
utilization_BAD = env $(utilization_ENV) UTILIZATION_DBS=$(MEASURE)/cases/ecu_small_core.odb \
    $(OPENROAD) scripts/utilization.tcl
utilization_BIG_DIE = env $(utilization_ENV) UTILIZATION_DBS=$(MEASURE)/cases/gsc_big_die.odb \
    $(OPENROAD) scripts/utilization.tcl

measure-utilization-bad:
	@mkdir -p $(MEASURE)/cases
	env CASE_SOURCE_DB=$(MEASURE_ECU_ODB) CASE_DB=$(MEASURE)/cases/ecu_small_core.odb \
	    $(OPENROAD) tests/cases/measure_utilization_small_core.tcl | grep "^case:"
	$(call bad_case,utilization_bad,$(utilization_BAD),^MISS utilization/ecu:,a core smaller than its cells)
	env CASE_SOURCE_DB=$(MEASURE_GSC_ODB) CASE_DB=$(MEASURE)/cases/gsc_big_die.odb \
	    $(OPENROAD) tests/cases/measure_utilization_big_die.tcl | grep "^case:"
	$(call bad_case,utilization_big_die,$(utilization_BIG_DIE),^MISS core/gsc:,a die and core grown by 100 um)

# Static drop of each tile copy, both levels added
ir_ARGS = --copies $(foreach copy,$(MEASURE_ECU_COPIES),'$(copy)') --supply $(MEASURE_SUPPLY_V) \
    --limit-pct $(MEASURE_IR_PCT)

measure-ir:
	@mkdir -p $(MEASURE)/logs
	python3 scripts/ir_sum.py --tile-run $(MEASURE_ECU_RUN) --chip-run $(MEASURE_GSC_RUN) $(ir_ARGS) \
	    2>&1 | tee $(MEASURE)/logs/ir_sum.log

ir_BAD = python3 scripts/ir_sum.py --tile-run $(MEASURE_ECU_RUN) --chip-run tests/cases/measure_ir_hot_tile $(ir_ARGS)

measure-ir-bad:
	$(call bad_case,ir_sum_bad,$(ir_BAD),^MISS ir/VDD/u_core.g_unit\[3\].u_ecu:,a copy 37 mV down)

# Current density of the supply grids
measure-current:
	@mkdir -p $(MEASURE)/logs
	$(OPENROAD_PYTHON) scripts/current_density.py --tech-lef $(TECH_LEF) --run $(MEASURE_ECU_RUN) \
	    --run $(MEASURE_GSC_RUN) 2>&1 | tee $(MEASURE)/logs/current_density.log

current_BAD = $(OPENROAD_PYTHON) scripts/current_density.py --tech-lef $(TECH_LEF) --limit-scale 0.05 \
    --run $(MEASURE_ECU_RUN)

measure-current-bad:
	$(call bad_case,current_density_bad,$(current_BAD),^MISS current/ecu/VDD/Metal1:,5% of the Metal1 limit)

# Pinout and pad list against the pin table
MEASURE_PAD_LIST ?= doc/pads.rst

measure-pinout:
	@mkdir -p $(MEASURE)/logs
	$(OPENROAD_PYTHON) scripts/pinout.py --db $(MEASURE_GSC_ODB) --table doc/interface.rst \
	    --pad-list $(MEASURE_PAD_LIST) --pins $(MEASURE_PINS) 2>&1 | tee $(MEASURE)/logs/pinout.log

# Write the pad list from the chip database
PAD_LIST_COMMIT ?=

pad-list:
	$(OPENROAD_PYTHON) scripts/pad_list.py --db $(MEASURE_GSC_ODB) --out doc/pads_table.rst \
	    $(if $(PAD_LIST_COMMIT),--commit $(PAD_LIST_COMMIT))

# The ring is fixed at the floorplan, so the placed chip serves for the bad case.
pinout_BAD = $(OPENROAD_PYTHON) scripts/pinout.py --db $(BUILD_ROOT)/gsc/5_place.odb \
    --table tests/cases/measure_pinout_swapped.rst --pins $(MEASURE_PINS)

measure-pinout-bad:
	$(call bad_case,pinout_bad,$(pinout_BAD),^MISS order/pin 9:,pins 9 and 10 swapped)
	@test "$$(grep -c '^MISS' $(MEASURE)/logs/pinout_bad.log)" -eq 2 || \
	    { echo "$@: the check missed more than pins 9 and 10"; exit 1; }

pad_list_BAD = $(OPENROAD_PYTHON) scripts/pinout.py --db $(BUILD_ROOT)/gsc/5_place.odb --table doc/interface.rst \
    --pad-list tests/cases/measure_pad_list_changed.rst --pins $(MEASURE_PINS)

measure-pad-list-bad:
	$(call bad_case,pad_list_bad,$(pad_list_BAD),^MISS padlist/pin 34:,pin 34 on a 4 mA pad and pin 70 named IOVSS)
	@grep -q '^MISS padlist/pin 70:' $(MEASURE)/logs/pad_list_bad.log && \
	    test "$$(grep -c '^MISS' $(MEASURE)/logs/pad_list_bad.log)" -eq 2 || \
	    { echo "$@: the check did not miss exactly pins 34 and 70"; exit 1; }
