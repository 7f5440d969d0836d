#!/usr/bin/env python3
"""Power table of the bench runs, and the figures that the IR checks take from it."""

import argparse
import sys
from pathlib import Path

NOTE = "# made by make power-runs (scripts/power_run.tcl, scripts/power_table.py); every window whole, not cut"


def columns(instances):
    return ["run", "mode", "window_cycles", "window_us", "top_mw"] + [f"{name}_mw" for name in instances] + \
        ["total_mw", "memory_mw", "memory_pct", "annotated_pct"]


def read_table(path):
    lines = [line.split("\t") for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if len(lines) < 2 or "top_mw" not in lines[0] or "total_mw" not in lines[0]:
        raise ValueError(f"{path} is not a power table")
    header = lines[0]
    instances = [name[:-3] for name in header[header.index("top_mw") + 1:header.index("total_mw")]]
    if header != columns(instances) or any(len(line) != len(header) for line in lines[1:]):
        raise ValueError(f"{path} is not a power table")
    return instances, [dict(zip(header, line)) for line in lines[1:]]


def heaviest(rows, mode):
    chosen = [row for row in rows if row["mode"] == mode]
    return max(chosen, key=lambda row: float(row["total_mw"])) if chosen else None


def partition_mw(row, instances):
    return max(float(row[f"{name}_mw"]) for name in instances)


def join(options):
    header = columns(options.instances.split())
    rows = []
    for path in options.rows:
        fields = Path(path).read_text().split()
        if len(fields) != len(header):
            sys.exit(f"power table: {path} holds {len(fields)} fields, not {len(header)}")
        rows.append(fields)
    text = [NOTE, "\t".join(header)] + ["\t".join(fields) for fields in rows]
    Path(options.out).write_text("\n".join(text) + "\n")

    instances, table = read_table(options.out)
    widths = [max(len(name), *(len(fields[k]) for fields in rows)) for k, name in enumerate(header)]
    print("  ".join(name.rjust(width) for name, width in zip(header, widths)))
    for fields in rows:
        print("  ".join(field.rjust(width) for field, width in zip(fields, widths)))
    for mode in dict.fromkeys(row["mode"] for row in table):
        row = heaviest(table, mode)
        print(f"heaviest {mode} run: {row['run']}, {row['total_mw']} mW, "
              f"{partition_mw(row, instances):.3f} mW in its heaviest partition instance")
    print(f"table: {options.out}")


def figure(options):
    if not Path(options.table).is_file():
        sys.exit(f"power figure: no power table {options.table} (make power-runs writes it)")
    try:
        instances, rows = read_table(options.table)
    except (OSError, ValueError) as error:
        sys.exit(f"power figure: {error}")
    row = heaviest(rows, options.mode)
    if row is None:
        sys.exit(f"power figure: no {options.mode} run in {options.table}")

    # the level's figure counts every instance at the heaviest one's power
    partition = partition_mw(row, instances)
    if options.level == "tde_glcm":
        print(f"{partition:.3f}")
    else:
        print(f"{float(row['top_mw']) + len(instances) * partition:.3f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    joining = commands.add_parser("join")
    joining.add_argument("--out", required=True)
    joining.add_argument("--instances", required=True)
    joining.add_argument("rows", nargs="+")
    reading = commands.add_parser("figure")
    reading.add_argument("table")
    reading.add_argument("mode")
    reading.add_argument("level", choices=["tde_glcm", "tde_top"])
    options = parser.parse_args()
    if options.command == "join":
        join(options)
    else:
        figure(options)


if __name__ == "__main__":
    main()
