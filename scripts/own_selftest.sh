#!/bin/sh
# One spoiled run of an own check: own_selftest.sh CHECK PATTERN DIR MAKE_ARGUMENTS...
# Passes only when the check fails and its result line shows PATTERN.
check=$1
pattern=$2
dir=$3
shift 3

mkdir -p "$dir"
if ${MAKE:-make} --no-print-directory "$check" CHECKS_DIR="$dir" REPORTS_DIR="$dir/reports" "$@" > "$dir/make.log" 2>&1; then
  echo "selftest $check FAIL the check passed on a spoiled input ($*)"
  exit 1
fi

line=$(cat "$dir/$check.result" 2>/dev/null)
case "$line" in
  "$check FAIL "*)
    if echo "$line" | grep -Eq "$pattern"; then
      echo "selftest $check PASS failed as it should: $line"
      exit 0
    fi
    ;;
esac
echo "selftest $check FAIL failed without the expected figure: ${line:-no result line}"
exit 1
