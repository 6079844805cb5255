#!/bin/sh
# One view check: NAME pass|fail DIR COMMAND... The log's last result line is the check's result.
# A check that stops without one has failed, and on a spoiled input that counts as no catch.
name=$1
expected=$2
dir=$3
shift 3

"$@" > "$dir/$name.log" 2>&1
status=$?
result=$(grep '^[a-z_]*: \(PASS\|FAIL\)' "$dir/$name.log" | tail -1)
[ -n "$result" ] || result="$name: stopped without a result, exit status $status"

case "$expected,$status,$result" in
  pass,0,*:\ PASS*) verdict=0; line="$result" ;;
  fail,[1-9]*,*:\ FAIL*) verdict=0; line="spoiled input, failed as it must: $result" ;;
  fail,*) verdict=1; line="spoiled input, not caught: $result" ;;
  *) verdict=1; line="$result" ;;
esac
echo "$line" | tee -a "$dir/results.txt"
[ $verdict -eq 0 ] || echo "$name" >> "$dir/failed"
exit $verdict
