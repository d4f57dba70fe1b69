# Chip level

GSC := $(BUILD_ROOT)/gsc
GSC_ECU_VIEWS ?= $(ECU)/views
GSC_NETLIST ?= $(GSC)/synth.v
GSC_ECU_SYNTH ?= $(ECU)/synth.rpt
gsc_BLOCK_LIBS := $(foreach corner,$(CORNERS),$(GSC_ECU_VIEWS)/ecu_$($(corner)_CELLS).lib)
gsc_MACRO_LIBS := $(gsc_PAD_LIB) $(call sram_libs,slow,$(gsc_MACROS))
gsc_SESSION := GSC_BUILD=$(GSC) GSC_NETLIST=$(GSC_NETLIST) ECU_VIEWS=$(GSC_ECU_VIEWS) ECU_SYNTH_REPORT=$(GSC_ECU_SYNTH)
gsc_SESSION_INPUTS := flow/gsc/settings.tcl $(GSC_ECU_VIEWS)/ecu.lef $(gsc_BLOCK_LIBS)

# Synthesis, by flow/synth.tcl
# The tile comes from its Liberty view alone: read_slang's black box of rtl/ecu.v carries the module's local
# parameters, which the Liberty cell lacks, and Yosys stops on the mismatch.
gsc_SYNTH_FILES = $(filter-out %/rtl/ecu.v,$(gsc_FILES))
gsc_synth_INPUTS = $(gsc_FILES) flow/synth.tcl $(call cell_lib,slow) $(gsc_MACRO_LIBS) \
    $(GSC_ECU_VIEWS)/ecu_$(slow_CELLS).lib
gsc_synth_ENV = LEVEL=gsc TOP=$(gsc_TOP) OUT_DIR=$(GSC) RTL_FILES='$(gsc_SYNTH_FILES)' \
    CELL_LIB=$(call cell_lib,slow) MACRO_LIBS='$(gsc_MACRO_LIBS)' \
    BLOCK_LIBS=$(GSC_ECU_VIEWS)/ecu_$(slow_CELLS).lib BLACKBOXES='$(gsc_BLACKBOXES)' \
    CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) DONT_USE='$(DONT_USE)'
gsc_synth_TOOL = yosys -V
$(eval $(call stage_key,gsc,synth,))

gsc_floorplan_INPUTS = flow/gsc/floorplan.tcl flow/scan.tcl $(gsc_SESSION_INPUTS)
gsc_floorplan_ENV = $(gsc_SESSION)
gsc_floorplan_TOOL = openroad -version
$(eval $(call stage_key,gsc,floorplan,synth))

gsc_macros_INPUTS = flow/gsc/macros.tcl $(gsc_SESSION_INPUTS)
gsc_macros_ENV = $(gsc_SESSION)
gsc_macros_TOOL = openroad -version
$(eval $(call stage_key,gsc,macros,floorplan))

gsc_pdn_INPUTS = flow/gsc/pdn.tcl $(gsc_SESSION_INPUTS)
gsc_pdn_ENV = $(gsc_SESSION)
gsc_pdn_TOOL = openroad -version
$(eval $(call stage_key,gsc,pdn,macros))

gsc_place_INPUTS = flow/gsc/place.tcl flow/repair.tcl flow/scan.tcl $(ECU)/scan_chains.txt $(gsc_SESSION_INPUTS) constraints/gsc_func.sdc
gsc_place_ENV = $(gsc_SESSION)
gsc_place_TOOL = openroad -version
$(eval $(call stage_key,gsc,place,pdn))

# The later stages time both modes at both corners (flow/gsc/timing.tcl)
gsc_TIMING_INPUTS = flow/gsc/timing.tcl flow/parasitics.tcl flow/repair.tcl $(gsc_SESSION_INPUTS) constraints/gsc_func.sdc constraints/gsc_shift.sdc

gsc_cts_INPUTS = flow/gsc/cts.tcl flow/hold_record.tcl flow/gsc/clock_balance.tcl flow/gsc/clock_budget.tcl $(gsc_TIMING_INPUTS)
gsc_cts_ENV = $(gsc_SESSION)
gsc_cts_TOOL = openroad -version
$(eval $(call stage_key,gsc,cts,place))

gsc_route_INPUTS = flow/gsc/route.tcl flow/hold_record.tcl $(gsc_TIMING_INPUTS)
gsc_route_ENV = $(gsc_SESSION)
gsc_route_TOOL = openroad -version
$(eval $(call stage_key,gsc,route,cts))

gsc_eco_INPUTS = flow/gsc/eco.tcl flow/gsc/eco_clock.tcl flow/gsc/clock_balance.tcl flow/hold_record.tcl $(gsc_TIMING_INPUTS)
gsc_eco_ENV = $(gsc_SESSION)
gsc_eco_TOOL = openroad -version
$(eval $(call stage_key,gsc,eco,route))

