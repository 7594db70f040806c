#!/usr/bin/env python3
"""Write the manifest of the hand-off views: name, size in bytes and SHA-256 of every file."""

import argparse
import hashlib
import os
import sys

REQUIRED = [
    "src_top.gds",
    "src_top.lef",
    "src_top.v",
    "src_top_physical_pg.v",
    "src_top.spef",
    "src_top_func_slow.lib",
    "src_top_func_typ.lib",
    "src_top_func_fast.lib",
    "src_top_shift_slow.lib",
    "src_top_shift_typ.lib",
    "src_top_shift_fast.lib",
    "src_top_func.sdc",
    "src_top_shift.sdc",
    "src_top_scan_chains.txt",
    "make_platform.py",
]
MANIFEST = "MANIFEST.tsv"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir")
    parser.add_argument("--run", required=True, help="name of the run whose final database the views come from")
    args = parser.parse_args()

    problems = []
    for name in REQUIRED:
        path = os.path.join(args.view_dir, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")
    if problems:
        for problem in problems:
            print(f"views_manifest: FAIL: {problem}")
        sys.exit(1)

    names = sorted(name for name in os.listdir(args.view_dir)
                   if name != MANIFEST and os.path.isfile(os.path.join(args.view_dir, name)))
    rows = [f"# views of run {args.run}", "name\tbytes\tsha256"]
    for name in names:
        path = os.path.join(args.view_dir, name)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{digest(path)}")
    with open(os.path.join(args.view_dir, MANIFEST), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"views_manifest: {len(names)} files, {len(REQUIRED)} required, written to {os.path.join(args.view_dir, MANIFEST)}")


if __name__ == "__main__":
    main()
