#!/bin/sh
# Cells of a netlist by threshold flavour; fails when SLVT passes 35% of the cells
set -eu

netlist=$1
awk '
  $1 ~ /_ASAP7_75t_(R|L|SL)$/ && $1 !~ /^TAPCELL/ {
    cells++
    flavour = $1
    sub(/.*_ASAP7_75t_/, "", flavour)
    count[flavour]++
    if ($1 ~ /^SDFH/) flops++
    if ($1 ~ /^ICG/) gates++
    next
  }
  $1 ~ /^(fakeram|fakeregfile|lsu_bank$)/ && $2 !~ /^\(/ { macros[$1]++ }
  END {
    printf "cells %d (scan flops %d, clock gates %d)\n", cells, flops, gates
    split("R L SL", order, " ")
    for (i = 1; i <= 3; i++) {
      printf "  %-3s %7d  %5.1f%%\n", order[i], count[order[i]], 100 * count[order[i]] / (cells ? cells : 1)
    }
    for (name in macros) printf "macro %s %d\n", name, macros[name]
    share = 100 * count["SL"] / (cells ? cells : 1)
    if (share > 35) {
      printf "SLVT share %.1f%% is over 35%%\n", share
      exit 1
    }
  }
' "$netlist"
