#!/usr/bin/env python3
"""Scan chain description of a finished level"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import Netlist  # noqa: E402

PARTITION = "tdoa_panel"


def log(message):
    print(f"scan chains: {message}", flush=True)


def is_repeater(master):
    return master.startswith(("BUF", "HB", "INV"))


def is_scan_flop(master):
    return master.startswith("SDF")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.first = None
        self.last = None
        self.clocks = set()
        self.clock = None
        self.error = None


def reached(netlist, net):
    """Scan inputs, partition scan inputs and output ports that a net reaches through repeaters"""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.output_bits:
            stops.append(("port", current, inversions))
        for cell, key in netlist.loads.get(current, []):
            if cell == "assign":
                stops.append(("port", key, inversions))
                continue
            master, connections = netlist.cells[cell]
            pin, bit = key
            if is_scan_flop(master) and pin == "SI":
                stops.append(("flop", cell, inversions))
            elif master == PARTITION and pin == "scan_in":
                stops.append(("partition", (cell, bit), inversions))
            elif is_repeater(master) and pin == "A":
                pending.append((connections["Y"][0], inversions + (1 if master.startswith("INV") else 0)))
    return stops


def clock_source(netlist, net):
    """Net that drives a clock pin, followed back through repeaters and clock gates"""
    seen = set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        cell, _ = netlist.driver[net]
        master, connections = netlist.cells[cell]
        if is_repeater(master):
            net = connections["A"][0]
        elif master.startswith("ICG"):
            net = connections["CLK"][0]
        else:
            return f"{cell}/{master}"
    return net


def trace(netlist, index, inner_chains):
    """Follow chain INDEX from scan_in to scan_out"""
    chain = Chain(index)
    net = netlist.port_net(f"scan_in[{index}]")
    target = f"scan_out[{index}]"
    visited = set()
    while True:
        stops = [stop for stop in reached(netlist, net) if stop[0] != "port" or stop[1].startswith("scan_out")]
        if len(stops) != 1:
            chain.error = f"net {net} after {chain.length} flops reaches {len(stops)} scan inputs or scan outputs"
            return chain
        kind, item, inversions = stops[0]
        chain.inversions += inversions
        if kind == "port":
            if item != target:
                chain.error = f"ends on {item} after {chain.length} flops"
            return chain
        if item in visited:
            chain.error = f"loops at {item}"
            return chain
        visited.add(item)
        if kind == "flop":
            master, connections = netlist.cells[item]
            chain.length += 1
            if "QN" in connections:
                chain.inversions += 1
            chain.first = chain.first or item
            chain.last = item
            chain.clocks.add(clock_source(netlist, connections["CLK"][0]))
            net = connections["QN" if "QN" in connections else "Q"][0]
            continue
        cell, bit = item
        inner = inner_chains.get(bit)
        if inner is None or inner.error:
            chain.error = f"chain {bit} of partition {cell} is broken"
            return chain
        _, connections = netlist.cells[cell]
        chain.length += inner.length
        chain.inversions += inner.inversions
        chain.first = chain.first or f"{cell}/{inner.first}"
        chain.last = f"{cell}/{inner.last}"
        for pin in inner.clocks:
            if pin not in connections:
                chain.error = f"chain {bit} of partition {cell} is clocked from {pin}, which is not a pin"
                return chain
            chain.clocks.add(clock_source(netlist, connections[pin][0]))
        net = list(reversed(connections["scan_out"]))[bit]


def chain_count(netlist):
    for direction, width, name in netlist.ports:
        if name == "scan_in":
            high, low = (int(value) for value in width.strip("[]").split(":"))
            return high - low + 1
    raise SystemExit(f"scan chains: FAIL, {netlist.module} has no scan_in port")


def shift_settings(path):
    """Clock periods in ps and the scan_en value of a written shift-mode SDC"""
    text = Path(path).read_text()
    periods = {port: float(period) for _, period, port in
               re.findall(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", text, re.M)}
    enable = re.findall(r"^set_case_analysis (\S+) \[get_ports \{scan_en\}\]", text, re.M)
    return periods, enable


def describe(level, build, sdc, output):
    netlist_path = build / level / "final.v"
    log(f"{level}: reading {netlist_path}")
    netlist = Netlist(netlist_path, level)
    inner_chains = {}
    if any(master == PARTITION for master, _ in netlist.cells.values()):
        partition_path = build / PARTITION / "final.v"
        log(f"{level}: reading partition {partition_path}")
        partition = Netlist(partition_path, PARTITION)
        for index in range(chain_count(partition)):
            inner_chains[index] = trace(partition, index, {})

    # Read the shift settings
    periods, enable = shift_settings(sdc)
    if enable != ["1"]:
        log(f"{level}: FAIL, {sdc} does not hold scan_en at 1")
        return False

    # Trace every chain
    chains = [trace(netlist, index, inner_chains) for index in range(chain_count(netlist))]
    for chain in chains:
        if not chain.error and len(chain.clocks) != 1:
            chain.error = "clocked from " + ", ".join(sorted(chain.clocks))
        elif not chain.error and next(iter(chain.clocks)) not in periods:
            chain.error = f"clocked from {next(iter(chain.clocks))}, which has no clock in {sdc}"
        if chain.error:
            log(f"{level}: chain {chain.index} FAIL, {chain.error}")
        else:
            chain.clock = next(iter(chain.clocks))
            log(f"{level}: chain {chain.index}: {chain.length} flops on {chain.clock}")
    if any(chain.error for chain in chains):
        output.unlink(missing_ok=True)
        return False

    # Write the description
    clocks = sorted({chain.clock for chain in chains})
    rates = ", ".join(f"{clock} at {1e6 / periods[clock]:g} MHz" for clock in clocks)
    rows = [("chain", "clock", "scan_in", "scan_out", "flops", "inverting", "first_flop", "last_flop")]
    for chain in chains:
        rows.append((str(chain.index), chain.clock, f"scan_in[{chain.index}]", f"scan_out[{chain.index}]",
                     str(chain.length), "yes" if chain.inversions % 2 else "no", chain.first, chain.last))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = [f"# Written by scripts/scan_chains.py from the final netlist of {level}",
             f"# Shift with scan_en held at 1 and every clock at its shift rate: {rates}.",
             "# A chain that inverts returns the complement of what was shifted in.",
             ""]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    output.write_text("\n".join(lines) + "\n")
    log(f"{level}: wrote {len(chains)} chains to {output}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tdoa_panel", "tdoa_top"])
    parser.add_argument("--build", default="build", help="build folder that holds LEVEL/final.v")
    parser.add_argument("--sdc", required=True, help="the level's written shift-mode SDC")
    parser.add_argument("--output", help="default BUILD/LEVEL/scan_chains.txt")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    output = Path(arguments.output) if arguments.output else build / arguments.level / "scan_chains.txt"
    for path in (build / arguments.level / "final.v", Path(arguments.sdc)):
        if not path.is_file():
            log(f"{arguments.level}: FAIL, missing {path}")
            sys.exit(1)
    passed = describe(arguments.level, build, arguments.sdc, output)
    log(f"{arguments.level}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
