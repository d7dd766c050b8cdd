#!/bin/sh
# ============================================================================
# equiv_differs.sh : eqcheck run that must find a difference
# ============================================================================
# Same arguments as equiv.sh, with the register-by-register job. It passes
# only on eqcheck's exit 1 with the verdict NOT-EQUIVALENT, at least one
# differing point, and every reported point matching DIFFERS_WHERE (a
# Python regular expression). No answer, a time-out, a crash or a
# difference elsewhere fails.
work=$1
EQUIV_JOB="$(dirname "$0")/equiv_paired.yaml" "$(dirname "$0")/equiv.sh" "$@" > /dev/null 2>&1
status=$?
grep -m1 "Verdict:" "$work/eqcheck.log" 2>/dev/null
python3 - "$work/report.json" "$status" "$DIFFERS_WHERE" <<'PY'
import json, re, sys
report_path, status, where = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    print(f"EQUIV DIFFERS FAIL: exit {status}, no report ({error})")
    sys.exit(1)
verdict = report.get("verdict")
points = [d.get("golden", "") for d in report.get("comparison", {}).get("differences", [])]
points += [d.get("golden", "") for d in report.get("diagnosis", {}).get("failing", [])]
points = sorted(set(points))
elsewhere = [point for point in points if not where or not re.search(where, point)]
for point in points[:8]:
    print(f"differs at {point}")
if status != 1 or verdict != "NOT-EQUIVALENT":
    print(f"EQUIV DIFFERS FAIL: exit {status}, verdict {verdict}, no difference shown")
    sys.exit(1)
if not where or not points or elsewhere:
    print(f"EQUIV DIFFERS FAIL: {len(points)} differing points, {len(elsewhere)} outside '{where}'")
    sys.exit(1)
print(f"EQUIV DIFFERS PASS: {len(points)} differing points, all matching '{where}'")
PY
