# Hand-off views of both levels

HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK ?= $(BUILD_ROOT)/handoff_work

# Inputs left by make signoff
# The SPEF files are sign-off's own extraction, on which timing was closed.
HANDOFF_GSC_ODB ?= $(BUILD_ROOT)/gsc/final.odb
HANDOFF_GSC_GDS ?= $(BUILD_ROOT)/gsc/final.gds
HANDOFF_ECU_ODB ?= $(BUILD_ROOT)/ecu/6_final.odb
HANDOFF_ECU_GDS ?= $(BUILD_ROOT)/ecu/6_final.gds
HANDOFF_ECU_VIEWS ?= $(BUILD_ROOT)/ecu/views
HANDOFF_GSC_PARASITICS ?= $(BUILD_ROOT)/signoff/gsc/parasitics
HANDOFF_ECU_PARASITICS ?= $(BUILD_ROOT)/signoff/ecu/parasitics
HANDOFF_CORNERS ?= $(CORNERS)
HANDOFF_MODES ?= func shift
HANDOFF_BLACK_BOXES ?= bondpad_70x70

# Step times
# A timed step leaves its lines in $(HANDOFF_WORK)/times for the guide's
# tables. The clock of a make run starts when make reads this file, and the
# load is the one-minute average at the end of the step.
HANDOFF_TIMES = $(HANDOFF_WORK)/times
handoff_STARTED := $(shell date +%s)
handoff_comma := ,
handoff_time = echo "handoff-time: $(1) $$(( $$(date +%s) - $(2) )) s, $(THREADS) threads, load $$(cut -d' ' -f1 /proc/loadavg)$(3)"

# Liberty of one corner
handoff_slow_PADS := slow_1p08V_3p0V_125C
handoff_typ_PADS := typ_1p2V_3p3V_25C
handoff_fast_PADS := fast_1p32V_3p6V_m40C
handoff_pad_lib = $(PLATFORM)/lib/sg13g2_io_$(handoff_$(1)_PADS).lib
handoff_libs = $(call cell_lib,$(1)) $(call handoff_pad_lib,$(1)) $(call sram_libs,$(1),$(gsc_MACROS))
handoff_tile_lib = $(HANDOFF_ECU_VIEWS)/ecu_$($(1)_CELLS).lib

# View file names
handoff_corner_names = $(foreach corner,$(HANDOFF_CORNERS),$($(corner)_CELLS))
HANDOFF_FILES := gsc.gds ecu.gds gsc.lef ecu.lef gsc.v ecu.v \
    $(foreach level,gsc ecu,$(foreach name,$(handoff_corner_names),$(level)_$(name).lib)) \
    $(foreach level,gsc ecu,$(foreach name,$(handoff_corner_names),$(level)_$(name).spef)) \
    $(foreach level,gsc ecu,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# Manifest rows (FILE,LEVEL,VIEW,CORNER,MODE,SOURCE)
handoff_ENTRIES := gsc.gds,gsc,gds,,,$(HANDOFF_GSC_GDS) ecu.gds,ecu,gds,,,$(HANDOFF_ECU_GDS) \
    gsc.lef,gsc,lef,,,$(HANDOFF_GSC_ODB) ecu.lef,ecu,lef,,,$(HANDOFF_ECU_VIEWS)/ecu.lef \
    gsc.v,gsc,netlist,,,$(HANDOFF_GSC_ODB)+$(HANDOFF_ECU_ODB) ecu.v,ecu,netlist,,,$(HANDOFF_ECU_ODB) \
    $(foreach corner,$(HANDOFF_CORNERS),gsc_$($(corner)_CELLS).lib,gsc,liberty,$($(corner)_CELLS),func,$(HANDOFF_GSC_ODB)+$(call handoff_tile_lib,$(corner))+$(HANDOFF_GSC_PARASITICS)/$($(corner)_CELLS).spef+constraints/gsc_func.sdc \
        ecu_$($(corner)_CELLS).lib,ecu,liberty,$($(corner)_CELLS),func,$(call handoff_tile_lib,$(corner)) \
        gsc_$($(corner)_CELLS).spef,gsc,spef,$($(corner)_CELLS),,$(HANDOFF_GSC_PARASITICS)/$($(corner)_CELLS).spef \
        ecu_$($(corner)_CELLS).spef,ecu,spef,$($(corner)_CELLS),,$(HANDOFF_ECU_PARASITICS)/$($(corner)_CELLS).spef) \
    $(foreach level,gsc ecu,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc,$(level),sdc,,$(mode),constraints/$(level)_$(mode).sdc))

