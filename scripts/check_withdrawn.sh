#!/bin/sh
# Fails if a netlist, DEF, LEF, Liberty, GDS or database names fakeram7_256x256
set -u

withdrawn=fakeram7_256x256

if [ $# -gt 0 ]; then
  files="$*"
else
  files=$(find build/ -follow -type f \( -name '*.v' -o -name '*.sv' -o -name '*.def' \
    -o -name '*.odb' -o -name '*.lef' -o -name '*.lib' -o -name '*.gds' -o -name '*.mk' \
    -o -name '*.cfg' \) -not -path 'build/signoff/*' 2>/dev/null)
fi

checked=0
found=0
for file in $files; do
  if [ ! -r "$file" ]; then
    echo "check_withdrawn: cannot read $file" >&2
    exit 2
  fi
  checked=$((checked + 1))
  if grep -aq "$withdrawn" "$file"; then
    echo "check_withdrawn: $file references $withdrawn"
    found=$((found + 1))
  fi
done

if [ "$checked" -eq 0 ]; then
  echo "check_withdrawn: nothing to check" >&2
  exit 2
fi
if [ "$found" -gt 0 ]; then
  echo "check_withdrawn: FAIL, $found of $checked files"
  exit 1
fi
echo "check_withdrawn: PASS, $checked files"
