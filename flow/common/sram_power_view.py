#!/usr/bin/env python3
"""Copy an SRAM's Liberty file with no internal or leakage power of its own."""
import re
import sys


def strip_groups(text, group):
    kept = []
    position = 0
    while True:
        start = text.find(group, position)
        if start < 0:
            kept.append(text[position:])
            return "".join(kept)
        line_start = text.rfind("\n", 0, start) + 1
        kept.append(text[position:line_start])
        depth = 0
        index = text.index("{", start)
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    groups = text.count("internal_power")
    if groups == 0:
        sys.exit(f"{source}: no internal_power group found")
    stripped = strip_groups(text, "internal_power")
    stripped, leakages = re.subn(r"(cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", stripped)
    with open(target, "w") as handle:
        handle.write(stripped)
    print(f"{target}: {groups} internal_power groups removed, {leakages} leakage figures set to 0")


if __name__ == "__main__":
    main()
