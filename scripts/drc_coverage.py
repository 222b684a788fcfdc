#!/usr/bin/env python3
"""DRC windows covered"""

import argparse
import json
import math
import pathlib
import re
import sys

import klayout.db as kdb

# GDS layers of the kit's vias, V0 to V8
VIA_LAYERS = {18, 21, 25, 35, 45, 55, 65, 75, 85}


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


def window_position(path, pitch_x, pitch_y, columns, rows):
    # Place a window by the centre of the box around its via shapes
    # A window file holds the die outline and the shapes that reach into the window, whose vias
    # stand out from it by about 0.6 um on each side, so the box of the vias is centred on it.
    # Full-length rails and straps would pull a centre of all shapes towards the die's middle.
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = kdb.DBox()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in VIA_LAYERS:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box += shapes.shape().dbbox().transformed(shapes.dtrans())
            shapes.next()
    if box.empty():
        fail(f"{path} holds no via shapes")
    column = min(max(int(box.center().x // pitch_x), 0), columns - 1)
    row = min(max(int(box.center().y // pitch_y), 0), rows - 1)
    return column, row


def main():
    parser = argparse.ArgumentParser(
        description="Place the sign-off DRC's drawn windows of one level on the command's grid "
                    "and count the distinct windows over all the runs given.")
    parser.add_argument("--window", type=float, default=10.0,
                        help="nominal window side in um (10); the die is split into equal windows of at most this side")
    parser.add_argument("--require", type=float, default=None,
                        help="fail unless the union covers this percentage of the windows")
    parser.add_argument("--missing", help="write the windows that no run covers to this file, one column and row a line")
    parser.add_argument("--changed", help="windows that a change touched, one 'column row' a line: "
                        "count how many of them the runs cover")
    parser.add_argument("--require-changed", type=float, default=None,
                        help="fail unless the runs cover this percentage of the --changed windows")
    parser.add_argument("runs", nargs="+", help="sign-off run folders of one level")
    args = parser.parse_args()

    union = set()
    total = None
    die = None
    grid = None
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
            grid = (columns, rows)
        elif total != windows:
            fail(f"{run} has {windows} windows on its die, the runs before {total}: not one level")
        pitch_x = box.width() / columns
        pitch_y = box.height() / rows
        positions = {window_position(path, pitch_x, pitch_y, columns, rows) for path in files}
        if len(positions) != drawn:
            fail(f"{run} places its {drawn} windows on {len(positions)} positions")
        union |= positions
        print(f"drc coverage: {run} drc {status}, {drawn} windows, {len(positions)} distinct positions, "
              f"union {len(union)} of {total}")

    share = 100.0 * len(union) / total
    print(f"drc coverage: {len(args.runs)} runs cover {len(union)} of {total} windows ({share:.1f}%) "
          f"of the {die[0]:.3f} x {die[1]:.3f} um die, placed by the box of each window's vias")
    if args.missing:
        missing = sorted({(column, row) for column in range(grid[0]) for row in range(grid[1])} - union)
        pathlib.Path(args.missing).write_text("".join(f"{column} {row}\n" for column, row in missing))
        print(f"drc coverage: wrote the {len(missing)} windows that no run covers to {args.missing}")
    status = 0
    if args.require is not None and share < args.require:
        print(f"drc coverage: FAIL, under the {args.require:.0f}% asked for")
        status = 1
    if args.changed:
        changed = set()
        for number, line in enumerate(pathlib.Path(args.changed).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2 or not all(f.isdigit() for f in fields):
                fail(f"{args.changed}:{number}: expected 'column row', read {line!r}")
            column, row = int(fields[0]), int(fields[1])
            if column >= grid[0] or row >= grid[1]:
                fail(f"{args.changed}:{number}: window {column} {row} lies outside the {grid[0]} x {grid[1]} grid")
            changed.add((column, row))
        if not changed:
            fail(f"{args.changed} lists no window")
        covered = changed & union
        changed_share = 100.0 * len(covered) / len(changed)
        print(f"drc coverage: the runs cover {len(covered)} of the {len(changed)} changed windows "
              f"({changed_share:.1f}%)")
        if args.missing:
            missed = sorted(changed - union)
            path = pathlib.Path(args.missing).with_suffix(".changed.txt")
            path.write_text("".join(f"{column} {row}\n" for column, row in missed))
            print(f"drc coverage: wrote the {len(missed)} changed windows that no run covers to {path}")
        if args.require_changed is not None and changed_share < args.require_changed:
            print(f"drc coverage: FAIL, under the {args.require_changed:.0f}% of changed windows asked for")
            status = 1
    if status:
        sys.exit(status)
    print("drc coverage: done")


if __name__ == "__main__":
    main()
