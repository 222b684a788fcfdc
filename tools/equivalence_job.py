#!/usr/bin/env python3
# Equivalence job for eqcheck

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys


def strip_ports(text, top, ports):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"equivalence_job: module {top} not found in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header = body[:header_end]
    rest = body[header_end:]
    for port in ports:
        pattern = r"(\(\s*|,\s*)\\?" + re.escape(port) + r"\s*(?=[,)])"
        header, count = re.subn(pattern, lambda m: m.group(1), header, count=1)
        if not count:
            sys.exit(f"equivalence_job: port {port} not in the header of {top}")
        declaration = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;"
        rest, count = re.subn(declaration, r"wire\1" + port + ";", rest, count=1)
        if not count:
            sys.exit(f"equivalence_job: no output declaration of {port}")
    header = re.sub(r",\s*\)", ")", header)
    header = re.sub(r"\(\s*,", "(", header)
    return text[:start.start()] + header + rest + text[end:]


def box_modules(path):
    text = path.read_text() if path.exists() else ""
    return {match.group(1): match.group(0) for match in
            re.finditer(r"(?ms)^\s*(?:\(\*[^*]*\*\)\s*)?module\s+(\w+)\b.*?^\s*endmodule\b", text)}


def copy_stages(source, target, boxes):
    # Give every stage the ports of the black boxes, which synthesis read
    # from timing views and the stage netlists therefore lack
    if not source.is_dir():
        sys.exit(f"equivalence_job: no synthesis stages in {source}")
    shutil.copytree(source, target)
    added = 0
    for stage in sorted(target.glob("*.v")):
        text = stage.read_text()
        missing = [name for name in boxes if not re.search(r"\bmodule\s+" + name + r"\b", text)]
        if missing:
            stage.write_text(text + "\n" + "\n".join(boxes[name] for name in missing) + "\n")
            added += 1
    print(f"equivalence_job: copied the stages of {source}, box ports added to {added} of them")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Copy the netlist without the removed outputs
    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        sys.exit(f"equivalence_job: no netlist {netlist}")
    text = netlist.read_text()
    if args.remove_port:
        text = strip_ports(text, args.top, args.remove_port)
    (inputs / "net.v").write_text(text)

    # Copy the stages that guide the search
    hints = []
    if args.stages:
        copy_stages(pathlib.Path(args.stages), inputs / "stages", box_modules(inputs / "ref.v.boxes"))
        hints.append("in/stages")

    # Write the job
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted(hints)}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equivalence_job: wrote {folder / 'job.yaml'}")


def points(count):
    return f"{count} compare point" + ("" if count == 1 else "s")


def first(names, count, limit=16):
    shown = ", ".join(names[:limit])
    more = count - min(len(names), limit)
    return shown + (f" and {more} more" if more > 0 else "")