# Check every input first
# A missing or empty input stops the hand-off before any view is written,
# and every such input is named at once.
handoff_INPUT_FILES = $(sort $(foreach var,$(filter handoff_%_INPUTS,$(.VARIABLES)),$($(var))))

.PHONY: handoff-inputs
handoff-inputs:
	@missing=0; for input in $(handoff_INPUT_FILES); do \
	    if [ ! -e $$input ]; then echo "handoff: $$input is missing"; missing=$$((missing + 1)); \
	    elif [ ! -s $$input ]; then echo "handoff: $$input is empty"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then \
	    echo "handoff: $$missing inputs missing or empty, so no view is written; the hand-off reads what make signoff left under $(BUILD_ROOT)"; \
	    exit 1; fi

# View keys
# A view depends on a hash of its inputs and settings, never on the input
# files themselves. Make would otherwise follow the inputs into the stage
# rules that made them and rebuild the chip.
# Call as $(eval $(call handoff_key,NAME)), with handoff_NAME_INPUTS and handoff_NAME_ENV set.
define handoff_key
$(HANDOFF_WORK)/keys/$(1).key: FORCE | handoff-inputs
	@scripts/handoff_key.sh $$@ $$(call quote,$$(handoff_$(1)_ENV)) $$(handoff_$(1)_INPUTS)
endef

# Copied views
# Call as $(call handoff_copy,NAME,SOURCE,FILE).
define handoff_copy
handoff_copy_$(1)_INPUTS := $(2)
$(HANDOFF_WORK)/keys/copy_$(1).key: FORCE | handoff-inputs
	@scripts/handoff_key.sh $$@ copy $(2)
$(HANDOFF)/$(3): $(HANDOFF_WORK)/keys/copy_$(1).key
	@mkdir -p $$(@D)
	cp $(2) $$@
endef
$(eval $(call handoff_copy,gsc_gds,$(HANDOFF_GSC_GDS),gsc.gds))
$(eval $(call handoff_copy,ecu_gds,$(HANDOFF_ECU_GDS),ecu.gds))
$(eval $(call handoff_copy,ecu_lef,$(HANDOFF_ECU_VIEWS)/ecu.lef,ecu.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,ecu_lib_$(corner),$(call handoff_tile_lib,$(corner)),ecu_$($(corner)_CELLS).lib))\
    $(eval $(call handoff_copy,gsc_spef_$(corner),$(HANDOFF_GSC_PARASITICS)/$($(corner)_CELLS).spef,gsc_$($(corner)_CELLS).spef))\
    $(eval $(call handoff_copy,ecu_spef_$(corner),$(HANDOFF_ECU_PARASITICS)/$($(corner)_CELLS).spef,ecu_$($(corner)_CELLS).spef)))
$(foreach level,gsc ecu,$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_copy,$(level)_sdc_$(mode),constraints/$(level)_$(mode).sdc,$(level)_$(mode).sdc))))

# Netlists
handoff_VIEWS_RUN = $(OPENROAD) -log $(HANDOFF_WORK)/logs/$(1).log scripts/handoff_views.tcl > /dev/null || \
    { tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }; grep '^handoff-views' $(HANDOFF_WORK)/logs/$(1).log

