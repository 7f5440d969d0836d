#!/usr/bin/env python3
"""Compare two timings of one routed level, path by path and net by net.

Each input is written by correlate.tcl for one corner: the flow's parasitics first, then
sign-off's. Endpoints are the worst of each side by sign-off's reading, and the table
gives slack, the sum of wire delays on the path, and the net whose wire delay moved most.
Fails when the worst slacks of a side differ by more than the tolerance.
"""
import argparse
import statistics
import sys


def read(path):
    ends = {"max": {}, "min": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                side, name = fields[1], fields[2]
                if len(fields) < 5:
                    ends[side][name] = None
                    continue
                ends[side][name] = {"slack": float(fields[3]), "start": fields[4], "nets": {}}
                current = ends[side][name]
            elif fields[0] == "net":
                current["nets"][(fields[4], fields[5])] = {
                    "net": fields[3], "delay": float(fields[6]), "slew": float(fields[7]),
                    "load": float(fields[8]), "wire": float(fields[9])}
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--label", default="")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--tolerance", type=float, default=0.050)
    parser.add_argument("--table", help="per-endpoint table to write")
    args = parser.parse_args()

    flow = read(args.flow)
    signoff = read(args.signoff)
    status = 0
    rows = []
    for side, kind in (("max", "setup"), ("min", "hold")):
        ranked = sorted((item for item in signoff[side].items() if item[1]), key=lambda item: item[1]["slack"])
        chosen = ranked[:args.count]
        if not chosen:
            print(f"MISS {args.label} {kind}: no endpoint in {args.signoff}")
            return 1
        missing = [name for name, _ in chosen if not flow[side].get(name)]
        if missing:
            print(f"MISS {args.label} {kind}: {len(missing)} endpoints not timed in {args.flow}, first {missing[0]}")
            status = 1
        deltas = []
        wire_ratios = []
        slew_deltas = []
        for name, theirs in chosen:
            ours = flow[side].get(name)
            if not ours:
                continue
            delta = ours["slack"] - theirs["slack"]
            deltas.append(delta)
            our_wire = sum(net["delay"] for net in ours["nets"].values())
            their_wire = sum(net["delay"] for net in theirs["nets"].values())
            moved = None
            for arc, their_net in theirs["nets"].items():
                our_net = ours["nets"].get(arc)
                if not our_net:
                    continue
                if their_net["wire"] > 0.002:
                    wire_ratios.append(our_net["wire"] / their_net["wire"])
                slew_deltas.append(our_net["slew"] - their_net["slew"])
                shift = abs(our_net["delay"] - their_net["delay"]) + abs(our_net["slew"] - their_net["slew"])
                if moved is None or shift > moved[0]:
                    moved = (shift, their_net["net"], our_net, their_net)
            rows.append([kind, name, ours["slack"], theirs["slack"], delta, our_wire, their_wire,
                         moved[1] if moved else "-",
                         moved[2]["delay"] if moved else 0, moved[3]["delay"] if moved else 0,
                         moved[2]["slew"] if moved else 0, moved[3]["slew"] if moved else 0,
                         moved[2]["wire"] if moved else 0, moved[3]["wire"] if moved else 0])
        worst_ours = min(item["slack"] for item in flow[side].values() if item)
        worst_theirs = chosen[0][1]["slack"]
        gap = worst_ours - worst_theirs
        verdict = "ok" if abs(gap) <= args.tolerance else "MISS"
        if verdict == "MISS":
            status = 1
        print(f"{verdict} {args.label} {kind}: worst slack flow {worst_ours:.3f} ns, sign-off {worst_theirs:.3f} ns, "
              f"gap {gap * 1000:+.0f} ps; over the {len(deltas)} worst endpoints the flow reads "
              f"{statistics.median(deltas) * 1000:+.0f} ps (median), {min(deltas) * 1000:+.0f} to "
              f"{max(deltas) * 1000:+.0f} ps; wire load flow/sign-off median "
              f"{statistics.median(wire_ratios) if wire_ratios else 0:.3f}; slew "
              f"{statistics.median(slew_deltas) * 1000 if slew_deltas else 0:+.0f} ps median")
    if args.table:
        with open(args.table, "w") as out:
            out.write("\t".join(["check", "endpoint", "slack_flow", "slack_signoff", "delta", "wire_delay_flow",
                                 "wire_delay_signoff", "net_moved_most", "net_delay_flow", "net_delay_signoff",
                                 "slew_flow", "slew_signoff", "wire_cap_flow", "wire_cap_signoff"]) + "\n")
            for row in rows:
                out.write("\t".join(f"{value:.4f}" if isinstance(value, float) else value for value in row) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
