#!/bin/bash
# The ECO stage of one block: extraction (flow/lib/eco_extract.tcl), then the edits and a
# routing pass (flow/lib/eco.tcl), with up to two new routing passes, each in a session of
# its own (flow/lib/eco_retry.tcl), when the router stops on nets whose kept wires no longer
# reach their pins or on a pin without an access point (DRT-1231). The router prints the
# broken nets' names on standard output only, so each pass's output is kept beside its log;
# the nets of a DRT-1231 pin's cell are written to 5_2_eco_access.txt by
# flow/lib/eco_route.tcl. Any other failure ends the stage.
#   scripts/eco_route.sh BUILD_DIR OPENROAD...
set -u
dir=$1
shift
logs=$dir/logs
mkdir -p "$logs"
access=$dir/5_2_eco_access.txt
rm -f "$dir/5_2_eco_edit.odb" "$dir/5_2_eco.odb" "$dir/5_2_eco_before.spef" "$access"

# run NAME SCRIPT: one OpenROAD session, its output in NAME.out beside its log
run() {
  local name=$1 script=$2
  "${openroad[@]}" -log "$logs/$name.log" "$script" > "$logs/$name.out" 2>&1
  local status=$?
  tail -n 5 "$logs/$name.out"
  return $status
}
openroad=("$@")

# Parasitics of the routed database, extracted apart from the session that edits it
run 5_2_eco_extract flow/lib/eco_extract.tcl || exit 1
run 5_2_eco flow/lib/eco.tcl && exit 0
last=5_2_eco
for attempt in 1 2; do
  broken=$dir/5_2_eco_broken_$attempt.txt
  { grep -oE 'checkConnectivity break, net \S+' "$logs/$last.out" | awk '{print $4}'
    if [ -f "$access" ]; then cat "$access"; fi; } | sort -u > "$broken"
  if [ ! -s "$broken" ] || [ ! -f "$dir/5_2_eco_edit.odb" ]; then
    echo "eco: $last failed without a broken net to route again (see $logs/$last.out)"
    exit 1
  fi
  echo "eco: $last stopped on $(wc -l < "$broken") nets to route again ($broken); routing pass $attempt again"
  rm -f "$access"
  last=5_2_eco_retry_$attempt
  ECO_BROKEN_NETS=$broken run "$last" flow/lib/eco_retry.tcl && exit 0
done
echo "eco: the router still stopped after two new passes (see $logs/$last.out)"
exit 1
