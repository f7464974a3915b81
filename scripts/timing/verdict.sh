#!/bin/sh
# One verdict line from the last line of each session's report: verdict.sh NAME RESULT REPORT...
name=$1
result=$2
shift 2

state=PASS
parts=""
for report in "$@"; do
  line=$(tail -n 1 "$report" 2>/dev/null)
  case "$line" in
    "$name "*": PASS "*|"$name "*": INFO "*) ;;
    "$name "*": FAIL "*) state=FAIL ;;
    *) state=FAIL; line="$report: no verdict (see ${report%.rpt}.log)" ;;
  esac
  parts="$parts${parts:+; }${line#"$name "}"
done
[ -n "$parts" ] || { state=FAIL; parts="no session ran"; }

echo "$name: $state $parts" | tee "$result"
[ "$state" = PASS ]
