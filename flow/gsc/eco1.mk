# Chip ECO 1: single-cell sort mode on the released chip
#
# The release's sources and scripts stay as they are and still build the
# release chip under $(GSC). The patch in eco/ goes onto a copy of rtl/,
# model/ and tb/, whose synthesis is carried into the release's final
# database by flow/gsc/eco_function.tcl.

GSC_ECO := $(BUILD_ROOT)/gsc_eco1
ECO_PATCH ?= eco/single_cell_mode.patch
ECO_SRC := $(GSC_ECO)/src
ECO_TESTS := +test=single_cell
ECO_COPIED := $(gsc_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.v) design.json
gsc_eco1_FILES = $(addprefix $(ECO_SRC)/,$(gsc_FILES))

# Patched copy of the sources
gsc_eco1_src_INPUTS = $(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py
gsc_eco1_src_ENV = ECO_TESTS='$(ECO_TESTS)'
gsc_eco1_src_TOOL = patch --version | head -n 1
$(eval $(call stage_key,gsc_eco1,src,))

$(ECO_SRC)/design.json: $(GSC_ECO)/keys/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(filter-out design.json,$(ECO_COPIED)) $(ECO_SRC)/
	@if ! patch -d $(ECO_SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch -r - < $(ECO_PATCH) \
	    > $(GSC_ECO)/patch.log 2>&1; then \
	    cat $(GSC_ECO)/patch.log; echo "eco: $(ECO_PATCH) does not apply to this checkout's sources"; \
	    rm -rf $(ECO_SRC); exit 1; fi
	cat $(GSC_ECO)/patch.log
	python3 scripts/eco_design.py design.json $(ECO_SRC) $(ECO_TESTS) > $@.new
	mv $@.new $@

eco1-src: $(ECO_SRC)/design.json
$(gsc_eco1_FILES): $(ECO_SRC)/design.json ;

# Synthesis of the patched RTL, by the release's script
# The patched file list follows the release's in the settings, and env takes
# the last.
# The key holds the patched RTL alone, so that a change to the bench or the
# model leaves the layout as it is.
gsc_eco1_synth_INPUTS = $(filter-out %/rtl/ecu.v,$(gsc_eco1_FILES)) flow/synth.tcl $(call cell_lib,slow) \
    $(gsc_MACRO_LIBS) $(GSC_ECU_VIEWS)/ecu_$(slow_CELLS).lib
gsc_eco1_synth_ENV = $(subst OUT_DIR=$(GSC) ,OUT_DIR=$(GSC_ECO) ,$(gsc_synth_ENV)) \
    RTL_FILES='$(filter-out %/rtl/ecu.v,$(gsc_eco1_FILES))'
gsc_eco1_synth_TOOL = yosys -V
$(eval $(call stage_key,gsc_eco1,synth,))

$(GSC_ECO)/synth.v: $(GSC_ECO)/keys/synth.key
	@mkdir -p $(GSC_ECO)/logs
	env $(gsc_eco1_synth_ENV) yosys -q -l $(GSC_ECO)/logs/1_synth.log -c flow/synth.tcl

# Generic netlists of both RTLs, to find what the patch reaches
ECO_GENERIC_ENV = TOP=$(gsc_TOP) CELL_LIB=$(call cell_lib,slow) MACRO_LIBS='$(gsc_MACRO_LIBS)' \
    BLOCK_LIBS=$(GSC_ECU_VIEWS)/ecu_$(slow_CELLS).lib BLACKBOXES='$(gsc_BLACKBOXES)'

$(GSC_ECO)/release_generic.v: $(GSC_ECO)/keys/synth.key flow/gsc/eco_generic.tcl
	@mkdir -p $(GSC_ECO)/logs
	env $(ECO_GENERIC_ENV) RTL_FILES='$(gsc_SYNTH_FILES)' OUT=$@ \
	    yosys -q -l $(GSC_ECO)/logs/1_generic_release.log -c flow/gsc/eco_generic.tcl

$(GSC_ECO)/patched_generic.v: $(GSC_ECO)/keys/synth.key flow/gsc/eco_generic.tcl
	@mkdir -p $(GSC_ECO)/logs
	env $(ECO_GENERIC_ENV) RTL_FILES='$(filter-out %/rtl/ecu.v,$(gsc_eco1_FILES))' OUT=$@ \
	    yosys -q -l $(GSC_ECO)/logs/1_generic_patched.log -c flow/gsc/eco_generic.tcl

# Carry the patched cones into the release's final database
ECO_LIBERTY = $(call cell_lib,slow) $(gsc_MACRO_LIBS) $(GSC_ECU_VIEWS)/ecu_$(slow_CELLS).lib
gsc_eco1_function_INPUTS = flow/gsc/eco_function.tcl flow/gsc/eco_place.tcl flow/gsc/eco_cones.py flow/gsc/eco_generic.tcl \
    $(GSC)/final.odb $(GSC)/synth.v $(GSC)/scan_chains.txt $(gsc_TIMING_INPUTS)
gsc_eco1_function_ENV = $(gsc_SESSION) RELEASE_DB=$(GSC)/final.odb RELEASE_SYNTH=$(GSC)/synth.v \
    RELEASE_CHAINS=$(GSC)/scan_chains.txt ECO_LIBERTY='$(ECO_LIBERTY)' PYTHON=python3
gsc_eco1_function_TOOL = openroad -version
$(eval $(call stage_key,gsc_eco1,function,synth))

$(GSC_ECO)/eco_route.odb: $(GSC_ECO)/keys/function.key $(GSC_ECO)/synth.v $(GSC_ECO)/release_generic.v \
    $(GSC_ECO)/patched_generic.v $(GSC)/final.odb
	env $(gsc_eco1_function_ENV) GSC_BUILD=$(GSC_ECO) THREADS=$(THREADS) \
	    $(OPENROAD) -log $(GSC_ECO)/logs/2_function.log flow/gsc/eco_function.tcl

# Repair timing on the new cells, and write the ECO chip's final views
gsc_eco1_timing_INPUTS = flow/gsc/eco_timing.tcl flow/gsc/eco_place.tcl flow/hold_record.tcl $(gsc_TIMING_INPUTS)
gsc_eco1_timing_ENV = $(gsc_SESSION)
gsc_eco1_timing_TOOL = openroad -version
$(eval $(call stage_key,gsc_eco1,timing,function))

# The round runs twice, as the release's ECO does: the second repairs on the
# first one's extraction, and passes the chip on when it meets the goals.
$(GSC_ECO)/final.odb: $(GSC_ECO)/keys/timing.key $(GSC_ECO)/eco_route.odb
	env $(gsc_eco1_timing_ENV) GSC_BUILD=$(GSC_ECO) THREADS=$(THREADS) ECO_FROM=eco_route ECO_TO=eco_time_1 \
	    ECO_STAGE=eco1_time $(OPENROAD) -log $(GSC_ECO)/logs/3_timing_1.log flow/gsc/eco_timing.tcl
	env $(gsc_eco1_timing_ENV) GSC_BUILD=$(GSC_ECO) THREADS=$(THREADS) ECO_FROM=eco_time_1 ECO_TO=final \
	    ECO_STAGE=eco1_time2 $(OPENROAD) -log $(GSC_ECO)/logs/3_timing.log flow/gsc/eco_timing.tcl

# Seal ring, stream and fill, as the release's
gsc_eco1_stream_INPUTS = $(gsc_stream_INPUTS)
gsc_eco1_stream_ENV = $(gsc_stream_ENV)
gsc_eco1_stream_TOOL = $(gsc_stream_TOOL)
$(eval $(call stage_key,gsc_eco1,stream,timing))
$(eval $(call chip_stream,$(GSC_ECO)))

# Write the sign-off configuration's frozen table from the stages' changes
$(GSC_ECO)/frozen.toml: $(GSC_ECO)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(GSC)/final.odb $@ $(GSC_ECO)/eco_changes.txt $(GSC_ECO)/eco1_time_changes.txt \
	    $(GSC_ECO)/eco1_time2_changes.txt

# Copy the table for review, or check that the copy is this build's
eco1-frozen: $(GSC_ECO)/frozen.toml
	cp $(GSC_ECO)/frozen.toml signoff/gsc_eco1_frozen.toml

eco1-frozen-check: $(GSC_ECO)/frozen.toml
	@cmp -s $(GSC_ECO)/frozen.toml signoff/gsc_eco1_frozen.toml || \
	    { diff signoff/gsc_eco1_frozen.toml $(GSC_ECO)/frozen.toml | head -n 20; \
	    echo "eco1-frozen-check: signoff/gsc_eco1_frozen.toml is not this build's; make eco1-frozen writes it"; exit 1; }
	@echo "eco1-frozen-check: the committed frozen table is this build's"

.PHONY: eco1-src synth-gsc-eco1 function-gsc-eco1 timing-gsc-eco1 stream-gsc-eco1 eco1-frozen eco1-frozen-check eco1-patch-bad
synth-gsc-eco1: $(GSC_ECO)/synth.v
function-gsc-eco1: $(GSC_ECO)/eco_route.odb
timing-gsc-eco1: $(GSC_ECO)/final.odb
stream-gsc-eco1: $(GSC_ECO)/final.gds $(GSC_ECO)/frozen.toml

# Apply a patch whose context this checkout does not have, which the copy
# step must refuse
eco1-patch-bad:
	@if $(MAKE) --no-print-directory eco1-src BUILD_ROOT=$(BUILD_ROOT)/eco1_patch_bad \
	    ECO_PATCH=tests/cases/eco_stale.patch > $(BUILD_ROOT)/eco1_patch_bad.log 2>&1; then \
	    echo "eco1-patch-bad: a stale patch was applied"; exit 1; fi
	@grep -q "does not apply" $(BUILD_ROOT)/eco1_patch_bad.log || \
	    { cat $(BUILD_ROOT)/eco1_patch_bad.log; echo "eco1-patch-bad: the copy failed, but not on the patch"; exit 1; }
	@grep "does not apply" $(BUILD_ROOT)/eco1_patch_bad.log
	@echo "eco1-patch-bad: the stale patch was refused, as it must be"

# Compare the netlists the wrong way round, so that the patch seems to remove
# the new flops, which the cone step must refuse
eco1-cones-bad: $(GSC_ECO)/synth.v $(GSC_ECO)/release_generic.v $(GSC_ECO)/patched_generic.v $(GSC)/synth.v
	@if python3 flow/gsc/eco_cones.py $(GSC_ECO)/patched_generic.v $(GSC_ECO)/release_generic.v $(GSC_ECO)/synth.v \
	    $(GSC)/synth.v /dev/null $(GSC_ECO)/cones_bad_edits.txt $(ECO_LIBERTY) > $(GSC_ECO)/logs/cones_bad.log 2>&1; then \
	    echo "eco1-cones-bad: the cone step took a patch that removes flops"; exit 1; fi
	@grep -q "removes state cells" $(GSC_ECO)/logs/cones_bad.log || \
	    { cat $(GSC_ECO)/logs/cones_bad.log; echo "eco1-cones-bad: the cone step failed, but not on the removed flops"; exit 1; }
	@grep "removes state cells" $(GSC_ECO)/logs/cones_bad.log
	@echo "eco1-cones-bad: the cone step refused the removed flops, as it must"

# Run the stage with a legalization reach of 1 um, in which the cones
# cannot be placed, and pass only when it stops there
eco1-place-bad: $(GSC_ECO)/synth.v $(GSC_ECO)/release_generic.v $(GSC_ECO)/patched_generic.v $(GSC)/final.odb
	@mkdir -p $(GSC_ECO)/place_bad/logs
	@cp $(GSC_ECO)/synth.v $(GSC_ECO)/release_generic.v $(GSC_ECO)/patched_generic.v $(GSC_ECO)/place_bad/
	@if env $(gsc_eco1_function_ENV) GSC_BUILD=$(GSC_ECO)/place_bad ECO_MAX_DISPLACEMENT='1 1' THREADS=$(THREADS) \
	    $(OPENROAD) -log $(GSC_ECO)/place_bad/logs/2_function.log flow/gsc/eco_function.tcl > /dev/null 2>&1; then \
	    echo "eco1-place-bad: the stage placed the cones within a micron"; exit 1; fi
	@grep -q "DPL-\|legalization moved" $(GSC_ECO)/place_bad/logs/2_function.log || \
	    { tail -n 20 $(GSC_ECO)/place_bad/logs/2_function.log; echo "eco1-place-bad: the stage failed, but not in legalization"; exit 1; }
	@grep "DPL-\|legalization moved" $(GSC_ECO)/place_bad/logs/2_function.log | tail -n 3
	@echo "eco1-place-bad: the stage refused cones that it could not place, as it must"
.PHONY: eco1-cones-bad eco1-place-bad
