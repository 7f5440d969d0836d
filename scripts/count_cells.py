#!/usr/bin/env python3
"""Placed standard cells of each level by class, traced through the stage DEFs from synthesis."""
import argparse
import collections
import os
import re
import sys

STAGES = [
    ("1_synth.def", "1_synth", "synthesis"),
    ("2_1_floorplan.def", "2_1", "floorplan"),
    ("2_3_floorplan_tapcell.def", "2_3", "tap cells"),
    ("3_1_place_gp_skip_io.def", "3_1", "scan stitch"),
    ("3_3_place_gp.def", "3_3", "global placement"),
    ("3_4_place_resized.def", "3_4", "design-rule repair"),
    ("3_6_place_repair_timing.def", "3_6", "timing repair"),
    ("4_cts.def", "4_cts", "clock tree"),
    ("5_1_grt.def", "5_1_grt", "global route"),
    ("5_route.def", "5_route", "detailed route"),
    ("6_final.def", "6_final", "final"),
]
ECO_LABEL = "ECO"

CLASSES = [
    ("logic", "logic from synthesis",
     "in the synthesized netlist and kept under its name, not a register, clock gate or tie cell"),
    ("flops", "scan flops", "flip-flop and latch masters (sg13g2_dfrbp*, sg13g2_sdf*, sg13g2_dl[hl]*), scan or not"),
    ("gates", "clock gates", "masters sg13g2_lgcp* and sg13g2_slgcp*"),
    ("ties", "tie cells", "masters sg13g2_tiehi and sg13g2_tielo"),
    ("clock", "clock-tree cells", "names clkbuf_*, clkload*, clk_trunk_*, *_clock_offset* and *_clock_leaf*"),
    ("ports", "port buffers", "names input*, output* and port_buffer_*"),
    ("trees", "planned fanout trees", "names tree_*, the buffer trees of reset, scan enable and wide nets"),
    ("rules", "design-rule repair",
     "names fanout*, load_slew*, max_cap*, max_length*, wire*, and rebuffer* added at 3_3 or 3_4"),
    ("setup", "setup repair", "names rebuffer*, split*, clone* and remap* added at any other stage"),
    ("hold", "hold cells", "names hold*"),
    ("eco", "ECO cells", "first in an ECO's layout, whatever their name"),
    ("spares", "spares", "names spare_*, whatever their master"),
    ("other", "other", "none of the rules above"),
]
TITLES = {key: title for key, title, rule in CLASSES}
RULES = {key: rule for key, title, rule in CLASSES}
PRECEDENCE = ["spares", "eco", "flops", "gates", "ties", "logic", "clock", "ports", "trees", "hold", "rules", "setup", "other"]

PHYSICAL = [
    ("fill", "fill cells", re.compile(r"sg13g2_fill_")),
    ("decap", "decap cells", re.compile(r"sg13g2_decap_")),
    ("tap", "tap cells", re.compile(r".*tap")),
    ("antenna", "antenna cells", re.compile(r"sg13g2_antenna")),
]
MEMORY = re.compile(r"RM_IHPSG13_")

FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"sg13g2_buf_")
INVERTER = re.compile(r"sg13g2_inv_")
DELAY = re.compile(r"sg13g2_dlygate")
SCAN = re.compile(r"sg13g2_sdf")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d|clk_trunk_)|_clock_(offset|leaf)\d*$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|port_buffer_)")
HOLD = re.compile(r"^hold\d+$")
# timing repair also names some of its buffers fanout* and load_slew*, and these count
# here by their name
DESIGN_RULE = re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$")
REBUFFER = re.compile(r"^rebuffer\d+$")
SETUP = re.compile(r"^(rebuffer|split|clone|remap)\d+$")
NUMBER = re.compile(r"^[+-]?[\d,.]+%?$")


def fail(message):
    sys.exit(f"cell_counts: {message}")


