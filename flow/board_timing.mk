# Board timing sheet

BOARD_TIMING_CORNERS := slow typ fast
BOARD_TIMING_RUN ?= run 10
BOARD_TIMING_BUILD_COMMIT ?=
BOARD_TIMING_CHAINS ?= $(BUILD_ROOT)/gsc/scan_chains.txt
BOARD_TIMING_TABLES ?= doc/board_timing_tables.rst
BOARD_TIMING := $(MEASURE)/board_timing
board_timing_SDCS := constraints/gsc_func.sdc constraints/gsc_shift.sdc

# Name the run folders as the build folder holds them, so that the tables name no path outside the repository
board_timing_FOLDERS = $(foreach run,$(MEASURE_GSC_RUN) $(MEASURE_ECU_RUN),--run-folder $(patsubst $(BUILD_ROOT)/%,build/%,$(run)))
board_timing_TABLE = python3 scripts/board_timing_table.py --chains $(BOARD_TIMING_CHAINS) \
    --run '$(BOARD_TIMING_RUN)' $(board_timing_FOLDERS) $(if $(BOARD_TIMING_BUILD_COMMIT),--build-commit $(BOARD_TIMING_BUILD_COMMIT)) \
    $(foreach sdc,$(board_timing_SDCS),--constraints $(sdc))

.PHONY: board-timing board-timing-bad

# Time both modes in one flat session per corner, then write the tables
# The tables are written only when every session ends and every figure is found.
board-timing:
	@mkdir -p $(MEASURE)/logs $(BOARD_TIMING)
	@failed=0; for corner in $(BOARD_TIMING_CORNERS); do \
	    log=$(MEASURE)/logs/board_timing_$$corner.log; started=$$SECONDS; \
	    echo "$@: $$corner, log $$log"; \
	    if ! env $(flat_CHIP_ENV) FLAT_CORNER=$$corner FLAT_SDC=$(word 1,$(board_timing_SDCS)) \
	        BOARD_TIMING_SHIFT_SDC=$(word 2,$(board_timing_SDCS)) BOARD_TIMING_REPORTS=$(BOARD_TIMING) \
	        $(STA_SESSION) scripts/board_timing.tcl 2>&1 | tee $$log | { grep -v '^Warning' || true; }; then failed=1; fi; \
	    echo "$@: $$corner took $$((SECONDS - started)) s"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$@: a session failed"; exit 1; fi
	$(board_timing_TABLE) $(foreach corner,$(BOARD_TIMING_CORNERS),--log $(MEASURE)/logs/board_timing_$(corner).log) \
	    --out $(BOARD_TIMING_TABLES)

# Run 10's figures with the charge outputs' hold slack at fast taken out
board_timing_BAD = $(board_timing_TABLE) --log tests/cases/board_timing_missing_figure.log \
    --out $(BOARD_TIMING)/bad_tables.rst

board-timing-bad:
	@mkdir -p $(BOARD_TIMING)
	@rm -f $(BOARD_TIMING)/bad_tables.rst
	$(call bad_case,board_timing_bad,$(board_timing_BAD),^MISS board_timing/fast/chg.hold_slack: no figure in the logs,a log without one figure)
	@test "$$(grep -c '^MISS' $(MEASURE)/logs/board_timing_bad.log)" -eq 1 || \
	    { echo "$@: the script missed more than the one figure"; exit 1; }
	@test ! -e $(BOARD_TIMING)/bad_tables.rst || { echo "$@: the script wrote tables from a log without a figure"; exit 1; }
