#!/usr/bin/env python3
"""Faulty copies of a DEF with spares"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_check import InputError, read_lef  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
SITE_STEPS = 3


def log(message):
    print(f"spare faults: {message}", flush=True)


def stop(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def connection(instance, pin):
    return re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")


class Source:
    """Line numbers of the statements that the faults change"""

    def __init__(self, path, prefix):
        self.path = path
        self.components_line = None
        self.spares = {}
        self.nets = {}
        self.order = []
        self.site = None
        section = None
        head = False
        net = None
        with open(path) as handle:
            for number, line in enumerate(handle):
                stripped = line.lstrip()
                if section == "NETS":
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                        self.nets[net] = {"head": [number], "pins": []}
                        self.order.append(net)
                        head = True
                    elif head:
                        self.nets[net]["head"].append(number)
                    elif stripped.startswith("END NETS"):
                        section = None
                        continue
                    if head:
                        text = re.split(r"(?:^|\s)[+;]", stripped if not stripped.startswith("- ") else stripped[2:], 1)
                        self.nets[net]["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[0])
                        head = len(text) == 1
                    continue
                if section == "COMPONENTS":
                    if stripped.startswith("END COMPONENTS"):
                        section = None
                    elif stripped.startswith(f"- {prefix}"):
                        tokens = stripped.split()
                        if tokens[-1] != ";":
                            stop(f"{path}:{number + 1}: spare statement on more than one line")
                        self.spares[tokens[1]] = {"line": number, "master": tokens[2], "tokens": tokens}
                    continue
                if line.startswith("COMPONENTS "):
                    self.components_line = number
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                elif line.startswith("ROW ") and self.site is None:
                    self.site = int(line.split()[11])
        if self.components_line is None or not self.nets:
            stop(f"{path} has no COMPONENTS or NETS section")


class Fault:
    def __init__(self, name, description, expect):
        self.name = name
        self.description = description
        self.expect = expect
        self.edits = {}


def main():
    parser = argparse.ArgumentParser(
        description="Write copies of a DEF with spares, each with one fault, and optionally check that "
                    "scripts/spare_check.py fails on every copy.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with spares that passes the check")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    parser.add_argument("--plan", default=str(ROOT / "spares" / "plan.json"))
    parser.add_argument("--lef", action="append",
                        help="LEF files, given once for each (the platform's technology and cell LEFs)")
    parser.add_argument("--check", metavar="LEVEL", help="run the check on the good DEF and on every copy")
    parser.add_argument("--placed", help="spares.txt of the level, for --check")
    parser.add_argument("--reach", help="reach override passed to the check")
    parser.add_argument("--share", nargs=2, help="share override passed to the check")
    arguments = parser.parse_args()
    lefs = arguments.lef or [str(PLATFORM / name) for name in PLATFORM_LEFS]
    if arguments.check and not arguments.placed:
        stop("--check needs --placed")

    # Read the plan, the cells and the layout
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    prefix = plan["prefix"]
    ties = {tie["kind"]: polarity for polarity, tie in plan["ties"].items()}
    kinds = {entry["kind"]: entry for entry in plan["kinds"]}
    masters = {}
    for path in lefs:
        read_lef(path, masters)
    log(f"reading {arguments.def_path}")
    source = Source(arguments.def_path, prefix)
    log(f"{len(source.spares)} spare and tie cells, {len(source.nets)} nets")

    # Pick the spares and the functional net
    pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_([A-Za-z0-9]+)_\d+$")
    gates = []
    flops = []
    for name, spare in source.spares.items():
        match = pattern.match(name)
        if not match or match.group(2) in ties or match.group(2) not in kinds:
            continue
        master = masters.get(spare["master"])
        if master is None or not master.inputs() or not master.outputs():
            continue
        entry = dict(spare, name=name, module=match.group(1), tie=kinds[match.group(2)]["tie"], data=master)
        (flops if kinds[match.group(2)]["flop"] else gates).append(entry)
    if len(gates) < 2 or not flops:
        stop(f"{arguments.def_path} holds {len(gates)} spare gates and {len(flops)} spare flops, "
             f"the faults need two gates and a flop")
    gate, moved_gate = gates[0], gates[1]
    flop = flops[0]
    tie_name = f"{prefix}{gate['module']}_{plan['ties'][gate['tie']]['net']}"
    if tie_name not in source.nets:
        stop(f"no tie net {tie_name}")
    tie = source.nets[tie_name]
    tied = [pin for instance, pin in tie["pins"] if instance == gate["name"]]
    if not tied:
        stop(f"{gate['name']} has no pin on {tie_name}")
    input_pin = tied[0]
    output_pin = gate["data"].outputs()[0]
    functional = None
    for net in source.order:
        pins = source.nets[net]["pins"]
        if net.startswith(prefix) or len(source.nets[net]["head"]) != 1 or len(pins) < 2:
            continue
        if any(instance == "PIN" or instance.startswith(prefix) for instance, _ in pins):
            continue
        functional = net
        break
    if functional is None:
        stop("no functional net with its pins on one line")
    foreign = source.nets[functional]["pins"][-1]
    log(f"faults on {gate['name']} ({input_pin}, {output_pin}), {moved_gate['name']}, {flop['name']}, "
        f"tie net {tie_name} and net {functional}")

    # Read the lines that change
    wanted = {source.components_line, gate["line"], moved_gate["line"], flop["line"]}
    wanted.update(tie["head"])
    wanted.update(source.nets[functional]["head"])
    flop_tie = f"{prefix}{flop['module']}_{plan['ties'][flop['tie']]['net']}"
    wanted.update(source.nets.get(flop_tie, {"head": []})["head"])
    lines = {}
    with open(arguments.def_path) as handle:
        for number, line in enumerate(handle):
            if number in wanted:
                lines[number] = line

    def remove_pin(fault, net, instance, pin):
        for number in source.nets[net]["head"]:
            text = fault.edits.get(number, lines[number])
            changed = connection(instance, pin).sub("", text, count=1)
            if changed != text:
                indent = text[:len(text) - len(text.lstrip())]
                fault.edits[number] = indent + " ".join(changed.split()) + "\n"
                return
        stop(f"no ( {instance} {pin} ) on net {net}")

    def add_pin(fault, net, instance, pin):
        number = source.nets[net]["head"][0]
        text = fault.edits.get(number, lines[number])
        fault.edits[number] = text.replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)

    # Build the faults
    faults = []
    fault = Fault("input_floats", f"{gate['name']}/{input_pin} taken off {tie_name}",
                  f"input {gate['name']}/{input_pin} floats")
    remove_pin(fault, tie_name, gate["name"], input_pin)
    faults.append(fault)

    fault = Fault("input_on_functional_net", f"{gate['name']}/{input_pin} moved from {tie_name} to {functional}",
                  f"input {gate['name']}/{input_pin} is on net {functional},")
    remove_pin(fault, tie_name, gate["name"], input_pin)
    add_pin(fault, functional, gate["name"], input_pin)
    faults.append(fault)

    fault = Fault("output_on_functional_net", f"{gate['name']}/{output_pin} added to {functional}",
                  f"output {gate['name']}/{output_pin} is on net {functional},")
    add_pin(fault, functional, gate["name"], output_pin)
    faults.append(fault)

    fault = Fault("output_on_tie_net", f"{gate['name']}/{output_pin} added to {tie_name}",
                  f"output {gate['name']}/{output_pin} is on net {tie_name},")
    add_pin(fault, tie_name, gate["name"], output_pin)
    faults.append(fault)

    # Shift by whole sites along the row
    tokens = list(moved_gate["tokens"])
    at = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
    if at is None:
        stop(f"{moved_gate['name']} is not placed")
    shift = SITE_STEPS * (source.site or 54)
    tokens[at + 2] = str(int(tokens[at + 2]) + shift)
    fault = Fault("spare_moved", f"{moved_gate['name']} moved by {SITE_STEPS} sites ({shift} database units)",
                  f"{moved_gate['name']} moved from")
    indent = lines[moved_gate["line"]][:len(lines[moved_gate["line"]]) - len(lines[moved_gate["line"]].lstrip())]
    fault.edits[moved_gate["line"]] = indent + " ".join(tokens) + "\n"
    faults.append(fault)

    # Remove a flop with its tie pins
    fault = Fault("spare_removed", f"{flop['name']} deleted with its pins on {flop_tie}",
                  f"{flop['name']} of the placed list is missing from the DEF")
    fault.edits[flop["line"]] = ""
    header = lines[source.components_line].split()
    fault.edits[source.components_line] = f"COMPONENTS {int(header[1]) - 1} ;\n"
    for instance, pin in source.nets.get(flop_tie, {"pins": []})["pins"]:
        if instance == flop["name"]:
            remove_pin(fault, flop_tie, instance, pin)
    faults.append(fault)

    fault = Fault("tie_net_foreign_pin", f"{foreign[0]}/{foreign[1]} moved from {functional} to {tie_name}",
                  f"tie net {tie_name} holds the foreign pin {foreign[0]}/{foreign[1]}")
    remove_pin(fault, functional, *foreign)
    add_pin(fault, tie_name, *foreign)
    faults.append(fault)

    # Write the copies
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for fault in faults:
        path = folder / f"{fault.name}.def"
        with open(arguments.def_path) as handle, open(path, "w") as out:
            for number, line in enumerate(handle):
                out.write(fault.edits.get(number, line))
        log(f"wrote {path}: {fault.description}")
    with open(folder / "faults.txt", "w") as out:
        out.write(f"# Faulty copies of {arguments.def_path}, written by scripts/spare_faults.py\n")
        out.write("fault\tchange\texpected failure\n")
        for fault in faults:
            out.write(f"{fault.name}\t{fault.description}\t{fault.expect}\n")
    if not arguments.check:
        log(f"wrote {len(faults)} faulty copies to {folder}")
        return 0

    # Run the check on the good DEF and on every copy
    def run(def_path, name):
        command = [sys.executable, str(ROOT / "scripts" / "spare_check.py"), arguments.check,
                   "--def", str(def_path), "--plan", arguments.plan, "--placed", arguments.placed,
                   "--list", str(folder / f"{name}.list.txt")]
        for path in lefs:
            command += ["--lef", path]
        if arguments.reach:
            command += ["--reach", arguments.reach]
        if arguments.share:
            command += ["--share"] + arguments.share
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (folder / f"{name}.log").write_text(result.stdout)
        output = result.stdout.strip().splitlines()
        return result.returncode, output, (output[-1] if output else "no output")

    code, output, last = run(arguments.def_path, "good")
    if code != 0 or not last.startswith("spare check: PASS"):
        stop(f"the good DEF does not pass, so the faults would show nothing: {last}")
    log(f"good: passes ({last})")
    caught = 0
    for fault in faults:
        code, output, last = run(folder / f"{fault.name}.def", fault.name)
        found = [line for line in output if line.startswith("spare check: failure") and fault.expect in line]
        if code != 0 and last.startswith("spare check: FAIL") and found:
            caught += 1
            log(f"{fault.name}: caught, {found[0][len('spare check: failure, '):]}")
        elif code != 0:
            log(f"{fault.name}: MISSED, the check fails without naming the fault ({last})")
        else:
            log(f"{fault.name}: MISSED, the check passes ({last})")
    if caught != len(faults):
        log(f"FAIL, {caught} of {len(faults)} faults caught")
        return 1
    log(f"PASS, {caught} of {len(faults)} faults caught")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError) as error:
        stop(f"unreadable input: {error}")