def read_sizes(path):
    if not os.path.isfile(path):
        fail(f"standard-cell LEF {path} is missing")
    text = open(path).read()
    sizes = {}
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
        if not size:
            fail(f"{path}: MACRO {macro.group(1)} has no SIZE")
        sizes[macro.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        fail(f"{path}: no MACRO with a SIZE")
    return sizes


def read_components(path):
    """Instance name to master, from the COMPONENTS section."""
    components = {}
    declared = None
    statement_open = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if declared is None:
                header = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
                if header:
                    declared = int(header.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text:
                continue
            if statement_open:
                if not text.startswith("+"):
                    fail(f"{path}:{number}: cannot parse '{text[:80]}' inside COMPONENTS")
            else:
                fields = text.split()
                if len(fields) < 3 or fields[0] != "-" or fields[2][0] in "+;" or (
                        len(fields) > 3 and fields[3][0] not in "+;"):
                    fail(f"{path}:{number}: cannot parse '{text[:80]}' inside COMPONENTS")
                if fields[1] in components:
                    fail(f"{path}:{number}: {fields[1]} is listed twice")
                components[fields[1]] = fields[2]
            statement_open = not text.endswith(";")
        else:
            if declared is None:
                fail(f"{path}: no COMPONENTS section")
            fail(f"{path}: COMPONENTS section has no END")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared} components, {len(components)} read")
    return components


def classify(name, master, added_at, ecos):
    if name.startswith("spare_"):
        return "spares"
    if added_at in ecos:
        return "eco"
    if FLOP.match(master):
        return "flops"
    if CLOCK_GATE.match(master):
        return "gates"
    if TIE.match(master):
        return "ties"
    if added_at == "1_synth":
        return "logic"
    if CLOCK_TREE.search(name):
        return "clock"
    if PORT_BUFFER.match(name):
        return "ports"
    if name.startswith("tree_"):
        return "trees"
    if HOLD.match(name):
        return "hold"
    if DESIGN_RULE.match(name) or (REBUFFER.match(name) and added_at in ("3_3", "3_4")):
        return "rules"
    if SETUP.match(name):
        return "setup"
    return "other"


def prefix(name):
    return re.sub(r"[\d_]+$", "", re.sub(r"\\?\[.*", "", name)) or name


class Level:
    def __init__(self, name, stages, sizes, blocks):
        self.name = name
        self.stages = stages
        self.sizes = sizes
        self.blocks = blocks
        self.rows = []
        self.added_at = {}
        self.ecos = {short for path, short, label in stages if label == ECO_LABEL}
        previous = None
        for path, short, label in stages:
            cells, physical, macros = self.split(path, read_components(path))
            if previous is None:
                if not cells:
                    fail(f"{path}: no standard cells")
                self.synthesized = cells
                added, removed, remastered = cells, {}, 0
            else:
                added = {cell: cells[cell] for cell in cells.keys() - previous.keys()}
                removed = {cell: previous[cell] for cell in previous.keys() - cells.keys()}
                remastered = sum(1 for cell in cells.keys() & previous.keys() if cells[cell] != previous[cell])
            removed_classes = collections.Counter(
                classify(cell, master, self.added_at.pop(cell), self.ecos) for cell, master in removed.items())
            removed_logic = [master for cell, master in removed.items() if cell in self.synthesized]
            for cell in added:
                self.added_at[cell] = short
            added_classes = collections.Counter(classify(cell, master, short, self.ecos) for cell, master in added.items())
            self.rows.append({
                "stage": f"{short} {label}", "cells": len(cells), "added": len(added), "removed": len(removed),
                "spares": sum(1 for cell in cells if cell.startswith("spare_")),
                "remastered": remastered, "added_classes": added_classes, "removed_classes": removed_classes,
                "removed_buffers": sum(1 for master in removed_logic if BUFFER.match(master)),
                "removed_inverters": sum(1 for master in removed_logic if INVERTER.match(master))})
            previous = cells
        self.final = cells
        self.physical = physical
        self.macros = macros
        self.labels = {short: label for path, short, label in stages}
        self.order = [short for path, short, label in stages]

    def split(self, path, components):
        cells = {}
        physical = {key: [] for key, title, pattern in PHYSICAL}
        macros = collections.Counter()
        for cell, master in components.items():
            kind = next((key for key, title, pattern in PHYSICAL if pattern.match(master)), None)
            if kind:
                physical[kind].append(master)
            elif master in self.sizes:
                cells[cell] = master
            elif MEMORY.match(master) or master in self.blocks:
                macros[master] += 1
            else:
                fail(f"{path}: {cell} is a {master}, which is neither a standard cell, a memory nor a partition")
        return cells, physical, macros

    def area(self, masters):
        return sum(self.sizes[master] for master in masters)

    def classes(self):
        members = {key: [] for key, title, rule in CLASSES}
        for cell, master in self.final.items():
            members[classify(cell, master, self.added_at[cell], self.ecos)].append(cell)
        return members

    def stage_counts(self, cells):
        counts = collections.Counter(self.added_at[cell] for cell in cells)
        return "; ".join(f"{short} {self.labels[short]} {counts[short]:,}" for short in self.order if counts[short])


def level_stages(folder, final, ecos=()):
    """The flow's stages, then each ECO folder's final layout in the order the ECOs were made.
    A final layout named apart takes the place of the last ECO's, or follows the flow as an ECO."""
    stages = [(os.path.join(folder, file), short, label) for file, short, label in STAGES]
    stages += [(os.path.join(folder, eco, "6_final.def"), eco, ECO_LABEL) for eco in ecos]
    if final is not None and os.path.abspath(final) != os.path.abspath(stages[-1][0]):
        if ecos:
            stages.pop()
        stages.append((final, ecos[-1] if ecos else "eco", ECO_LABEL))
    return stages


def percent(value, reference):
    return f"{100.0 * (value - reference) / reference:+.1f}%"


def joined(counter, logic_detail=""):
    return ", ".join(f"{TITLES[key]} {count:,}" + (logic_detail if key == "logic" else "")
                     for key, title, rule in CLASSES if (count := counter[key]))


def level_tables(level):
    members = level.classes()
    final_file = os.path.relpath(level.stages[-1][0], os.path.dirname(level.stages[0][0]))
    rows = []
    for key, title, rule in CLASSES:
        cells = members[key]
        masters = [level.final[cell] for cell in cells]
        detail = level.stage_counts(cells)
        if key in ("other", "eco") and cells:
            detail += "; names " + ", ".join(
                f"{name}* {count:,}" for name, count in collections.Counter(map(prefix, cells)).most_common())
        rows.append([title, f"{len(cells):,}", f"{level.area(masters):,.0f}", detail])
        if key == "logic":
            for part, pattern in (("buffers", BUFFER), ("inverters", INVERTER)):
                picked = [master for master in masters if pattern.match(master)]
                rows.append([f"  of which {part}", f"{len(picked):,}", f"{level.area(picked):,.0f}", ""])
        if key == "flops":
            picked = [master for master in masters if not SCAN.match(master)]
            by_master = sorted(collections.Counter(picked).items())
            rows.append(["  of which without scan", f"{len(picked):,}", f"{level.area(picked):,.0f}",
                         ", ".join(f"{master} {count:,}" for master, count in by_master)])
    placed = list(level.final.values())
    rows.append(["placed standard cells", f"{len(placed):,}", f"{level.area(placed):,.0f}",
                 f"{percent(len(placed), len(level.synthesized))} against {len(level.synthesized):,} after synthesis"])
    for key, title, pattern in PHYSICAL:
        masters = level.physical[key]
        rows.append([f"{title} (apart)", f"{len(masters):,}", f"{level.area(masters):,.0f}", ""])
    for master, count in sorted(level.macros.items()):
        kind = "memories" if MEMORY.match(master) else "partitions"
        rows.append([f"{kind} (apart)", f"{count:,}", "", master])
    classes = (f"{level.name}: standard cells of {final_file} by class",
               ["class", "cells", "area um2", "added at"], rows)

    rows = []
    for row in level.rows:
        removed = joined(row["removed_classes"],
                         f" ({row['removed_buffers']:,} buffers, {row['removed_inverters']:,} inverters)")
        rows.append([row["stage"], f"{row['cells']:,}", f"{row['added']:,}", f"{row['removed']:,}",
                     f"{row['remastered']:,}", f"{row['spares']:,}", joined(row["added_classes"]), removed])
    history = (f"{level.name}: standard cells stage by stage",
               ["stage", "cells", "added", "removed", "new master", "spares", "added by class", "removed by class"],
               rows)
    return [classes, history]


def buffer_lines(level):
    lines = []
    for part, pattern in (("buffers", BUFFER), ("inverters", INVERTER)):
        before = [master for master in level.synthesized.values() if pattern.match(master)]
        after = [master for master in level.final.values() if pattern.match(master)]
        lines.append(f"{level.name}: {len(after):,} {part} placed ({level.area(after):,.0f} um2) against {len(before):,} "
                     f"after synthesis ({level.area(before):,.0f} um2)")
    rebuffers = [cell for cell in level.final if REBUFFER.match(cell)]
    lines.append(f"{level.name}: {len(rebuffers):,} cells named rebuffer*, {level.stage_counts(rebuffers)}")
    members = level.classes()
    delays = collections.Counter(key for key in TITLES for cell in members[key]
                                 if key != "hold" and DELAY.match(level.final[cell]))
    lines.append(f"{level.name}: delay cells under other names {sum(delays.values()):,} ({joined(delays) or 'none'}), "
                 f"buffers that hold repair resized into delay cells")
    return lines


def chip_table(partition, top, copies, estimate):
    def row(title, partition_value, top_value, against=True):
        chip = top_value + copies * partition_value
        return [title, f"{partition_value:,.0f}", f"{top_value:,.0f}", f"{chip:,.0f}",
                percent(chip, estimate) if against else ""]

    spares = [len(level.classes()["spares"]) for level in (partition, top)]
    placed = [len(level.final) for level in (partition, top)]
    synthesized = [len(level.synthesized) for level in (partition, top)]
    rows = [
        row("synthesized netlist", *synthesized),
        row("placed standard cells", *placed),
        row("spares", *spares, against=False),
        row("placed without spares", placed[0] - spares[0], placed[1] - spares[1]),
        row("standard-cell area um2", partition.area(partition.final.values()), top.area(top.final.values()),
            against=False),
    ]
    chip_placed = placed[1] + copies * placed[0]
    chip_synthesized = synthesized[1] + copies * synthesized[0]
    rows.append(["placed against synthesis", percent(placed[0], synthesized[0]), percent(placed[1], synthesized[1]),
                 percent(chip_placed, chip_synthesized), ""])
    return ("chip: the top and its partition copies",
            ["", partition.name, top.name, f"chip (top + {copies} x {partition.name})", f"against {estimate:,}"], rows)


def rules_table():
    rows = [["fill, decap, tap and antenna cells", "masters sg13g2_fill_*, sg13g2_decap_*, *tap*, sg13g2_antennanp, "
             "counted apart as are memories and partitions"]]
    rows += [[TITLES[key], RULES[key]] for key in PRECEDENCE]
    return "class rules, the first that fits from the top", ["class", "rule"], rows


def text_table(table):
    title, header, rows = table
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header) - 1)]
    lines = [title]
    for line in [header] + rows:
        cells = [cell.rjust(width) if NUMBER.match(cell) else cell.ljust(width) for cell, width in zip(line, widths)]
        lines.append("  ".join(cells + [line[-1]]).rstrip())
    return "\n".join(lines)


