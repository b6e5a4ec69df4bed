#!/usr/bin/env python3
"""Copy a gate netlist, renaming each instance that shares its name with a net."""
import re
import sys

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;")
INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\(.*)$", re.DOTALL)


def main(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            nets.add(match.group(1))
    renamed = 0
    with open(target, "w") as handle:
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(2) in nets:
                name = match.group(2)
                new = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
                line = f"{match.group(1)}{new}{match.group(3)}"
                renamed += 1
            handle.write(line)
    print(f"{source}: {renamed} instances renamed")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