handoff_gsc_netlist_INPUTS = $(HANDOFF_GSC_ODB) scripts/handoff_views.tcl
handoff_gsc_netlist_ENV = HANDOFF_VIEW=netlist HANDOFF_DB=$(HANDOFF_GSC_ODB) HANDOFF_TOP=gsc
$(eval $(call handoff_key,gsc_netlist))

handoff_ecu_netlist_INPUTS = $(HANDOFF_ECU_ODB) scripts/handoff_views.tcl
handoff_ecu_netlist_ENV = HANDOFF_VIEW=netlist HANDOFF_DB=$(HANDOFF_ECU_ODB) HANDOFF_TOP=ecu
$(eval $(call handoff_key,ecu_netlist))

$(HANDOFF_WORK)/gsc_top.v: $(HANDOFF_WORK)/keys/gsc_netlist.key
	@mkdir -p $(HANDOFF_WORK)/logs
	env $(handoff_gsc_netlist_ENV) HANDOFF_OUT=$@ $(call handoff_VIEWS_RUN,gsc_netlist)

$(HANDOFF)/ecu.v: $(HANDOFF_WORK)/keys/ecu_netlist.key
	@mkdir -p $(HANDOFF_WORK)/logs
	env $(handoff_ecu_netlist_ENV) HANDOFF_OUT=$@ $(call handoff_VIEWS_RUN,ecu_netlist)

# Append the tile's module
$(HANDOFF)/gsc.v: $(HANDOFF_WORK)/gsc_top.v $(HANDOFF)/ecu.v
	cat $^ > $@

# Chip abstract
handoff_gsc_lef_INPUTS = $(HANDOFF_GSC_ODB) scripts/handoff_views.tcl
handoff_gsc_lef_ENV = HANDOFF_VIEW=lef HANDOFF_DB=$(HANDOFF_GSC_ODB) HANDOFF_TOP=gsc
$(eval $(call handoff_key,gsc_lef))

$(HANDOFF)/gsc.lef: $(HANDOFF_WORK)/keys/gsc_lef.key
	@mkdir -p $(HANDOFF_WORK)/logs $(@D)
	env $(handoff_gsc_lef_ENV) HANDOFF_OUT=$@ $(call handoff_VIEWS_RUN,gsc_lef)

# Chip timing models
# Write each corner in a session of its own, because with several corners
# loaded a written fast model gets the slow delays.
handoff_STA = sta -no_init -no_splash -exit -threads $(THREADS)

define handoff_liberty
handoff_gsc_lib_$(1)_LIBS = $(call handoff_libs,$(1)) $(call handoff_tile_lib,$(1))
handoff_gsc_lib_$(1)_INPUTS = $$(handoff_gsc_lib_$(1)_LIBS) $(HANDOFF_GSC_PARASITICS)/$($(1)_CELLS).spef \
    constraints/gsc_func.sdc scripts/handoff_liberty.tcl scripts/flat_session.tcl
handoff_gsc_lib_$(1)_ENV = HANDOFF_CORNER=$($(1)_CELLS) HANDOFF_LIBS='$$(handoff_gsc_lib_$(1)_LIBS)' \
    HANDOFF_SPEF=$(HANDOFF_GSC_PARASITICS)/$($(1)_CELLS).spef HANDOFF_SDC=constraints/gsc_func.sdc \
    HANDOFF_BLACK_BOXES='$(HANDOFF_BLACK_BOXES)'
$$(eval $$(call handoff_key,gsc_lib_$(1)))

$(HANDOFF)/gsc_$($(1)_CELLS).lib: $(HANDOFF_WORK)/keys/gsc_lib_$(1).key $(HANDOFF_WORK)/gsc_top.v
	@mkdir -p $(HANDOFF_WORK)/logs $$(@D)
	env $$(handoff_gsc_lib_$(1)_ENV) HANDOFF_NETLIST=$(HANDOFF_WORK)/gsc_top.v \
	    HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/gsc_func_model_$(1).sdc HANDOFF_OUT=$$@ \
	    $(handoff_STA) scripts/handoff_liberty.tcl > $(HANDOFF_WORK)/logs/gsc_lib_$(1).log 2>&1 || \
	    { grep -v '^Warning' $(HANDOFF_WORK)/logs/gsc_lib_$(1).log | tail -n 20; exit 1; }
	@grep '^handoff-liberty' $(HANDOFF_WORK)/logs/gsc_lib_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# Manifest
