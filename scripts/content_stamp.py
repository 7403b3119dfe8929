#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes, so make reruns a stage on content, not dates."""

import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in sorted(paths):
        total.update(path.encode())
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main(stamp, inputs):
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"stamp {stamp}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1
    value = digest(inputs) + "\n"
    if os.path.isfile(stamp) and open(stamp).read() == value:
        return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
