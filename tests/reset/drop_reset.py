#!/usr/bin/env python3
"""Write a copy of an RTL file in which one register loses its reset value.

The register's assignment is removed from the reset branch of its always_ff
block, so the register keeps its unknown start value through the reset. The
four-state reset check must reject the copy.
"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("output")
    options = parser.parse_args()

    lines = Path(options.source).read_text().splitlines(keepends=True)
    assignment = re.compile(r"^\s*" + re.escape(options.register) + r"\s*<=")
    reset_branch = re.compile(r"^\s*if\s*\(\s*!\s*\w*rst\w*\s*\)\s*begin\b")
    depth = 0
    removed = None
    for number, line in enumerate(lines):
        if depth == 0 and reset_branch.match(line):
            depth = 1
            continue
        if depth > 0:
            depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
            if depth > 0 and assignment.match(line):
                removed = number
                break
    if removed is None:
        raise SystemExit(f"no reset assignment of {options.register} in {options.source}")

    del lines[removed]
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text("".join(lines))
    print(f"{options.source}:{removed + 1}: reset of {options.register} removed in {options.output}")


if __name__ == "__main__":
    main()
