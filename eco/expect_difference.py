#!/usr/bin/env python3
# ============================================================================
#  expect_difference.py
#  Passes only on an equivalence report that is not a proof
# ============================================================================

import json
import sys

try:
    report = json.load(open(sys.argv[1]))
    verdict = report["verdict"]
    comparison = report["comparison"]
except (OSError, ValueError, KeyError, IndexError) as error:
    sys.exit(f"expect_difference: unread report: {error}")

if verdict == "EQUIVALENT":
    sys.exit("expect_difference: the netlists were proved equal")

print(f"expect_difference: verdict {verdict}, {comparison.get('differences_found', 0)} differences shown")
for reason in report.get("reasons", [])[:5]:
    print(f"  {json.dumps(reason)[:300]}")
