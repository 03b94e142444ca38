#!/usr/bin/env python3
"""Take one register out of its reset branch in a copy of an RTL file."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py SOURCE COPY REGISTER")
    source, copy, register = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    reset_branch = re.compile(r"^\s*if \(!\w*rst\w*\) begin\s*$")
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
    in_reset = False
    dropped = None
    for number, line in enumerate(lines):
        if reset_branch.match(line):
            in_reset = True
        elif in_reset and line.strip().startswith("end"):
            in_reset = False
        elif in_reset and assignment.match(line):
            dropped = number
            break
    if dropped is None:
        sys.exit(f"drop_reset: {register} has no reset assignment in {source}")

    print(f"drop_reset: {source}:{dropped + 1}: {lines[dropped].strip()} removed")
    del lines[dropped]
    with open(copy, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
