#!/bin/sh
# The hand-off LEF against the released abstract: LEF, then the file of its SHA-256
lef=$1
table=$2
expected=$(grep -v '^#' "$table" | awk 'NF { print $1; exit }')
[ -n "$expected" ] || { echo "lef_release: FAIL no SHA-256 in $table"; exit 1; }
[ -s "$lef" ] || { echo "lef_release: FAIL no LEF at $lef"; exit 1; }
found=$(sha256sum < "$lef" | cut -d' ' -f1)
if [ "$found" = "$expected" ]; then
  echo "lef_release: PASS $lef is byte for byte the released abstract ($found)"
else
  echo "lef_release: FAIL $lef has SHA-256 $found, the released abstract $expected"
  exit 1
fi
