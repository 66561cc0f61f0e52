# OWN CHECKS
# The scan shift simulation and the clock tree report judge the final
# database unless another is named (make scan-shift SCAN_DB=...).
SCAN_DB ?= $(FLOW_BUILD)/6_final.odb
SCAN_WORK ?= $(CURDIR)/build/scan
CLOCK_TREE_DB ?= $(FLOW_BUILD)/6_final.odb

.PHONY: scan-shift clock-tree

scan-shift:
	SCAN_WORK=$(SCAN_WORK) scripts/scan_shift.sh $(SCAN_DB)

clock-tree:
	@set -o pipefail; CHECK_DB=$(CLOCK_TREE_DB) openroad -no_init -exit scripts/checks/clock_tree.tcl 2>&1 \
	  | grep -E '^(parasitics|clock |-----|core_clk|apb_clk|PASS|FAIL|  |Error)'
