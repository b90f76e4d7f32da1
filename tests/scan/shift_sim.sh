#!/bin/bash
# Scan shift simulation of a stitched netlist in Icarus
# usage: shift_sim.sh WORK NETLIST CHAIN_REPORT [BANK_NETLIST BANK_CHAIN_REPORT]
set -euo pipefail

work=$1
netlist=$2
chain_report=$3
bank_netlist=${4:-}
bank_report=${5:-}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Netlist copy for Icarus. The kit models only RVT, so LVT and SLVT cells are read as
# their RVT twins. OpenROAD lets an instance share a net's name (the fanout trees do) and
# Verilog does not, so such an instance gets a suffix.
prepare() {
  awk '
    $1 == "module" { delete nets }
    $1 ~ /^(input|output|inout|wire)$/ {
      name = $NF == ";" ? $(NF - 1) : $NF
      sub(/;$/, "", name)
      nets[name] = 1
    }
    NF >= 3 && $1 !~ /^(module|input|output|inout|wire|assign)$/ && substr($3, 1, 1) == "(" && ($2 in nets) {
      at = index($0, $2) + length($2)
      $0 = substr($0, 1, at - 1) "_cell" substr($0, at)
    }
    { print }
  ' "$1" | sed -E 's/_ASAP7_75t_(SL|L)([^A-Za-z0-9_])/_ASAP7_75t_R\2/g'
}

# The kit's flops and latches switch in the same time step as their clock. Behind a clock
# gate or buffer the next flop would then see the new value, so the copy used here gives
# their outputs 20 ps.
sed -E 's/buf \((QN?), (int_fwire_IQN?)\);/buf #(0.02) (\1, \2);/' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_cells.v"

# chain lengths: a chain of the top runs on into one chain of a bank
declare -A bank_length
if [ -n "$bank_report" ]; then
  while read -r chain flops _; do
    bank_length[$chain]=$flops
  done < <(tail -n +2 "$bank_report")
fi
plusargs=()
count=0
total=0
while read -r chain flops aclk block _; do
  length=$flops
  if [ "$block" != "-" ]; then
    length=$((flops + bank_length[${block#*/}]))
  fi
  plusargs+=("+length$chain=$length")
  total=$((total + flops))
  count=$((count + 1))
done < <(tail -n +2 "$chain_report")

# every flop of the netlist on a chain
prepare "$netlist" > "$work/netlist.v"
flops=$(grep -cE '^ *SDF[A-Za-z0-9_]+ ' "$work/netlist.v")
if [ "$flops" -ne "$total" ]; then
  echo "SCAN FAIL: the netlist has $flops scan flops, the chains hold $total"
  exit 1
fi
sources=("$work/netlist.v")
defines=()
if [ -n "$bank_netlist" ]; then
  prepare "$bank_netlist" > "$work/bank_netlist.v"
  sources+=("$work/bank_netlist.v")
  defines+=(-DLSU_TOP)
fi
echo "shift_sim: $count chains, $flops scan flops, ${plusargs[*]}"

rm -f "$work/shift.vvp"
start=$(date +%s)
iverilog -g2005 -o "$work/shift.vvp" "${defines[@]}" -Pscan_shift_tb.CHAINS=$count \
  tests/scan/scan_shift_tb.v "${sources[@]}" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$work/seq_cells.v" "$cells/empty.v" \
  sram/*.v 2>&1 | grep -v 'sorry: ifnone' > "$work/compile.log" || true
if [ ! -s "$work/shift.vvp" ]; then
  tail -20 "$work/compile.log"
  echo "SCAN FAIL: the netlist did not compile"
  exit 1
fi
vvp -n "$work/shift.vvp" "${plusargs[@]}" > "$work/shift.log" 2>&1 || true
end=$(date +%s)
grep -E '^(chain|SCAN)' "$work/shift.log"
echo "shift_sim: $((end - start)) s"
[ "$(grep -E '^SCAN' "$work/shift.log" | tail -1)" = "SCAN PASS" ]
