#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlists"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
VT_SUFFIXES = ["R", "L", "SL"]
CLOCK_PORTS = {
    "tdoa_panel": ["core_clk", "pnl_clk", "ring_clk"],
    "tdoa_top": ["core_clk", "pnl_clk0", "pnl_clk1", "pnl_clk2", "pnl_clk3", "ring_clk"],
}
PARTITION = "tdoa_panel"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SHIFT_PERIOD_NS = 10.0
CHAIN_LIMIT = 2600
CHAIN_SPREAD_LIMIT = 4
NETLIST_STAGES = ["final", "route", "cts", "place"]

# Marker 1101 in the first bits, then 0011 repeated
PATTERN = [1, 0, 1, 1] + [0, 0, 1, 1] * 15


def log(message):
    print(f"scan: {message}", flush=True)


class Netlist:
    """One flat module of a written netlist"""

    def __init__(self, path, module):
        text = Path(path).read_text()
        match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise SystemExit(f"scan: no module {module} in {path}")
        body = match.group(1)
        self.module = module
        self.ports = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports.append((direction, width or "", name.strip()))
        self.output_bits = set()
        for direction, width, name in self.ports:
            if direction == "output" and width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                self.output_bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            elif direction == "output":
                self.output_bits.add(name)
        self.assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
            self.assigns[left] = clean(right)
        self.cells = {}
        statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for master, name, pins in statement.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", pins.strip(), re.S):
                connections[pin] = split_nets(net)
            self.cells[clean(name)] = (master, connections)

        # Index loads and drivers by net
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, nets in connections.items():
                for bit, net in enumerate(reversed(nets)):
                    key = (pin, bit) if len(nets) > 1 else (pin, None)
                    if master == PARTITION:
                        if pin.startswith("scan_out"):
                            self.driver[net] = (name, key)
                        else:
                            self.loads[net].append((name, key))
                    elif pin in OUTPUT_PINS:
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        for left, right in self.assigns.items():
            self.loads[right].append(("assign", left))

    def port_net(self, name):
        return self.assigns.get(name, name)


def clean(name):
    return name.strip().lstrip("\\").strip()


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)] if text else []


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")


def is_scan_flop(master):
    return master.startswith("SDFH")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.clocks = set()
        self.clock = None
        self.error = None
        self.partition = False
        self.last = None


def next_stops(netlist, net):
    """Scan inputs, partition scan inputs and ports reached from a net through buffers"""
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
            pin = key[0]
            if is_scan_flop(master) and pin == "SI":
                stops.append(("flop", cell, inversions))
            elif master == PARTITION and pin == "scan_in":
                stops.append(("partition", (cell, key[1]), inversions))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                output = connections["Y"][0]
                pending.append((output, inversions + (1 if is_inverter(master) else 0)))
    return stops


def clock_root(netlist, net, cache):
    """Port that drives a clock net through buffers and clock gates"""
    start = net
    visited = []
    while True:
        if net in cache:
            root = cache[net]
            break
        visited.append(net)
        if net in netlist.driver:
            cell, _ = netlist.driver[net]
            master, connections = netlist.cells[cell]
            if is_buffer(master) or is_inverter(master):
                net = connections["A"][0]
                continue
            if master.startswith("ICG"):
                net = connections["CLK"][0]
                continue
            root = f"{cell}/{master}"
            break
        root = net
        break
    for item in visited:
        cache[item] = root
    return root if root else start


