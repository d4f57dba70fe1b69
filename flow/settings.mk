# Flow settings

# Kit views, read in place
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
RC_TCL := $(PLATFORM)/setRC.tcl

# Corners: standard cells and SRAMs name their fast corner differently
CORNERS := slow typ fast
slow_CELLS := slow_1p08V_125C
typ_CELLS := typ_1p20V_25C
fast_CELLS := fast_1p32V_m40C
slow_SRAMS := slow_1p08V_125C
typ_SRAMS := typ_1p20V_25C
fast_SRAMS := fast_1p32V_m55C
cell_lib = $(PLATFORM)/lib/sg13g2_stdcell_$($(1)_CELLS).lib

# SRAM views from the PDK, since the platform's Liberty copies limit the
# read data to 6.4e-14 pF, which stops repair_design (RSZ-0169)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_libs = $(foreach macro,$(2),$(SRAM_VIEWS)/lib/$(macro)_$($(1)_SRAMS).lib)
sram_lefs = $(foreach macro,$(1),$(SRAM_VIEWS)/lef/$(macro).lef)

# RTL of a level, from its design description unless given
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)

# Synthesis, both levels
CLOCK_PERIOD_PS := 10000
DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 \
            sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

ecu_TOP := ecu
ecu_FILES ?= $(call design_files,designs/ecu.json)
ecu_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist
ecu_BLACKBOXES :=

gsc_TOP := gsc
gsc_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_1P_1024x16_c2_bm_bist
gsc_PAD_LIB := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
gsc_BLACKBOXES := ecu

# Constraints of the tile
ecu_SDC := constraints/ecu_func.sdc
ecu_SHIFT_SDC := constraints/ecu_shift.sdc

# Tile floorplan
# The bank sets the width. The height gives the logic band 36 rows, which
# hold the tile's 56,200 um2 of cells, 8,600 um2 more for scan flops and
# about 15% for repair and the tree at 70% of the band.
ecu_TILE_HEIGHT := 207.90
ecu_MACRO_HALO := 3.5

# Tile placement
ecu_PLACE_DENSITY := 0.68
ecu_PLACE_PADDING := 0

# Tile clock tree: the kit's fanout limit of 8 binds the leaves
ecu_CTS_CLUSTER_SIZE := 8
ecu_CTS_CLUSTER_DIAMETER := 100
ecu_CTS_BUFFER_DISTANCE := 200
ecu_CTS_BUFFERS := sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
ecu_HOLD_MARGIN := 0.03

# Tile views, one corner a session
ecu_VIEW_CORNERS := slow typ fast

# Tile routing
# Crowding Metal2 slows detailed routing, so the global router leaves it the
# most room.
RCX_RULES := $(PLATFORM)/rcx_patterns.rules
ecu_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ecu_DIODE_CELL := sg13g2_antennanp
ecu_SETUP_MARGIN := 0.1

# Tile finish and stream
# The cells' GDS matches the platform's LEF, and the bank's the PDK's LEF
# that the floorplan reads.
ecu_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ecu_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(ecu_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
KLAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
KLAYOUT_MAP := $(PLATFORM)/sg13g2.map
