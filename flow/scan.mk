# Scan shift simulation

SCAN_BUILD := build/scan_shift
SCAN_TOP_NETLIST ?= build/crinoid_fdb/final.v
SCAN_TOP_ODB ?= $(firstword $(wildcard build/crinoid_fdb_budget/placed.odb build/crinoid_fdb/placed.odb))

.PHONY: scan-shift scan-shift-placed scan-top-placed scan-shift-selftest

# Every chain of the bank, the tree and the top with both partitions linked in
scan-shift:
	SCAN_TOP_NETLIST=$(SCAN_TOP_NETLIST) bash scripts/scan_shift.sh

# Copy the placed top first, since its flow rewrites the database in place
scan-top-placed:
	@test -n "$(SCAN_TOP_ODB)" || { echo "scan-shift: FAIL, no placed top database"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	cp $(SCAN_TOP_ODB) $(SCAN_BUILD)/top_placed.odb
	SCAN_ODB=$(SCAN_BUILD)/top_placed.odb SCAN_VERILOG=$(SCAN_BUILD)/top_placed.v \
	  openroad -no_init -threads 1 -exit scripts/scan_top_netlist.tcl > $(SCAN_BUILD)/top_placed.log 2>&1 || \
	  { tail -20 $(SCAN_BUILD)/top_placed.log; exit 1; }
	@grep "^scan-top-netlist:" $(SCAN_BUILD)/top_placed.log

# The placed top stands in for the routed one until that exists
scan-shift-placed: scan-top-placed
	SCAN_TOP_NETLIST=$(SCAN_BUILD)/top_placed.v bash scripts/scan_shift.sh

scan-shift-selftest:
	bash scripts/scan_shift_selftest.sh
