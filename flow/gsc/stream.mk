# Chip stream, seal ring and fill

# Layouts, read in place
# The kit's SRAM layouts come from the PDK, as their LEFs do, and the tile's
# from its own stream.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING_SCRIPT := $(KIT_KLAYOUT)/tech/scripts/sealring.py
gsc_STREAM_LEFS := $(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
    $(call sram_lefs,$(gsc_MACROS)) $(GSC_ECU_VIEWS)/ecu.lef
gsc_STREAM_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
    $(foreach macro,$(gsc_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
gsc_BLOCK_GDS := $(ECU)/6_final.gds

# Metal fill keeps clear of these cells on the layers that they draw
# The corner pads draw TopMetal2 with 45-degree edges, beside which the fill's
# square corners broke TM2Fil.c (12 markers in run 9), so they are kept clear too.
gsc_FILL_KEEP_CLEAR := RM_IHPSG13_* bondpad_* sg13g2_Corner

gsc_stream_INPUTS = flow/gsc/stream.py flow/gsc/fill.py $(gsc_STREAM_LEFS) $(gsc_STREAM_GDS) $(gsc_BLOCK_GDS) \
    $(KLAYOUT_TECH) $(KLAYOUT_MAP) $(SEALRING_SCRIPT)
gsc_stream_ENV = TOP=$(gsc_TOP) LEFS='$(gsc_STREAM_LEFS)' GDS_FILES='$(gsc_STREAM_GDS)' BLOCK_GDS='$(gsc_BLOCK_GDS)' \
    KLAYOUT_TECH=$(KLAYOUT_TECH) KLAYOUT_MAP=$(KLAYOUT_MAP) FILL_KEEP_CLEAR='$(gsc_FILL_KEEP_CLEAR)'
gsc_stream_TOOL = klayout -v; $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'
$(eval $(call stage_key,gsc,stream,finish))

.PHONY: stream-gsc
stream-gsc: $(GSC)/final.gds

# Seal ring, stream and fill of a chip build folder, $(1)
define chip_stream
$(1)/sealring.gds: $(1)/keys/stream.key $(1)/final.odb
	@mkdir -p $(1)/logs
	read -r x y width height < <(awk '/^UNITS DISTANCE MICRONS/ {units = $$$$4} \
	    /^DIEAREA/ {print $$$$3 / units, $$$$4 / units, ($$$$7 - $$$$3) / units, ($$$$8 - $$$$4) / units; exit}' $(1)/final.def); \
	env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(SEALRING_SCRIPT) \
	    -rd width=$$$$width -rd height=$$$$height -rd offset_x=$$$$x -rd offset_y=$$$$y -rd output=$$@ \
	    2>&1 | tee $(1)/logs/10_sealring.log

$(1)/stream.gds: $(1)/keys/stream.key $(1)/final.odb $(1)/sealring.gds
	env $(gsc_stream_ENV) DEF=$(1)/final.def SEALRING_GDS=$(1)/sealring.gds GDS=$$@ \
	    $(PYTHON_EXE) flow/gsc/stream.py 2>&1 | tee $(1)/logs/10_stream.log

$(1)/final.gds: $(1)/keys/stream.key $(1)/stream.gds
	env $(gsc_stream_ENV) STREAM_GDS=$(1)/stream.gds GDS=$$@ THREADS=$(THREADS) \
	    $(PYTHON_EXE) flow/gsc/fill.py 2>&1 | tee $(1)/logs/10_fill.log
endef
$(eval $(call chip_stream,$(GSC)))
