#!/usr/bin/env python3
"""Write an SDF file that gives every register cell of a cell library a clock to output delay.

The kit's cell models have no delays of their own. Without one, a register
behind more buffers or gates on its clock than its neighbour can take the
neighbour's new value on the same edge.
"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library", nargs="+", help="Verilog models of the cells")
    parser.add_argument("--netlist", action="append", default=[], help="only the cells that these netlists use")
    parser.add_argument("--delay", type=float, default=0.1, help="ns")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    used = set()
    for path in options.netlist:
        used.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(", Path(path).read_text(), re.M))

    registers = []
    for path in options.library:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)", text):
            ports = {port.strip() for port in match.group(2).split(",")}
            if "CLK" in ports and ports & {"Q", "Q_N"} and (not options.netlist or match.group(1) in used):
                registers.append((match.group(1), [pin for pin in ("Q", "Q_N") if pin in ports]))

    delay = f"({options.delay}:{options.delay}:{options.delay})"
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "any")', " (TIMESCALE 1ns)"]
    for cell, pins in registers:
        paths = " ".join(f"(IOPATH (posedge CLK) {pin} {delay} {delay})" for pin in pins)
        lines.append(f' (CELL (CELLTYPE "{cell}") (INSTANCE *) (DELAY (ABSOLUTE {paths})))')
    lines.append(")")
    Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
