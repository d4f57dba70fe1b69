# GSC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD_ROOT ?= build
THREADS ?= 4
OPENROAD = openroad -no_init -exit -threads $(THREADS)

include flow/settings.mk

quote = '$(subst ','\'',$(1))'

.PHONY: FORCE
FORCE:

# Stage keys
#
# A stage runs again when its key changes. The key holds the previous stage's
# key, a hash of every input file and the stage's settings, so new file dates
# alone rebuild nothing. Call as $(call stage_key,LEVEL,STAGE,PREVIOUS).
define stage_key
$(BUILD_ROOT)/$(1)/keys/$(2).key: $(if $(3),$(BUILD_ROOT)/$(1)/keys/$(3).key) $$($(1)_$(2)_INPUTS) FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(call quote,$$($(1)_$(2)_ENV)) > $$@.settings
	@{ $(if $(3),cat $(BUILD_ROOT)/$(1)/keys/$(3).key;) sha256sum $$($(1)_$(2)_INPUTS) $$@.settings; $$($(1)_$(2)_TOOL); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# Edge-crossing tile
ECU := $(BUILD_ROOT)/ecu
ecu_SLOW_LIBS := $(call cell_lib,slow) $(call sram_libs,slow,$(ecu_MACROS))
ecu_LEFS := $(TECH_LEF) $(CELL_LEF) $(call sram_lefs,$(ecu_MACROS))
ecu_SESSION := LEVEL=ecu TOP=$(ecu_TOP) BUILD_DIR=$(ECU) SLOW_LIBS='$(ecu_SLOW_LIBS)' \
    SDC='$(ecu_SDC)' SHIFT_SDC='$(ecu_SHIFT_SDC)' RC_TCL=$(RC_TCL)
ecu_SESSION_INPUTS := flow/ecu/session.tcl $(ecu_SLOW_LIBS) $(ecu_SDC) $(ecu_SHIFT_SDC) $(RC_TCL)

ecu_synth_INPUTS = $(ecu_FILES) flow/synth.tcl $(call cell_lib,slow) $(call sram_libs,slow,$(ecu_MACROS))
ecu_synth_ENV = LEVEL=ecu TOP=$(ecu_TOP) OUT_DIR=$(ECU) RTL_FILES='$(ecu_FILES)' \
    CELL_LIB=$(call cell_lib,slow) MACRO_LIBS='$(call sram_libs,slow,$(ecu_MACROS))' \
    BLACKBOXES='$(ecu_BLACKBOXES)' CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) DONT_USE='$(DONT_USE)'
ecu_synth_TOOL = yosys -V
$(eval $(call stage_key,ecu,synth,))

ecu_floorplan_INPUTS = flow/ecu/floorplan.tcl flow/scan.tcl $(ecu_LEFS) $(ecu_SESSION_INPUTS)
ecu_floorplan_ENV = $(ecu_SESSION) LEFS='$(ecu_LEFS)' TILE_HEIGHT=$(ecu_TILE_HEIGHT) \
    MACRO_HALO=$(ecu_MACRO_HALO)
ecu_floorplan_TOOL = openroad -version
$(eval $(call stage_key,ecu,floorplan,synth))

ecu_pdn_INPUTS = flow/ecu/pdn.tcl $(ecu_SESSION_INPUTS)
ecu_pdn_ENV = $(ecu_SESSION)
ecu_pdn_TOOL = openroad -version
$(eval $(call stage_key,ecu,pdn,floorplan))

ecu_place_INPUTS = flow/ecu/place.tcl flow/scan.tcl $(ecu_SESSION_INPUTS)
ecu_place_ENV = $(ecu_SESSION) PLACE_DENSITY=$(ecu_PLACE_DENSITY) PLACE_PADDING=$(ecu_PLACE_PADDING)
ecu_place_TOOL = openroad -version
$(eval $(call stage_key,ecu,place,pdn))

