#!/bin/sh
# Result line of one of the project's own checks: own_result.sh NAME STATUS RESULT_FILE LOG...
# Passes only when every status digit is 0 and every log ends with a PASS line of the check.
name=$1
status=$2
result=$3
shift 3

verdict=PASS
figures=""
for log in "$@"; do
  label=$(basename "$log" .log)
  line=$(grep -E "^$name (PASS|FAIL) " "$log" 2>/dev/null | tail -1)
  if [ -z "$line" ]; then
    verdict=FAIL
    line="$name FAIL no result line in $log"
  fi
  case "$line" in
    "$name PASS "*) ;;
    *) verdict=FAIL ;;
  esac
  text=${line#"$name "}
  text=${text#PASS }
  text=${text#FAIL }
  if [ $# -gt 1 ]; then
    text="$label: $text"
  fi
  figures="${figures:+$figures; }$text"
done
case "$status" in
  *[!0]*|"")
    verdict=FAIL
    figures="$figures (exit $status)"
    ;;
esac

mkdir -p "$(dirname "$result")"
echo "$name $verdict $figures" | tee "$result"
[ "$verdict" = PASS ]
