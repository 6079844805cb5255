#!/bin/sh
# The hand-off LEF against a recorded abstract: LEF, then the file of its SHA-256
lef=$1
table=$2
name=$(basename "$table" .sha256)
case $name in
  lef_release) recorded="the released abstract" ;;
  *) recorded="the abstract recorded in $table" ;;
esac
expected=$(grep -v '^#' "$table" 2>/dev/null | awk 'NF { print $1; exit }')
[ -n "$expected" ] || { echo "$name: FAIL no SHA-256 in $table"; exit 1; }
[ -s "$lef" ] || { echo "$name: FAIL no LEF at $lef"; exit 1; }
found=$(sha256sum < "$lef" | cut -d' ' -f1)
if [ "$found" = "$expected" ]; then
  echo "$name: PASS $lef is byte for byte $recorded ($found)"
else
  echo "$name: FAIL $lef has SHA-256 $found, $recorded $expected"
  exit 1
fi
