#!/usr/bin/env python3
"""Spare cells of a level"""

import argparse
import json
import math
import re
import sys
import time
import traceback
from collections import Counter, defaultdict

FAILURE_LINES = 40
PLACED_STATES = {"PLACED", "FIXED"}
EXCLUDED_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
EXCLUDED_SUBCLASSES = {"SPACER", "WELLTAP", "ANTENNACELL"}
LIST_COLUMNS = ["name", "master", "module", "kind", "x_um", "y_um", "orient"]

# The place stage lists orientations as the database names them, the DEF by its own names
ORIENTATIONS = {
    "N": "N", "S": "S", "E": "E", "W": "W", "FN": "FN", "FS": "FS", "FE": "FE", "FW": "FW",
    "R0": "N", "R90": "W", "R180": "S", "R270": "E",
    "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW",
}
ROTATED = {"E", "W", "FE", "FW"}

started = time.monotonic()


def log(message):
    print(f"spare check: {message}", flush=True)


def elapsed():
    return f"{time.monotonic() - started:.1f} s"


class InputError(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []

    def add(self, group, message):
        self.items.append((group, message))
        if len(self.items) <= FAILURE_LINES:
            log(f"failure, {group}: {message}")

    def summary(self):
        counts = Counter(group for group, _ in self.items)
        return ", ".join(f"{group} {count}" for group, count in sorted(counts.items()))


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self):
        return [pin for pin, (direction, use) in self.pins.items() if use not in ("POWER", "GROUND")]

    def inputs(self):
        return [pin for pin in self.signal_pins() if self.pins[pin][0] != "OUTPUT"]

    def outputs(self):
        return [pin for pin in self.signal_pins() if self.pins[pin][0] == "OUTPUT"]


def read_lef(path, masters):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error}")
    macro = None
    pin = None
    with handle:
        for line in handle:
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            key = tokens[0]
            if key == "MACRO":
                macro = Master(tokens[1])
                masters[macro.name] = macro
                pin = None
            elif macro is None:
                continue
            elif key == "END" and len(tokens) > 1:
                if pin is not None and tokens[1] == pin:
                    pin = None
                elif tokens[1] == macro.name:
                    macro = None
            elif key == "PIN":
                pin = tokens[1]
                macro.pins[pin] = [None, "SIGNAL"]
            elif pin is not None:
                if key == "DIRECTION":
                    macro.pins[pin][0] = tokens[1]
                elif key == "USE":
                    macro.pins[pin][1] = tokens[1].rstrip(";")
            elif key == "CLASS":
                macro.kind = tokens[1].rstrip(";")
                macro.subclass = tokens[2] if len(tokens) > 2 and tokens[2] != ";" else ""
            elif key == "SIZE":
                macro.width = float(tokens[1])
                macro.height = float(tokens[3])


def read_plan(path):
    try:
        with open(path) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the plan {path}: {error}")
    try:
        reach = float(plan["reach_um"])
        share = [float(value) for value in plan["share_pct"]]
        prefix = str(plan["prefix"])
        ties = {}
        for polarity in ("high", "low"):
            tie = plan["ties"][polarity]
            ties[polarity] = {key: str(tie[key]) for key in ("kind", "master", "pin", "net")}
        kinds = {}
        for entry in plan["kinds"]:
            kind = str(entry["kind"])
            if entry["tie"] not in ties:
                raise InputError(f"kind {kind} of the plan has tie {entry['tie']!r}")
            kinds[kind] = {"master": str(entry["master"]), "count": int(entry["count"]),
                           "tie": entry["tie"], "flop": bool(entry["flop"])}
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"the plan {path} lacks or misstates {error}")
    if len(share) != 2 or not kinds or not prefix:
        raise InputError(f"the plan {path} has no share range, kinds or prefix")
    return {"reach": reach, "share": share, "prefix": prefix, "ties": ties, "kinds": kinds}


