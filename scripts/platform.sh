#!/bin/sh
# Run-time copy of the ASAP7 platform without the withdrawn fakeram7_256x256
set -eu

withdrawn=fakeram7_256x256
kit=${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}/platforms/asap7
platform=${1:-build/platform/asap7}

rm -rf "$platform"
mkdir -p "$platform"
cp -R "$kit"/. "$platform"/

# every view of the withdrawn shape
find "$platform" -name "$withdrawn.*" -print -exec rm -f {} +

# lists and configurations that name it
for list in $(grep -rlI "$withdrawn" "$platform" || true); do
  echo "editing $list"
  sed -i "/$withdrawn/d" "$list"
done

# Yosys and Liberty readers of some tools want plain text
find "$platform/lib" -name '*.lib.gz' -exec gunzip -f {} +

if grep -rl "$withdrawn" "$platform"; then
  echo "platform: $withdrawn is still named above" >&2
  exit 1
fi
echo "platform: $platform built without $withdrawn"
