#!/usr/bin/env python3
"""Functional netlist patch of an ECO"""

import argparse
import gzip
import random
import re
import sys
import zlib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_chains import trace  # noqa: E402
from scan_flush import Netlist as ScanNetlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
DRIVE = re.compile(r"^(.*?)x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
TRANSPARENT = ("BUF", "HB")
PREFIX = "eco1"
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def log(message):
    print(f"netlist patch: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def function_of(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def is_transparent(master):
    return function_of(master).startswith(TRANSPARENT)


def is_boundary(master):
    return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL"))


def compile_function(text):
    """Python expression of a Liberty function over integer bit vectors"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        parts = [term()]
        while peek() in ("+", "^"):
            operator = "|" if take() == "+" else "^"
            parts.append(operator)
            parts.append(term())
        return "(" + " ".join(parts) + ")"

    def term():
        parts = [factor()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            parts.append("&")
            parts.append(factor())
        return "(" + " ".join(parts) + ")"

    def factor():
        token = take()
        if token == "!":
            return "(MASK ^ " + factor() + ")"
        if token == "(":
            inner = expression()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return "pins['" + token + "']"

    result = expression()
    if position != len(tokens):
        fail(f"cannot read the Liberty function {text}")
    return compile(result, text, "eval")


def read_cells(paths):
    """Pins, output pins and output functions of every cell and macro in the Liberty files"""
    outputs = defaultdict(set)
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            outputs[cell]
            for kind, name, rest in re.findall(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", rest):
                    outputs[cell].add(name)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest)
                    if function and kind == "pin" and "IQ" not in function.group(1):
                        functions[cell][name] = compile_function(function.group(1))
    return outputs, functions


class Netlist:
    """Flat netlist with bit-level pins"""

    def __init__(self, path, module, outputs):
        text = Path(path).read_text()
        match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no module {module} in {path}")
        body = match.group(1)
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in (part.strip() for part in names.split(",")):
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path} has assign statements, which this patch does not follow")
        self.cells = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for master, name, text_pins in statement.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", text_pins.strip(), re.S):
                nets = split_nets(net)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for bit, bit_net in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = bit_net
            self.cells[clean(name)] = (master, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if not net:
                    continue
                if pin_base(pin) in outputs[master] or pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def clean(name):
    return name.strip().lstrip("\\").strip()


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)] if text else []


def pin_base(pin):
    return pin.split("[")[0]


class Vectors:
    """Bit vectors of every net under random values at the registers and inputs"""

    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.memo = {}
        self.support_memo = {}

    def source(self, name):
        generator = random.Random(zlib.crc32(name.encode()))
        return generator.getrandbits(PATTERNS)

    def of(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.memo:
                pending.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.source(("input " if current in self.netlist.inputs else "open ") + current)
                pending.pop()
                continue
            cell, pin = driver
            master, connections = self.netlist.cells[cell]
            if is_boundary(master):
                self.memo[current] = self.source(f"register {cell}/{pin}")
                pending.pop()
                continue
            inputs = {name: value for name, value in connections.items() if name not in self.outputs[master]}
            missing = [value for value in inputs.values() if value and value not in self.memo]
            if missing:
                pending.extend(missing)
                continue
            if pin not in self.functions[master]:
                fail(f"cell {cell} ({master}) has no function for {pin}")
            pins = {name: self.memo[value] if value else 0 for name, value in inputs.items()}
            self.memo[current] = eval(self.functions[master][pin], {"MASK": MASK}, {"pins": pins})
            pending.pop()
        return self.memo[net]

    def support(self, net):
        """Registers and inputs behind a net"""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.support_memo:
                pending.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or is_boundary(self.netlist.cells[driver[0]][0]):
                self.support_memo[current] = frozenset([self.name_of(current)])
                pending.pop()
                continue
            cell, _ = driver
            master, connections = self.netlist.cells[cell]
            inputs = [value for name, value in connections.items() if name not in self.outputs[master] and value]
            missing = [value for value in inputs if value not in self.support_memo]
            if missing:
                pending.extend(missing)
                continue
            self.support_memo[current] = frozenset().union(*(self.support_memo[value] for value in inputs))
            pending.pop()
        return self.support_memo[net]

    def name_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return net
        return f"{driver[0]}/{driver[1]}"


def sinks(netlist):
    """Pins whose cone is compared: inputs of registers, memories and partitions, and output ports"""
    result = {}
    for name, (master, connections) in netlist.cells.items():
        if not is_boundary(master):
            continue
        for pin, net in connections.items():
            if net and netlist.driver.get(net) != (name, pin):
                result[(name, pin)] = net
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


def read_def_locations(path):
    """Placed location of each component"""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    locations = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section, re.M):
        locations[name.replace("\\", "")] = (int(x), int(y))
    return units, locations


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def database_name(name):
    """Instance name as the database holds it, with the brackets of a register's bit escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_name(name):
    if any(character in name for character in "{}"):
        fail(f"name {name} has a brace")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed start database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed start database")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for pin directions")
    parser.add_argument("--beside", action="append", default=[],
                        help="NEW=EXISTING: a new register is clocked and placed as the existing one; * is a bit")
    parser.add_argument("--chain-clock", required=True, help="clock of the chains that take the new flops")
    parser.add_argument("--edits", required=True, help="Tcl file of the edits")
    parser.add_argument("--summary", required=True, help="text summary of the patch")
    arguments = parser.parse_args()

    # Read the three netlists
    outputs, functions = read_cells(arguments.lib)
    log(f"pins and functions of {len(outputs)} cells from {len(arguments.lib)} Liberty files")
    old = Netlist(arguments.old, arguments.top, outputs)
    new = Netlist(arguments.new, arguments.top, outputs)
    routed = Netlist(arguments.routed, arguments.top, outputs)
    for label, netlist in (("frozen", old), ("patched", new), ("routed", routed)):
        unknown = sorted({master for master, _ in netlist.cells.values() if master not in outputs})
        if unknown:
            fail(f"the {label} netlist has cells without a Liberty view: {', '.join(unknown[:5])}")
        log(f"{label} netlist: {len(netlist.cells)} cells")

    # Compare the function of every sink under the same random values
    old_vectors = Vectors(old, outputs, functions)
    new_vectors = Vectors(new, outputs, functions)
    routed_vectors = Vectors(routed, outputs, functions)
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    registers_new = {name for name, (master, _) in new.cells.items() if is_boundary(master)}
    registers_old = {name for name, (master, _) in old.cells.items() if is_boundary(master)}
    added = sorted(registers_new - registers_old, key=natural)
    removed = sorted(registers_old - registers_new)
    if removed:
        fail(f"the patched netlist lacks {len(removed)} registers of the frozen one, first {removed[0]}")
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink[0] in added:
            continue
        if sink not in old_sinks:
            fail(f"pin {sink[0]}/{sink[1]} is new on an existing register")
        if new_vectors.of(net) != old_vectors.of(old_sinks[sink]):
            changed.append(sink)
    log(f"{len(added)} new registers, {len(changed)} pins with a changed function ({PATTERNS} random patterns)")
    for sink in changed:
        log(f"changed function: {sink[0]}/{sink[1]}")

    # Index the routed nets by function, first drivers ahead of buffers
    routed_by_vector = {}
    for net in sorted(set(routed.driver) | routed.inputs):
        driver = routed.driver.get(net)
        buffered = driver is not None and is_transparent(routed.cells[driver[0]][0])
        vector = routed_vectors.of(net)
        if vector in (0, MASK):
            continue
        known = routed_by_vector.get(vector)
        if known is None or (known[0] and not buffered):
            routed_by_vector[vector] = (buffered, net)
    log(f"routed netlist: {len(routed_by_vector)} distinct net functions")

    # Map the new cones onto the routed netlist
    mapping = {}
    created_cells = []
    created_nets = []
    counter = 0
    reused = 0

    def new_net():
        nonlocal counter
        counter += 1
        name = f"{PREFIX}_net{counter}"
        created_nets.append(name)
        return name

    # New registers take their own output nets
    new_registers = {}
    for name in added:
        master, connections = new.cells[name]
        scan_master = re.sub(r"^DFFHQN", "SDFH", master)
        if scan_master == master or scan_master not in outputs:
            fail(f"new register {name} ({master}) has no scan twin")
        new_registers[name] = scan_master
        for pin, net in connections.items():
            if pin in outputs[master]:
                mapping[net] = new_net()

    def support_in_routed(net):
        names = set()
        for item in new_vectors.support(net):
            if "/" in item and item.split("/")[0] in added:
                return None
            names.add(item)
        return frozenset(names)

    def logic_net(net):
        """The net behind an input port's own buffer, which the port's logic takes"""
        loads = routed.loads.get(net, [])
        if net in routed.inputs and len(loads) == 1 and is_transparent(routed.cells[loads[0][0]][0]):
            return routed.cells[loads[0][0]][1]["Y"]
        return net

    def routed_net(net):
        """Routed net of a patched net, with the cells to add behind it"""
        nonlocal counter, reused
        pending = [net]
        while pending:
            current = pending[-1]
            if current in mapping:
                pending.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                if current not in new.inputs or current not in routed.inputs:
                    fail(f"net {current} of the patched netlist has no driver and no routed port")
                mapping[current] = logic_net(current)
                pending.pop()
                continue
            cell, pin = driver
            master, connections = new.cells[cell]
            if is_boundary(master):
                value = routed.cells.get(cell, (None, {}))[1].get(pin)
                if not value:
                    fail(f"pin {cell}/{pin} is not in the routed netlist")
                mapping[current] = value
                pending.pop()
                continue
            vector = new_vectors.of(current)
            known = routed_by_vector.get(vector)
            if known is not None:
                support = support_in_routed(current)
                if support is not None and support == routed_vectors.support(known[1]):
                    mapping[current] = logic_net(known[1])
                    reused += 1
                    pending.pop()
                    continue
            inputs = {name: value for name, value in connections.items() if name not in outputs[master] and value}
            missing = [value for value in inputs.values() if value not in mapping]
            if missing:
                pending.extend(missing)
                continue
            counter += 1
            name = f"{PREFIX}_cell{counter}"
            pins_out = {}
            for output_pin in sorted(pin_name for pin_name in connections if pin_name in outputs[master]):
                value = connections[output_pin]
                if value:
                    mapping[value] = new_net()
                    pins_out[output_pin] = mapping[value]
            created_cells.append((name, master, {name_: mapping[value] for name_, value in inputs.items()},
                                  pins_out, cell))
            pending.pop()
        return mapping[net]

    # Reconnect each changed pin at the head of its own buffer chain
    reconnections = []
    for inst, pin in changed:
        if inst == "port":
            fail(f"output port {pin} changed, which this patch does not handle")
        if inst not in routed.cells:
            fail(f"register {inst} is not in the routed netlist")
        target = routed_net(new_sinks[(inst, pin)])
        head = (inst, pin)
        net = routed.cells[inst][1].get(pin)
        while True:
            driver = routed.driver.get(net)
            if driver is None:
                break
            cell, _ = driver
            master, connections = routed.cells[cell]
            if not is_transparent(master) or len(routed.loads[net]) != 1:
                break
            head = (cell, "A")
            net = connections["A"]
        if net == target:
            continue
        reconnections.append((head, net, target))
    new_inputs = {}
    for name in added:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if pin not in outputs[master] and pin != "CLK":
                new_inputs[(name, pin)] = routed_net(net)
    log(f"cones: {reused} nets found in the routed netlist, {len(created_cells)} cells to add")

    # Sweep the cells that no longer drive anything
    loads = {net: list(pin_list) for net, pin_list in routed.loads.items()}
    for head, net, target in reconnections:
        loads[net].remove(head)
        loads.setdefault(target, []).append(head)
    for name, master, inputs, pins_out, _ in created_cells:
        for pin, net in inputs.items():
            loads.setdefault(net, []).append((name, pin))
    for (name, pin), net in new_inputs.items():
        loads.setdefault(net, []).append((name, pin))
    swept = []
    pending = [net for _, net, _ in reconnections]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in routed.outputs:
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        cell, _ = driver
        master, connections = routed.cells[cell]
        if is_boundary(master) or cell in swept:
            continue
        if any(loads.get(value) for pin, value in connections.items() if pin in outputs[master]):
            continue
        swept.append(cell)
        for pin, value in connections.items():
            if pin not in outputs[master] and value:
                loads[value].remove((cell, pin))
                pending.append(value)
    log(f"{len(reconnections)} pins reconnected, {len(swept)} cells swept")

    # Place and clock the new registers beside existing ones
    units, locations = read_def_locations(arguments.def_path)
    beside = {}
    for name in added:
        for rule in arguments.beside:
            pattern, existing = rule.split("=", 1)
            expression = "^" + re.escape(pattern).replace(r"\*", r"(\d+)") + "$"
            match = re.match(expression, name)
            if match:
                beside[name] = existing.replace("*", match.group(1)) if match.groups() else existing
        if name not in beside:
            fail(f"new register {name} has no --beside rule")
        if beside[name] not in routed.cells:
            fail(f"register {beside[name]} named beside {name} is not in the routed netlist")
        if beside[name] not in new.cells or new.cells[beside[name]][1].get("CLK") != new.cells[name][1].get("CLK"):
            fail(f"{name} and {beside[name]} have other clocks in the patched netlist, so one cannot clock the other")

    # Stitch the new flops into the shortest chains of their clock
    scan = ScanNetlist(arguments.routed, arguments.top)
    chain_count = max(int(port.split("[")[1].rstrip("]")) for port in routed.inputs if port.startswith("scan_in[")) + 1
    chains = {}
    for index in range(chain_count):
        chain = trace(scan, index, {})
        if chain.error:
            continue
        if chain.clocks == {arguments.chain_clock}:
            chains[index] = chain_flops(scan, index)
    if not chains:
        fail(f"no chain of {arguments.chain_clock} at this level")
    lengths = {index: len(flops) for index, flops in chains.items()}
    log("chains of " + arguments.chain_clock + ": " + ", ".join(f"{index} ({length})" for index, length in lengths.items()))
    # Each new flop goes between two flops of the chain, best both on its own clock leaf, else both
    # on ungated leaves, so that no shift hop joins a gated leaf to the new flop's ungated one
    def gated(flop):
        net = routed.cells[flop][1]["CLK"]
        seen = set()
        while net in routed.driver and net not in seen:
            seen.add(net)
            cell, _ = routed.driver[net]
            master, connections = routed.cells[cell]
            if master.startswith("ICG"):
                return True
            if not master.startswith(("BUF", "INV", "HB")):
                return False
            net = connections["A"]
        return False

    stitches = []
    for name in added:
        index = min(lengths, key=lambda key: (lengths[key], key))
        sibling = beside[name]
        sibling_clock = routed.cells[sibling][1]["CLK"]
        origin = locations[sibling]
        used = {stitch[2] for stitch in stitches}
        order = chains[index]
        candidates = []
        for position, flop in enumerate(order):
            if flop in used or position == 0:
                continue
            previous = order[position - 1]
            pair = (previous, flop)
            same_leaf = all(routed.cells[item][1]["CLK"] == sibling_clock for item in pair)
            ungated = not any(gated(item) for item in pair)
            distance = max(abs(locations[item][0] - origin[0]) + abs(locations[item][1] - origin[1]) for item in pair)
            candidates.append((not same_leaf, not ungated, distance, flop))
        if not candidates:
            fail(f"chain {index} has no place for {name}")
        following = min(candidates)[3]
        stitches.append((name, index, following))
        lengths[index] += 1
    log("chains after: " + ", ".join(f"{index} ({length})" for index, length in lengths.items()))

    # Write the edits
    lines = [f"# Written by eco/netlist_patch.py from {arguments.new} onto {arguments.routed}",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "set eco_cells {}",
             "set eco_nets {}",
             "set eco_touched {}",
             ""]
    lines.append("# Nets of the new cells")
    for net in created_nets:
        lines.append(f"lappend eco_nets [odb::dbNet_create $block {tcl_name(net)}]")
    lines.append("")
    lines.append("# New registers, clocked and placed as the registers beside them")
    for name in added:
        master, connections = new.cells[name]
        sibling = beside[name]
        sibling_connections = routed.cells[sibling][1]
        x, y = locations[sibling]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {new_registers[name]}] "
                     f"{tcl_name(database_name(name))}]")
        lines.append("lappend eco_cells $inst")
        for pin, net in connections.items():
            if pin == "CLK":
                value = sibling_connections["CLK"]
            elif pin in outputs[master]:
                value = mapping[net]
            else:
                value = new_inputs[(name, pin)]
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(value)}]")
        lines.append(f"[$inst findITerm SE] connect [$block findNet {tcl_name(sibling_connections['SE'])}]")
        lines.append(f"$inst setLocation {x} {y}")
        lines.append("$inst setPlacementStatus PLACED")
    lines.append("")
    lines.append("# Cells of the new cones")
    placed = {}
    driven_by = {net: name for name, _, _, pins_out, _ in created_cells for net in pins_out.values()}
    for name, master, inputs, pins_out, origin in created_cells:
        lines.append(f"# {origin}")
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {name}]")
        lines.append("lappend eco_cells $inst")
        for pin, net in sorted(inputs.items()) + sorted(pins_out.items()):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]")
        neighbours = []
        for net in list(inputs.values()) + list(pins_out.values()):
            for cell, _ in ([routed.driver[net]] if net in routed.driver else []) + routed.loads.get(net, []):
                if cell in locations:
                    neighbours.append(locations[cell])
            if net in driven_by and driven_by[net] in placed:
                neighbours.append(placed[driven_by[net]])
        if not neighbours:
            neighbours = [locations[beside[added[0]]]] if added else [(0, 0)]
        x = sum(point[0] for point in neighbours) // len(neighbours)
        y = sum(point[1] for point in neighbours) // len(neighbours)
        placed[name] = (x, y)
        lines.append(f"$inst setLocation {x} {y}")
        lines.append("$inst setPlacementStatus PLACED")
    lines.append("")
    lines.append("# Changed pins, reconnected at the head of their buffer chains")
    for (inst, pin), net, target in reconnections:
        lines.append(f"set iterm [[$block findInst {tcl_name(inst)}] findITerm {pin}]")
        lines.append("lappend eco_touched [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_name(target)}]")
    lines.append("")
    lines.append("# Scan stitching: each new flop goes ahead of a flop of the shortest chain")
    for name, index, following in stitches:
        iterm = f"[[$block findInst {tcl_name(following)}] findITerm SI]"
        lines.append(f"# chain {index}, ahead of {following}")
        lines.append(f"set previous [{iterm} getNet]")
        lines.append("lappend eco_touched $previous")
        lines.append(f"{iterm} disconnect")
        lines.append(f"{iterm} connect [[[$block findInst {tcl_name(database_name(name))}] findITerm QN] getNet]")
        lines.append(f"[[$block findInst {tcl_name(database_name(name))}] findITerm SI] connect $previous")
    lines.append("")
    lines.append("# Cells that no longer drive anything")
    lines.append("set eco_swept {}")
    for cell in swept:
        lines.append(f"set inst [$block findInst {tcl_name(cell)}]")
        lines.append("lappend eco_swept [$inst getName]")
        lines.append("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} { lappend eco_touched [$iterm getNet] } }")
        lines.append("odb::dbInst_destroy $inst")
    Path(arguments.edits).write_text("\n".join(lines) + "\n")

    # Summarize
    summary = [f"# Written by eco/netlist_patch.py: {arguments.new} onto {arguments.routed}",
               f"new registers {len(added)}",
               f"changed pins {len(changed)}",
               f"cone nets found in the routed netlist {reused}",
               f"cells added {len(created_cells) + len(added)}",
               f"cells swept {len(swept)}",
               f"pins reconnected {len(reconnections)}"]
    summary += [f"register {name} {new_registers[name]} beside {beside[name]}" for name in added]
    summary += [f"changed {inst}/{pin}" for inst, pin in changed]
    summary += [f"stitch {name} chain {index} ahead of {following}, "
                f"{(abs(locations[following][0] - locations[beside[name]][0]) + abs(locations[following][1] - locations[beside[name]][1])) / units:.1f} um"
                for name, index, following in stitches]
    summary += [f"swept {cell} {routed.cells[cell][0]}" for cell in swept]
    summary += [f"added {name} {master} for {origin}" for name, master, _, _, origin in created_cells]
    Path(arguments.summary).write_text("\n".join(summary) + "\n")
    log(f"wrote {arguments.edits} and {arguments.summary}")


def chain_flops(scan, index):
    """Flops of a chain of this level, in shift order"""
    from scan_chains import reached
    flops = []
    net = scan.port_net(f"scan_in[{index}]")
    while True:
        stops = [stop for stop in reached(scan, net) if stop[0] != "port" or stop[1].startswith("scan_out")]
        if len(stops) != 1 or stops[0][0] != "flop":
            return flops
        flop = stops[0][1]
        flops.append(flop)
        _, connections = scan.cells[flop]
        net = connections["QN"][0]


if __name__ == "__main__":
    main()
