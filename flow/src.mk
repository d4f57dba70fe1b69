# Chip sources
#
# rtl/, model/ and tb/ stay as frozen at release 1.2. The patches in eco/ go
# onto a copy of them in order, and the chip is built and signed off from
# that copy. The tile's RTL is not patched and is read in place.

SRC := $(BUILD_ROOT)/src
SOURCE_PATCHES ?= eco/single_cell_mode.patch eco/release14_repairs.patch eco/release15_late_cell.patch
SOURCE_TESTS := +test=single_cell
SOURCE_COPIED := $(call design_files,design.json) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.v) design.json
gsc_FILES := $(addprefix $(SRC)/,$(call design_files,design.json))

# Copy and patch
src_src_INPUTS = $(SOURCE_PATCHES) $(SOURCE_COPIED) scripts/eco_design.py
src_src_ENV = SOURCE_PATCHES='$(SOURCE_PATCHES)' SOURCE_TESTS='$(SOURCE_TESTS)'
src_src_TOOL = patch --version | head -n 1
$(eval $(call stage_key,src,src,))

$(SRC)/design.json: $(BUILD_ROOT)/src/keys/src.key
	rm -rf $(SRC)/rtl $(SRC)/model $(SRC)/tb $(SRC)/patch.log
	cp --parents $(filter-out design.json,$(SOURCE_COPIED)) $(SRC)/
	@for patch in $(SOURCE_PATCHES); do \
	    echo "src: applying $$patch" >> $(SRC)/patch.log; \
	    if ! patch -d $(SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch -r - < $$patch \
	        >> $(SRC)/patch.log 2>&1; then \
	        cat $(SRC)/patch.log; echo "src: $$patch does not apply to this checkout's sources"; \
	        rm -rf $(SRC)/rtl $(SRC)/model $(SRC)/tb; exit 1; fi; \
	done
	cat $(SRC)/patch.log
	python3 scripts/eco_design.py design.json $(SRC) $(SOURCE_TESTS) > $@.new
	mv $@.new $@

.PHONY: src src-patch-bad
src: $(SRC)/design.json
$(gsc_FILES): $(SRC)/design.json ;

# Apply a patch whose context this checkout does not have, which the copy
# step must refuse
src-patch-bad:
	@if $(MAKE) --no-print-directory src BUILD_ROOT=$(BUILD_ROOT)/src_patch_bad \
	    SOURCE_PATCHES=tests/cases/eco_stale.patch \
	    > $(BUILD_ROOT)/src_patch_bad.log 2>&1; then \
	    echo "src-patch-bad: a stale patch was applied"; exit 1; fi
	@grep -q "eco_stale.patch does not apply" $(BUILD_ROOT)/src_patch_bad.log || \
	    { cat $(BUILD_ROOT)/src_patch_bad.log; echo "src-patch-bad: the copy failed, but not on the patch"; exit 1; }
	@grep "does not apply" $(BUILD_ROOT)/src_patch_bad.log
	@echo "src-patch-bad: the stale patch was refused, as it must be"
