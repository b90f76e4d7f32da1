# Own checks that the sign-off tool does not make

SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_TB = tests/fourstate/lsu_four_state_tb.v

.PHONY: four-state test-four-state

# Icarus, four-state: no control output of lsu_top is unknown once reset has acted
four-state:
	./scripts/four_state.sh rtl build/four_state/rtl

# The check must fail on a copy of the RTL in which no register is ever reset.
test-four-state:
	rm -rf build/four_state/bad_rtl
	mkdir -p build/four_state/bad_rtl
	cp rtl/*.v rtl/*.vh build/four_state/bad_rtl/
	sed -i 's/if (!rst_n)/if (1'"'"'b0)/' build/four_state/bad_rtl/*.v
	@if ./scripts/four_state.sh build/four_state/bad_rtl build/four_state/bad; then \
	  echo "test-four-state: FAIL, the unreset copy passed"; exit 1; \
	else \
	  echo "test-four-state: PASS, the unreset copy was rejected"; \
	fi

# Physical targets that sign-off does not judge: flat timing across the hierarchy,
# utilization, channels between banks and the SLVT share. They read what the flow left,
# start no stage of it, and fail on anything missing. make signoff builds the stages first.
CHECKS_DIR ?= build/checks
CHECK_STAGE ?= final

.PHONY: check-flat-timing test-check-flat-timing \
	check-utilization check-utilization-bank check-utilization-top test-check-utilization \
	check-channels test-check-channels check-slvt check-slvt-bank check-slvt-top test-check-slvt

check-flat-timing:
	FLAT_LOGS=$(CHECKS_DIR)/flat_timing ./scripts/check_flat_timing.sh

check-utilization: check-utilization-bank check-utilization-top
check-utilization-bank check-utilization-top: check-utilization-%:
	DATABASE=build/lsu_$*/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_utilization.tcl

check-channels:
	DATABASE=build/lsu_top/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_channels.tcl

check-slvt: check-slvt-bank check-slvt-top
check-slvt-bank check-slvt-top: check-slvt-%:
	DATABASE=build/lsu_$*/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_slvt.tcl

# Bad-input cases. A case passes only when the check fails and prints the reason given:
# $(1) test, $(2) case, $(3) pattern of the reason, $(4) command.
define rejected_case
	@log=$(CHECKS_DIR)/$(1)/$(2).log; mkdir -p $(CHECKS_DIR)/$(1); \
	if $(4) > $$log 2>&1; then \
	  echo "$(1): FAIL, the $(2) case passed"; exit 1; \
	elif grep -Eq '$(3)' $$log; then \
	  echo "$(1): PASS, the $(2) case was rejected: $$(grep -Eo '$(3).*' $$log | head -1)"; \
	else \
	  tail -5 $$log; echo "$(1): FAIL, the $(2) case failed for another reason"; exit 1; \
	fi
endef
# the same check on a good case must pass, or the rejections prove nothing
define accepted_case
	@log=$(CHECKS_DIR)/$(1)/$(2).log; mkdir -p $(CHECKS_DIR)/$(1); \
	if $(3) > $$log 2>&1; then \
	  echo "$(1): the $(2) case passes"; \
	else \
	  tail -5 $$log; echo "$(1): FAIL, the $(2) case did not pass"; exit 1; \
	fi
endef

# Flat timing cases: two copies of a small block behind a top flop. The good one has a
# 4-inverter path in a 400 ps clock, the long one 60 inverters. The others take away the
# block's SPEF, or give it one from the long block whose nets the netlist lacks.
FLAT_CASES = $(CHECKS_DIR)/cases/flat
flat_case_env = FLAT_TOP=flat_case_top FLAT_BLOCK=flat_case_block FLAT_INSTANCES="u_bank0 u_bank1" \
	FLAT_MACROS= FLAT_MODES=func=$(1)/flat_case.sdc FLAT_LOGS=$(1)/logs \
	FLAT_TOP_NETLIST=$(1)/flat_case_top.v FLAT_TOP_SPEF=$(1)/flat_case_top.spef \
	FLAT_BLOCK_NETLIST=$(1)/flat_case_block.v FLAT_BLOCK_SPEF=$(1)/flat_case_block.spef