def trace(netlist, index, partition_chains):
    """Follow chain INDEX from scan_in to scan_out"""
    chain = Chain(index)
    net = netlist.port_net(f"scan_in[{index}]")
    target = f"scan_out[{index}]"
    clock_cache = {}
    visited = set()
    while True:
        stops = [stop for stop in next_stops(netlist, net) if stop[0] != "port" or stop[1].startswith("scan_out")]
        if not stops:
            source = ""
            if net in netlist.driver:
                cell, (pin, bit) = netlist.driver[net]
                source = f" from {cell}/{pin}" + (f"[{bit}]" if bit is not None else "")
            chain.error = f"net {net}{source} after {chain.flops} flops reaches no scan input and no scan_out"
            return chain
        if len(stops) > 1:
            chain.error = f"net {net} after {chain.flops} flops reaches {len(stops)} scan inputs or outputs"
            return chain
        kind, item, inversions = stops[0]
        chain.inversions += inversions
        if kind == "port":
            if item != target:
                chain.error = f"chain ends on {item} after {chain.flops} flops"
            return chain
        if item in visited:
            chain.error = f"chain loops at {item}"
            return chain
        visited.add(item)
        if kind == "flop":
            master, connections = netlist.cells[item]
            chain.flops += 1
            chain.inversions += 1
            chain.last = item
            chain.clocks.add(clock_root(netlist, connections["CLK"][0], clock_cache))
            net = connections["QN"][0]
        else:
            cell, bit = item
            inner = partition_chains.get(bit)
            if inner is None or inner.error:
                chain.error = f"partition {cell} chain {bit} is broken"
                return chain
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.partition = True
            _, connections = netlist.cells[cell]
            for pin in inner.clocks:
                if pin not in connections:
                    chain.error = f"partition {cell} chain {bit} is clocked from {pin}, not a clock pin"
                    return chain
                chain.clocks.add(clock_root(netlist, connections[pin][0], clock_cache))
            outputs = connections["scan_out"]
            net = list(reversed(outputs))[bit]


def cell_models(build, masters, other_models):
    """Cell models for every threshold voltage, and empty tap cells"""
    primitives = {}
    modules = []
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules.append(re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M))
    lines = list(primitives.values())
    defined = set()
    for suffix in VT_SUFFIXES:
        for text in modules:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            lines.append(renamed)
            defined.update(re.findall(r"^module\s+(\w+)", renamed, re.M))
    for master in sorted(masters - defined):
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines.append(f"module {master};\nendmodule\n")
    output = build / "cells.v"
    output.write_text("\n".join(lines))
    missing = sorted(master for master in masters - defined - other_models
                     if not master.startswith(("TAPCELL", "FILLER", "DECAP", PARTITION)))
    return output, missing


