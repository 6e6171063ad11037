# Scan flush through every chain of the group

scan_dir := $(BUILD_DIR)/scan
scan_flush := $(PYTHON) flow/checks/scan_flush.py --chains $(group_dir)/reports/scan_chains.txt

# The routed netlist, or until the group is routed the stitched one
SCAN_NETLIST ?= $(firstword $(wildcard $(group_dir)/6_final.v) $(scan_dir)/4_scan.v)

.PHONY: check-scan check-scan-selftest

$(scan_dir)/4_scan.v: FORCE
	@mkdir -p $(@D)
	echo "read_db $(group_dir)/4_scan.odb; write_verilog $@" | $(OPENROAD) -no_init -exit > $(scan_dir)/4_scan.log

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(scan_dir)
	$(scan_flush) --netlist $< --work $(scan_dir)/flush | tee $(scan_dir)/flush.log

# The check must fail on a netlist with chain 0 cut at its head and the
# outputs of chains 2 and 5 swapped, on exactly those three chains. The swap
# is only seen because the walking one enters each chain a cycle apart.
check-scan-selftest: $(SCAN_NETLIST)
	@mkdir -p $(scan_dir)
	sed -e "s/\.SCD(scan_in0_buffered)/.SCD(1'b0)/" \
	  -e "s/\.X(scan_out\[2\])/.X(swapped)/; s/\.X(scan_out\[5\])/.X(scan_out[2])/; s/\.X(swapped)/.X(scan_out[5])/" \
	  $< > $(scan_dir)/damaged.v
	$(scan_flush) --netlist $(scan_dir)/damaged.v --work $(scan_dir)/damaged | tee $(scan_dir)/damaged.log || true
	@grep -q "^SCAN FAIL" $(scan_dir)/damaged.log
	@test "$$(grep ': FAIL$$' $(scan_dir)/damaged.log | cut -d: -f1 | tr '\n' ' ')" = "chain 0 chain 2 chain 5 "
	@echo "scan flush fails on the damaged netlist, on chains 0, 2 and 5, as it must"
