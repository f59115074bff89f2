#!/usr/bin/env python3
# ============================================================================
#  expect_difference.py
#  Passes only on a shown difference with its point named
# ============================================================================

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: expect_difference.py REPORT_JSON")
path = sys.argv[1]

try:
    with open(path) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    differences = report["comparison"]["differences"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"expect_difference: cannot read {path}: {type(error).__name__}: {error}")

# An undecided run is not a difference: it fails as a proof would.
if verdict != "NOT-EQUIVALENT":
    why = report.get("why") or report.get("claim") or ""
    sys.exit(f"expect_difference: FAIL verdict {verdict}, not NOT-EQUIVALENT ({why[:200]})")

points = []
for difference in differences if isinstance(differences, list) else []:
    if isinstance(difference, dict):
        point = difference.get("golden") or difference.get("candidate")
        if point:
            points.append(point)
if not points:
    sys.exit(f"expect_difference: FAIL verdict {verdict}, but {path} names no differing point")

print(f"expect_difference: PASS verdict {verdict} at {', '.join(points[:5])}")
if report.get("why"):
    print(f"  {report['why']}")
