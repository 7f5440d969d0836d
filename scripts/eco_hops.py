#!/usr/bin/env python3
import argparse
import re
import sys

# pF per um at the slow corner, as the routed hops of the change read (0.19 to 0.25 fF per um)
WIRE_PF_PER_UM = 0.00022


def fail(message):
    print(f"eco_hops: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    places = {}
    nets = {}
    units = None
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.startswith("    - "):
                match = re.match(r"    - (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if line.startswith("    - "):
                    net = line.split()[1].replace("\\", "")
                    nets[net] = []
                    pins_done = False
                if net is not None and not pins_done:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                        nets[net].append((inst.replace("\\", ""), pin))
                    pins_done = "+" in line
                if ";" in line:
                    net = None
    if units is None:
        fail(f"{path} gives no distance units")
    return units, places, nets


def read_spef_caps(path):
    names = {}
    caps = {}
    scale = 1.0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = float(parts[1]) * {"PF": 1.0, "FF": 0.001}[parts[2]]
            elif re.match(r"\*\d+ ", line):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                caps[names.get(key, key)] = float(cap) * scale
    return caps


def distance(units, first, second):
    return (abs(first[1] - second[1]) + abs(first[2] - second[2])) / units


def main():
    parser = argparse.ArgumentParser(description="wire length and load of the nets that an ECO routed")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout after the ECO, or its base")
    parser.add_argument("--spef", help="extracted parasitics of that layout at the slow corner")
    parser.add_argument("--changes", help="the ECO's list of changes, whose rerouted nets are reported")
    parser.add_argument("--pairs", nargs="*", default=[], help="DRIVER:LOAD instance pairs, given as planned hops")
    parser.add_argument("--spares", action="store_true", help="list the spare cells by cluster and chain")
    args = parser.parse_args()

    units, places, nets = read_def(args.def_path)

    if args.spares:
        groups = {}
        for name, (cell, x, y) in places.items():
            match = re.match(r"spare_(flop_)?(\d+)_", name)
            if match and not name.startswith("spare_tie"):
                key = ("chain " if match.group(1) else "cluster ") + match.group(2)
                groups.setdefault(key, []).append((cell.replace("sg13g2_", ""), x, y))
        print(f"{'spares':12} {'x um':>7} {'y um':>6}  cells")
        for key in sorted(groups, key=lambda key: (key.split()[0], int(key.split()[1]))):
            cells = groups[key]
            x = sum(cell[1] for cell in cells) / len(cells) / units
            y = sum(cell[2] for cell in cells) / len(cells) / units
            print(f"{key:12} {x:7.0f} {y:6.0f}  {' '.join(sorted(cell[0] for cell in cells))}")

    if args.pairs:
        print(f"{'hop':48} {'length um':>9} {'wire pF':>8}")
        for pair in args.pairs:
            driver, load = pair.split(":")
            for inst in (driver, load):
                if inst not in places:
                    fail(f"no instance {inst} in {args.def_path}")
            length = distance(units, places[driver], places[load])
            print(f"{driver + ' -> ' + load:48} {length:9.0f} {length * WIRE_PF_PER_UM:8.3f}")

    if args.changes:
        if not args.spef:
            fail("--changes needs --spef")
        caps = read_spef_caps(args.spef)
        rerouted = []
        try:
            handle = open(args.changes)
        except OSError as error:
            fail(f"cannot read {args.changes}: {error}")
        with handle:
            for line in handle:
                if line.startswith("rerouted "):
                    rerouted.append(line.split()[1].replace("\\", ""))
        if not rerouted:
            fail(f"{args.changes} lists no rerouted net")
        print(f"{'net':28} {'driver':34} {'loads':>5} {'farthest um':>11} {'wire pF':>8}")
        for name in rerouted:
            if name not in nets:
                print(f"{name:28} {'(removed)':34}")
                continue
            pins = nets[name]
            drivers = [(inst, pin) for inst, pin in pins if pin in ("X", "Y", "Q", "L_LO", "L_HI")]
            if not drivers:
                fail(f"net {name} has no driver pin")
            inst, pin = drivers[0]
            loads = [p for p in pins if p != drivers[0]]
            farthest = max((distance(units, places[inst], places[load]) for load, _ in loads), default=0.0)
            if name not in caps:
                fail(f"net {name} has no parasitics in {args.spef}")
            cell = places[inst][0]
            print(f"{name:28} {inst + '/' + pin + ' ' + cell:34} {len(loads):5} {farthest:11.0f} {caps[name]:8.3f}")


if __name__ == "__main__":
    main()
