#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed layout's extraction.

Reads the routed nets of one or more DEF files and the extracted parasitics of the
same layouts at the typical corner (sign-off's extraction), fits the resistance and
capacitance per micron of each routing layer by least squares over the nets, and
writes the set_layer_rc settings that the flow's estimates use, with the via
resistances of the technology LEF and the corner scales of the extraction.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Per net: wire length on each layer (um) and cuts of each via layer."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for entry in vias.group(1).split(";"):
            found = re.search(r"-\s+(\S+).*LAYERS\s+\S+\s+(\S+)\s+\S+.*?(?:ROWCOL\s+(\d+)\s+(\d+))?\s*$", entry, re.S)
            if found:
                count = int(found.group(3) or 1) * int(found.group(4) or 1)
                via_cuts[found.group(1)] = (found.group(2), count)
    nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = {}
    for entry in nets_text.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "+ ROUTED" not in entry:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        body = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
        for segment in re.split(r"\bNEW\b", body):
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in LAYERS:
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                points.append(words[index + 1:close])
                index = close + 1
            last = None
            for point in points:
                x = float(point[0]) if point[0] != "*" else last[0]
                y = float(point[1]) if point[1] != "*" else last[1]
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            if index < len(words) and words[index] not in ("RECT", "+"):
                via = words[index]
                if via in via_cuts:
                    cut, count = via_cuts[via]
                else:
                    found = re.match(r"(Via\d|TopVia\d)", via, re.I)
                    if not found:
                        raise SystemExit(f"unknown via {via} in {path}")
                    cut = found.group(1).capitalize().replace("Topvia", "TopVia")
                    count = 1
                cuts[cut] += count
        nets[plain(head.group(1))] = (lengths, cuts)
    return nets


def read_spef(path):
    """Per net: total capacitance (pF, with the file's unit scale) and summed resistance (ohm)."""
    names = {}
    nets = {}
    scale = 1.0
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
            elif line.startswith("*D_NET"):
                words = line.split()
                current = [float(words[2]) * scale, 0.0]
                nets[names.get(words[1], plain(words[1]))] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None:
                words = line.split()
                if len(words) >= 4:
                    current[1] += float(words[3])
    return nets


def fit(rows, targets):
    """Least squares with every coefficient kept positive, dropping a layer that has too
    little wire in the data to be fitted on its own."""
    columns = list(range(rows.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(rows[:, columns], targets, rcond=None)
        if (solution > 0).all():
            break
        columns.pop(int(numpy.argmin(solution)))
    result = numpy.zeros(rows.shape[1])
    result[columns] = solution
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", metavar=("DEF", "SPEF"), required=True)
    parser.add_argument("--via-ohms", nargs=2, action="append", metavar=("CUT", "OHMS"), default=[])
    parser.add_argument("--corner", nargs=2, action="append", metavar=("CORNER", "SCALE"), default=[])
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    via_ohms = {cut: float(ohms) for cut, ohms in args.via_ohms}
    lengths = []
    cuts = []
    caps = []
    resistances = []
    for def_path, spef_path in args.pair:
        routed = read_def(def_path)
        extracted = read_spef(spef_path)
        missing = [name for name in routed if name not in extracted]
        if len(missing) > 0.01 * len(routed):
            raise SystemExit(f"{len(missing)} of {len(routed)} routed nets of {def_path} are not in {spef_path}")
        for name, (layer_lengths, layer_cuts) in routed.items():
            if name not in extracted or sum(layer_lengths.values()) < args.min_length:
                continue
            lengths.append([layer_lengths[layer] for layer in LAYERS])
            cuts.append([layer_cuts[cut] for cut in CUTS])
            caps.append(extracted[name][0])
            resistances.append(extracted[name][1])
    if len(caps) < 100:
        raise SystemExit(f"only {len(caps)} nets to fit")
    lengths = numpy.array(lengths)
    cuts = numpy.array(cuts)
    caps = numpy.array(caps)
    resistances = numpy.array(resistances)

    # the vias' own resistance is the LEF's, so the layers are fitted to what remains
    via_part = cuts @ numpy.array([via_ohms.get(cut, 0.0) for cut in CUTS])
    capacitance = fit(lengths, caps)
    resistance = fit(lengths, resistances - via_part)
    cap_error = (lengths @ capacitance - caps) / caps
    res_error = (lengths @ resistance + via_part - resistances) / numpy.maximum(resistances, 1.0)

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/fit_rc.py from {len(caps)} routed nets of "
                  + ", ".join(def_path.split("/")[-2] for def_path, _ in args.pair)
                  + " and sign-off's typical extraction\n")
        out.write(f"# net capacitance within {numpy.percentile(abs(cap_error), 90) * 100:.1f}% for nine nets in ten, "
                  f"resistance within {numpy.percentile(abs(res_error), 90) * 100:.1f}%\n")
        used = lengths.sum(axis=0)
        signal_res = float((resistance * used).sum() / used.sum())
        signal_cap = float((capacitance * used).sum() / used.sum())
        # every corner first, which also sets the vias of the database that the extraction
        # reads, then each corner that the session has
        corners = [("", "1.0")] + args.corner
        for corner, scale in corners:
            option = f" -corner {corner}" if corner else ""
            indent = "  " if corner else ""
            out.write(f"\n# {corner or 'every corner'}: capacitance times {scale}\n")
            if corner:
                out.write(f"if {{[sta::find_corner {corner}] ne \"NULL\"}} {{\n")
            for layer, res, cap in zip(LAYERS, resistance, capacitance):
                if cap == 0:
                    continue
                out.write(f"{indent}set_layer_rc{option} -layer {layer} -resistance {res / 1000:.5E} "
                          f"-capacitance {cap * float(scale):.5E}\n")
            for cut in CUTS:
                if cut in via_ohms:
                    out.write(f"{indent}set_layer_rc{option} -via {cut} -resistance {via_ohms[cut] / 1000:.4E}\n")
            out.write(f"{indent}set_wire_rc{option} -signal -resistance {signal_res / 1000:.5E} "
                      f"-capacitance {signal_cap * float(scale):.5E}\n")
            out.write(f"{indent}set_wire_rc{option} -clock -resistance {signal_res / 1000:.5E} "
                      f"-capacitance {signal_cap * float(scale):.5E}\n")
            if corner:
                out.write("}\n")
    for layer, res, cap, used in zip(LAYERS, resistance, capacitance, lengths.sum(axis=0)):
        print(f"{layer:10s} {used:12.0f} um  {res:8.4f} ohm/um  {cap * 1000:8.4f} fF/um")
    print(f"nets {len(caps)}; capacitance error p50 {numpy.median(abs(cap_error)) * 100:.1f}% "
          f"p90 {numpy.percentile(abs(cap_error), 90) * 100:.1f}%; "
          f"resistance error p50 {numpy.median(abs(res_error)) * 100:.1f}% "
          f"p90 {numpy.percentile(abs(res_error), 90) * 100:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