def expected_names(plan, module):
    """Cell names of one module with their kinds"""
    tag = f"{plan['prefix']}{module:02d}"
    names = {f"{tag}_{tie['kind']}_1": tie["kind"] for tie in plan["ties"].values()}
    for kind, entry in plan["kinds"].items():
        for index in range(1, entry["count"] + 1):
            names[f"{tag}_{kind}_{index}"] = kind
    return names


def tie_net(plan, module, polarity):
    return f"{plan['prefix']}{module:02d}_{plan['ties'][polarity]['net']}"


def read_placed(path, failures):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the placed list {path}: {error}")
    columns = None
    placed = {}
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if columns is None:
                if any(column not in fields for column in LIST_COLUMNS):
                    raise InputError(f"{path}:{number}: header {fields} lacks one of {LIST_COLUMNS}")
                columns = {column: fields.index(column) for column in LIST_COLUMNS}
                width = len(fields)
                continue
            if len(fields) != width:
                failures.add("list", f"{path}:{number}: {len(fields)} fields where the header has {width}")
                continue
            row = {column: fields[index].strip() for column, index in columns.items()}
            try:
                row["module"] = int(row["module"])
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
            except ValueError:
                failures.add("list", f"{path}:{number}: unparsed module or location in {line!r}")
                continue
            if row["orient"] not in ORIENTATIONS:
                failures.add("list", f"{path}:{number}: unknown orientation {row['orient']}")
                continue
            row["orient"] = ORIENTATIONS[row["orient"]]
            if row["name"] in placed:
                failures.add("list", f"{path}:{number}: {row['name']} is listed twice")
                continue
            placed[row["name"]] = row
    if columns is None:
        raise InputError(f"{path} has no header line")
    return placed


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.declared = {}
        self.counted = Counter()
        self.ended = False
        self.spares = {}
        self.logic_names = []
        self.logic_x = []
        self.logic_y = []
        self.unplaced_logic = []
        self.unknown_masters = Counter()
        self.pin_nets = defaultdict(list)
        self.prefix_nets = {}
        self.unparsed = []


def parse_component(tokens, layout, masters, categories, prefix):
    name = tokens[1]
    master_name = tokens[2]
    layout.counted["COMPONENTS"] += 1
    category = categories.get(master_name)
    if category is None:
        master = masters.get(master_name)
        if master is None:
            category = "unknown"
        elif master.name.startswith(EXCLUDED_PREFIXES) or master.subclass in EXCLUDED_SUBCLASSES:
            category = "other"
        elif master.kind == "CORE":
            category = "logic"
        else:
            category = "other"
        categories[master_name] = category
    if category == "unknown":
        layout.unknown_masters[master_name] += 1
        if not name.startswith(prefix):
            return
    is_spare = name.startswith(prefix)
    if category != "logic" and not is_spare:
        return

    # Read the placement
    status = None
    for keyword in PLACED_STATES:
        if keyword in tokens:
            at = tokens.index(keyword)
            try:
                x = int(tokens[at + 2])
                y = int(tokens[at + 3])
                orient = tokens[at + 5]
            except (IndexError, ValueError):
                layout.unparsed.append(" ".join(tokens))
                return
            status = keyword
            break
    if is_spare:
        layout.spares[name] = {"master": master_name, "status": status,
                               "x": x if status else None, "y": y if status else None,
                               "orient": orient if status else None}
        return
    if status is None:
        layout.unplaced_logic.append(name)
        return

    # Take the centre, sideways for a rotated cell
    master = masters[master_name]
    if master.width is None:
        layout.unparsed.append(f"master {master_name} has no SIZE")
        return
    width = master.width * layout.units
    height = master.height * layout.units
    if orient in ROTATED:
        width, height = height, width
    layout.logic_names.append(name)
    layout.logic_x.append((x + width / 2) / layout.units)
    layout.logic_y.append((y + height / 2) / layout.units)