def write_testbench(build, netlist, chains):
    """Testbench that flushes the pattern through every chain"""
    clocks = CLOCK_PORTS[netlist.module]
    longest = max(chain.flops for chain in chains)
    cycles = longest + len(PATTERN) + 4
    text = ["// Scan flush testbench, written by scripts/scan_flush.py", "",
            "module scan_flush_tb;", "",
            "  timeunit 1ns;", "  timeprecision 1ps;", "",
            f"  localparam logic [{len(PATTERN) - 1}:0] PATTERN = {len(PATTERN)}'b"
            + "".join(str(bit) for bit in reversed(PATTERN)) + ";",
            f"  localparam int PATTERN_BITS = {len(PATTERN)};", ""]
    for direction, width, name in netlist.ports:
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            text.append(f"  logic {width + ' ' if width else ''}{name} = {value};")
        else:
            text.append(f"  wire {width + ' ' if width else ''}{name};")
    text.append("")
    connections = ",\n".join(f"    .{name} ({name})" for _, _, name in netlist.ports)
    text += [f"  {netlist.module} dut (", connections, "  );", ""]
    for offset, clock in enumerate(clocks):
        text += [f"  initial begin",
                 f"    #{0.7 * offset + 1.0:.1f};",
                 f"    forever #{SHIFT_PERIOD_NS / 2:.1f} {clock} = ~{clock};",
                 "  end", ""]
    text += ["  int failures = 0;", "  int finished = 0;", ""]
    for chain in chains:
        clock = chain.clock
        invert = chain.inversions % 2
        index = chain.index
        text += [f"  // Chain {index}",
                 f"  int edges_{index} = 0;",
                 f"  int wrong_{index} = 0;",
                 f"  initial scan_in[{index}] = PATTERN[0];",
                 f"  always @(negedge {clock}) begin",
                 f"    edges_{index}++;",
                 f"    if (edges_{index} >= {chain.flops} && edges_{index} < {chain.flops} + PATTERN_BITS) begin",
                 f"      if (scan_out[{index}] !== (PATTERN[edges_{index} - {chain.flops}] ^ 1'b{invert})) begin",
                 f"        wrong_{index}++;",
                 "      end",
                 "    end",
                 f"    if (edges_{index} == {chain.flops} + PATTERN_BITS) begin",
                 f"      if (wrong_{index} == 0) begin",
                 f"        $display(\"scan: chain {index} on {clock}: {chain.flops} flops, "
                 f"{'inverting' if invert else 'not inverting'}, pattern returned\");",
                 "      end else begin",
                 "        failures++;",
                 f"        $display(\"scan: chain {index} on {clock}: {chain.flops} flops, "
                 f"%0d of %0d bits wrong\", wrong_{index}, PATTERN_BITS);",
                 "      end",
                 "      finished++;",
                 "    end",
                 f"    scan_in[{index}] <= edges_{index} < PATTERN_BITS ? PATTERN[edges_{index}] : 1'b0;",
                 "  end", ""]
    text += ["  initial begin",
             f"    #({cycles} * {SHIFT_PERIOD_NS} + 20.0);",
             f"    if (finished != {len(chains)}) begin",
             f"      $fatal(1, \"scan: %0d of {len(chains)} chains finished\", finished);",
             "    end",
             "    if (failures != 0) begin",
             "      $fatal(1, \"scan: %0d chains failed\", failures);",
             "    end",
             f"    $display(\"scan: all {len(chains)} simulated chains returned the pattern\");",
             "    $finish;",
             "  end", "", "endmodule", ""]
    path = build / "scan_flush_tb.sv"
    path.write_text("\n".join(text))
    return path


def scan_chain_count(netlist):
    for direction, width, name in netlist.ports:
        if name == "scan_in":
            high, low = (int(value) for value in width.strip("[]").split(":"))
            return high - low + 1
    raise SystemExit(f"scan: {netlist.module} has no scan_in port")


