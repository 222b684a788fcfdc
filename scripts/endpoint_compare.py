#!/usr/bin/env python3
"""Endpoint slack before and after a change"""

import argparse
import re
import sys

# Endpoint lines of report_checks -format end
LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def log(message):
    print(f"endpoint compare: {message}", flush=True)


def read_slack(path):
    """Worst slack of each endpoint, in ps"""
    slack = {}
    unparsed = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = LINE.match(line)
            if match:
                name, value = match.group(1), float(match.group(4))
                slack[name] = min(value, slack.get(name, value))
            elif "(MET)" in line or "(VIOLATED)" in line:
                unparsed += 1
    if unparsed:
        raise SystemExit(f"endpoint compare: FAIL, {unparsed} unparsed endpoint lines in {path}")
    if not slack:
        raise SystemExit(f"endpoint compare: FAIL, no endpoint in {path}")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="prefix of the start's .setup and .hold reports")
    parser.add_argument("--after", required=True, help="prefix of the final layout's reports")
    parser.add_argument("--setup-target", type=float, default=10.0, help="least setup slack at SS, ps")
    parser.add_argument("--hold-target", type=float, default=0.0, help="least hold slack at FF, ps")
    parser.add_argument("--ignore", action="append", default=[], help="endpoints to leave out, by glob")
    parser.add_argument("--report", help="file for the endpoints that changed by more than 0.5 ps")
    arguments = parser.parse_args()
    ignored = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in arguments.ignore]
    failed = 0
    changed_lines = []

    for check, target in (("setup", arguments.setup_target), ("hold", arguments.hold_target)):
        before = read_slack(f"{arguments.before}.{check}")
        after = read_slack(f"{arguments.after}.{check}")

        # Set aside the endpoints that only one layout has
        new = sorted(name for name in after if name not in before)
        gone = sorted(name for name in before if name not in after)
        left_out = [name for name in new if any(pattern.match(name) for pattern in ignored)]
        new = [name for name in new if name not in left_out]
        if new:
            log(f"{check}: FAIL, {len(new)} endpoints only after the change, first {new[0]}")
            failed += 1
        if gone:
            log(f"{check}: FAIL, {len(gone)} endpoints only before the change, first {gone[0]}")
            failed += 1
        if left_out:
            log(f"{check}: {len(left_out)} new endpoints left out by --ignore")

        # Compare the endpoints of both
        common = [name for name in before if name in after]
        deltas = sorted((after[name] - before[name], name) for name in common)
        moved = [(delta, name) for delta, name in deltas if abs(delta) > 0.5]
        worst_before = min(before[name] for name in common)
        worst_name = min(common, key=lambda name: after[name])
        log(f"{check}: {len(common)} endpoints, worst {before[min(common, key=lambda name: before[name])]:.2f} ps "
            f"before and {after[worst_name]:.2f} ps after ({worst_name}); "
            f"largest loss {-deltas[0][0]:.2f} ps ({deltas[0][1]}), largest gain {deltas[-1][0]:.2f} ps; "
            f"{len(moved)} changed by more than 0.5 ps")
        for delta, name in moved:
            changed_lines.append(f"{check}\t{name}\t{before[name]:.2f}\t{after[name]:.2f}\t{delta:+.2f}")
        below = sorted((after[name], name) for name in common if after[name] < target)
        if below:
            already = sum(1 for value, name in below if before[name] < target)
            log(f"{check}: FAIL, {len(below)} endpoints under the target of {target} ps "
                f"({already} of them under it before), worst {below[0][1]} at {below[0][0]:.2f} ps")
            failed += 1
        elif worst_before < target:
            log(f"{check}: the start had endpoints under {target} ps, and the change has none")

    # Write the endpoints that changed
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("# Written by scripts/endpoint_compare.py: endpoints whose slack changed by more than 0.5 ps\n")
            handle.write("check\tendpoint\tbefore_ps\tafter_ps\tchange_ps\n")
            handle.writelines(line + "\n" for line in changed_lines)
        log(f"wrote {arguments.report}")
    log("PASS" if failed == 0 else f"FAIL, {failed} faults")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
