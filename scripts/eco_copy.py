#!/usr/bin/env python3

import argparse
import filecmp
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile

SKIP = {".git", "build"}
START_FILES = ["5_final.odb", "5_final.def", "final.def", "scan_chains.txt"]
FLOORPLAN_FILES = ["1_floorplan.def", "2_place.def"]


def fail(message):
    print(f"eco copy: {message}", file=sys.stderr)
    sys.exit(1)


def check_sums(start, sums, release):
    with open(sums) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines:
        fail(f"{sums} holds no sum")
    for expected, name in lines:
        digest = hashlib.sha256()
        path = os.path.join(start, name)
        if not os.path.exists(path):
            fail(f"the start has no {path}")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != expected:
            fail(f"{path} has sum {digest.hexdigest()}, not {expected} as recorded for release {release}")
        print(f"start {path}: sum as recorded for release {release}")


def sync(source, target):
    """Copy changed files only, so that make sees new dates only on new content."""
    changed = 0
    for root, folders, files in os.walk(source):
        folders[:] = [folder for folder in folders if not (root == source and folder in SKIP)]
        relative = os.path.relpath(root, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            here = os.path.join(root, name)
            there = os.path.join(target, relative, name)
            if not os.path.exists(there) or not filecmp.cmp(here, there, shallow=False):
                shutil.copy2(here, there)
                changed += 1
    for root, folders, files in os.walk(target):
        folders[:] = [folder for folder in folders if not (root == target and folder in SKIP)]
        relative = os.path.relpath(root, target)
        for name in files:
            if not os.path.exists(os.path.join(source, relative, name)):
                os.remove(os.path.join(root, name))
                changed += 1
    return changed


def main():
    parser = argparse.ArgumentParser(description="the checkout with the ECO patches applied, and the start layout")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--start", required=True, help="layout folder of the frozen design")
    parser.add_argument("--floorplan", help="folder of the start's floorplan and placement, if not --start")
    parser.add_argument("--sums", required=True, help="SHA-256 sums of the start's files")
    parser.add_argument("--release", required=True, help="the release that the start is")
    parser.add_argument("--design", help="write here the copy's design.json with paths from the project's root")
    parser.add_argument("patches", nargs="+", help="patches to apply to the copy, in order")
    args = parser.parse_args()

    check_sums(args.start, args.sums, args.release)
    parent = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(parent, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=parent) as staging:
        shutil.copytree(".", staging, dirs_exist_ok=True,
                        ignore=lambda folder, names: SKIP & set(names) if os.path.samefile(folder, ".") else set())
        for patch in args.patches:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                     "-d", staging, "-i", os.path.abspath(patch)], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
            print(f"applied {patch}")
        changed = sync(staging, args.out)
    print(f"copy {args.out}: {changed} files changed")

    # The start's files are linked, or copied where the copy is on another file system
    start = os.path.join(args.out, "build", "start")
    os.makedirs(start, exist_ok=True)
    sources = [os.path.join(args.start, name) for name in START_FILES]
    sources += [os.path.join(args.floorplan or args.start, name) for name in FLOORPLAN_FILES]
    for source in sources:
        if not os.path.exists(source):
            fail(f"the start has no {source}")
        target = os.path.join(start, os.path.basename(source))
        if os.path.exists(target) and os.path.samefile(source, target):
            continue
        if os.path.exists(target):
            os.remove(target)
        try:
            os.link(source, target)
        except OSError:
            shutil.copy2(source, target)
    print(f"start {start}: {len(sources)} files of release {args.release}")

    # Sign-off runs from the project's root, so its design file names the copy's sources from there
    if args.design:
        with open(os.path.join(args.out, "design.json")) as handle:
            design = json.load(handle)
        prefix = os.path.relpath(args.out)
        for group in (design, design["bench"]):
            for key in ("files", "inc", "data"):
                if key in group:
                    group[key] = [os.path.join(prefix, path) for path in group[key]]
        for key in ("spec", "model"):
            design[key] = os.path.join(prefix, design[key])
        text = json.dumps(design, indent=2) + "\n"
        if not os.path.exists(args.design) or open(args.design).read() != text:
            with open(args.design, "w") as handle:
                handle.write(text)
        print(f"design {args.design}: sources of {args.out}")


if __name__ == "__main__":
    main()