ecu_FAST_LIBS := $(call cell_lib,fast) $(call sram_libs,fast,$(ecu_MACROS))
ecu_cts_INPUTS = flow/ecu/cts.tcl flow/hold_record.tcl $(ecu_SESSION_INPUTS) $(ecu_FAST_LIBS)
ecu_cts_ENV = $(ecu_SESSION) FAST_LIBS='$(ecu_FAST_LIBS)' CTS_CLUSTER_SIZE=$(ecu_CTS_CLUSTER_SIZE) \
    CTS_CLUSTER_DIAMETER=$(ecu_CTS_CLUSTER_DIAMETER) CTS_BUFFER_DISTANCE=$(ecu_CTS_BUFFER_DISTANCE) \
    CTS_BUFFERS='$(ecu_CTS_BUFFERS)' HOLD_MARGIN=$(ecu_HOLD_MARGIN) PLACE_PADDING=$(ecu_PLACE_PADDING)
ecu_cts_TOOL = openroad -version
$(eval $(call stage_key,ecu,cts,place))

ecu_VIEW_LIBS = $(foreach corner,$(ecu_VIEW_CORNERS),$(call cell_lib,$(corner)) $(call sram_libs,$(corner),$(ecu_MACROS)))
ecu_views_INPUTS = flow/ecu/views.tcl flow/ecu/antenna.py flow/parasitics.tcl $(ecu_SESSION_INPUTS) $(ecu_VIEW_LIBS)
ecu_views_ENV = $(ecu_SESSION)
ecu_views_TOOL = openroad -version
$(eval $(call stage_key,ecu,views,finish))

ecu_route_INPUTS = flow/ecu/route.tcl flow/parasitics.tcl flow/hold_record.tcl $(ecu_SESSION_INPUTS) $(ecu_FAST_LIBS) $(RCX_RULES)
ecu_route_ENV = $(ecu_SESSION) FAST_LIBS='$(ecu_FAST_LIBS)' HOLD_MARGIN=$(ecu_HOLD_MARGIN) SETUP_MARGIN=$(ecu_SETUP_MARGIN) \
    LAYER_ADJUSTMENTS='$(ecu_LAYER_ADJUSTMENTS)' DIODE_CELL=$(ecu_DIODE_CELL) RCX_RULES=$(RCX_RULES)
ecu_route_TOOL = openroad -version
$(eval $(call stage_key,ecu,route,cts))

ecu_finish_INPUTS = flow/ecu/finish.tcl flow/parasitics.tcl flow/ecu/stream.py $(ecu_SESSION_INPUTS) $(ecu_FAST_LIBS) $(ecu_LEFS) $(ecu_GDS) \
    $(KLAYOUT_TECH) $(KLAYOUT_MAP)
ecu_finish_ENV = $(ecu_SESSION) FAST_LIBS='$(ecu_FAST_LIBS)' FILL_CELLS='$(ecu_FILL_CELLS)' LEFS='$(ecu_LEFS)' \
    GDS_FILES='$(ecu_GDS)' \
    KLAYOUT_TECH=$(KLAYOUT_TECH) KLAYOUT_MAP=$(KLAYOUT_MAP)
ecu_finish_TOOL = openroad -version; $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'
$(eval $(call stage_key,ecu,finish,route))

.PHONY: synth-ecu floorplan-ecu pdn-ecu place-ecu cts-ecu views-ecu route-ecu finish-ecu clean-ecu

synth-ecu: $(ECU)/synth.v
floorplan-ecu: $(ECU)/2_floorplan.odb
pdn-ecu: $(ECU)/3_pdn.odb
place-ecu: $(ECU)/4_place.odb
cts-ecu: $(ECU)/5_cts.odb
views-ecu: $(ECU)/views/ecu.lef $(foreach corner,$(ecu_VIEW_CORNERS),$(ECU)/views/ecu_$($(corner)_CELLS).lib)
route-ecu: $(ECU)/6_route.odb
finish-ecu: $(ECU)/6_final.gds

$(ECU)/synth.v: $(ECU)/keys/synth.key
	@test -n "$(ecu_FILES)" || { echo "synth-ecu: no RTL files (designs/ecu.json is missing or has no files)"; exit 1; }
	@mkdir -p $(ECU)/logs
	env $(ecu_synth_ENV) yosys -q -l $(ECU)/logs/1_synth.log -c flow/synth.tcl