# Write it on every run, so that it names the commit in hand.
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_VIEWS) FORCE
	@python3 scripts/handoff_manifest.py write --dir $(HANDOFF) --build-root $(BUILD_ROOT) \
	    $(foreach entry,$(handoff_ENTRIES),--entry $(call quote,$(entry)))
	@mkdir -p $(HANDOFF_TIMES)
	@$(call handoff_time,views,$(handoff_STARTED)) | tee $(HANDOFF_TIMES)/views.time

# Read-back
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_JOBS ?= $(THREADS)
HANDOFF_TILE_COPIES ?= 6
HANDOFF_BLACK_BOX_LEFS ?= $(PLATFORM)/lef/bondpad_70x70.lef
handoff_CHECK_ENV = HANDOFF_FILES='$(HANDOFF_FILES)' HANDOFF_CHECK_JOBS=$(HANDOFF_CHECK_JOBS) \
    HANDOFF_CHECK_SDC_CORNER=$(slow_CELLS) \
    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CHECK_LIBS_$($(corner)_CELLS)='$(call handoff_libs,$(corner))') \
    HANDOFF_TECH_LEF=$(TECH_LEF) HANDOFF_BLACK_BOXES='$(HANDOFF_BLACK_BOXES)' \
    HANDOFF_BLACK_BOX_LEFS='$(HANDOFF_BLACK_BOX_LEFS)' HANDOFF_TILE_COPIES=$(HANDOFF_TILE_COPIES) PYTHON_EXE=$(PYTHON_EXE)
handoff_check = env $(handoff_CHECK_ENV) HANDOFF_CHECK_LOGS=$(2) scripts/handoff_check.sh $(1)

# Model against flat chip
# Each corner is timed with the func SDC as handed off and again with its
# set_timing_derate lines left out, since the model carries no derate.
HANDOFF_COMPARE_CORNERS ?= slow fast
handoff_COMPARE_ENV = CHECK_NAME=compare CHECK_TOP=gsc CHECK_NETLIST=$(HANDOFF_CHECK_DIR)/gsc.v \
    CHECK_TILE=ecu CHECK_TILE_COPIES=$(HANDOFF_TILE_COPIES) CHECK_BLACK_BOXES='$(HANDOFF_BLACK_BOXES)' \
    CHECK_WORK=$(HANDOFF_WORK)/compare
handoff_compare_CORNER_ENV = CHECK_LIBS='$(call handoff_libs,$(1))' CHECK_SPEF=$(HANDOFF_CHECK_DIR)/gsc_$($(1)_CELLS).spef \
    CHECK_TILE_SPEF=$(HANDOFF_CHECK_DIR)/ecu_$($(1)_CELLS).spef COMPARE_MODEL=$(HANDOFF_CHECK_DIR)/gsc_$($(1)_CELLS).lib
handoff_NO_DERATES_SDC = $(HANDOFF_WORK)/compare/gsc_func_no_derates.sdc

