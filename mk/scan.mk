# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_ODB ?= $(PLACED_ODB)
SCAN_DIR := build/scan
SCAN_TOOL := python3 tests/scan/scan_netlist.py --flow-home $(FLOW_HOME)

.PHONY: check-scan scan-netlist check-scan-bad scan-bad-cut scan-bad-swap scan-bad-loop scan-bad-ce

check-scan:
	@$(SCAN_TOOL) check $(SCAN_NETLIST) $(SCAN_DIR)/check

# Netlist of a placed database, for runs before the final netlist exists
scan-netlist:
	@test -f $(SCAN_ODB) || { echo "no database at $(SCAN_ODB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_ODB_NETLIST=$(SCAN_DIR)/placed.v openroad -no_splash -exit tests/scan/write_netlist.tcl \
	    > $(SCAN_DIR)/placed.log 2>&1 || { tail -20 $(SCAN_DIR)/placed.log; exit 1; }

# BAD COPIES
# Each copy of SCAN_NETLIST carries one fault, and the check must end with misses on the lines
# named here. A check that cannot run does not count as the expected failure.
scan-bad-cut: SCAN_FAULT := --chain 2
scan-bad-cut: SCAN_EXPECTED := ^chain.2.*MISS$$
scan-bad-swap: SCAN_FAULT := --chain 1 --other 6
scan-bad-swap: SCAN_EXPECTED := ^chain.1.*MISS$$ ^chain.6.*MISS$$
scan-bad-loop: SCAN_FAULT := --chain 3
scan-bad-loop: SCAN_EXPECTED := ^flops.*MISS$$
scan-bad-ce: SCAN_FAULT := --sram 5
scan-bad-ce: SCAN_EXPECTED := ^srams.*MISS$$

scan-bad-cut scan-bad-swap scan-bad-loop scan-bad-ce: scan-bad-%:
	@mkdir -p $(SCAN_DIR)/bad_$*
	@$(SCAN_TOOL) break $* $(SCAN_FAULT) $(SCAN_NETLIST) $(SCAN_DIR)/bad_$*/netlist.v
	@if $(SCAN_TOOL) check $(SCAN_DIR)/bad_$*/netlist.v $(SCAN_DIR)/bad_$*/check; then \
	    echo "scan-bad-$*: the check passed a faulty netlist"; exit 1; fi; \
	grep -q '^SCAN FAIL: [0-9]* of [0-9]* checks missed$$' $(SCAN_DIR)/bad_$*/check/run.log \
	    || { echo "scan-bad-$*: the check did not run to a verdict"; exit 1; }; \
	for pattern in $(SCAN_EXPECTED); do \
	    grep -Eq "$$pattern" $(SCAN_DIR)/bad_$*/check/run.log \
	        || { echo "scan-bad-$*: no miss on $$pattern"; exit 1; }; \
	done; \
	echo "scan-bad-$*: failed as expected"

check-scan-bad: scan-bad-cut scan-bad-swap scan-bad-loop scan-bad-ce
