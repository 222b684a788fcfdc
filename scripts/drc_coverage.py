#!/usr/bin/env python3
"""DRC windows covered"""

import argparse
import json
import math
import pathlib
import re
import statistics
import sys

import klayout.db as kdb


def fail(message):
    print(f"drc coverage: FAIL, {message}")
    sys.exit(1)


def drawn_counts(run):
    """The drawn and total window counts that the run's report names."""
    report = run / "report.json"
    if not report.is_file():
        fail(f"no report.json in {run}")
    data = json.loads(report.read_text())
    drc = data.get("checks", {}).get("drc")
    if not drc:
        fail(f"{report} has no drc check")
    if drc.get("status") != "pass":
        print(f"drc coverage: note, the drc check of {run} has status {drc.get('status')}")
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2)), drc.get("status")
    fail(f"{report} names no window count in its drc notes")


def window_position(path, window, columns, rows):
    # Place a window by the median centre of its shapes; one whose shapes crowd to a side
    # can land on its neighbour, so the count is an estimate
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            xs.append(box.center().x)
            ys.append(box.center().y)
            shapes.next()
    if not xs:
        fail(f"{path} holds no shapes")
    column = min(max(int(statistics.median(xs) // window), 0), columns - 1)
    row = min(max(int(statistics.median(ys) // window), 0), rows - 1)
    return column, row


def main():
    parser = argparse.ArgumentParser(
        description="Place the sign-off DRC's drawn windows of one level by the median of their "
                    "shapes and count the distinct windows over all the runs given.")
    parser.add_argument("--window", type=float, default=10.0, help="window side in um (10)")
    parser.add_argument("--require", type=float, default=None,
                        help="fail unless the union covers this percentage of the windows")
    parser.add_argument("runs", nargs="+", help="sign-off run folders of one level")
    args = parser.parse_args()

    union = set()
    total = None
    die = None
    for name in args.runs:
        run = pathlib.Path(name)
        drawn, windows, status = drawn_counts(run)
        files = sorted((run / "drc").glob("window*.gds"),
                       key=lambda p: int(re.sub(r"\D", "", p.stem) or 0))
        if len(files) != drawn:
            fail(f"{run} reports {drawn} windows drawn and holds {len(files)} window files")
        # The die is the extent of the first window's layout
        layout = kdb.Layout()
        layout.read(str(files[0]))
        box = layout.top_cell().dbbox()
        columns = math.ceil(round(box.width(), 6) / args.window)
        rows = math.ceil(round(box.height(), 6) / args.window)
        if columns * rows != windows:
            fail(f"a {args.window} um grid on the die of {run} ({box.width()} x {box.height()} um) "
                 f"gives {columns * rows} windows, the report {windows}")
        if total is None:
            total = windows
            die = (box.width(), box.height())
        elif total != windows:
            fail(f"{run} has {windows} windows on its die, the runs before {total}: not one level")
        positions = {window_position(path, args.window, columns, rows) for path in files}
        union |= positions
        print(f"drc coverage: {run} drc {status}, {drawn} windows, {len(positions)} distinct positions, "
              f"union {len(union)} of {total}")

    share = 100.0 * len(union) / total
    print(f"drc coverage: {len(args.runs)} runs cover {len(union)} of {total} windows ({share:.1f}%) "
          f"of the {die[0]:.3f} x {die[1]:.3f} um die, placed by the median of each window's shapes")
    if args.require is not None and share < args.require:
        print(f"drc coverage: FAIL, under the {args.require:.0f}% asked for")
        sys.exit(1)
    print("drc coverage: done")


if __name__ == "__main__":
    main()
