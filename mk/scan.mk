# Scan chains: stitching of the placed blocks and the shift simulations

SCAN_SIM_DIR = build/scan
BANK_SCAN = build/lsu_bank/3_scan.v build/lsu_bank/reports/scan_chains.txt
TOP_SCAN = build/lsu_top/3_scan.v build/lsu_top/reports/scan_chains.txt

.PHONY: scan-bank scan-sim-bank test-scan-sim-bank scan-top scan-sim-top test-scan-sim-top

# stitched database, netlist, chain lengths and chain order of one block
build/%/3_scan.odb build/%/3_scan.v build/%/reports/scan_chains.txt build/%/reports/scan_order.txt: \
		build/%/3_place.odb $(SIG)/%/scan
	mkdir -p build/$*/logs
	BLOCK=$* BUILD_DIR=build/$* DATABASE=build/$*/3_place.odb OUTPUT=build/$*/3_scan.odb \
	  NETLIST=build/$*/3_scan.v $(FLOW_ENV) \
	  $(OPENROAD) -log build/$*/logs/3_scan.log flow/lib/scan.tcl

# The cut-chain case passes only if the simulation ran and the last chain, the one cut,
# is the one that failed: $(1) block, $(2) last chain, then the arguments of shift_sim.sh
# after the work folder and netlist.
define scan_cut_case
	mkdir -p $(SCAN_SIM_DIR)/$(1)_cut
	tclsh tests/scan/cut_link.tcl build/$(1)/3_scan.v build/$(1)/reports/scan_order.txt \
	  $(SCAN_SIM_DIR)/$(1)_cut/3_scan.v
	@log=$(SCAN_SIM_DIR)/$(1)_cut/shift.log; \
	if tests/scan/shift_sim.sh $(SCAN_SIM_DIR)/$(1)_cut $(SCAN_SIM_DIR)/$(1)_cut/3_scan.v $(3); then \
	  echo "test-scan-sim: FAIL, the cut chain of $(1) passed"; exit 1; \
	elif grep -qx 'SCAN FAIL' $$log && grep -Eq '^chain $(2): .* [1-9][0-9]* wrong$$' $$log; then \
	  echo "test-scan-sim: PASS, the cut chain $(2) of $(1) was rejected"; \
	else \
	  echo "test-scan-sim: FAIL, the simulation of the cut $(1) did not run to a verdict"; exit 1; \
	fi
endef

# bank
scan-bank: build/lsu_bank/3_scan.odb

scan-sim-bank: $(BANK_SCAN)
	tests/scan/shift_sim.sh $(SCAN_SIM_DIR)/lsu_bank $(BANK_SCAN)

test-scan-sim-bank: $(BANK_SCAN) build/lsu_bank/reports/scan_order.txt
	$(call scan_cut_case,lsu_bank,1,build/lsu_bank/reports/scan_chains.txt)

# Top: its chains run on into the banks' chains, so the bank's netlist and lengths come
# along. Until the top is placed these targets fail and say why, rather than place it.
ifeq ($(wildcard build/lsu_top/3_place.odb),)
scan-top scan-sim-top test-scan-sim-top:
	@echo "$@: FAIL, build/lsu_top/3_place.odb does not exist (make place-top)"; exit 1
else
scan-top: build/lsu_top/3_scan.odb

scan-sim-top: $(TOP_SCAN) $(BANK_SCAN)
	tests/scan/shift_sim.sh $(SCAN_SIM_DIR)/lsu_top $(TOP_SCAN) $(BANK_SCAN)

test-scan-sim-top: $(TOP_SCAN) $(BANK_SCAN) build/lsu_top/reports/scan_order.txt
	$(call scan_cut_case,lsu_top,7,build/lsu_top/reports/scan_chains.txt $(BANK_SCAN))
endif