def parse_net_header(tokens, start, net, special, layout, prefix):
    """Record the pins of a net statement's head, and tell whether the head goes on"""
    index = start
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                layout.unparsed.append(f"net {net}: {' '.join(tokens)}")
                return False
            if close < index + 3:
                layout.unparsed.append(f"net {net}: {' '.join(tokens)}")
                return False
            instance = tokens[index + 1]
            pin = tokens[index + 2]
            if instance.startswith(prefix):
                layout.pin_nets[(instance, pin)].append((net, special))
            if net in layout.prefix_nets:
                layout.prefix_nets[net]["pins"].append((instance, pin))
            index = close + 1
        elif token.startswith("+") or token == ";" or token.endswith(";"):
            return False
        else:
            layout.unparsed.append(f"net {net}: {' '.join(tokens)}")
            return False
    return True


def read_def(path, masters, prefix):
    layout = Layout()
    categories = {}
    section = None
    pending = []
    net = None
    special = False
    in_head = False
    try:
        handle = open(path, buffering=1 << 22)
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.lstrip()
            if not stripped:
                continue

            # Follow the net sections, reading only the head of each statement
            if section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    tokens = stripped.split()
                    net = tokens[1]
                    special = section == "SPECIALNETS"
                    layout.counted[section] += 1
                    if net.startswith(prefix):
                        layout.prefix_nets[net] = {"pins": [], "special": special}
                    in_head = parse_net_header(tokens, 2, net, special, layout, prefix)
                elif in_head:
                    in_head = parse_net_header(stripped.split(), 0, net, special, layout, prefix)
                elif stripped.startswith("END "):
                    if stripped.split()[1] != section:
                        raise InputError(f"{path}: {stripped.strip()} inside {section}")
                    section = None
                continue

            # Collect component statements, which may span lines
            if section == "COMPONENTS":
                tokens = stripped.split()
                if tokens[0] == "END":
                    if pending:
                        layout.unparsed.append(" ".join(pending))
                    section = None
                    continue
                if tokens[-1] != ";":
                    if tokens[-1].endswith(";"):
                        tokens[-1] = tokens[-1][:-1]
                        tokens.append(";")
                    else:
                        pending.extend(tokens)
                        continue
                if pending:
                    tokens = pending + tokens
                    pending = []
                if tokens[0] != "-" or len(tokens) < 4:
                    layout.unparsed.append(" ".join(tokens))
                    continue
                parse_component(tokens, layout, masters, categories, prefix)
                continue

            # Read the header statements and section starts
            # Property definitions may start a line with DESIGN too, so only the first one names the design.
            tokens = stripped.split()
            key = tokens[0]
            if key == "DESIGN" and len(tokens) > 1 and layout.design is None:
                layout.design = tokens[1]
            elif key == "UNITS" and len(tokens) > 3 and layout.units is None:
                layout.units = int(tokens[3])
            elif key in ("COMPONENTS", "NETS", "SPECIALNETS") and len(tokens) > 1:
                if layout.units is None:
                    raise InputError(f"{path}: {key} before UNITS")
                if key != "COMPONENTS" and "COMPONENTS" not in layout.declared:
                    raise InputError(f"{path}: {key} before COMPONENTS")
                layout.declared[key] = int(tokens[1])
                section = key
                log(f"reading {key} ({tokens[1]} statements), {elapsed()}")
            elif key == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
                layout.ended = True

    # Check that the file was whole
    if not layout.ended:
        raise InputError(f"{path} ends before END DESIGN")
    for key in ("COMPONENTS", "NETS"):
        if key not in layout.declared:
            raise InputError(f"{path} has no {key} section")
    for key, count in layout.declared.items():
        if layout.counted[key] != count:
            raise InputError(f"{path} declares {count} {key} and holds {layout.counted[key]}")
    return layout


