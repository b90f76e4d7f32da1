# Testbench runs with Verilator

SIM_DIR := build/sim
SIM_BIN := $(SIM_DIR)/lsu_tb
SIM_PERIOD_NS := 1.176
SIM_TESTS := workload strided forward order queue_full squash nested history werr resets axi random
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SOURCES := $(wildcard rtl/*.v rtl/*.vh sram/*.v tb/*.sv)

$(SIM_BIN): $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps -Irtl \
	  $(wildcard rtl/*.v) $(wildcard sram/*.v) $(SIM_CELLS) $(sort $(wildcard tb/*.sv)) \
	  --top-module lsu_tb -Mdir $(SIM_DIR)/obj -o ../lsu_tb > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/build.log; false)

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL
.PHONY: sim sim-one
sim: $(SIM_BIN)
	@fails=0; \
	for t in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=$$t +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$t.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$t.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$t.log; then result=pass; \
	  else result=FAIL; fails=$$((fails + 1)); fi; \
	  printf '%-11s %-5s %5.1f s  %s\n' $$t $$result $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^FIGURE' $(SIM_DIR)/$$t.log | tr '\n' ' ')"; \
	done; \
	test $$fails -eq 0

# every run again with other seeds; the signed-off bench uses seed 1 only
SIM_SEEDS ?= 2 3 4 5
.PHONY: sim-seeds
sim-seeds: $(SIM_BIN)
	@fails=0; \
	for seed in $(SIM_SEEDS); do \
	  for t in $(SIM_TESTS); do \
	    log=$(SIM_DIR)/$$t.seed$$seed.log; \
	    $(SIM_BIN) +test=$$t +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	      fails=$$((fails + 1)); echo "$$t seed $$seed: FAIL $$(grep -m1 'BENCH FAIL' $$log)"; \
	    fi; \
	  done; \
	done; \
	echo "sim-seeds: $$fails failed runs over seeds $(SIM_SEEDS)"; \
	test $$fails -eq 0

sim-one: $(SIM_BIN)
	$(SIM_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(SIM_PERIOD_NS)
