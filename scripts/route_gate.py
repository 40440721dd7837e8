# Route gate: the routed database goes on only with no routing violation
#
# Reads the detailed router's final marker report. A missing report or a
# line that the reader does not understand fails the gate, as do markers,
# unless the second argument is 1 (ALLOW_ROUTE_VIOLATIONS=1), which passes
# the database on with its markers listed.
#
#     python3 scripts/route_gate.py build/flow/route_drc.rpt 0

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_report import ReportError, read_markers

if len(sys.argv) != 3 or sys.argv[2] not in ("0", "1"):
    sys.exit("usage: route_gate.py REPORT 0|1")
report, allow = sys.argv[1], sys.argv[2] == "1"
if not os.path.isfile(report):
    sys.exit(f"route-gate: FAIL, no router report {report}")
try:
    markers = read_markers(report)
except ReportError as error:
    sys.exit(f"route-gate: FAIL, {error}")
if not markers:
    print(f"route-gate: PASS, no routing violation in {report}")
    sys.exit(0)

by_rule = collections.Counter((marker["layer"], marker["rule"]) for marker in markers)
print(f"route-gate: {len(markers)} routing violations in {report}")
for (layer, rule), count in by_rule.most_common():
    print(f"  {layer:4} {rule:18} {count:7}")
for marker in markers[:10]:
    x0, y0, x1, y1 = marker["box"]
    print(f"  {marker['rule']} on {marker['layer']} at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um: {' '.join(marker['sources'])}")
if allow:
    print("route-gate: the database goes on with these violations, as ALLOW_ROUTE_VIOLATIONS=1 asks")
    sys.exit(0)
sys.exit(f"route-gate: FAIL, {len(markers)} routing violations: the routed database is not passed on")
