#!/usr/bin/env python3
# ============================================================================
#  expect_difference.py
#  Passes only on an equivalence report that found differences
# ============================================================================

import json
import sys

try:
    report = json.load(open(sys.argv[1]))
    comparison = report["comparison"]
    found = comparison["differences_found"]
    verdict = report["verdict"]
except (OSError, ValueError, KeyError, IndexError) as error:
    sys.exit(f"expect_difference: unread report: {error}")

if comparison.get("sat_result") != "SAT" or not found:
    sys.exit(f"expect_difference: no difference was shown (verdict {verdict}, "
             f"result {comparison.get('sat_result')})")

for difference in comparison.get("differences", [])[:20]:
    print(f"differs: {json.dumps(difference)[:200]}")
print(f"expect_difference: {found} differences, verdict {verdict}")