test-check-flat-timing:
	rm -rf $(FLAT_CASES)
	tclsh tests/cases/flat_timing_case.tcl $(FLAT_CASES)/good 4 400
	tclsh tests/cases/flat_timing_case.tcl $(FLAT_CASES)/long 60 400
	$(call accepted_case,test-check-flat-timing,good,$(call flat_case_env,$(FLAT_CASES)/good) ./scripts/check_flat_timing.sh)
	$(call rejected_case,test-check-flat-timing,long,FAIL +setup wns +-,$(call flat_case_env,$(FLAT_CASES)/long) ./scripts/check_flat_timing.sh)
	$(call rejected_case,test-check-flat-timing,missing,cannot read [^ ]*absent.spef,$(call flat_case_env,$(FLAT_CASES)/good) FLAT_BLOCK_SPEF=$(FLAT_CASES)/good/absent.spef ./scripts/check_flat_timing.sh)
	$(call rejected_case,test-check-flat-timing,stale,[0-9]+ warnings or errors,$(call flat_case_env,$(FLAT_CASES)/good) FLAT_BLOCK_SPEF=$(FLAT_CASES)/long/flat_case_block.spef ./scripts/check_flat_timing.sh)

# Layout cases: utilization, SLVT share of the buffers and gap between banks. The good one
# sits inside every limit, and each other case breaks one.
LAYOUT_CASES = $(CHECKS_DIR)/cases/layout
LAYOUT_good = 0.50 0.30 5
LAYOUT_full = 0.70 0.30 5
LAYOUT_slvt = 0.50 0.40 5
LAYOUT_wide = 0.50 0.30 15

$(LAYOUT_CASES)/%/layout_case.odb: tests/cases/layout_case.tcl flow/lib/platform.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	CASE_FOLDER=$(@D) CASE_UTILIZATION=$(word 1,$(LAYOUT_$*)) CASE_SLVT=$(word 2,$(LAYOUT_$*)) \
	  CASE_GAP=$(word 3,$(LAYOUT_$*)) $(OPENROAD) tests/cases/layout_case.tcl > $(@D).log 2>&1 \
	  || { tail -5 $(@D).log; exit 1; }

test-check-utilization: $(LAYOUT_CASES)/good/layout_case.odb $(LAYOUT_CASES)/full/layout_case.odb
	$(call accepted_case,$@,good,DATABASE=$(LAYOUT_CASES)/good/layout_case.odb $(OPENROAD) scripts/check_utilization.tcl)
	$(call rejected_case,$@,full,check_utilization: FAIL. [0-9.]+% is over,DATABASE=$(LAYOUT_CASES)/full/layout_case.odb $(OPENROAD) scripts/check_utilization.tcl)

test-check-channels: $(LAYOUT_CASES)/good/layout_case.odb $(LAYOUT_CASES)/wide/layout_case.odb
	$(call accepted_case,$@,good,DATABASE=$(LAYOUT_CASES)/good/layout_case.odb $(OPENROAD) scripts/check_channels.tcl)
	$(call rejected_case,$@,wide,FAIL u_bank[0-9] to u_bank[0-9] is [0-9.]+ um,DATABASE=$(LAYOUT_CASES)/wide/layout_case.odb $(OPENROAD) scripts/check_channels.tcl)

test-check-slvt: $(LAYOUT_CASES)/good/layout_case.odb $(LAYOUT_CASES)/slvt/layout_case.odb
	$(call accepted_case,$@,good,DATABASE=$(LAYOUT_CASES)/good/layout_case.odb $(OPENROAD) scripts/check_slvt.tcl)
	$(call rejected_case,$@,slvt,check_slvt: FAIL. [0-9.]+% SLVT is over,DATABASE=$(LAYOUT_CASES)/slvt/layout_case.odb $(OPENROAD) scripts/check_slvt.tcl)
