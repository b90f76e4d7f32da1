#!/bin/bash
# Flat setup and hold of the top with its bank copies, every mode at the slow and fast corners
set -u
cd "$(dirname "$0")/.."

export FLAT_TOP=${FLAT_TOP:-lsu_top}
export FLAT_BLOCK=${FLAT_BLOCK:-lsu_bank}
export FLAT_INSTANCES=${FLAT_INSTANCES:-u_bank0 u_bank1 u_bank2 u_bank3}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/$FLAT_TOP/final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/$FLAT_TOP/final.spef}
export FLAT_BLOCK_NETLIST=${FLAT_BLOCK_NETLIST:-build/$FLAT_BLOCK/final.v}
export FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF:-build/$FLAT_BLOCK/final.spef}
modes=${FLAT_MODES:-func=sdc/$FLAT_TOP.func.sdc shift=sdc/$FLAT_TOP.shift.sdc}
corners=${FLAT_CORNERS:-slow fast}
logs=${FLAT_LOGS:-build/checks/flat_timing}
mkdir -p "$logs"

if ! command -v sta > /dev/null; then
  echo "check_flat_timing: FAIL, sta is not installed"
  exit 1
fi

# One sta session for each mode and corner, because with two corners loaded the fast
# corner is timed with some of the slow corner's delays.
results=()
failures=0
for entry in $modes; do
  mode=${entry%%=*}
  for corner in $corners; do
    log=$logs/$mode.$corner.log
    echo "check_flat_timing: $mode at $corner, log in $log"
    FLAT_MODE=$mode FLAT_SDC=${entry#*=} FLAT_CORNER=$corner \
      timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -exit scripts/check_flat_timing.tcl \
      > "$log" 2>&1
    status=$?

    # A warning or error from any read, a failed session or a missing figure fails the item.
    # Tap, fill and decap cells have no Liberty view and stand as empty boxes, which is right.
    problem=""
    warnings=$(grep -E "^(Warning|Error)" "$log" |
      grep -Ev "^Warning [0-9]+: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found")
    line=$(grep -E "^flat $mode $corner setup wns" "$log" | tail -1)
    if [ -n "$warnings" ]; then
      problem="$(echo "$warnings" | wc -l) warnings or errors, first: $(echo "$warnings" | head -1)"
    elif grep -q "^flat_timing: FAIL" "$log"; then
      problem=$(grep "^flat_timing: FAIL" "$log" | head -1 | sed 's/^flat_timing: FAIL, //')
    elif [ "$status" -ne 0 ]; then
      problem="sta ended with status $status"
    elif [ -z "$line" ]; then
      problem="no slack figures in the log"
    fi

    if [ -n "$problem" ]; then
      results+=("$(printf '%-6s %-5s FAIL  %s' "$mode" "$corner" "$problem")")
      failures=$((failures + 1))
      continue
    fi
    read -r setup_wns setup_tns hold_wns hold_tns < <(echo "$line" |
      awk '{ print $6, $8, $11, $13 }')
    verdict=pass
    if awk -v a="$setup_wns" -v b="$hold_wns" 'BEGIN { exit !(a < 0 || b < 0) }'; then
      verdict=FAIL
      failures=$((failures + 1))
    fi
    results+=("$(printf '%-6s %-5s %-5s setup wns %8.1f tns %10.1f   hold wns %7.1f tns %9.1f ps' \
      "$mode" "$corner" "$verdict" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns")")
  done
done

echo "flat timing of $FLAT_TOP with $FLAT_BLOCK at $FLAT_INSTANCES"
printf '  %s\n' "${results[@]}"
if [ "$failures" -gt 0 ]; then
  echo "check_flat_timing: FAIL, $failures of ${#results[@]} mode and corner runs"
  exit 1
fi
echo "check_flat_timing: PASS, ${#results[@]} mode and corner runs"
