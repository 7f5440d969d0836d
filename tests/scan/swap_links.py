#!/usr/bin/env python3
"""Write a copy of a partition netlist with two scan chain links swapped.

The flops in the middle of two chains exchange their scan data inputs, so
that each chain keeps its length but runs from the other chain's scan input.
The scan shift simulation must reject the copy.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains  # noqa: E402


def instance_span(text, name):
    """Start and end of one instance statement in the netlist text."""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if match is None:
        raise SystemExit(f"instance {name} not found")
    return match.start(), text.index(";", match.end())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--top", default="tde_glcm")
    parser.add_argument("--chains", type=int, nargs=2, default=[2, 5])
    options = parser.parse_args()

    modules = {}
    scan_chains.parse_netlist(options.netlist, modules)
    level = scan_chains.Level(modules[options.top], scan_chains.read_cells(options.cells), modules)

    # the middle flop of each chain, counted from its scan output
    picked = []
    for chain in options.chains:
        net = f"scan_out[{chain}]"
        flops = []
        while True:
            instance, pin, _ = level.driver[net]
            if instance == "port":
                break
            if "SCD" in level.module.instances[instance][1]:
                flops.append(instance)
                net = level.net(instance, "SCD")
            else:
                net = level.net(instance, "A")
        picked.append(flops[len(flops) // 2])

    text = Path(options.netlist).read_text()
    nets = [level.net(instance, "SCD") for instance in picked]
    spans = sorted((instance_span(text, instance), instance) for instance in picked)
    for (start, end), instance in reversed(spans):
        other = nets[1 - picked.index(instance)]
        other = other if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", other) else "\\" + other + " "
        statement = re.sub(r"\.SCD\((.*?)\)(?=\s*[,)])", lambda match: f".SCD({other})", text[start:end], count=1)
        text = text[:start] + statement + text[end:]
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text)
    print(f"swapped the scan data inputs of {picked[0]} (chain {options.chains[0]}) "
          f"and {picked[1]} (chain {options.chains[1]})")


if __name__ == "__main__":
    main()