.PHONY: handoff-compare
handoff-compare:
	@mkdir -p $(HANDOFF_WORK)/compare $(HANDOFF_TIMES)
	@sed 's/^set_timing_derate/# handoff-compare: left out: &/' $(HANDOFF_CHECK_DIR)/gsc_func.sdc > $(handoff_NO_DERATES_SDC)
	@grep -q '^# handoff-compare: left out' $(handoff_NO_DERATES_SDC) || \
	    { echo "$@: $(HANDOFF_CHECK_DIR)/gsc_func.sdc sets no derate to leave out"; exit 1; }
	@$(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
	started=$$(date +%s); \
	for variant in derated no_derates; do \
	    folder=$(HANDOFF_WORK)/compare/$($(corner)_CELLS)_$$variant; mkdir -p $$folder; \
	    sdc=$(HANDOFF_CHECK_DIR)/gsc_func.sdc; [ $$variant = derated ] || sdc=$(handoff_NO_DERATES_SDC); \
	    for side in flat model; do \
	        echo "$@: $(corner), $$variant, $$side, log $$folder/$$side.log"; \
	        env $(handoff_COMPARE_ENV) $(call handoff_compare_CORNER_ENV,$(corner)) CHECK_VIEW=$$sdc \
	            COMPARE_SIDE=$$side COMPARE_OUT=$$folder/$$side.txt \
	            $(handoff_STA) scripts/handoff_compare.tcl > $$folder/$$side.log 2>&1 || \
	            { grep -v '^Warning' $$folder/$$side.log | tail -n 5; exit 1; }; \
	    done; \
	    python3 scripts/handoff_compare.py --flat $$folder/flat.txt --model $$folder/model.txt \
	        --corner $($(corner)_CELLS) | tee $$folder.txt; \
	done; \
	$(call handoff_time,compare_$(corner),$$started) | tee $(HANDOFF_TIMES)/compare_$(corner).time;)

.PHONY: handoff handoff-views handoff-check handoff-check-bad

handoff-views: $(HANDOFF)/MANIFEST.tsv

# Build and read back
# The record of a run goes to times/handoff_all.time when it wrote every
# view, to handoff_none.time when it wrote none and to handoff_some.time
# otherwise, so that a run with nothing to do keeps the times of a full one.
handoff: handoff-views
	@echo "handoff: reading the views in $(HANDOFF) back"
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_TIMES)
	@started=$$(date +%s); \
	    $(call handoff_check,$(HANDOFF),$(HANDOFF_WORK)/check) | tee $(HANDOFF_WORK)/logs/readback.log; \
	    $(call handoff_time,readback,$$started) | tee $(HANDOFF_TIMES)/readback.time
	@written=$$(find $(HANDOFF) -type f ! -name MANIFEST.tsv -newermt @$(handoff_STARTED) | wc -l); \
	    total=$(words $(HANDOFF_FILES)); \
	    if [ $$written -eq $$total ]; then kind=all; elif [ $$written -eq 0 ]; then kind=none; else kind=some; fi; \
	    { cat $(HANDOFF_TIMES)/views.time $(HANDOFF_TIMES)/readback.time; \
	      $(call handoff_time,handoff,$(handoff_STARTED),$(handoff_comma) $$written of $$total views written); } \
	        > $(HANDOFF_TIMES)/handoff_$$kind.time; \
	    tail -n 1 $(HANDOFF_TIMES)/handoff_$$kind.time
	@echo "handoff: the views are in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.tsv"

# Read back as it stands
handoff-check:
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(call handoff_check,$(HANDOFF_CHECK_DIR),$(HANDOFF_WORK)/check) | tee $(HANDOFF_WORK)/logs/readback.log

# Bad case, empty tile LEF
# The read-back must fail on ecu.lef and on the manifest, and on nothing else.
handoff_BAD_DIR = $(HANDOFF_WORK)/bad_empty_lef
handoff_BAD = $(call handoff_check,$(handoff_BAD_DIR),$(HANDOFF_WORK)/check_bad)

