#!/usr/bin/env python3
"""Hand-off views of one level."""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="project root")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--layout", nargs="+", required=True,
                        help="DEF and GDS that the sign-off run must have read")
    parser.add_argument("--file", nargs=2, action="append", default=[], metavar=("NAME", "SOURCE"),
                        help="a file to hand off under NAME")
    args = parser.parse_args()
    root = Path(args.root)

    # Take views only from a passing sign-off run of this very layout
    report_path = Path(args.report)
    if not report_path.is_file():
        fail(f"{args.level}: no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    print(f"handoff: {args.level}: sign-off verdict {report.get('verdict')}")
    if report.get("verdict") != "PASS":
        fail(f"{args.level}: the sign-off run did not pass")
    inputs = report.get("inputs", {})
    for layout in args.layout:
        relative = str(Path(layout).resolve().relative_to(root.resolve())) \
            if Path(layout).is_absolute() else layout
        if relative not in inputs:
            fail(f"{args.level}: the sign-off run did not read {relative}")
        if not (root / relative).is_file() or sha256(root / relative) != inputs[relative]:
            fail(f"{args.level}: {relative} changed after the sign-off run")
        print(f"handoff: {args.level}: {relative} is the layout that was signed off")

    # Copy each file and list it with its checksum
    folder = Path(args.out) / args.level
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    manifest = []
    for name, source in args.file:
        source_path = Path(source)
        if not source_path.is_file() or source_path.stat().st_size == 0:
            fail(f"{args.level}: missing or empty {source}")
        shutil.copyfile(source_path, folder / name)
        manifest.append(f"{sha256(folder / name)}  {name}")
        print(f"handoff: {args.level}: {name}")
    (folder / "MANIFEST").write_text(
        f"# {args.level}, from the sign-off run {report_path.parent.name}\n" + "\n".join(manifest) + "\n")
    print(f"handoff: {args.level}: {len(manifest)} files in {folder}")


if __name__ == "__main__":
    main()
