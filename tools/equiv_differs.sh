#!/bin/sh
# ============================================================================
# equiv_differs.sh : eqcheck run that must find a difference
# ============================================================================
# Same arguments as equiv.sh. eqcheck ends with exit 0 on equivalence, and
# with its verdict NOT EQUIVALENT where it found a difference. Anything else
# (no answer, a time-out, a crash) fails here too.
work=$1
"$(dirname "$0")/equiv.sh" "$@" > /dev/null 2>&1
status=$?
log="$work/eqcheck.log"
verdict=$(grep -m1 "Verdict:" "$log" 2>/dev/null)
echo "$verdict"
case "$verdict" in
  *"NOT EQUIVALENT"*)
    echo "EQUIV DIFFERS PASS: exit $status"
    exit 0 ;;
esac
echo "EQUIV DIFFERS FAIL: exit $status, no verdict of a difference in $log"
exit 1
