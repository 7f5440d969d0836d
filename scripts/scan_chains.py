#!/usr/bin/env python3
"""Trace the scan chains of a placed or routed netlist for the shift simulation.

Every broken rule is printed as a MISS line and makes the exit status 1.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.#=])"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)

BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w+|dlyb\w*|clkbuf\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv\w*)_\d+$")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}


def parse_range(items, index):
    """Reads [msb:lsb] at items[index]; returns the bit list, msb first, and the next index."""
    if index < len(items) and items[index] == ("symbol", "["):
        msb = int(items[index + 1][1])
        lsb = int(items[index + 3][1])
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step)), index + 5
    return None, index


def bit_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def parse_expression(module, items, index):
    """Returns the bits of one connection expression, msb first, and the next index."""
    kind, value = items[index]
    if value == "{":
        bits = []
        index += 1
        while items[index][1] != "}":
            part, index = parse_expression(module, items, index)
            bits.extend(part)
            if items[index][1] == ",":
                index += 1
        return bits, index + 1
    if kind == "number":
        size, _, digits = value.partition("'")
        digits = digits.lstrip("sS")
        width = int(size) if digits and size else 32
        text = digits[1:].replace("_", "") if digits else value
        if re.search(r"[xXzZ?]", text):
            return ["1'bx"] * width, index + 1
        number = int(text, {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()] if digits else 10)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))], index + 1
    name = value
    index += 1
    if index < len(items) and items[index][1] == "[":
        if items[index + 2][1] == ":":
            bits, index = parse_range(items, index)
            return [bit_name(name, bit) for bit in bits], index
        bit = int(items[index + 1][1])
        return [bit_name(name, bit)], index + 3
    if name in module.ranges and module.ranges[name] is not None:
        return [bit_name(name, bit) for bit in module.ranges[name]], index
    return [name], index


def parse_netlist(path, modules):
    items = list(tokens(Path(path).read_text()))
    index = 0
    while index < len(items):
        if items[index] != ("name", "module"):
            index += 1
            continue
        module = Module(items[index + 1][1])
        modules[module.name] = module
        while items[index][1] != ";":
            index += 1
        index += 1
        while items[index] != ("name", "endmodule"):
            statement_start = index
            kind, value = items[index]
            if value in ("input", "output", "inout", "wire"):
                bits, index = parse_range(items, index + 1)
                while items[index][1] != ";":
                    if items[index][1] != ",":
                        name = items[index][1]
                        module.ranges[name] = bits
                        if value != "wire":
                            module.ports[name] = value
                    index += 1
                index += 1
            elif value == "assign":
                left, index = parse_expression(module, items, index + 1)
                right, index = parse_expression(module, items, index + 1)
                for number, (target, source) in enumerate(zip(left, right)):
                    module.instances[f"assign{len(module.instances)}_{number}"] = ("assign", {"A": [source], "X": [target]})
                index += 1
            else:
                cell = value
                index += 1
                if items[index][1] == "#":
                    depth = 0
                    index += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(items[index][1], 0)
                        index += 1
                        if depth == 0:
                            break
                name = items[index][1]
                index += 2
                pins = {}
                while items[index][1] != ")":
                    if items[index][1] == ".":
                        pin = items[index + 1][1]
                        index += 3
                        if items[index][1] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], index = parse_expression(module, items, index)
                        index += 1
                    else:
                        index += 1
                module.instances[name] = (cell, pins)
                index += 2
            if index == statement_start:
                raise SystemExit(f"{path}: cannot read the statement at token {index}")
        index += 1


def read_cells(paths):
    """Pin directions of every cell model, by module name."""
    cells = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            outputs = set()
            for declaration in re.finditer(r"\b(output)\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                outputs.update(name.strip() for name in declaration.group(3).split(","))
            cells[match.group(1)] = outputs
    return cells


class Level:
    """One module with its drivers, for tracing."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.driver = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.driver[bit] = ("port", bit, None)
        for name, (cell, pins) in module.instances.items():
            outputs = self.outputs_of(cell)
            for pin, bits in pins.items():
                if pin in outputs:
                    for number, net in enumerate(reversed(bits)):
                        self.driver[net] = (name, pin, number)

    def port_bits(self, name):
        bits = self.module.ranges.get(name)
        return [name] if bits is None else [bit_name(name, bit) for bit in bits]

    def outputs_of(self, cell):
        if cell == "assign":
            return {"X"}
        if cell in self.modules:
            child = self.modules[cell]
            return {name for name, direction in child.ports.items() if direction == "output"}
        return self.cells.get(cell, set())

    def net(self, instance, pin, number=0):
        bits = self.module.instances[instance][1].get(pin, [])
        return bits[len(bits) - 1 - number] if bits else None

    def is_flop(self, instance):
        cell, pins = self.module.instances[instance]
        return cell in self.cells and "CLK" in pins and ("Q" in self.cells[cell] or "Q_N" in self.cells[cell])

    def clock_source(self, net):
        """Follows a clock net back through buffers and the test-mode input of clock muxes."""
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return ("open", net)
            instance, pin, _ = source
            if instance == "port":
                return ("port", pin)
            cell = self.module.instances[instance][0]
            if BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
                net = self.net(instance, "A")
            elif CLOCK_MUX.match(cell):
                # clock muxes select their A1 input in test mode
                net = self.net(instance, "A1")
            elif CLOCK_GATE.match(cell):
                return ("gate", instance)
            else:
                return ("cell", instance)
        return ("loop", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="module whose instances are shift groups of their own")
    parser.add_argument("--chains", type=int, default=8, help="chains of each group")
    parser.add_argument("--group-gate", action="append", default=[],
                        help="GROUP=INSTANCE: the clock gate that must clock a group in test mode")
    parser.add_argument("--non-scan", action="append", default=[],
                        help="pattern of registers that stay off the chains")
    parser.add_argument("--balance", type=float, default=5.0)
    parser.add_argument("--probes", type=int, default=256, help="clock pins watched at most in each group")
    parser.add_argument("--scope", default="scan_shift_tb.dut")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = read_cells(options.cells)
    modules = {}
    for path in options.netlist:
        parse_netlist(path, modules)
    if options.top not in modules:
        raise SystemExit(f"module {options.top} not in the netlists")
    top = Level(modules[options.top], cells, modules)
    inner = Level(modules[options.partition], cells, modules) if options.partition in modules else None
    misses = []

    def miss(text):
        misses.append(text)
        print(f"MISS {text}")

    # chains of one level, traced from scan_out[k] back to a scan input
    def trace(level, prefix, ports, partitions):
        chains = []
        for port in ports:
            flops = []
            invert = 0
            net = f"scan_out[{port}]"
            source_port = None
            seen = set()
            while True:
                if net in seen:
                    miss(f"chain {port}: loop at net {net}")
                    break
                seen.add(net)
                source = level.driver.get(net)
                if source is None:
                    miss(f"chain {port}: net {net} has no driver")
                    break
                instance, pin, number = source
                if instance == "port":
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        source_port = int(match.group(1))
                    else:
                        miss(f"chain {port}: starts at port {pin}")
                    break
                cell, pins = level.module.instances[instance]
                if BUFFER.match(cell) or cell == "assign":
                    net = level.net(instance, "A")
                elif INVERTER.match(cell):
                    invert ^= 1
                    net = level.net(instance, "A")
                elif cell in cells and "SCD" in pins and pin in ("Q", "Q_N"):
                    invert ^= pin == "Q_N"
                    flops.append((prefix + instance, level.net(instance, "CLK"), instance, level))
                    net = level.net(instance, "SCD")
                elif cell in partitions and pin == "scan_out":
                    inner_chain = partitions[cell][number]
                    flops.extend((prefix + instance + "." + name, clock, leaf, owner)
                                 for name, clock, leaf, owner in reversed(inner_chain["flops"]))
                    invert ^= inner_chain["invert"]
                    if inner_chain["source"] != number:
                        miss(f"chain {port}: {instance} joins its scan_in[{inner_chain['source']}] to scan_out[{number}]")
                    net = level.net(instance, "scan_in", number)
                else:
                    miss(f"chain {port}: runs into {cell} {instance} pin {pin}")
                    break
            flops.reverse()
            chains.append({"port": port, "source": source_port, "flops": flops, "invert": invert})
        return chains

    partitions = {}
    if inner is not None:
        partitions[options.partition] = trace(inner, "", range(options.chains), {})
    partition_instances = sorted(name for name, (cell, _) in top.module.instances.items() if cell == options.partition)
    groups = ["top"] + partition_instances if partition_instances else [options.top]
    ports = range(len(groups) * options.chains)
    chains = trace(top, "", ports, partitions)

    # every chain starts at its own port and stays in its group
    for chain in chains:
        port = chain["port"]
        group = port // options.chains
        chain["group"] = group
        if chain["source"] is not None and chain["source"] != port:
            miss(f"chain {port}: scan_out[{port}] is fed from scan_in[{chain['source']}]")
        for name, clock, leaf, owner in chain["flops"]:
            owner_group = 0
            for number, instance in enumerate(partition_instances):
                if name.startswith(instance + "."):
                    owner_group = number + 1
            if partition_instances and owner_group != group:
                miss(f"chain {port}: {name} belongs to group {groups[owner_group]}, the chain to {groups[group]}")
                break

    # every scan flop on one chain, and only the listed registers off them
    def all_flops(level, prefix):
        found = []
        for name, (cell, pins) in level.module.instances.items():
            if cell in modules and options.partition and cell == options.partition:
                found.extend(all_flops(inner, prefix + name + "."))
            elif level.is_flop(name):
                found.append((prefix + name, "SCD" in pins))
        return found

    on_chain = defaultdict(int)
    for chain in chains:
        for name, *_ in chain["flops"]:
            on_chain[name] += 1
    off_chain = []
    for name, scan in all_flops(top, ""):
        listed = any(fnmatch.fnmatchcase(name, pattern) for pattern in options.non_scan)
        count = on_chain.get(name, 0)
        if count > 1:
            miss(f"{name} is on {count} chains")
        elif count == 0 and not listed:
            off_chain.append(name if scan else f"{name} (not a scan flop)")
        elif count == 1 and listed:
            miss(f"{name} is listed off the chains but is on one")
    for name in off_chain[:10]:
        miss(f"{name} is on no chain")
    if len(off_chain) > 10:
        miss(f"{len(off_chain) - 10} more registers on no chain")

    # balance, as the longest against the shortest
    lengths = [len(chain["flops"]) for chain in chains]
    longest = max(lengths)
    shortest = min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    if shortest == 0 or spread > options.balance:
        miss(f"chain lengths {shortest} to {longest} differ by {spread:.1f}%, more than {options.balance:g}%")

    # group clocks in test mode
    gates = dict(item.split("=", 1) for item in options.group_gate)

    # functional clock gates pass the clock in shift, since their test enable is scan_en
    def group_source(level, net):
        source = level.clock_source(net)
        while source[0] == "gate" and source[1] not in gates.values():
            source = level.clock_source(level.net(source[1], "CLK"))
        return source

    for group, gate in gates.items():
        if group == "top":
            clocks = {group_source(top, clock) for chain in chains if chain["group"] == 0
                      for name, clock, leaf, owner in chain["flops"] if owner is top}
        else:
            clocks = {top.clock_source(top.net(group, "clk"))}
        wrong = sorted(str(source) for source in clocks if source != ("gate", gate))
        if wrong:
            miss(f"group {group}: clocked from {', '.join(wrong[:3])}, not from {gate}")

    # a functional clock gate between the group clock and a pin
    def gated(level, net):
        source = level.clock_source(net)
        if level is top and partition_instances:
            return source != ("gate", gates.get("top"))
        return source[0] == "gate"

    # clock pins to watch: every clock net of a group up to the limit, and the ends and middle of each chain
    probes = []
    for group, group_name in enumerate(groups):
        inside = group > 0
        level = inner if inside else top
        scope = [group_name] if inside else []
        by_net = {}
        picked = []
        for chain in chains:
            if chain["group"] != group:
                continue
            flops = chain["flops"]
            for name, clock, leaf, owner in flops:
                by_net.setdefault(clock, leaf)
            for position in sorted({0, len(flops) // 2, len(flops) - 1}):
                if flops:
                    picked.append(flops[position][2])
        nets = list(by_net.values())
        if len(nets) > options.probes:
            step = len(nets) / options.probes
            nets = [nets[int(number * step)] for number in range(options.probes)]
        for leaf in dict.fromkeys(picked + nets):
            probes.append((group, scope + [leaf], "CLK", gated(level, level.net(leaf, "CLK"))))
        for name, (cell, pins) in level.module.instances.items():
            if cell.startswith("RM_IHPSG13"):
                for pin in ("A_CLK", "B_CLK"):
                    if pins.get(pin):
                        probes.append((group, scope + [name], pin, gated(level, level.net(name, pin))))

    write_outputs(options, groups, chains, probes)

    print(f"{len(chains)} chains in {len(groups)} groups, {shortest} to {longest} flops ({spread:.1f}%), "
          f"{sum(lengths)} scan flops, {len(probes)} clock pins watched")
    return 1 if misses else 0


def reference(scope, parts, pin):
    path = ".".join(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} " for part in parts)
    return f"{scope}.{path}.{pin}"


def write_outputs(options, groups, chains, probes):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # chain table
    with open(out / "chains.txt", "w") as table:
        table.write("chain group     length invert first flop / last flop\n")
        for chain in chains:
            flops = chain["flops"]
            ends = f"{flops[0][0]} / {flops[-1][0]}" if flops else "-"
            table.write(f"{chain['port']:5} {groups[chain['group']]:9} {len(flops):6} {chain['invert']:6} {ends}\n")

    # every flop by chain and place from scan_in, for comparing two layouts' chains
    with open(out / "chain_order.txt", "w") as order:
        for chain in chains:
            for place, flop in enumerate(chain["flops"]):
                order.write(f"{chain['port']} {place} {flop[0]}\n")

    # design facts for the testbench; generated, not edited
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        "// generated by scripts/scan_chains.py from the netlists under test",
        "package scan_design;",
        f"  localparam int GROUPS = {len(groups)};",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int PROBES = {len(probes)};",
        f"  localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};",
        f"  localparam int CHAIN_LENGTH [CHAINS] = {array(len(chain['flops']) for chain in chains)};",
        f"  localparam bit CHAIN_INVERT [CHAINS] = {array(chain['invert'] for chain in chains)};",
        f"  localparam int CHAIN_GROUP [CHAINS] = {array(chain['group'] for chain in chains)};",
        f"  localparam int PROBE_GROUP [PROBES] = {array(probe[0] for probe in probes)};",
        f"  localparam bit PROBE_GATED [PROBES] = {array(int(probe[3]) for probe in probes)};",
        "  localparam string PROBE_NAME [PROBES] = '{",
        ",\n".join(f'    "{groups[probe[0]]} {".".join(probe[1])}.{probe[2]}"' for probe in probes),
        "  };",
        "endpackage",
        "",
        "module scan_probes (",
        "  output logic [scan_design::PROBES-1:0] clock",
        ");",
        "",
    ]
    for number, (group, parts, pin, gated) in enumerate(probes):
        lines.append(f"  assign clock[{number}] = {reference(options.scope, parts, pin)};")
    lines += ["", "endmodule", ""]
    (out / "scan_design.sv").write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
