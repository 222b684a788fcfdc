#!/usr/bin/env python3
"""DRC windows that an ECO touched

Reads the ECO'd top's DEF and the ECO's cell list (one "kind name" a line, as
the repair stage writes it) and lists the sign-off DRC windows that hold one of
those cells or a routed segment of a net that reaches one of them. The grid
is the one that drc_coverage.py uses: the die split into equal windows of at
most the window side.
"""

import argparse
import math
import pathlib
import re
import sys


def fail(message):
    print(f"eco windows: FAIL, {message}")
    sys.exit(1)


def read_cells(path):
    cells = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: expected 'kind name', read {line!r}")
        cells[fields[1]] = fields[0]
    if not cells:
        fail(f"{path} lists no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows that an ECO's cells and their nets reach.")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO'd top's DEF")
    parser.add_argument("--cells", required=True, help="the ECO's cells, one 'kind name' a line")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window side in um (10)")
    parser.add_argument("--out", required=True, help="windows, one 'column row' a line")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    units = None
    die = None
    placed = {}
    nets = {}
    section = None
    current = None
    component = None
    with open(args.def_file) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        fail(f"unparsed DIEAREA line {text!r}")
                    die = numbers
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                if text.startswith("- "):
                    component = text.split()[1]
                if component in cells:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        placed[component] = (int(match.group(1)), int(match.group(2)))
                if text.endswith(";"):
                    component = None
            elif section == "nets":
                if text.startswith("END NETS"):
                    section = None
                    continue
                if text.startswith("- "):
                    current = {"name": text.split()[1], "pins": set(), "points": []}
                if current is None:
                    continue
                for instance, _pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    current["pins"].add(instance)
                # Routed points: '( x y )' with '*' for a coordinate kept from the point before
                if re.match(r"(\+ ROUTED|NEW) ", text):
                    last = None
                    segment = []
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", text):
                        if last is None and (x == "*" or y == "*"):
                            fail(f"net {current['name']}: a segment starts with '*': {text!r}")
                        point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                        segment.append(point)
                        last = point
                    current["points"].append(segment)
                if text.endswith(";"):
                    if current["pins"] & cells.keys():
                        nets[current["name"]] = current["points"]
                    current = None
    if units is None or die is None:
        fail(f"{args.def_file} has no UNITS or DIEAREA line")
    missing = sorted(set(cells) - set(placed))
    if missing:
        fail(f"{len(missing)} listed cells are not placed in the DEF, first {missing[:3]}")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(round(width, 6) / args.window)
    rows = math.ceil(round(height, 6) / args.window)
    pitch_x = width / columns
    pitch_y = height / rows

    def window(x, y):
        column = min(max(int(((x - die[0]) / units) // pitch_x), 0), columns - 1)
        row = min(max(int(((y - die[1]) / units) // pitch_y), 0), rows - 1)
        return column, row

    cell_windows = {window(*point) for point in placed.values()}
    wire_windows = set()
    supplies = {"VDD", "VSS"}
    unrouted = []
    for name, segments in nets.items():
        if name in supplies:
            continue
        if not segments:
            unrouted.append(name)
            continue
        for segment in segments:
            for start, end in zip(segment, segment[1:] or segment):
                first = window(*start)
                second = window(*end)
                for column in range(min(first[0], second[0]), max(first[0], second[0]) + 1):
                    for row in range(min(first[1], second[1]), max(first[1], second[1]) + 1):
                        wire_windows.add((column, row))
    if unrouted:
        print(f"eco windows: note, {len(unrouted)} nets of the ECO's cells have no routed segment: "
              f"{', '.join(unrouted[:5])}")
    union = cell_windows | wire_windows
    pathlib.Path(args.out).write_text("".join(f"{c} {r}\n" for c, r in sorted(union)))
    print(f"eco windows: {len(cells)} cells in {len(cell_windows)} windows, {len(nets)} nets "
          f"(supplies left out) in {len(wire_windows)} windows; {len(union)} of {columns * rows} windows "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
