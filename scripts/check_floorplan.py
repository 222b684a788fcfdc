#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import json
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_64x28.lef",
]
OUTPUT_PINS_OF_CLOCK_CELLS = {"GCLK": "CLK", "Y": "A"}
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}
TOP_LAYERS = {"tdoa_panel": "M6", "tdoa_top": "M7"}
CHANNEL_LIMIT = 12.0
BUS_EDGE_LIMIT = 10.0
SLVT_LIMIT = 0.35
CHAIN_LIMIT = 2600
CHAIN_SPREAD_LIMIT = 4
FROZEN_OUTLINES = {"tdoa_panel": (96.336, 93.420), "tdoa_top": (451.440, 226.800)}


class Result:
    def __init__(self):
        self.failed = []
        self.count = 0

    def check(self, name, passed, detail):
        self.count += 1
        print(f"check_floorplan: {name}: {'pass' if passed else 'FAIL'} ({detail})", flush=True)
        if not passed:
            self.failed.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        sourced = re.match(r"\s*source\s+(flow/\S+\.tcl)\s*$", line)
        if sourced:
            settings.update(read_settings(sourced.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef(path, masters):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "CLASS" and pin is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            masters[name]["pins"][pin] = words[1]
        elif name and pin and words[0] == "LAYER":
            masters[name]["pins"].setdefault(pin + "/layers", set()).add(words[1])
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {keyword} section")
    return [item.strip() for item in match.group(1).split(";\n") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, (y + count_y * max(step_y, 1)) / units))
    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = {"master": master, "status": status, "x": float(x) / units,
                                                  "y": float(y) / units, "orientation": orientation}
        else:
            name, master = item.split()[1:3]
            components[name.replace("\\", "")] = {"master": master, "status": "UNPLACED"}
    pins = {}
    for item in section(text, "PINS"):
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        name = item.split()[1].replace("\\", "")
        net = re.search(r"\+ NET (\S+)", item).group(1).replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        pins[name] = {"net": net, "layer": layer.group(1) if layer else None,
                      "x": float(place.group(1)) / units if place else None,
                      "y": float(place.group(2)) / units if place else None}
    nets = {}
    wires = {}
    for item in section(text, "NETS"):
        name = item.split()[1].replace("\\", "")
        nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        wires[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for item in match.group(1).split(";"):
            if "PLACEMENT" in item:
                for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
                    blockages.append([float(value) / units for value in rect])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "wires": wires,
            "blockages": blockages}


def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def pin_side(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"]),
                 "south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


def connections(design, masters):
    drivers = {}
    sinks = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                if pin in design["pins"] and port_is_input(pin, design):
                    drivers[net] = ("PIN", pin)
                else:
                    sinks.setdefault(net, []).append(("PIN", pin))
                continue
            master = design["components"].get(instance, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                sinks.setdefault(net, []).append((instance, pin))
    return drivers, sinks


def port_is_input(name, design):
    return design["pins"][name].get("input", False)


def read_port_directions(path, design):
    text = open(path).read()
    for item in section(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        if name not in design["pins"]:
            continue
        design["pins"][name]["input"] = "+ DIRECTION INPUT" in item


def net_of(design, instance, pin):
    if "pin_net" not in design:
        design["pin_net"] = {term: net for net, terms in design["nets"].items() for term in terms}
    return design["pin_net"].get((instance, pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_LAYERS))
    parser.add_argument("--def", dest="def_file", help="placed or finished DEF, whose fill is not counted (default build/LEVEL/place.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL.tcl)")
    parser.add_argument("--panel-lef", default="build/tdoa_panel/tdoa_panel.lef")
    parser.add_argument("--spare-plan", default="spares/plan.json", help="names and ties of the spare cells")
    arguments = parser.parse_args()
    level = arguments.level
    def_file = arguments.def_file or f"build/{level}/place.def"
    settings_file = arguments.settings or f"flow/{level}.tcl"
    result = Result()

    print(f"check_floorplan: reading {settings_file}, {def_file} and {arguments.spare_plan}", flush=True)
    settings = read_settings(settings_file)
    try:
        spare_plan = read_spare_plan(arguments.spare_plan)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_floorplan: FAIL, cannot read the spare plan {arguments.spare_plan}: {error!r}", flush=True)
        return 1
    masters = {}
    for lef in PLATFORM_LEFS:
        read_lef(os.path.join(PLATFORM, lef), masters)
    if level == "tdoa_top":
        read_lef(arguments.panel_lef, masters)
    design = read_def(def_file)
    read_port_directions(def_file, design)
    die = design["die"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    components = design["components"]

    # Every instance placed
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    result.check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))

    # Outline frozen at RTL freeze, in the settings and in the layout
    width = die[2] - die[0]
    height = die[3] - die[1]
    frozen = FROZEN_OUTLINES[level]
    set_outline = (float(settings.get("die_width", 0)), float(settings.get("die_height", 0)))
    same = (die[0] == 0 and die[1] == 0 and abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005 and
            all(abs(value - goal) < 0.0005 for value, goal in zip(set_outline, frozen)))
    result.check("outline", same, f"die {width:.3f} x {height:.3f} um ({width * height:.2f} um2), settings {set_outline[0]:.3f} x "
                 f"{set_outline[1]:.3f} um, frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")

    # Utilization as the plan counts it
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            result.check(f"master {component['master']}", False, "not in any LEF read")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
            macros[name] = component
        elif master["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["core_utilization"])
    result.check("utilization", target - 0.01 <= utilization <= target + 0.04,
                 f"{utilization * 100:.1f}% of a {core_area:.0f} um2 core, target {target * 100:.0f}%, allowed -1 to +4 points")

    # Slow threshold share
    kit_cells = [component["master"] for component in components.values()
                 if "_ASAP7_75t_" in component["master"] and not component["master"].startswith(("TAPCELL", "FILLER"))]
    slvt = sum(1 for master in kit_cells if master.endswith("_ASAP7_75t_SL"))
    share = slvt / max(1, len(kit_cells))
    result.check("SLVT share", share <= SLVT_LIMIT, f"{share * 100:.1f}% of {len(kit_cells)} cells, at most {SLVT_LIMIT * 100:.0f}%")

    # Macro orientation, keep-outs and overlap
    halo = float(settings.get("memory_halo", 0))
    bad_orientation = [name for name, component in macros.items() if component["orientation"] not in LEGAL_ORIENTATIONS]
    result.check("macro orientation", not bad_orientation,
                 f"{len(macros)} macros in R0, R180, MX or MY" + (f"; turned: {bad_orientation}" if bad_orientation else ""))
    outlines = {name: outline(component, masters) for name, component in macros.items()}
    outside = [name for name, box in outlines.items() if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    result.check("macros inside the die", not outside, f"{len(outside)} outside")
    names = sorted(outlines)
    crossing = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                if overlaps(outlines[first], outlines[second])]
    result.check("macro overlap", not crossing, f"{len(crossing)} overlapping pairs")
    unguarded = []
    for name, box in outlines.items():
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(blockage[0] <= keep_out[0] + 1e-3 and blockage[1] <= keep_out[1] + 1e-3 and
                      blockage[2] >= keep_out[2] - 1e-3 and blockage[3] >= keep_out[3] - 1e-3
                      for blockage in design["blockages"])
        if not covered:
            unguarded.append(name)
    result.check("macro keep-outs", not unguarded, f"{len(outlines) - len(unguarded)} of {len(outlines)} macros have a {halo} um placement keep-out")
    intruders = 0
    for name, component in components.items():
        if name in macros or component["status"] == "UNPLACED":
            continue
        master = masters.get(component["master"])
        if master is None or master["class"] == "CORE WELLTAP":
            continue
        box = outline(component, masters)
        for macro_box in outlines.values():
            if overlaps(box, (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)):
                intruders += 1
                break
    result.check("cells in keep-outs", intruders == 0, f"{intruders} cells inside a macro keep-out")

    # Pin sides
    pins = design["pins"]
    unplaced_pins = [name for name, pin in pins.items() if pin["x"] is None]
    result.check("pins placed", not unplaced_pins, f"{len(pins) - len(unplaced_pins)} of {len(pins)}")
    if level == "tdoa_top":
        south = {name for name in pins if re.match(r"^(pnl\d_axis_\w+|pnl_clk\d|pnl_rst_n\d)(\[\d+\])?$", name)}
    else:
        south = {name for name in pins if re.match(r"^(axis_\w+|pnl_clk|pnl_rst_n)(\[\d+\])?$", name)}
    wrong_side = []
    for name, pin in pins.items():
        if pin["x"] is None:
            continue
        side = pin_side(pin, die)
        if name in south:
            expected = "south"
        elif level == "tdoa_top" and name.startswith("bus_in"):
            expected = "west"
        elif level == "tdoa_top" and name.startswith("bus_out"):
            expected = "east"
        else:
            expected = "north"
        if side != expected:
            wrong_side.append(f"{name} {side}")
    result.check("pin sides", not wrong_side, f"{len(pins)} pins" + (f"; misplaced: {wrong_side[:5]}" if wrong_side else ""))

    # Routing layers
    top_layer = TOP_LAYERS[level]
    result.check("routing layer setting", settings.get("top_routing_layer") == top_layer,
                 f"top_routing_layer {settings.get('top_routing_layer')}, plan {top_layer}")
    limit = int(top_layer[1:])
    high = [name for name, layers in design["wires"].items() if any(int(layer[1:]) > limit for layer in layers)]
    high_pins = [name for name, pin in pins.items() if pin["layer"] and int(pin["layer"][1:]) > limit]
    result.check("signal layers", not high and not high_pins, f"{len(high)} nets and {len(high_pins)} pins above {top_layer}")

    if level == "tdoa_top":
        check_top(result, design, masters, settings, outlines, die)

    check_scan(result, design, masters, settings, spare_plan)

    print(f"check_floorplan: {level}: {result.count} checks, {len(result.failed)} failed", flush=True)
    return 1 if result.failed else 0


def check_top(result, design, masters, settings, outlines, die):
    components = design["components"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    result.check("aspect", 1.9 <= width / height <= 2.1, f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1")

    panels = sorted((box for name, box in outlines.items() if components[name]["master"] == "tdoa_panel"), key=lambda box: box[0])
    result.check("partition count", len(panels) == 4, f"{len(panels)} partitions")
    if len(panels) != 4:
        return
    misplaced = []
    for name, pin in design["pins"].items():
        match = re.match(r"^pnl(\d)_axis_|^pnl_clk(\d)$|^pnl_rst_n(\d)$", name)
        if match and pin["x"] is not None:
            box = panels[int(next(group for group in match.groups() if group is not None))]
            if not box[0] <= pin["x"] <= box[2]:
                misplaced.append(name)
    result.check("stream pins under their partition", not misplaced, f"{len(misplaced)} outside their partition's span")
    offset = float(settings["panel_offset"])
    rows = [abs(box[1] - die[1] - offset) < 0.3 for box in panels]
    result.check("partition row", all(rows), f"south edges at {[round(box[1], 2) for box in panels]} um, plan {offset} um")
    channels = [panels[index + 1][0] - panels[index][2] for index in range(3)]
    result.check("channels", all(0 < channel <= CHANNEL_LIMIT for channel in channels),
                 f"{[round(channel, 2) for channel in channels]} um, at most {CHANNEL_LIMIT}")

    # Each capture memory over its own partition, and the band over the row
    captures = sorted((box for name, box in outlines.items()
                       if components[name]["master"] == "fakeram_256x128" and not re.search(settings["profile_memory_pattern"].replace("*", ".*"), name)),
                      key=lambda box: box[0])
    over = [panels[index][0] <= box[0] and box[2] <= panels[index][2] and box[1] >= panels[index][3] for index, box in enumerate(captures)]
    result.check("capture memories", len(captures) == 4 and all(over), f"{sum(over)} of 4 over their partitions")
    low = [name for name, box in outlines.items() if components[name]["master"].startswith("fake") and box[1] < panels[0][3]]
    result.check("memory band", not low, f"{len(low)} memories below the partitions' north edge")

    # Bus stages in the edge columns
    drivers, sinks = connections(design, masters)
    stage_one = []
    for pin in (name for name in design["pins"] if name.startswith("bus_in")):
        stage_one += follow_to_flops(design, masters, drivers, sinks, design["pins"][pin]["net"], forward=True)
    stage_two = []
    for pin in (name for name in design["pins"] if name.startswith("bus_out")):
        stage_two += follow_to_flops(design, masters, drivers, sinks, design["pins"][pin]["net"], forward=False)
    west = [name for name in stage_one if outline(components[name], masters)[2] - die[0] > BUS_EDGE_LIMIT]
    east = [name for name in stage_two if die[2] - outline(components[name], masters)[0] > BUS_EDGE_LIMIT]
    result.check("bus stage 1 column", len(stage_one) == 512 and not west,
                 f"{len(stage_one)} flops, {len(west)} farther than {BUS_EDGE_LIMIT} um from the west edge")
    result.check("bus stage 2 column", len(stage_two) == 512 and not east,
                 f"{len(stage_two)} flops, {len(east)} farther than {BUS_EDGE_LIMIT} um from the east edge")


def is_repeater(design, masters, instance):
    """A cell with one signal input and one output, such as a buffer or an inverter"""
    pins = masters.get(design["components"].get(instance, {}).get("master"), {}).get("pins", {})
    directions = [direction for pin, direction in pins.items() if "/" not in pin and pin not in ("VDD", "VSS")]
    return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1


def is_flop(design, masters, instance):
    master = design["components"].get(instance, {}).get("master", "")
    return master.startswith(("SDFH", "DFF"))


def follow_to_flops(design, masters, drivers, sinks, net, forward):
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        if forward:
            for instance, pin in sinks.get(current, []):
                if instance == "PIN":
                    continue
                if is_flop(design, masters, instance):
                    if pin == "D":
                        found.append(instance)
                elif is_repeater(design, masters, instance):
                    queue.append(net_of_output(design, masters, instance))
        else:
            driver = drivers.get(current)
            if driver is None or driver[0] == "PIN":
                continue
            instance = driver[0]
            if is_flop(design, masters, instance):
                found.append(instance)
            elif is_repeater(design, masters, instance):
                queue.append(net_of_input(design, masters, instance))
    return found


def net_of_input(design, masters, instance):
    master = masters[design["components"][instance]["master"]]
    for pin, direction in master["pins"].items():
        if direction == "INPUT" and "/" not in pin:
            return net_of(design, instance, pin)
    return None


def net_of_output(design, masters, instance):
    master = masters[design["components"][instance]["master"]]
    for pin, direction in master["pins"].items():
        if direction == "OUTPUT":
            return net_of(design, instance, pin)
    return None


def read_spare_plan(path):
    """Name pattern of the spare flops, and the tie net, cell and pin that each flop kind sits on"""
    plan = json.load(open(path))
    ties = {}
    for kind in plan["kinds"]:
        if kind["flop"]:
            tie = plan["ties"][kind["tie"]]
            ties[kind["kind"]] = (kind["tie"], tie["kind"], tie["master"], tie["pin"], tie["net"])
    if not plan["prefix"] or not ties:
        raise ValueError("no spare prefix or no spare flop kind")
    pattern = re.compile(rf"^{re.escape(plan['prefix'])}(\d+)_({'|'.join(map(re.escape, ties))})_\d+$")
    return {"prefix": plan["prefix"], "ties": ties, "pattern": pattern}


def spare_fault(design, drivers, pin_of, spare_plan, flop):
    """Why a flop named as a spare is not held off the chains, or None when SE and SI are on its module's tie net"""
    module, kind = spare_plan["pattern"].match(flop).groups()
    polarity, tie_kind, tie_master, tie_pin, tie_net = spare_plan["ties"][kind]
    net = f"{spare_plan['prefix']}{module}_{tie_net}"
    tie = f"{spare_plan['prefix']}{module}_{tie_kind}_1"
    for pin in ("SE", "SI"):
        if pin_of.get((flop, pin)) != net:
            return f"{flop} has {pin} on {pin_of.get((flop, pin))}, not on its module's tie-{polarity} net {net}"
    driver = drivers.get(net)
    master = design["components"].get(tie, {}).get("master")
    if driver != (tie, tie_pin) or master != tie_master:
        source = f"{driver[0]}/{driver[1]} ({design['components'].get(driver[0], {}).get('master')})" if driver else "nothing"
        return f"{flop} has SE and SI on {net}, which is driven by {source}, not by {tie}/{tie_pin} ({tie_master})"
    return None


def check_scan(result, design, masters, settings, spare_plan):
    drivers, sinks = connections(design, masters)
    expected = settings["scan_chains"]
    if isinstance(expected, str):
        expected = [expected]
    pin_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pin_of[(instance, pin)] = net
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain_flops = [name for name, component in design["components"].items() if component["master"].startswith("DFF")]
    result.check("scan flops", not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops")

    chained = set()
    lengths_of = {}
    for chain, clock in enumerate(expected):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        if port_in not in design["pins"] or port_out not in design["pins"]:
            result.check(f"scan chain {chain}", False, "port missing")
            continue
        net = design["pins"][port_in]["net"]
        flops = []
        clocks = set()
        while True:
            following, reached = buffered_sinks(design, masters, sinks, net)
            following = [instance for instance, pin in following if pin == "SI"]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in chained or flop in flops:
                break
            flops.append(flop)
            clocks.add(clock_of(design, masters, drivers, pin_of, flop))
            net = pin_of.get((flop, "QN"))
        ends = ("PIN", port_out) in reached
        chained |= set(flops)
        lengths_of[chain] = len(flops)
        last = flops[-1] if flops else ""
        detail = f"{len(flops)} flops on {sorted(clocks)}, plan {clock}"
        passed = bool(flops) and ends and clocks == {clock} and not re.search(r"\.stage1\b", last)
        if not ends:
            detail += ", does not reach " + port_out
        if re.search(r"\.stage1\b", last):
            detail += ", ends on a synchronizer first stage"
        result.check(f"scan chain {chain}", passed, detail)
    for clock in sorted(set(expected)):
        lengths = [length for chain, length in lengths_of.items() if expected[chain] == clock]
        if lengths:
            result.check(f"scan balance {clock}", max(lengths) <= CHAIN_LIMIT and max(lengths) - min(lengths) <= CHAIN_SPREAD_LIMIT,
                         f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, at most {CHAIN_LIMIT}, "
                         f"within {CHAIN_SPREAD_LIMIT} of each other")

    # Exempt the spare flops
    # A flop is exempt only when it is named as a spare and its SE and SI sit on its own module's tie net,
    # because the spare plan puts spare flops on no chain.
    spares = set()
    faults = []
    for flop in sorted(scan_flops - chained):
        if spare_plan["pattern"].match(flop):
            fault = spare_fault(design, drivers, pin_of, spare_plan, flop)
            if fault:
                faults.append(fault)
            else:
                spares.add(flop)
    loose = scan_flops - chained - spares
    kinds = "/".join(sorted(spare_plan["ties"]))
    detail = f"{len(chained)} of {len(scan_flops) - len(spares)} scan flops in a chain; "
    if spares:
        detail += (f"{len(spares)} spare flops exempt, named {spare_plan['prefix']}NN_{kinds}_I with SE and SI on their "
                   f"module's tie net, as the spare plan puts spare flops on no chain")
    else:
        detail += "no spare flops"
    if faults:
        detail += f"; {len(faults)} named as spares but not exempt, such as " + "; ".join(faults[:3])
    if loose:
        detail += f"; off every chain: {', '.join(sorted(loose)[:3])}" + (", ..." if len(loose) > 3 else "")
    result.check("scan coverage", not loose, detail)


def buffered_sinks(design, masters, sinks, net):
    """Sinks of a net, seen through buffers and inverters that repair inserted"""
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for instance, pin in sinks.get(current, []):
            if instance != "PIN" and is_repeater(design, masters, instance):
                queue.append(net_of_output(design, masters, instance))
            else:
                found.append((instance, pin))
    return found, found


def clock_of(design, masters, drivers, pin_of, flop):
    net = pin_of.get((flop, "CLK"))
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        instance, pin = driver
        through = OUTPUT_PINS_OF_CLOCK_CELLS.get(pin)
        if through is None:
            return None
        net = pin_of.get((instance, through))
    return None


if __name__ == "__main__":
    sys.exit(main())