class Grid:
    def __init__(self, points, size):
        self.points = points
        self.size = size
        self.bins = defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.bins[(int(x // size), int(y // size))].append(index)
        keys = list(self.bins)
        self.low_x = min(key[0] for key in keys)
        self.high_x = max(key[0] for key in keys)
        self.low_y = min(key[1] for key in keys)
        self.high_y = max(key[1] for key in keys)

    def nearest(self, x, y):
        # Search rings of bins outward until no farther ring can hold a nearer point
        column = int(x // self.size)
        row = int(y // self.size)
        last = max(column - self.low_x, self.high_x - column, row - self.low_y, self.high_y - row)
        best = math.inf
        best_index = None
        points = self.points
        bins = self.bins
        for ring in range(0, last + 1):
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row - ring) for step in range(-ring, ring + 1)]
                keys += [(column + step, row + ring) for step in range(-ring, ring + 1)]
                keys += [(column - ring, row + step) for step in range(-ring + 1, ring)]
                keys += [(column + ring, row + step) for step in range(-ring + 1, ring)]
            for key in keys:
                for index in bins.get(key, ()):
                    point_x, point_y = points[index]
                    distance = abs(point_x - x) + abs(point_y - y)
                    if distance < best:
                        best = distance
                        best_index = index
            if best <= ring * self.size:
                break
        return best, best_index


def main():
    parser = argparse.ArgumentParser(
        description="Check the spare cells of one level against the spare plan and the place stage's list.")
    parser.add_argument("level", help="design name of the level, as in the DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--plan", required=True, help="spare plan (spares/plan.json)")
    parser.add_argument("--placed", required=True, help="spares.txt of the level's place stage")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell and macro LEF, given once for each file")
    parser.add_argument("--list", required=True, help="table of the spare and tie cells to write")
    parser.add_argument("--reach", type=float, help="replace the plan's reach in um")
    parser.add_argument("--share", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="replace the plan's share range in percent")
    arguments = parser.parse_args()

    failures = Failures()
    try:
        notes = check(arguments, failures)
    except InputError as error:
        failures.add("input", str(error))
        notes = None
    except Exception:
        traceback.print_exc()
        failures.add("input", "the check stopped on an internal error")
        notes = None

    # Give the verdict
    if len(failures.items) > FAILURE_LINES:
        log(f"{len(failures.items) - FAILURE_LINES} more failures not printed")
    if failures.items:
        log(f"FAIL {arguments.level}, {len(failures.items)} failures ({failures.summary()}), {elapsed()}")
        return 1
    log(f"PASS {arguments.level}, {notes}, {elapsed()}")
    return 0


def check(arguments, failures):
    # Read the plan, libraries and list
    plan = read_plan(arguments.plan)
    prefix = plan["prefix"]
    reach = plan["reach"]
    share_low, share_high = plan["share"]
    overrides = []
    if arguments.reach is not None:
        overrides.append(f"reach {arguments.reach:g} um for the plan's {reach:g} um")
        reach = arguments.reach
    if arguments.share is not None:
        overrides.append(f"share {arguments.share[0]:g} to {arguments.share[1]:g}% for the plan's "
                         f"{share_low:g} to {share_high:g}%")
        share_low, share_high = arguments.share
    for override in overrides:
        log(f"override given on the command line: {override}")
    log(f"plan {arguments.plan}: {len(plan['kinds'])} kinds, "
        f"{sum(entry['count'] for entry in plan['kinds'].values())} spares and 2 ties a module, "
        f"reach {reach:g} um, share {share_low:g} to {share_high:g}%")
    masters = {}
    for path in arguments.lef:
        read_lef(path, masters)
    log(f"read {len(masters)} masters from {len(arguments.lef)} LEF files")
    placed = read_placed(arguments.placed, failures)
    log(f"read {len(placed)} cells from {arguments.placed}")

    # Read the layout
    log(f"reading {arguments.def_path}")
    layout = read_def(arguments.def_path, masters, prefix)
    log(f"read {layout.counted['COMPONENTS']} components, {layout.counted['NETS']} nets and "
        f"{layout.counted['SPECIALNETS']} special nets, {elapsed()}")
    if layout.design != arguments.level:
        failures.add("input", f"the DEF holds design {layout.design}, not {arguments.level}")
    for statement in layout.unparsed[:5]:
        failures.add("input", f"unparsed DEF statement: {statement[:160]}")
    if len(layout.unparsed) > 5:
        failures.add("input", f"{len(layout.unparsed) - 5} more unparsed DEF statements")
    for master, count in sorted(layout.unknown_masters.items()):
        failures.add("input", f"master {master} of {count} components is in no LEF given")
    if layout.unplaced_logic:
        failures.add("input", f"{len(layout.unplaced_logic)} cells of the level's logic are not placed, "
                              f"first {layout.unplaced_logic[0]}")

    # Name each spare and tie by module and kind
    ties = {tie["kind"]: polarity for polarity, tie in plan["ties"].items()}
    pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_([A-Za-z0-9]+)_(\d+)$")
    cells = {}
    for name, cell in layout.spares.items():
        match = pattern.match(name)
        module = int(match.group(1)) if match else None
        if not match or match.group(1) != f"{module:02d}" or name not in expected_names(plan, module):
            failures.add("naming", f"{name} ({cell['master']}) is not a name of the plan")
            continue
        kind = match.group(2)
        wanted = plan["ties"][ties[kind]]["master"] if kind in ties else plan["kinds"][kind]["master"]
        if cell["master"] != wanted:
            failures.add("naming", f"{name} is {cell['master']}, the plan has {wanted}")
        master = masters.get(cell["master"])
        if master is None or master.width is None:
            continue
        cells[name] = dict(cell, name=name, module=module, kind=kind, master_data=master,
                           centre_x=None, centre_y=None)
        if cell["status"] is None:
            failures.add("placement", f"{name} is not placed")
            continue
        width, height = master.width, master.height
        if cell["orient"] in ROTATED:
            width, height = height, width
        cells[name]["centre_x"] = cell["x"] / layout.units + width / 2
        cells[name]["centre_y"] = cell["y"] / layout.units + height / 2
    modules = sorted({cell["module"] for cell in cells.values()})
    log(f"found {len(layout.spares)} spare and tie cells in {len(modules)} modules")

    # Write the hand-off table
    kind_order = [tie["kind"] for tie in plan["ties"].values()] + list(plan["kinds"])
    ordered = sorted(cells.values(), key=lambda cell: (cell["module"], kind_order.index(cell["kind"]), cell["name"]))
    try:
        with open(arguments.list, "w") as handle:
            handle.write(f"# Spare and tie cells of {arguments.level}, written by scripts/spare_check.py "
                         f"from {arguments.def_path}\n")
            handle.write("name\tmaster\tmodule\tkind\tcentre_x_um\tcentre_y_um\torient\n")
            for cell in ordered:
                if cell["centre_x"] is None:
                    where = "-\t-\t-"
                else:
                    where = f"{cell['centre_x']:.3f}\t{cell['centre_y']:.3f}\t{cell['orient']}"
                handle.write(f"{cell['name']}\t{cell['master']}\t{cell['module']:02d}\t{cell['kind']}\t{where}\n")
    except OSError as error:
        raise InputError(f"cannot write {arguments.list}: {error}")
    log(f"wrote {len(ordered)} cells to {arguments.list}")

    # Count by kind and module
    by_kind = Counter(cell["kind"] for cell in cells.values())
    log("by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in kind_order))
    by_module = Counter(cell["module"] for cell in cells.values())
    entries = [f"m{module:02d} {by_module[module]}" for module in modules]
    for start in range(0, len(entries), 10):
        log(("per module: " if start == 0 else "            ") + ", ".join(entries[start:start + 10]))

    # Measure the distance to the nearest spare gate and flop
    log(f"{len(layout.logic_names)} placed cells of the level's own logic")
    cell_names = list(cells)
    results = {}
    for label, flop in (("gate", False), ("flop", True)):
        members = [name for name in cell_names
                   if cells[name]["kind"] in plan["kinds"] and plan["kinds"][cells[name]["kind"]]["flop"] == flop
                   and cells[name]["centre_x"] is not None]
        if not members:
            failures.add("coverage", f"the level holds no spare {label}")
            continue
        if not layout.logic_names:
            failures.add("coverage", "the level holds no placed cell of its own logic")
            continue
        grid = Grid([(cells[name]["centre_x"], cells[name]["centre_y"]) for name in members], max(reach / 2, 1.0))
        worst = -1.0
        worst_cell = None
        worst_spare = None
        beyond = 0
        for index, (x, y) in enumerate(zip(layout.logic_x, layout.logic_y)):
            distance, nearest = grid.nearest(x, y)
            if distance > reach:
                beyond += 1
            if distance > worst:
                worst = distance
                worst_cell = index
                worst_spare = nearest
        results[label] = worst
        name = layout.logic_names[worst_cell]
        log(f"worst distance to a spare {label}: {worst:.2f} um, from {name} at "
            f"({layout.logic_x[worst_cell]:.2f}, {layout.logic_y[worst_cell]:.2f}) to {members[worst_spare]}, "
            f"{elapsed()}")
        if beyond:
            failures.add("coverage", f"{beyond} cells lie beyond {reach:g} um of a spare {label}, "
                                     f"the worst {name} at {worst:.2f} um")

    # Measure the share
    own = len(layout.logic_names)
    share = 100.0 * len(layout.spares) / own if own else math.inf
    log(f"share: {len(layout.spares)} spare and tie cells for {own} own cells, {share:.2f}%")
    if not share_low <= share <= share_high:
        failures.add("share", f"{share:.2f}% of the level's own cells lies outside {share_low:g} to {share_high:g}%")

    # Check the pins of each spare
    polarity_of = {}
    for name, cell in cells.items():
        master = cell["master_data"]
        if cell["kind"] in ties:
            polarity = ties[cell["kind"]]
            pin = plan["ties"][polarity]["pin"]
            if pin not in master.pins:
                failures.add("connectivity", f"{cell['master']} has no pin {pin}")
                continue
            nets = layout.pin_nets.get((name, pin), [])
            wanted = tie_net(plan, cell["module"], polarity)
            if [net for net, _ in nets] != [wanted] or nets[0][1]:
                failures.add("connectivity", f"tie output {name}/{pin} is on {describe(nets)}, not on {wanted}")
            others = [other for other in master.signal_pins() if other != pin]
            for other in others:
                if layout.pin_nets.get((name, other)):
                    failures.add("connectivity", f"{name}/{other} is on {describe(layout.pin_nets[(name, other)])}")
            continue
        polarity = plan["kinds"][cell["kind"]]["tie"]
        polarity_of[name] = polarity
        wanted = tie_net(plan, cell["module"], polarity)
        for pin in master.inputs():
            nets = layout.pin_nets.get((name, pin), [])
            if not nets:
                failures.add("connectivity", f"input {name}/{pin} floats, it is on no net")
            elif [net for net, _ in nets] != [wanted] or nets[0][1]:
                failures.add("connectivity", f"input {name}/{pin} is on {describe(nets)}, not on {wanted}")
        for pin in master.outputs():
            nets = layout.pin_nets.get((name, pin), [])
            if nets:
                failures.add("connectivity", f"output {name}/{pin} is on {describe(nets)}, outputs stay open")
    for (instance, pin), nets in sorted(layout.pin_nets.items()):
        cell = cells.get(instance)
        if cell is None and instance not in layout.spares:
            failures.add("connectivity", f"{describe(nets)} connects {instance}/{pin}, which is no component")
        elif cell is not None and pin not in cell["master_data"].pins:
            failures.add("connectivity", f"{describe(nets)} connects {instance}/{pin}, a pin that "
                                         f"{cell['master']} does not have")

    # Check each tie net's pins
    fanouts = {}
    for module in modules:
        for polarity in ("high", "low"):
            net = tie_net(plan, module, polarity)
            tie_name = f"{prefix}{module:02d}_{plan['ties'][polarity]['kind']}_1"
            expected = set()
            if tie_name in cells:
                expected.add((tie_name, plan["ties"][polarity]["pin"]))
            for name, cell in cells.items():
                if polarity_of.get(name) == polarity and cell["module"] == module:
                    expected.update((name, pin) for pin in cell["master_data"].inputs())
            entry = layout.prefix_nets.get(net)
            if entry is None:
                failures.add("connectivity", f"tie net {net} is missing")
                continue
            if entry["special"]:
                failures.add("connectivity", f"tie net {net} is a special net")
            pins = entry["pins"]
            for instance, pin in pins:
                if (instance, pin) in expected:
                    continue
                if instance == "PIN":
                    failures.add("connectivity", f"tie net {net} holds the port {pin}")
                else:
                    failures.add("connectivity", f"tie net {net} holds the foreign pin {instance}/{pin}")
            if len(pins) != len(set(pins)):
                failures.add("connectivity", f"tie net {net} lists a pin twice")
            fanouts[net] = sum(1 for instance, pin in pins if (instance, pin) in expected and instance != tie_name)
    expected_nets = {tie_net(plan, module, polarity) for module in modules for polarity in ("high", "low")}
    for net in sorted(set(layout.prefix_nets) - expected_nets):
        failures.add("connectivity", f"net {net} carries the spare prefix and is no tie net of a module")
    if fanouts:
        widest = max(fanouts, key=fanouts.get)
        log(f"tie net fanout: at most {fanouts[widest]} spare inputs ({widest}), at least {min(fanouts.values())}, "
            f"{len(fanouts)} tie nets")

    # Compare with the placed list
    for name, row in sorted(placed.items()):
        cell = layout.spares.get(name)
        if cell is None:
            failures.add("list", f"{name} of the placed list is missing from the DEF")
            continue
        if cell["master"] != row["master"]:
            failures.add("list", f"{name} is {cell['master']} in the DEF and {row['master']} in the list")
        if cell["status"] is None:
            continue
        x = round(row["x_um"] * layout.units)
        y = round(row["y_um"] * layout.units)
        if (cell["x"], cell["y"], cell["orient"]) != (x, y, row["orient"]):
            failures.add("list", f"{name} moved from ({row['x_um']:.3f}, {row['y_um']:.3f}) {row['orient']} "
                                 f"to ({cell['x'] / layout.units:.3f}, {cell['y'] / layout.units:.3f}) {cell['orient']}")
    for name in sorted(set(layout.spares) - set(placed)):
        failures.add("list", f"{name} is in the DEF and not in the placed list")

    # Check that each listed module is complete
    listed = defaultdict(dict)
    for name, row in placed.items():
        listed[row["module"]][name] = row
    for module in sorted(listed):
        expected = expected_names(plan, module)
        rows = listed[module]
        for name in sorted(set(expected) - set(rows)):
            failures.add("list", f"module {module:02d} lacks {name}")
        for name in sorted(set(rows) - set(expected)):
            failures.add("list", f"module {module:02d} lists {name}, which the plan does not name")
        for name in sorted(set(rows) & set(expected)):
            row = rows[name]
            kind = expected[name]
            wanted = plan["kinds"][kind]["master"] if kind in plan["kinds"] else plan["ties"][ties[kind]]["master"]
            if row["kind"] != kind or row["master"] != wanted:
                failures.add("list", f"{name} is listed as {row['kind']} {row['master']}, the plan has {kind} {wanted}")
    if not placed:
        failures.add("list", f"{arguments.placed} lists no cell")
    log(f"compared {len(placed)} listed cells in {len(listed)} modules with the DEF")

    notes = (f"{len(modules)} modules, {len(layout.spares)} spare and tie cells, share {share:.2f}%, "
             f"worst distance {results.get('gate', math.nan):.2f} um to a gate and "
             f"{results.get('flop', math.nan):.2f} um to a flop within {reach:g} um")
    if overrides:
        notes += ", with " + " and ".join(overrides)
    return notes


def describe(nets):
    if not nets:
        return "no net"
    return " and ".join(f"{'special net' if special else 'net'} {net}" for net, special in nets)


if __name__ == "__main__":
    sys.exit(main())
