#!/usr/bin/env python3
"""Sum the pass and FAIL lines of the target checks' session logs."""

import re
import sys

SHOWN = re.compile(r"^(pass|FAIL|note|latency|over|worst|partition derate|extra constraints|  )")
SUMMARY = re.compile(r"^session (.*): (\d+) passed, (\d+) failed$")


def main(name, logs):
    passed = 0
    failed = 0
    for log in logs:
        try:
            with open(log) as file:
                lines = file.read().splitlines()
        except OSError as error:
            print(f"FAIL session {log}: {error.strerror}")
            failed += 1
            continue
        counts = [0, 0]
        summary = None
        for line in lines:
            if SHOWN.match(line):
                print(line)
            if line.startswith("pass "):
                counts[0] += 1
            elif line.startswith("FAIL "):
                counts[1] += 1
            match = SUMMARY.match(line)
            if match:
                summary = (int(match.group(2)), int(match.group(3)))
        # A session that stopped early, or whose lines do not add up, fails as a whole.
        if summary is None or summary != tuple(counts):
            print(f"FAIL session {log}: no summary line, or it differs from {counts[0]} pass and {counts[1]} FAIL lines")
            failed += 1
        passed += counts[0]
        failed += counts[1]
    print(f"{name}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: tally.py NAME LOG...")
    sys.exit(main(sys.argv[1], sys.argv[2:]))