$(ECU)/2_floorplan.odb: $(ECU)/keys/floorplan.key $(ECU)/synth.v
	env $(ecu_floorplan_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(ECU)/logs/2_floorplan.log flow/ecu/floorplan.tcl

$(ECU)/3_pdn.odb: $(ECU)/keys/pdn.key $(ECU)/2_floorplan.odb
	env $(ecu_pdn_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(ECU)/logs/3_pdn.log flow/ecu/pdn.tcl

$(ECU)/4_place.odb: $(ECU)/keys/place.key $(ECU)/3_pdn.odb
	env $(ecu_place_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(ECU)/logs/4_place.log flow/ecu/place.tcl

$(ECU)/5_cts.odb: $(ECU)/keys/cts.key $(ECU)/4_place.odb
	env $(ecu_cts_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(ECU)/logs/5_cts.log flow/ecu/cts.tcl

# Write each view in a session of its own, since a session with several
# corners gives every view the slow corner's clock-to-output.
$(ECU)/views/ecu.lef: $(ECU)/keys/views.key $(ECU)/6_final.odb
	env $(ecu_views_ENV) THREADS=$(THREADS) VIEW=lef $(OPENROAD) -log $(ECU)/logs/6_views_lef.log flow/ecu/views.tcl

define ecu_view
$(ECU)/views/ecu_$($(1)_CELLS).lib: $(ECU)/keys/views.key $(ECU)/6_final.odb
	env $(ecu_views_ENV) THREADS=$(THREADS) VIEW=liberty CORNER=$($(1)_CELLS) VIEW_CORNER=$(1) \
	    CORNER_LIBS='$(call cell_lib,$(1)) $(call sram_libs,$(1),$(ecu_MACROS))' \
	    $(OPENROAD) -log $(ECU)/logs/6_views_$(1).log flow/ecu/views.tcl
endef
$(foreach corner,$(ecu_VIEW_CORNERS),$(eval $(call ecu_view,$(corner))))

$(ECU)/6_route.odb: $(ECU)/keys/route.key $(ECU)/5_cts.odb
	env $(ecu_route_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(ECU)/logs/6_route.log flow/ecu/route.tcl

$(ECU)/6_final.odb: $(ECU)/keys/finish.key $(ECU)/6_route.odb
	env $(ecu_finish_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(ECU)/logs/7_finish.log flow/ecu/finish.tcl

$(ECU)/6_final.gds: $(ECU)/keys/finish.key $(ECU)/6_final.odb
	env $(ecu_finish_ENV) DEF=$(ECU)/6_final.def GDS=$@ \
	    $(PYTHON_EXE) flow/ecu/stream.py 2>&1 | tee $(ECU)/logs/7_stream.log

clean-ecu:
	rm -rf $(ECU)

# Flow checks in CI
ecu_CHECK_ENV = $(ecu_SESSION) CHECK_DB=$(ECU)/4_place.odb
.PHONY: ci-flow ci-flow-bad ci-views-bad early-ecu

ci-flow: $(ECU)/4_place.odb
	env $(ecu_CHECK_ENV) THREADS=$(THREADS) $(OPENROAD) -log $(ECU)/logs/ci_flow_func.log scripts/flow_checks.tcl
	env $(ecu_CHECK_ENV) SDC=$(ecu_SHIFT_SDC) THREADS=$(THREADS) $(OPENROAD) -log $(ECU)/logs/ci_flow_shift.log \
	    scripts/flow_checks.tcl

# Run the flow checks on constraints and databases that they must refuse,
# and pass only when each case fails for its own reason
ci_flow_cases := ecu_unknown_port.sdc:sdc ecu_unbudgeted_output.sdc:constrained \
    ecu_bank_off_grid.tcl:macros ecu_supply_cut.tcl:supply

ci-flow-bad: $(ECU)/4_place.odb
	@mkdir -p $(ECU)/logs $(ECU)/cases
	@for case in $(ci_flow_cases); do \
	    file=tests/cases/$${case%%:*}; kind=$${case##*:}; log=$(ECU)/logs/ci_flow_bad_$$kind.log; \
	    echo "ci-flow-bad: checking $$file"; \
	    if [ $${file##*.} = sdc ]; then settings="SDC=$$file CHECK_DB=$(ECU)/4_place.odb"; else \
	        env CHECK_DB=$(ECU)/4_place.odb CASE_DB=$(ECU)/cases/$$kind.odb $(OPENROAD) $$file | grep "^case:"; \
	        settings="SDC=$(ecu_SDC) CHECK_DB=$(ECU)/cases/$$kind.odb"; fi; \
	    if env $(ecu_SESSION) $$settings THREADS=$(THREADS) $(OPENROAD) -log $$log scripts/flow_checks.tcl \
	        > /dev/null; then echo "ci-flow-bad: the flow checks passed $$file"; exit 1; fi; \
	    grep -q "FLOW CHECK FAIL $$kind" $$log || { echo "ci-flow-bad: $$file failed, but not in $$kind"; exit 1; }; \
	    grep "FLOW CHECK FAIL" $$log; \
	    echo "ci-flow-bad: $$file fails in $$kind, as it must"; \
	done

# Run the antenna generator on a tile whose input reaches no gate, which it
# must refuse
ci-views-bad: $(ECU)/6_final.odb
	@mkdir -p $(ECU)/logs $(ECU)/cases
	env CHECK_DB=$(ECU)/6_final.odb CASE_DB=$(ECU)/cases/pin_no_gate.odb $(OPENROAD) tests/cases/ecu_pin_no_gate.tcl \
	    | grep "^case:"
	@if openroad -python -no_init -exit -threads $(THREADS) flow/ecu/antenna.py $(ECU)/cases/pin_no_gate.odb /dev/null \
	    $(ECU)/cases/pin_no_gate.lef > $(ECU)/logs/ci_views_bad.log 2>&1; then \
	    echo "ci-views-bad: the generator wrote areas for a pin without a gate"; exit 1; fi
	@grep -q 'ERROR input cfg_addr\[0\] reaches no gate' $(ECU)/logs/ci_views_bad.log || \
	    { echo "ci-views-bad: the generator failed, but not on the pin without a gate"; exit 1; }
	@grep ERROR $(ECU)/logs/ci_views_bad.log
	@echo "ci-views-bad: the generator refused a pin without a gate, as it must"

early-ecu: $(ECU)/4_place.odb
	signoff run signoff/ecu.toml --early $(ECU)/4_place.odb

include flow/src.mk
-include flow/gsc/gsc.mk
-include flow/gsc/stream.mk
include flow/measure.mk
include flow/scan_flush.mk
include flow/board_timing.mk
include flow/handoff.mk

# Project tests, as CI runs them
.PHONY: test
test:
	THREADS=$(THREADS) scripts/run_tests.sh

# Routed pictures of the chip and the tile for the documents
.PHONY: picture
picture: $(GSC)/final.odb $(ECU)/6_final.odb
	env PICTURE_DB=$(GSC)/final.odb PICTURE_PNG=doc/images/gsc_routed.png \
	    $(OPENROAD) -log $(GSC)/logs/picture.log scripts/layout_picture.tcl
	env PICTURE_DB=$(ECU)/6_final.odb PICTURE_PNG=doc/images/ecu_routed.png \
	    $(OPENROAD) -log $(ECU)/logs/picture.log scripts/layout_picture.tcl

# Full build and sign-off of both levels, with the own measurements
# RECORD=1 renews runs/signoff.csv (signoff run --record at both levels).
.PHONY: signoff
signoff:
	THREADS=$(THREADS) BUILD_ROOT=$(BUILD_ROOT) RECORD=$(RECORD) scripts/signoff_all.sh

# Four-state check that no output is unknown once reset has acted, and its
# bad case, a run with the reset left out, which must fail
.PHONY: xcheck xcheck-bad
xcheck: $(SRC)/design.json
	XCHECK_SOURCES=$(SRC) scripts/xcheck.sh

xcheck-bad: $(SRC)/design.json
	@if XCHECK_SOURCES=$(SRC) scripts/xcheck.sh +skip_reset; then echo "xcheck-bad: the check passed a chip that was never reset"; exit 1; fi
	@echo "xcheck-bad: the check failed without a reset, as it must"
