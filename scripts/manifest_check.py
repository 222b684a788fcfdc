#!/usr/bin/env python3
"""Hand-off views against a release manifest"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# The extractor stamps each SPEF with the time of the run
DATE_LINE = re.compile(rb"^\*DATE .*\n", re.M)


def log(message):
    print(f"manifest check: {message}", flush=True)


def read_sums(path):
    sums = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        digest, name = line.split(maxsplit=1)
        sums[name] = digest
    return sums


def undated_sum(path):
    return hashlib.sha256(DATE_LINE.sub(b"", Path(path).read_bytes(), count=1)).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="folder of the views, as make handoff writes it")
    parser.add_argument("--manifest", required=True, help="the release's MANIFEST")
    parser.add_argument("--undated", help="sums of the release's SPEF files without their date line")
    parser.add_argument("--write-undated", action="store_true", help="write those sums from the handoff folder")
    arguments = parser.parse_args()
    folder = Path(arguments.handoff)
    sums = read_sums(arguments.manifest)

    # Write the undated sums of a release's own views
    if arguments.write_undated:
        lines = [f"# Written by scripts/manifest_check.py --write-undated from {folder}",
                 "# sha256 of each SPEF of the manifest with its *DATE line removed"]
        for name in sorted(sums):
            if name.endswith(".spef"):
                if hashlib.sha256((folder / name).read_bytes()).hexdigest() != sums[name]:
                    log(f"FAIL, {name} in {folder} is not the file of the manifest")
                    return 1
                lines.append(f"{undated_sum(folder / name)}  {name}")
        Path(arguments.undated).write_text("\n".join(lines) + "\n")
        log(f"wrote {arguments.undated}")
        return 0

    # Compare every view of the manifest
    undated = read_sums(arguments.undated) if arguments.undated else {}
    failed = 0
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST"}
    for name in sorted(sums):
        path = folder / name
        if not path.is_file():
            log(f"{name}: FAIL, missing")
            failed += 1
            continue
        if hashlib.sha256(path.read_bytes()).hexdigest() == sums[name]:
            log(f"{name}: equal")
        elif name in undated and undated_sum(path) == undated[name]:
            log(f"{name}: equal but for the extractor's date line")
        else:
            log(f"{name}: FAIL, differs")
            failed += 1
    for name in sorted(present - set(sums)):
        log(f"{name}: FAIL, not in the manifest")
        failed += 1
    log(f"{len(sums)} views of {arguments.manifest}, {failed} failed: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
