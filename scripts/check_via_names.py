"""Via definitions that two levels' DEFs share by name must be equal.

The GDS merge puts each level's generated vias into cells named after the via, and a cell
that both levels define gets the shapes of both, so a via of the same name but another
enclosure widens every instance of it at both levels.
"""
import re
import sys


def read_vias(path):
    text = open(path).read()
    start = text.find("\nVIAS ")
    if start < 0:
        sys.exit(f"via_names: {path} has no VIAS section")
    section = text[start:text.index("\nEND VIAS", start)]
    return {match.group(1): " ".join(match.group(2).split())
            for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S)}


paths = sys.argv[1:]
if len(paths) < 2:
    sys.exit("usage: check_via_names.py DEF DEF ...")
levels = [(path, read_vias(path)) for path in paths]
shared = 0
misses = 0
for index, (first, first_vias) in enumerate(levels):
    for second, second_vias in levels[index + 1:]:
        for name in sorted(set(first_vias) & set(second_vias)):
            shared += 1
            if first_vias[name] != second_vias[name]:
                misses += 1
                print(f"MISS via: {name} differs: {first_vias[name]} in {first}, {second_vias[name]} in {second}")
print(f"via_names: {shared} shared via names, {misses} defined differently")
sys.exit(1 if misses else 0)
