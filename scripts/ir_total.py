#!/usr/bin/env python3
"""Static drop of the two levels added per rail"""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("tdoa_top", "tdoa_panel")
ITEM = re.compile(r"^drop/(\w+)$")
FIGURE = re.compile(r"^([0-9.]+) %")


def rail_drops(report_path, level):
    """Each rail's drop in percent from one level's sign-off report."""
    report = json.loads(Path(report_path).read_text())
    if report.get("top") != level:
        sys.exit(f"ir total: FAIL, {report_path} is a run of {report.get('top')}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"ir total: {report_path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        rail = ITEM.match(item.get("name", ""))
        value = FIGURE.match(item.get("text", ""))
        if not rail or not value:
            sys.exit(f"ir total: cannot read item {item.get('name')!r} of {report_path}: {item.get('text')!r}")
        drops[rail.group(1)] = float(value.group(1))
    if not drops:
        sys.exit(f"ir total: {report_path} gives no rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
    parser.add_argument("--top-signoff", default="tdoa_top", help="sign-off run of the top, such as an ECO's")
    parser.add_argument("--panel-signoff", default="tdoa_panel", help="sign-off run of the partition, such as a later release's")
    arguments = parser.parse_args()

    # Read each level's drop
    # A missing run stops the check, and no other run stands in for it.
    levels = {}
    runs = {"tdoa_top": arguments.top_signoff, "tdoa_panel": arguments.panel_signoff}
    for level in LEVELS:
        run = runs[level]
        if not run or Path(run).name != run:
            sys.exit(f"ir total: FAIL, {run!r} is not the name of a sign-off run of {level}")
        path = Path(arguments.build) / "signoff" / run / "report.json"
        if not path.exists():
            sys.exit(f"ir total: FAIL, no sign-off run {run} of {level}, {path} is missing")
        levels[level] = rail_drops(path, level)
        print(f"ir total: {level} ({run}): " + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(levels[level].items())))

    # Add the levels per rail
    rails = set(levels["tdoa_top"]) | set(levels["tdoa_panel"])
    failed = False
    for rail in sorted(rails):
        if rail not in levels["tdoa_top"] or rail not in levels["tdoa_panel"]:
            print(f"ir total: {rail} is missing from one level")
            failed = True
            continue
        total = levels["tdoa_top"][rail] + levels["tdoa_panel"][rail]
        verdict = "pass" if total <= arguments.limit else "FAIL"
        failed |= verdict != "pass"
        print(f"ir total: {rail} {total:.3f}% of the supply (limit {arguments.limit}%): {verdict}")

    print("ir total: FAIL" if failed else "ir total: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