def rst_escape(text):
    return re.sub(r"([\\*`|]|_(?!\w))", r"\\\1", text)


def rst_table(table):
    title, header, rows = table
    lines = [f".. list-table:: {rst_escape(title)}", "   :header-rows: 1", ""]
    for line in [header] + rows:
        for column, cell in enumerate(line):
            lines.append(f"   {'* -' if column == 0 else '  -'} {rst_escape(cell.strip())}".rstrip())
    return "\n".join(lines)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-dir", required=True, help="the partition's level folder of stage DEFs")
    parser.add_argument("--top-dir", required=True, help="the top's level folder of stage DEFs")
    parser.add_argument("--partition", help="the partition's final layout, by default its 6_final.def")
    parser.add_argument("--top", help="the top's final layout, by default the 6_final.def of the last of --top-ecos")
    parser.add_argument("--top-ecos", nargs="+", default=["eco"], metavar="FOLDER",
                        help="the top's ECO folders under --top-dir, in the order the ECOs were made")
    parser.add_argument("--partition-name", default="tde_glcm")
    parser.add_argument("--estimate", type=int, default=73000, help="the specification's estimate of the chip's cells")
    parser.add_argument("--lef", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--output", help="also write the tables to this reStructuredText file")
    args = parser.parse_args()

    partition_stages = level_stages(args.partition_dir, args.partition)
    top_stages = level_stages(args.top_dir, args.top, args.top_ecos)
    missing = [path for path, short, label in partition_stages + top_stages if not os.path.isfile(path)]
    if missing:
        fail("missing stage DEF " + ", ".join(missing))
    sizes = read_sizes(args.lef)

    partition = Level(args.partition_name, partition_stages, sizes, set())
    top = Level("tde_top", top_stages, sizes, {args.partition_name})
    copies = top.macros[args.partition_name]
    if copies == 0:
        fail(f"no {args.partition_name} in {top_stages[-1][0]}")

    tables = level_tables(partition) + level_tables(top) + [chip_table(partition, top, copies, args.estimate),
                                                            rules_table()]
    notes = buffer_lines(partition) + buffer_lines(top)
    print("\n\n".join(text_table(table) for table in tables[:4]))
    print()
    print("\n".join(notes))
    print()
    print("\n\n".join(text_table(table) for table in tables[4:]))
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as output:
            output.write("\n\n".join(rst_table(table) for table in tables[:4]))
            output.write("\n\n" + "\n\n".join(rst_escape(line) for line in notes) + "\n\n")
            output.write("\n\n".join(rst_table(table) for table in tables[4:]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
