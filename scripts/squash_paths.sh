#!/bin/bash
# Paths from the banks' write-error inputs into base_seq, in lsu_squash alone at one commit.
# The unit is synthesized as flow/lib/synth.tcl synthesizes the top (SS libraries, ABC at
# the top's abc_delay) and timed in OpenSTA at SS with every input at 0 ps, no wires and no
# output loads. It prints the data arrival at base_seq of the worst path from werr_valid and
# from werr_seq. Not part of the build or CI: it measures one structure for the run records.
#
# usage: scripts/squash_paths.sh REV WORK_DIR [ABC_DELAY_PS]   (REV - takes the working tree)
#   PLATFORM_DIR (absolute) names the prepared platform, build/platform/asap7 by default.
set -euo pipefail
rev=$1
work=$2
abc=${3:-}
repo=$(git rev-parse --show-toplevel)
platform=${PLATFORM_DIR:-$repo/build/platform/asap7}
[ -d "$platform/lib" ] || { echo "squash_paths: no platform at $platform" >&2; exit 1; }
rm -rf "$work"
mkdir -p "$work"
if [ "$rev" = "-" ]; then
  cp -r "$repo/rtl" "$repo/flow" "$work/"
else
  git -C "$repo" archive "$rev" rtl flow | tar -x -C "$work"
fi
mkdir -p "$work/flow/lsu_squash"
{
  echo 'set design lsu_squash'
  echo 'set rtl_files [lsort [glob rtl/lsu_*.v]]'
  echo 'set black_boxes {}'
  echo 'set macro_masters {}'
  echo 'set child_masters {}'
  # the top's ABC target unless one is given
  if [ -n "$abc" ]; then
    echo "set abc_delay $abc"
  else
    grep '^set abc_delay' "$work/flow/lsu_top/setup.tcl"
  fi
} > "$work/flow/lsu_squash/setup.tcl"
cd "$work"
TMPDIR=/tmp BLOCK=lsu_squash BUILD_DIR=build PLATFORM_DIR=$platform \
  yosys -q -l synth.log -c flow/lib/synth.tcl > /dev/null
cat > sta.tcl <<'EOF'
source flow/lib/platform.tcl
foreach lib [cell_libs slow] {
  read_liberty $lib
}
read_verilog build/synth.v
link_design lsu_squash
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set ends [get_cells -regexp {base_seq.*_reg}]
foreach from {werr_valid werr_seq} {
  set report [list report_checks -from [get_ports $from*] -to $ends -path_delay max \
    -digits 1 -format full]
  sta::with_output_to_variable text $report
  if {![regexp {([0-9.]+)\s+data arrival time} $text -> arrival] ||
      ![regexp {Endpoint: (\S+)} $text -> endpoint]} {
    error "squash_paths: no path from $from into base_seq"
  }
  puts [format "%s -> %s: %.1f ps" $from $endpoint $arrival]
}
EOF
PLATFORM_DIR=$platform sta -no_init -no_splash -exit sta.tcl > sta.log 2>&1
grep -- '->' sta.log
grep '^cells' build/reports/synth_cells.txt 2>/dev/null || true