def judge(report, exit_code, say):
    golden = report["designs"][0]["compare_points"]
    comparison = report["comparison"]
    diagnosis = report.get("diagnosis") or {}
    stores = (report.get("counted") or {}).get("stores", ["?", "?"])
    total = golden["collected"]
    skipped = sum(golden["skipped"].values())
    open_points = golden["open"] + golden["agreed_open"] + golden["broken"] + golden["one_sided"] + skipped

    # Say what was compared and under which assumptions
    say(f"verdict {report['verdict']} (exit {exit_code}) in {report['resources']['wall_s']:.0f} s "
        f"with {report['resources']['hardware_threads']} threads")
    say(f"compare points {total}: {golden['top_outputs']} outputs, {golden['other']} box pins, "
        f"{golden['sequential_inputs']} register inputs, registers {stores[0]} in the RTL and "
        f"{stores[1]} in the netlist")
    for assumption in report.get("assumes", []):
        say(f"assumed: {assumption}")

    # Pass only on a proof of every collected point
    if exit_code == 0 and report["verdict"] == "EQUIVALENT" and open_points == 0 \
            and 0 < total == comparison["compare_points_compared"]:
        say(f"proved {total}, disproved 0, undecided 0")
        return True, f"all {points(total)} proved"
    say(f"why: {report.get('why') or 'not given'}")

    # Count as disproved only the points that the checker showed to differ
    if exit_code == 1:
        names = [item["golden"] for item in comparison.get("differences") or []]
        disproved = max(comparison.get("differences_found", 0), len(names))
        say(f"proved 0, disproved {disproved}, undecided {total - disproved}")
        say(f"disproved: {first(names, disproved)}")
        return False, f"{points(disproved)} disproved, the other {total - disproved} undecided"

    # Name what was left undecided
    for reason in report.get("reasons", []):
        say(f"reason {reason['code']}: {reason['detail']}")
    if total == 0:
        say("no compare points were collected")
        return False, f"not proved, the checker gave no answer (exit {exit_code})"
    undecided = total if exit_code != 0 else open_points
    say(f"proved {total - undecided}, disproved 0, undecided {undecided}")
    open_names = [str(item) for item in diagnosis.get("open") or []]
    failing = [item["golden"] for item in diagnosis.get("failing") or []]
    if open_names:
        say(f"undecided: {first(open_names, len(open_names))}")
    if failing:
        count = diagnosis.get("failing_found", len(failing))
        say(f"{count} points and register inputs left unrelated by the search: {first(failing, count)}")
    if not open_names and not failing:
        say("undecided: the report names no point, see eqcheck.log")
    return False, f"not proved, {points(undecided)} undecided"


def summarize(args):
    folder = pathlib.Path(args.folder)
    lines = []

    def say(line):
        print(f"equivalence: {line}", flush=True)
        lines.append(f"equivalence: {line}")

    # Read the exit code and the report
    say(f"{args.top} netlist {args.netlist} against its RTL")
    exit_file = folder / "exit_code"
    exit_code = int(exit_file.read_text()) if exit_file.exists() else None
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        report = None
        say(f"no readable report ({error})")

    # Judge the run, and fail on a report that can't be read
    passed, verdict = False, "not proved"
    if report is None or exit_code is None:
        say(f"checker exit code {exit_code}, so nothing is proved")
    else:
        try:
            passed, verdict = judge(report, exit_code, say)
        except (KeyError, TypeError, IndexError) as error:
            say(f"the report lacks an expected entry ({error!r}), so nothing is counted as proved")

    say(f"{'PASS' if passed else 'FAIL'}, {verdict}")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


def check(args):
    # Run the checker in the resolved folder and keep its exit code
    folder = pathlib.Path(args.folder).resolve()
    with open(folder / "run.log", "w") as log:
        try:
            process = subprocess.Popen(args.checker.split() + ["--config", "job.yaml"], cwd=folder,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"equivalence: the checker did not start ({error})")
            exit_code = 127
        else:
            for line in process.stdout:
                print(line, end="", flush=True)
                log.write(line)
            exit_code = process.wait()
    (folder / "exit_code").write_text(f"{exit_code}\n")
    return summarize(args)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write")
    write.add_argument("--top", required=True)
    write.add_argument("--netlist", required=True)
    write.add_argument("--folder", required=True)
    write.add_argument("--stages")
    write.add_argument("--clock", action="append", default=[])
    write.add_argument("--constant", action="append", default=[])
    write.add_argument("--remove-port", action="append", default=[])
    write.add_argument("--lib", action="append", default=[])
    write.add_argument("--ignore-cell", action="append", default=[])
    write.add_argument("--threads", default="4")
    write.add_argument("--budget", default="1800")

    for name in ("check", "summary"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--folder", required=True)
        if name == "check":
            command.add_argument("--checker", required=True)

    args = parser.parse_args()
    if args.command == "write":
        write_job(args)
        return 0
    if args.command == "check":
        return check(args)
    return summarize(args)


if __name__ == "__main__":
    sys.exit(main())
