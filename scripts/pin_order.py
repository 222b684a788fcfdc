#!/usr/bin/env python3
"""Pin order of a finished level"""

import argparse
import csv
import io
import re
import sys
from pathlib import Path

LEVELS = ("tdoa_panel", "tdoa_top")
COLUMNS = ["pin", "direction", "edge", "layer", "x_um", "y_um", "order"]
EDGES = ("north", "east", "south", "west")
SUPPLY_USES = {"POWER", "GROUND"}
TOKEN = re.compile(r'"[^"]*"|\S+')
NUMBER = re.compile(r"^[-+]?[0-9]+(\.[0-9]*)?$")
LISTED_DIFFERENCES = 10

# DEF orientations as functions of a point relative to the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# Pin keywords with one value
SINGLE_VALUE = {"NET", "DIRECTION", "USE", "SHAPE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
ANTENNA = re.compile(r"^ANTENNA\w+$")


class DefError(Exception):
    pass


class Port:
    def __init__(self):
        self.boxes = []
        self.layers = []
        self.origin = None
        self.orientation = None


def unescape(name):
    """Take the DEF escapes out of a name."""
    return re.sub(r"\\(.)", r"\1", name)


def statements(tokens, where):
    """Split a token list at each ';' into statements."""
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise DefError(f"{where} ends without ';' after {' '.join(current[:6])}")


def point(tokens, index, where):
    """Read '( x y )' at index and return the point and the next index."""
    if index + 3 >= len(tokens) or tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    if not NUMBER.match(tokens[index + 1]) or not NUMBER.match(tokens[index + 2]):
        raise DefError(f"{where}: a point holds '{tokens[index + 1]} {tokens[index + 2]}'")
    return (float(tokens[index + 1]), float(tokens[index + 2])), index + 4


def skip_layer_options(tokens, index):
    while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    return index


def parse_pin(tokens, where):
    """Read one pin statement, '- name + NET ...' without its ';'."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: a pin statement starts with '{' '.join(tokens[:3])}'")
    pin = {"name": unescape(tokens[1]), "direction": "", "use": "SIGNAL", "ports": []}
    where = f"{where}, pin {pin['name']}"
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}: unexpected '{tokens[index]}'")
        if index + 1 >= len(tokens):
            raise DefError(f"{where}: '+' without a keyword")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "SPECIAL":
            continue
        if keyword in SINGLE_VALUE:
            if index >= len(tokens):
                raise DefError(f"{where}: {keyword} without a value")
            if keyword == "DIRECTION":
                pin["direction"] = tokens[index].lower()
            elif keyword == "USE":
                pin["use"] = tokens[index]
            index += 1
            continue
        if ANTENNA.match(keyword):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            continue
        if keyword == "PORT":
            port = Port()
            pin["ports"].append(port)
            continue

        # Shapes and placement belong to the last PORT, or to the only port of an old-style pin
        if port is None:
            port = Port()
            pin["ports"].append(port)
        if keyword == "LAYER":
            layer = tokens[index]
            index = skip_layer_options(tokens, index + 1)
            first, index = point(tokens, index, where)
            second, index = point(tokens, index, where)
            port.boxes.append((first, second))
            port.layers.append(layer)
        elif keyword == "POLYGON":
            layer = tokens[index]
            index = skip_layer_options(tokens, index + 1)
            corners = []
            while index < len(tokens) and tokens[index] == "(":
                corner, index = point(tokens, index, where)
                corners.append(corner)
            if len(corners) < 3:
                raise DefError(f"{where}: a polygon on {layer} has {len(corners)} points")
            xs = [corner[0] for corner in corners]
            ys = [corner[1] for corner in corners]
            port.boxes.append(((min(xs), min(ys)), (max(xs), max(ys))))
            port.layers.append(layer)
        elif keyword == "VIA":
            index += 1
            if index < len(tokens) and tokens[index] == "MASK":
                index += 2
            via_point, index = point(tokens, index, where)
            port.boxes.append((via_point, via_point))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port.origin, index = point(tokens, index, where)
            if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                raise DefError(f"{where}: {keyword} without a known orientation")
            port.orientation = tokens[index]
            index += 1
        else:
            raise DefError(f"{where}: unknown keyword '{keyword}'")
    return pin


def read_def(path):
    """Return the die box in DEF units, the units per micron and the pins."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    # Keep the header and the pins section alone, because the rest is large
    start = re.search(r"^[ \t]*PINS\b", text, re.MULTILINE)
    if start is None:
        raise DefError(f"{path}: no PINS section")
    end = re.search(r"^[ \t]*END[ \t]+PINS\b", text[start.start():], re.MULTILINE)
    if end is None:
        raise DefError(f"{path}: PINS section has no END PINS")
    header_end = re.search(r"^[ \t]*(COMPONENTS|VIAS|NONDEFAULTRULES|REGIONS|BLOCKAGES|PINS)\b", text, re.MULTILINE)
    text = text[:header_end.start()] + text[start.start():start.start() + end.end()]
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    tokens = TOKEN.findall("\n".join(lines))

    # Read the header
    units = None
    die = None
    pins_start = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1:index + 3] == ["DISTANCE", "MICRONS"]:
            units = float(tokens[index + 3])
        elif token == "DIEAREA":
            end = tokens.index(";", index)
            corners = []
            position = index + 1
            while position < end:
                corner, position = point(tokens, position, f"{path} DIEAREA")
                corners.append(corner)
            if len(corners) < 2:
                raise DefError(f"{path}: DIEAREA has {len(corners)} points")
            xs = [corner[0] for corner in corners]
            ys = [corner[1] for corner in corners]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "PINS":
            pins_start = index
            break
        index += 1
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA ahead of PINS")
    if pins_start is None:
        raise DefError(f"{path}: no PINS section")

    # Read the pins section
    header_end = tokens.index(";", pins_start)
    declared = int(tokens[pins_start + 1])
    try:
        end = next(position for position in range(header_end, len(tokens) - 1)
                   if tokens[position] == "END" and tokens[position + 1] == "PINS")
    except StopIteration:
        raise DefError(f"{path}: PINS section has no END PINS")
    pins = [parse_pin(statement, str(path)) for statement in statements(tokens[header_end + 1:end], f"{path} PINS")]
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return die, units, pins


