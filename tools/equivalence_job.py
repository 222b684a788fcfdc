#!/usr/bin/env python3
# Equivalence job for eqcheck

import argparse
import pathlib
import re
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


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1800")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Copy the netlist without the removed outputs
    text = pathlib.Path(args.netlist).read_text()
    if args.remove_port:
        text = strip_ports(text, args.top, args.remove_port)
    (inputs / "net.v").write_text(text)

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
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equivalence_job: wrote {folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
