#!/usr/bin/env python3
"""Splice routed nets into a placed DEF"""

import argparse
import re
import sys


def log(message):
    print(f"splice: {message}", flush=True)


def read_sections(path):
    """Return the lines of a DEF and the entries of its NETS and COMPONENTS sections"""
    with open(path) as handle:
        lines = handle.readlines()
    sections = {}
    for name in ("NETS", "COMPONENTS"):
        start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
        end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
        if start is None or end is None:
            raise SystemExit(f"splice: FAIL, {path} has no {name} section")
        entries = {}
        order = []
        current = None
        for line in lines[start + 1:end]:
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                order.append(current)
                entries[current] = [line]
            elif current is None:
                raise SystemExit(f"splice: FAIL, unparsed line in {name} of {path}: {line.strip()}")
            else:
                entries[current].append(line)
        sections[name] = (start, end, order, entries)
    return lines, sections


def connections(entry):
    """Pins of a net entry, before its first option"""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose vias the routed nets may use")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both layouts
    with open(arguments.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    log(f"reading {arguments.placed}")
    placed_lines, placed = read_sections(arguments.placed)
    log(f"reading {arguments.routed}")
    _, routed = read_sections(arguments.routed)
    failures = []

    # Compare the placements
    placed_cells = placed["COMPONENTS"][3]
    routed_cells = routed["COMPONENTS"][3]
    if set(placed_cells) != set(routed_cells):
        failures.append(f"the two layouts hold different cells ({len(placed_cells)} and {len(routed_cells)})")
    else:
        moved = [name for name in placed_cells if "".join(placed_cells[name]).split() != "".join(routed_cells[name]).split()]
        if moved:
            failures.append(f"{len(moved)} cells differ between the layouts, first {moved[0]}")
    log(f"{len(placed_cells)} cells compared")

    # Take the changed nets from the routing session
    placed_nets = placed["NETS"][3]
    routed_nets = routed["NETS"][3]
    extra = sorted(set(routed_nets) - set(changed))
    if extra:
        failures.append(f"the routing session holds {len(extra)} regular nets that are not changed nets, first {extra[0]}")
    segments = 0
    for name in changed:
        if name not in placed_nets or name not in routed_nets:
            failures.append(f"net {name} is missing from {'the placed' if name not in placed_nets else 'the routed'} layout")
            continue
        if connections(placed_nets[name]) != connections(routed_nets[name]):
            failures.append(f"net {name} has other pins in the routed layout")
            continue
        if not any("ROUTED" in line for line in routed_nets[name]):
            failures.append(f"net {name} has no wiring in the routed layout")
            continue
        segments += sum(1 for line in routed_nets[name] if "ROUTED" in line or "NEW" in line)
        placed_nets[name] = routed_nets[name]
    # Check that every via of the new wiring is defined in the placed layout or a LEF
    defined = set()
    for lef in arguments.lef:
        with open(lef) as handle:
            defined.update(re.findall(r"^VIA (\S+)", handle.read(), re.M))
    vias_start = next((i for i, line in enumerate(placed_lines) if re.match(r"^VIAS \d+ ;", line)), None)
    if vias_start is not None:
        for line in placed_lines[vias_start + 1:]:
            if line.startswith("END VIAS"):
                break
            if line.lstrip().startswith("- "):
                defined.add(line.split()[1])
    used = set()
    for name in changed:
        if name in routed_nets:
            used.update(re.findall(r"\)\s+([A-Za-z_][^\s()]*)", " ".join(routed_nets[name])))
    used -= {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}
    undefined = sorted(name for name in used if name not in defined and not name.startswith("+"))
    if undefined:
        failures.append(f"the new wiring uses {len(undefined)} vias that neither the placed layout nor a LEF defines, first {undefined[0]}")
    log(f"{len(used)} vias used by the new wiring, all defined" if not undefined else "undefined vias found")

    if failures:
        for failure in failures:
            log(failure)
        log(f"FAIL, {len(failures)} faults, nothing written")
        return 1

    # Write the placed layout with the new wiring
    start, end, order, _ = placed["NETS"]
    with open(arguments.out, "w") as handle:
        handle.writelines(placed_lines[:start + 1])
        for name in order:
            handle.writelines(placed_nets[name])
        handle.writelines(placed_lines[end:])
    log(f"wrote {arguments.out}: {len(changed)} nets spliced with {segments} wire segments, "
        f"{len(order) - len(changed)} nets as placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
