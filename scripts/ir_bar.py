#!/usr/bin/env python3
# ==============================================================================
# ir_bar.py : static IR drop of a sign-off run against the release's bar
# ==============================================================================

# Usage: ir_bar.py REPORT_JSON VDD_LIMIT_PCT VSS_LIMIT_PCT
# Reads the items drop/VDD and drop/VSS of the ir check in a sign-off run's
# report.json and fails where either is missing, unparsed or above its
# limit. The limits are release 1.3's figures (runs 050 and 051), which
# no later release may exceed (Implementation Plan, section 8).

import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ir_bar: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: ir_bar.py REPORT_JSON VDD_LIMIT_PCT VSS_LIMIT_PCT")
    path = Path(sys.argv[1])
    try:
        limits = {"VDD": float(sys.argv[2]), "VSS": float(sys.argv[3])}
    except ValueError:
        fail(f"unparsed limits {sys.argv[2]} {sys.argv[3]}")
    if not path.is_file():
        fail(f"missing report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        fail(f"{path} has no ir check with items")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        match = re.fullmatch(r"drop/(VDD|VSS)", name)
        if not match:
            continue
        text = item.get("text", "")
        value = re.match(r"\s*([0-9.]+) %", text)
        if not value:
            fail(f"unparsed item {name}: {text}")
        found[match.group(1)] = (float(value.group(1)), text)
    failures = []
    for net, limit in limits.items():
        if net not in found:
            fail(f"{path} has no item drop/{net}")
        drop, text = found[net]
        verdict = "ok" if drop <= limit else "over"
        print(f"{net:4} {drop:8.3f} %  limit {limit:6.3f} %  {verdict}  ({text})")
        if drop > limit:
            failures.append(f"{net} {drop:.3f}% over {limit:.3f}%")
    if failures:
        fail(f"{path}: " + "; ".join(failures))
    print(f"ir_bar: PASS {path}")


main()
