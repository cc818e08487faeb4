#!/usr/bin/env python3
"""Passes a sign-off run only on SIGNOFF PASS, and lists every check that did not pass."""
import json
import sys
from pathlib import Path

if len(sys.argv) != 2:
    raise SystemExit("usage: signoff_verdict.py REPORT_JSON")
report_path = Path(sys.argv[1])

try:
    report = json.loads(report_path.read_text())
    name = report["name"]
    verdict = report["verdict"]
    checks = report["checks"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"SIGNOFF VERDICT FAIL: {report_path} cannot be read ({error})")
    sys.exit(1)

# CHECKS OTHER THAN PASSED
# An N/A check passes in sign-off's own verdict, so only its reason is printed.
for check, result in checks.items():
    status = result.get("status", "missing")
    if status == "pass":
        continue
    items = [item for item in result.get("items", []) if item.get("status") != "pass"]
    detail = items[0]["text"] if items else "; ".join(result.get("notes", []))
    more = f" (and {len(items) - 1} more items)" if len(items) > 1 else ""
    print(f"  {status:8} {check}: {detail}{more}")
if report.get("not_run"):
    print(f"  not run: {', '.join(report['not_run'])}")

if verdict != "PASS":
    print(f"SIGNOFF VERDICT FAIL: {name} reads SIGNOFF {verdict}")
    sys.exit(1)
print(f"SIGNOFF VERDICT PASS: {name} reads SIGNOFF PASS")
