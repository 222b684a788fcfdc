#!/usr/bin/env python3
"""Scan flush of levels with spare flops"""

import argparse
import copy
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_flush  # noqa: E402
from scan_flush import CLOCK_PORTS, NETLIST_STAGES, PARTITION, Netlist, is_scan_flop, scan_chain_count, trace  # noqa: E402


def log(message):
    print(f"scan spares: {message}", flush=True)


def read_spare_plan(path):
    """Name pattern of the spare flops, and the tie net, cell and pin that each flop kind sits on"""
    plan = json.loads(Path(path).read_text())
    ties = {}
    for kind in plan["kinds"]:
        if kind["flop"]:
            tie = plan["ties"][kind["tie"]]
            ties[kind["kind"]] = (kind["tie"], tie["kind"], tie["master"], tie["pin"], tie["net"])
    if not plan["prefix"] or not ties:
        raise ValueError("no spare prefix or no spare flop kind")
    pattern = re.compile(rf"^{re.escape(plan['prefix'])}(\d+)_({'|'.join(map(re.escape, ties))})_\d+$")
    return {"prefix": plan["prefix"], "ties": ties, "pattern": pattern}


def latest_netlist(build, level):
    """The level's netlist that the flush itself would read"""
    written = [build / level / f"{stage}.v" for stage in NETLIST_STAGES]
    return next((path for path in written if path.is_file()), written[-1])


def chains_of(level, netlist, partition_path):
    """Each chain traced whole, and the count of the level's own flops on it"""
    whole_inner = {}
    hollow_inner = {}
    if level != PARTITION and any(master == PARTITION for master, _ in netlist.cells.values()):
        partition = Netlist(partition_path, PARTITION)
        for index in range(scan_chain_count(partition)):
            whole_inner[index] = trace(partition, index, {})
            hollow_inner[index] = copy.copy(whole_inner[index])
            hollow_inner[index].flops = 0
    chains = []
    for index in range(scan_chain_count(netlist)):
        chains.append((trace(netlist, index, whole_inner), trace(netlist, index, hollow_inner).flops))
    return chains


def sort_scan_flops(netlist, plan):
    """The level's scan flops, its spare flops held off the chains, and the reasons a named spare is not"""
    scan_flops = [name for name, (master, _) in netlist.cells.items() if is_scan_flop(master)]
    spares = []
    faults = []
    for name in scan_flops:
        match = plan["pattern"].match(name)
        if not match:
            continue
        module, kind = match.groups()
        polarity, tie_kind, tie_master, tie_pin, tie_net = plan["ties"][kind]
        net = f"{plan['prefix']}{module}_{tie_net}"
        tie = f"{plan['prefix']}{module}_{tie_kind}_1"
        connections = netlist.cells[name][1]
        wrong = [f"{pin} on {', '.join(connections.get(pin, [])) or 'nothing'}" for pin in ("SE", "SI")
                 if connections.get(pin) != [net]]
        driver = netlist.driver.get(net)
        if wrong:
            faults.append(f"{name} has {' and '.join(wrong)}, not its module's tie-{polarity} net {net}")
        elif driver != (tie, (tie_pin, None)) or netlist.cells.get(tie, ("",))[0] != tie_master:
            faults.append(f"{name} sits on {net}, which is not driven by {tie}/{tie_pin} ({tie_master})")
        else:
            spares.append(name)
    return scan_flops, spares, faults


def compare(chains, reference_chains, reference):
    """Chains that differ from the reference in count, length or clock"""
    differences = []
    if len(chains) != len(reference_chains):
        differences.append(f"{len(chains)} chains, {len(reference_chains)} in {reference}")
    for (chain, _), (old, _) in zip(chains, reference_chains):
        if chain.error or old.error:
            differences.append(f"chain {chain.index} is broken here or in {reference}")
        elif chain.flops != old.flops or chain.clocks != old.clocks:
            differences.append(f"chain {chain.index} has {chain.flops} flops on {sorted(chain.clocks)}, "
                               f"{old.flops} on {sorted(old.clocks)} in {reference}")
    return differences


def check_level(level, build, reference, plan):
    """Spare flops and chain membership of one level, before its flush"""
    netlist_path = latest_netlist(build, level)
    partition_path = latest_netlist(build, PARTITION)
    if not netlist_path.is_file():
        log(f"{level}: FAIL, no stitched netlist at {netlist_path}")
        return False
    log(f"{level}: reading {netlist_path}")
    netlist = Netlist(netlist_path, level)
    chains = chains_of(level, netlist, partition_path)

    # Count the scan flops on the chains and the spares apart
    scan_flops, spares, faults = sort_scan_flops(netlist, plan)
    passed = True
    for fault in faults[:10]:
        log(f"{level}: FAIL, {fault}")
    if faults:
        log(f"{level}: FAIL, {len(faults)} of the flops named as spares are not held off the chains")
        passed = False
    if any(chain.error for chain, _ in chains):
        log(f"{level}: the chain membership is not counted, because a chain is broken (see the flush below)")
    else:
        chained = sum(own for _, own in chains)
        elsewhere = len(scan_flops) - chained - len(spares)
        log(f"{level}: {len(scan_flops)} scan flops, {chained} on the {len(chains)} chains and {len(spares)} spare flops "
            f"off them, {elsewhere} on neither")
        if elsewhere:
            log(f"{level}: FAIL, {elsewhere} scan flops are neither on a chain nor spares tied off by the spare plan")
            passed = False

    # Compare the chains with the reference release
    if reference is None:
        log(f"{level}: the chains are not compared with an earlier release, because no --reference was given")
        return passed
    reference_path = latest_netlist(reference, level)
    if not reference_path.is_file():
        log(f"{level}: FAIL, no netlist of {level} in {reference}")
        return False
    log(f"{level}: reading the reference {reference_path}")
    reference_chains = chains_of(level, Netlist(reference_path, level), latest_netlist(reference, PARTITION))
    differences = compare(chains, reference_chains, reference)
    for difference in differences:
        log(f"{level}: FAIL, {difference}")
    if differences:
        return False
    log(f"{level}: {len(chains)} chains with the lengths and clocks of {reference}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=["tdoa_panel", "tdoa_top"])
    parser.add_argument("--build", default=os.environ.get("BUILD_ROOT", "build"),
                        help="folder that holds the levels; the runs go to BUILD/scan_flush/LEVEL")
    parser.add_argument("--reference", help="folder of the release whose chains each level must keep, such as build/eco1")
    parser.add_argument("--spare-plan", default="spares/plan.json")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    reference = Path(arguments.reference) if arguments.reference else None
    try:
        plan = read_spare_plan(arguments.spare_plan)
    except (OSError, ValueError, KeyError, TypeError) as error:
        log(f"FAIL, cannot read the spare plan {arguments.spare_plan}: {error!r}")
        sys.exit(1)

    # Check the spares, then flush every chain
    results = {}
    for level in arguments.levels:
        if level not in CLOCK_PORTS:
            log(f"{level}: FAIL, not a level")
            results[level] = False
            continue
        checked = check_level(level, build, reference, plan)
        netlist_path = latest_netlist(build, level)
        flushed = netlist_path.is_file() and scan_flush.flush(level, netlist_path, latest_netlist(build, PARTITION),
                                                               build / "scan_flush" / level)
        results[level] = checked and flushed
    for level, passed in results.items():
        log(f"{level}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if results and all(results.values()) else 1)


if __name__ == "__main__":
    main()
