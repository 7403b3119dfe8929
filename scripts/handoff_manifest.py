#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its size and SHA-256, the commit and the run."""

import argparse
import hashlib
import os
import subprocess
import sys


def commit():
    """HEAD of the working tree, marked dirty when a file differs from it or is not yet tracked."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return f"{head} dirty" if status.strip() else head


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--run", required=True, help="name of the run that wrote the folder")
    parser.add_argument("--require", nargs="*", default=[], help="views that must be present and not empty")
    parser.add_argument("--skip", nargs="*", default=["work"], help="subfolders left out")
    parser.add_argument("--output", default="manifest.txt")
    args = parser.parse_args()

    target = os.path.join(args.folder, args.output)
    if os.path.exists(target):
        os.remove(target)
    if not args.run.strip():
        print("manifest: no run name")
        return 1
    try:
        revision = commit()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: cannot read the commit: {error}")
        return 1

    files = []
    for root, folders, names in os.walk(args.folder):
        folders[:] = sorted(folder for folder in folders
                            if os.path.relpath(os.path.join(root, folder), args.folder) not in args.skip)
        files.extend(os.path.relpath(os.path.join(root, name), args.folder) for name in names)
    files = sorted(files)

    problems = [f"{view} is missing" for view in args.require if view not in files]
    problems += [f"{name} is empty" for name in files if os.path.getsize(os.path.join(args.folder, name)) == 0]
    if problems:
        for problem in problems:
            print(f"manifest: {problem}")
        return 1

    lines = ["# hand-off manifest, written by make top-handoff", f"commit: {revision}", f"run: {args.run}", "",
             "sha256  bytes  file"]
    for name in files:
        path = os.path.join(args.folder, name)
        lines.append(f"{digest(path)}  {os.path.getsize(path)}  {name}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, commit {revision}, run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