handoff-check-bad: $(HANDOFF)/MANIFEST.tsv
	@rm -rf $(handoff_BAD_DIR)
	@mkdir -p $(handoff_BAD_DIR)
	@for file in $(HANDOFF)/*; do ln -s $(abspath $(HANDOFF))/$${file##*/} $(handoff_BAD_DIR)/; done
	@rm $(handoff_BAD_DIR)/ecu.lef
	@: > $(handoff_BAD_DIR)/ecu.lef
	@echo "$@: $(handoff_BAD_DIR) holds the hand-off with an empty ecu.lef"
	$(call bad_case,handoff_check_bad,$(handoff_BAD),^FAIL ecu.lef: empty,an empty ecu.lef)
	@test "$$(grep -c '^FAIL' $(MEASURE)/logs/handoff_check_bad.log)" -eq 2 && \
	    grep -q '^FAIL MANIFEST.tsv: ecu.lef is empty' $(MEASURE)/logs/handoff_check_bad.log || \
	    { echo "$@: the check failed on more than ecu.lef and the manifest"; exit 1; }
	@grep '^FAIL' $(MEASURE)/logs/handoff_check_bad.log
	@mkdir -p $(HANDOFF_TIMES)
	@$(call handoff_time,check_bad,$(handoff_STARTED)) | tee $(HANDOFF_TIMES)/check_bad.time

# Tables of the hand-off guide
# They are read from the records of make handoff on an empty folder, make
# handoff again, make handoff-check-bad and make handoff-compare on one build.
HANDOFF_TABLES ?= doc/handoff_tables.rst
HANDOFF_GSC_SIGNOFF ?= $(BUILD_ROOT)/signoff/gsc
HANDOFF_ECU_SIGNOFF ?= $(BUILD_ROOT)/signoff/ecu
handoff_TABLES = python3 scripts/handoff_tables.py --handoff $(HANDOFF) \
    --folder-name $(patsubst $(BUILD_ROOT)/%,build/%,$(HANDOFF)) \
    --signoff-gsc $(HANDOFF_GSC_SIGNOFF) --signoff-ecu $(HANDOFF_ECU_SIGNOFF) \
    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$($(corner)_CELLS)) \
    $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) \
    $(foreach corner,$(HANDOFF_COMPARE_CORNERS),--compare $(corner))

.PHONY: handoff-tables handoff-tables-bad
handoff-tables:
	@test -n $(call quote,$(RUN)) -a -n $(call quote,$(COMMIT)) || \
	    { echo "$@: name the run and the commit that finished the chip, as in make $@ RUN='run 16' COMMIT=1a2b3c4"; exit 1; }
	$(handoff_TABLES) --work $(HANDOFF_WORK) --run $(call quote,$(RUN)) --build-commit $(call quote,$(COMMIT)) \
	    --out $(HANDOFF_TABLES)

# Bad case, one step log missing
# The work folder is copied as links without the fast corner's Liberty log.
handoff_TABLES_BAD_WORK = $(BUILD_ROOT)/handoff_tables_bad
handoff_TABLES_BAD = $(handoff_TABLES) --work $(handoff_TABLES_BAD_WORK) --run 'bad case' --build-commit 0000000 \
    --out $(handoff_TABLES_BAD_WORK)/tables.rst

handoff-tables-bad:
	@rm -rf $(handoff_TABLES_BAD_WORK)
	@mkdir -p $(handoff_TABLES_BAD_WORK)
	@cp -rs $(abspath $(HANDOFF_WORK))/times $(abspath $(HANDOFF_WORK))/logs $(abspath $(HANDOFF_WORK))/compare \
	    $(abspath $(HANDOFF_WORK))/gsc_top.v $(handoff_TABLES_BAD_WORK)/
	@rm $(handoff_TABLES_BAD_WORK)/logs/gsc_lib_fast.log
	@echo "$@: $(handoff_TABLES_BAD_WORK) holds the hand-off records without logs/gsc_lib_fast.log"
	$(call bad_case,handoff_tables_bad,$(handoff_TABLES_BAD),^MISS handoff/logs/gsc_lib_fast.log: missing,a missing Liberty log)
	@test "$$(grep -c '^MISS' $(MEASURE)/logs/handoff_tables_bad.log)" -eq 1 || \
	    { echo "$@: the script missed more than the one log"; exit 1; }
	@test ! -e $(handoff_TABLES_BAD_WORK)/tables.rst || { echo "$@: the script wrote tables without the log"; exit 1; }