gsc_finish_INPUTS = flow/gsc/finish.tcl $(gsc_SESSION_INPUTS)
gsc_finish_ENV = $(gsc_SESSION)
gsc_finish_TOOL = openroad -version
$(eval $(call stage_key,gsc,finish,eco))

.PHONY: synth-gsc floorplan-gsc macros-gsc pdn-gsc place-gsc cts-gsc route-gsc eco-gsc finish-gsc check-gsc check-gsc-bad early-gsc clean-gsc

synth-gsc: $(GSC)/synth.v
floorplan-gsc: $(GSC)/2_floorplan.odb
macros-gsc: $(GSC)/3_macros.odb
pdn-gsc: $(GSC)/4_pdn.odb
place-gsc: $(GSC)/5_place.odb
cts-gsc: $(GSC)/6_cts.odb
route-gsc: $(GSC)/7_route.odb
eco-gsc: $(GSC)/8_eco.odb
finish-gsc: $(GSC)/final.odb

$(GSC)/synth.v: $(GSC)/keys/synth.key
	@test -n "$(gsc_FILES)" || { echo "synth-gsc: no RTL files (design.json is missing or has no files)"; exit 1; }
	@mkdir -p $(GSC)/logs
	env $(gsc_synth_ENV) yosys -q -l $(GSC)/logs/1_synth.log -c flow/synth.tcl

$(GSC)/2_floorplan.odb: $(GSC)/keys/floorplan.key $(GSC_NETLIST)
	@mkdir -p $(GSC)/logs
	env $(gsc_floorplan_ENV) $(OPENROAD) -log $(GSC)/logs/2_floorplan.log flow/gsc/floorplan.tcl

$(GSC)/3_macros.odb: $(GSC)/keys/macros.key $(GSC)/2_floorplan.odb
	env $(gsc_macros_ENV) $(OPENROAD) -log $(GSC)/logs/3_macros.log flow/gsc/macros.tcl

$(GSC)/4_pdn.odb: $(GSC)/keys/pdn.key $(GSC)/3_macros.odb
	env $(gsc_pdn_ENV) $(OPENROAD) -log $(GSC)/logs/4_pdn.log flow/gsc/pdn.tcl

$(GSC)/5_place.odb: $(GSC)/keys/place.key $(GSC)/4_pdn.odb
	env $(gsc_place_ENV) $(OPENROAD) -log $(GSC)/logs/5_place.log flow/gsc/place.tcl

$(GSC)/6_cts.odb: $(GSC)/keys/cts.key $(GSC)/5_place.odb
	env $(gsc_cts_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(GSC)/logs/6_cts.log flow/gsc/cts.tcl

$(GSC)/7_route.odb: $(GSC)/keys/route.key $(GSC)/6_cts.odb
	env $(gsc_route_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(GSC)/logs/7_route.log flow/gsc/route.tcl

$(GSC)/8_eco.odb: $(GSC)/keys/eco.key $(GSC)/7_route.odb
	env $(gsc_eco_ENV) THREADS=$(THREADS) ECO_FROM=7_route ECO_TO=8_eco_1 ECO_STAGE=eco1 \
	    $(OPENROAD) -log $(GSC)/logs/8_eco_1.log flow/gsc/eco.tcl
	env $(gsc_eco_ENV) THREADS=$(THREADS) ECO_FROM=8_eco_1 ECO_TO=8_eco ECO_STAGE=eco2 \
	    $(OPENROAD) -log $(GSC)/logs/8_eco.log flow/gsc/eco.tcl

$(GSC)/final.odb: $(GSC)/keys/finish.key $(GSC)/8_eco.odb
	env $(gsc_finish_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(GSC)/logs/9_finish.log flow/gsc/finish.tcl

# Floorplan and scan targets of both levels
gsc_CHECK_ENV = $(gsc_SESSION) CHECK_GSC_DB=$(GSC)/5_place.odb CHECK_ECU_DB=$(ECU)/4_place.odb

check-gsc: $(GSC)/5_place.odb $(ECU)/4_place.odb
	env $(gsc_CHECK_ENV) $(OPENROAD) -log $(GSC)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Hold the check to a settings file that turns u_seg the wrong way, and pass
# only when it fails for that reason.
check-gsc-bad: $(GSC)/5_place.odb $(ECU)/4_place.odb
	@if env $(gsc_CHECK_ENV) CHECK_SETTINGS=tests/cases/gsc_settings_seg_r0.tcl \
	    $(OPENROAD) -log $(GSC)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl; then \
	    echo "check-gsc-bad: the floorplan check passed a wrong u_seg orientation"; exit 1; fi
	@grep -q "^MISS orientation/settings/seg" $(GSC)/logs/check_floorplan_bad.log || \
	    { echo "check-gsc-bad: the floorplan check failed, but not on the orientation"; exit 1; }
	@echo "check-gsc-bad: the floorplan check failed on the orientation, as it must"

early-gsc: $(GSC)/5_place.odb
	signoff run signoff/gsc.toml --early $(GSC)/5_place.odb

clean-gsc:
	rm -rf $(GSC)