def port_rows(pin, die, units):
    """One row for each port of a pin, without its order."""
    rows = []
    for number, port in enumerate(pin["ports"], 1):
        where = f"pin {pin['name']}" + (f" port {number}" if len(pin["ports"]) > 1 else "")
        if port.origin is None:
            raise DefError(f"{where} is not placed")
        if not port.boxes:
            raise DefError(f"{where} has no shape")
        transform = ORIENTATIONS[port.orientation]
        xs = []
        ys = []
        for box in port.boxes:
            for corner in box:
                x, y = transform(*corner)
                xs.append(port.origin[0] + x)
                ys.append(port.origin[1] + y)
        low_x, low_y, high_x, high_y = min(xs), min(ys), max(xs), max(ys)

        # Take the edge nearest to the shapes
        distances = {
            "north": die[3] - high_y,
            "east": die[2] - high_x,
            "south": low_y - die[1],
            "west": low_x - die[0],
        }
        edge = min(EDGES, key=lambda name: distances[name])
        layers = sorted(set(port.layers)) or ["-"]
        rows.append({
            "pin": pin["name"],
            "direction": pin["direction"] or "-",
            "edge": edge,
            "layer": "+".join(layers),
            "x_um": f"{(low_x + high_x) / 2 / units:.3f}",
            "y_um": f"{(low_y + high_y) / 2 / units:.3f}",
        })
    return rows


