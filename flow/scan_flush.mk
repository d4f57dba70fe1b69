# Scan flush simulation

SCAN_FLUSH_DIR ?= $(BUILD_ROOT)/scanflush
SCAN_FLUSH_TIMEOUT ?= 1800
SCAN_FLUSH_ECU_NETLIST ?= $(BUILD_ROOT)/ecu/6_final.v
SCAN_FLUSH_ECU_CHAINS ?= $(BUILD_ROOT)/ecu/scan_chains.txt
SCAN_FLUSH_GSC_NETLIST ?= $(BUILD_ROOT)/gsc/final.v
SCAN_FLUSH_GSC_CHAINS ?= $(BUILD_ROOT)/gsc/scan_chains.txt
SCAN_FLUSH_GSC_PLACE_DB ?= $(BUILD_ROOT)/gsc/5_place.odb

scan_flush = scripts/scan_flush.py run --timeout $(SCAN_FLUSH_TIMEOUT)
scan_flush_ecu_ARGS = --top ecu --clock clk --hold scan_en=1 --hold rst_n=1 --chains $(SCAN_FLUSH_ECU_CHAINS)
scan_flush_gsc_ARGS = --top gsc --clock clk --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 \
    --passive bondpad_70x70 --chains $(SCAN_FLUSH_GSC_CHAINS) --netlist $(SCAN_FLUSH_ECU_NETLIST)

.PHONY: scan-flush-ecu scan-flush-gsc scan-flush-gsc-place scan-flush-bad

scan-flush-ecu:
	@mkdir -p $(SCAN_FLUSH_DIR)
	$(scan_flush) $(scan_flush_ecu_ARGS) --netlist $(SCAN_FLUSH_ECU_NETLIST) --out $(SCAN_FLUSH_DIR)/ecu \
	    | tee $(SCAN_FLUSH_DIR)/ecu.log

scan-flush-gsc:
	@mkdir -p $(SCAN_FLUSH_DIR)
	$(scan_flush) $(scan_flush_gsc_ARGS) --netlist $(SCAN_FLUSH_GSC_NETLIST) --out $(SCAN_FLUSH_DIR)/gsc \
	    | tee $(SCAN_FLUSH_DIR)/gsc.log

# Flush the placed chip before its final netlist exists
# The placed netlist has the chains but no clock tree yet.
scan-flush-gsc-place:
	@mkdir -p $(SCAN_FLUSH_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_FLUSH_GSC_PLACE_DB) $(SCAN_FLUSH_DIR)/gsc_place.v \
	    > $(SCAN_FLUSH_DIR)/gsc_place.tcl
	$(OPENROAD) -log $(SCAN_FLUSH_DIR)/gsc_place_netlist.log $(SCAN_FLUSH_DIR)/gsc_place.tcl
	$(scan_flush) $(scan_flush_gsc_ARGS) --netlist $(SCAN_FLUSH_DIR)/gsc_place.v --out $(SCAN_FLUSH_DIR)/gsc_place \
	    | tee $(SCAN_FLUSH_DIR)/gsc_place.log

# Flush a copy of the tile with one link moved five flops up its chain, and
# pass only when the flush fails on a chain of exactly that shorter length.
scan-flush-bad:
	@mkdir -p $(SCAN_FLUSH_DIR)/bad
	@scripts/scan_flush.py break $(SCAN_FLUSH_ECU_NETLIST) $(SCAN_FLUSH_ECU_CHAINS) $(SCAN_FLUSH_DIR)/bad/ecu_broken.v \
	    | tee $(SCAN_FLUSH_DIR)/bad_break.log
	@if $(scan_flush) $(scan_flush_ecu_ARGS) --netlist $(SCAN_FLUSH_DIR)/bad/ecu_broken.v --out $(SCAN_FLUSH_DIR)/bad \
	    > $(SCAN_FLUSH_DIR)/bad.log 2>&1; then \
	    echo "scan-flush-bad: the flush passed a broken chain"; exit 1; fi
	@length=$$(sed -n 's/^scan_flush: broken chain is \([0-9]*\) flops long.*/\1/p' $(SCAN_FLUSH_DIR)/bad_break.log); \
	    grep "^scan_flush: chain " $(SCAN_FLUSH_DIR)/bad.log || true; \
	    grep -q "^scan_flush: chain 0 .*, found $$length, .*FAIL (length differs)$$" $(SCAN_FLUSH_DIR)/bad.log || \
	    { echo "scan-flush-bad: the flush failed, but not on a chain $$length flops long"; exit 1; }
	@echo "scan-flush-bad: the flush failed on the shortened chain, as it must"
