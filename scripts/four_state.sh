#!/bin/bash
# Four-state simulation of lsu_top in Icarus: RTL folder, build folder
set -euo pipefail

rtl=$1
out=$2
mkdir -p "$out"

iverilog -g2012 -o "$out/four_state.vvp" -I"$rtl" "$rtl"/*.v sram/*.v \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/fourstate/lsu_four_state_tb.v 2>&1 | grep -v "sorry: ifnone" || true
test -s "$out/four_state.vvp"

vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
grep -q "^FOURSTATE PASS" "$out/four_state.log"