def pin_rows(def_path):
    """Rows of every signal pin, ordered along each edge."""
    die, units, pins = read_def(def_path)
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        rows.extend(port_rows(pin, die, units))
    if not rows:
        raise DefError(f"{def_path}: no signal pins")

    # Count west to east on north and south, south to north on east and west
    ordered = []
    for edge in EDGES:
        along, across = ("x_um", "y_um") if edge in ("north", "south") else ("y_um", "x_um")
        on_edge = [row for row in rows if row["edge"] == edge]
        on_edge.sort(key=lambda row: (float(row[along]), float(row[across]), row["layer"], row["pin"]))
        for order, row in enumerate(on_edge, 1):
            row["order"] = str(order)
            ordered.append(row)
    return ordered


def csv_text(level, def_path, rows):
    out = io.StringIO()
    out.write(f"# scripts/pin_order.py wrote this from the final DEF of {level}\n")
    out.write("# Supply pins are left out. A pin with several ports has one line for each.\n")
    writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    return out.getvalue()


def read_csv(path):
    """Rows of a pin order file, skipping comment lines."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise DefError(f"{path}: columns are {reader.fieldnames}, expected {COLUMNS}")
    return list(reader)


def keyed(rows):
    """Rows by pin name and port number."""
    table = {}
    for row in rows:
        port = 1
        while (row["pin"], port) in table:
            port += 1
        table[(row["pin"], port)] = row
    return table


def differences(expected_rows, committed_rows):
    expected = keyed(expected_rows)
    committed = keyed(committed_rows)
    found = []
    for key in expected:
        label = key[0] if key[1] == 1 else f"{key[0]} (port {key[1]})"
        if key not in committed:
            found.append(f"{label}: in the DEF, missing from the file")
            continue
        for column in COLUMNS[1:]:
            if expected[key][column] != committed[key][column]:
                found.append(f"{label}: {column} is {committed[key][column]} in the file, "
                             f"{expected[key][column]} in the DEF")
    for key in committed:
        if key not in expected:
            found.append(f"{key[0]}: in the file, not in the DEF")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=LEVELS)
    parser.add_argument("--build", default="build")
    parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
    parser.add_argument("--csv", help="pin order file to write or compare, for one level")
    arguments = parser.parse_args()
    if arguments.csv and len(arguments.levels) > 1:
        parser.error("--csv takes one level")

    failed = False
    for level in arguments.levels:
        def_path = Path(arguments.build) / level / "final.def"
        csv_path = Path(arguments.csv) if arguments.csv else Path("doc") / f"{level}_pins.csv"

        # Read the DEF
        print(f"pin order: {level}: reading {def_path}", flush=True)
        try:
            rows = pin_rows(def_path)
        except (DefError, ValueError, IndexError) as error:
            print(f"pin order: {level}: cannot read the DEF: {error}")
            failed = True
            continue
        counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
        print(f"pin order: {level}: {len(rows)} signal pins ({counts})", flush=True)

        # Write the file
        if not arguments.check:
            csv_path.parent.mkdir(parents=True, exist_ok=True)
            csv_path.write_text(csv_text(level, def_path, rows))
            print(f"pin order: {level}: wrote {csv_path}")
            continue

        # Compare with the committed file
        if not csv_path.exists():
            print(f"pin order: {level}: {csv_path} is missing")
            failed = True
            continue
        try:
            committed = read_csv(csv_path)
        except (DefError, csv.Error) as error:
            print(f"pin order: {level}: cannot read {csv_path}: {error}")
            failed = True
            continue
        found = differences(rows, committed)
        for line in found[:LISTED_DIFFERENCES]:
            print(f"pin order: {level}: {line}")
        if found:
            print(f"pin order: {level}: {len(found)} differences between {csv_path} and {def_path}")
            failed = True
        else:
            print(f"pin order: {level}: {csv_path} matches the DEF, {len(committed)} lines")

    print(f"pin order: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
