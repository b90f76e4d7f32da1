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