def flush(level, netlist_path, partition_path, build):
    build.mkdir(parents=True, exist_ok=True)
    log(f"{level}: reading {netlist_path}")
    netlist = Netlist(netlist_path, level)
    partition_chains = {}
    sources = [netlist_path]
    masters = {master for master, _ in netlist.cells.values()}
    if level != PARTITION and PARTITION in masters:
        log(f"{level}: reading partition {partition_path}")
        partition = Netlist(partition_path, PARTITION)
        for index in range(scan_chain_count(partition)):
            partition_chains[index] = trace(partition, index, {})
        sources.append(partition_path)
        masters |= {master for master, _ in partition.cells.values()}
    memory_models = sorted((ROOT / "rtl/models").glob("*.sv"))
    memories = {name for path in memory_models
                for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M)}
    if masters & memories:
        sources += [str(path) for path in memory_models]

    # Trace every chain
    chains = []
    broken = 0
    for index in range(scan_chain_count(netlist)):
        chain = trace(netlist, index, partition_chains)
        chains.append(chain)
        if chain.error:
            broken += 1
            log(f"{level}: chain {index} broken: {chain.error}")
        elif len(chain.clocks) != 1:
            broken += 1
            chain.error = "clocks " + ", ".join(sorted(chain.clocks))
            log(f"{level}: chain {index} has {chain.flops} flops on more than one clock: {chain.error}")
        elif chain.last and re.search(r"\.stage1\b", chain.last):
            broken += 1
            chain.error = f"ends on the synchronizer first stage {chain.last}"
            log(f"{level}: chain {index} {chain.error}")
        else:
            chain.clock = next(iter(chain.clocks))
            log(f"{level}: chain {index} traced: {chain.flops} flops on {chain.clock}, "
                f"{chain.inversions} inversions")
    unknown = [chain for chain in chains if not chain.error and chain.clock not in CLOCK_PORTS[level]]
    for chain in unknown:
        broken += 1
        chain.error = f"clocked from {chain.clock}"
        log(f"{level}: chain {chain.index} is clocked from {chain.clock}, not a clock port")
    whole = [chain for chain in chains if not chain.error]

    # Hold the level's own chains to the length limit, balanced within each clock
    own = defaultdict(list)
    for chain in whole:
        if not chain.partition:
            own[chain.clock].append(chain.flops)
    unbalanced = 0
    for clock, lengths in sorted(own.items()):
        passed = max(lengths) <= CHAIN_LIMIT and max(lengths) - min(lengths) <= CHAIN_SPREAD_LIMIT
        unbalanced += 0 if passed else 1
        log(f"{level}: {clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
            f"{'pass' if passed else 'FAIL'} (at most {CHAIN_LIMIT}, within {CHAIN_SPREAD_LIMIT} of each other)")
    longest = max((chain.flops for chain in whole), default=0)
    log(f"{level}: longest chain {longest} flops, {longest * SHIFT_PERIOD_NS / 1000:.1f} us a load at "
        f"{1000 / SHIFT_PERIOD_NS:g} MHz")
    if broken:
        log(f"{level}: {broken} chains broken, simulating the other {len(whole)}")
    if not whole:
        log(f"{level}: FAIL, no chain to simulate")
        return False

    # Simulate the shift
    models, missing = cell_models(build, masters, memories)
    if missing:
        log(f"{level}: FAIL, no model for {', '.join(missing)}")
        return False
    testbench = write_testbench(build, netlist, whole)
    filelist = build / "files.f"
    filelist.write_text("\n".join([str(models)] + [str(source) for source in sources] + [str(testbench)]) + "\n")
    log(f"{level}: shifting {len(PATTERN)} bits through {len(whole)} chains at {SHIFT_PERIOD_NS:g} ns")
    with open(build / "run.log", "w") as run_log:
        process = subprocess.Popen([str(ROOT / "tools/sim.sh"), "gates", "scan_flush_tb", str(filelist)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        returned = set()
        for line in process.stdout:
            run_log.write(line)
            if line.startswith("scan:"):
                print(f"scan: {level}: {line[5:].strip()}", flush=True)
                found = re.match(r"scan: chain (\d+) .*pattern returned", line)
                if found:
                    returned.add(int(found.group(1)))
        status = process.wait()
    passed = status == 0 and returned == set(range(len(chains))) and unbalanced == 0
    log(f"{level}: {'PASS' if passed else 'FAIL'} ({len(returned)} of {len(chains)} chains returned "
        f"the pattern, {unbalanced} clocks unbalanced, simulator exit {status}, log {build / 'run.log'})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=["tdoa_panel", "tdoa_top"])
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="stitched netlist of a level (default: the latest of build/LEVEL/STAGE.v)")
    parser.add_argument("--build", default=os.environ.get("BUILD_ROOT", "build"),
                        help="build folder; the runs go to BUILD/scan_flush/LEVEL")
    arguments = parser.parse_args()

    # Take the latest stage's netlist unless one is given
    netlists = {}
    for level in CLOCK_PORTS:
        written = [Path(arguments.build) / level / f"{stage}.v" for stage in NETLIST_STAGES]
        netlists[level] = next((path for path in written if path.is_file()), written[-1])
    for item in arguments.netlist:
        level, path = item.split("=", 1)
        netlists[level] = Path(path)

    results = {}
    for level in arguments.levels:
        if not netlists[level].is_file():
            log(f"{level}: FAIL, no stitched netlist at {netlists[level]}")
            results[level] = False
            continue
        results[level] = flush(level, netlists[level], netlists[PARTITION],
                               Path(arguments.build) / "scan_flush" / level)
    for level, passed in results.items():
        log(f"{level}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if all(results.values()) else 1)


if __name__ == "__main__":
    main()
