"""Trim the partition abstract's M1 and M2 obstructions to clear the top's rail along the south edge.

write_abstract_lef blocks every occupied layer over the whole outline. The top's port buffer strip ends
at the partitions' south edge, and the strip's last M1 and M2 rail lies half inside the outline, which
sign-off read as a short with each partition. The partition has no M1 or M2 shape in that margin, which
this script checks in the routed DEF before it moves the obstructions' south edge up by the clearance.

usage: abstract_clearance.py DEF LEF CLEARANCE_UM
"""

import re
import sys

LAYERS = ("M1", "M2")


def lowest_shapes(def_path):
    """The lowest y (um) of any routed or special M1 and M2 shape, with the DEF line that has it."""
    units = None
    section = None
    lowest = {}
    route = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)\s+(\d+\s+)?(?:\+\s+\w+\s+\w+\s+)*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            words = line.split()
            if words and words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
            if section is None:
                continue
            for match in route.finditer(line):
                layer = match.group(1)
                if layer not in LAYERS:
                    continue
                half_width = int(match.group(2) or 0) // 2
                ys = [int(y) for _, y in point.findall(match.group(3)) if y != "*"]
                if not ys:
                    continue
                low = min(ys) - half_width
                if layer not in lowest or low < lowest[layer][0]:
                    lowest[layer] = (low, line.strip())
    if units is None:
        raise SystemExit(f"{def_path}: no UNITS DISTANCE MICRONS line")
    return {layer: (low / units, text) for layer, (low, text) in lowest.items()}


def trim(lef_path, clearance):
    """Move the south edge of the M1 and M2 obstruction rectangles that start at y = 0."""
    lines = open(lef_path).read().split("\n")
    in_obs = False
    layer = None
    trimmed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer in LAYERS and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if y0 == 0.0:
                indent = line[: len(line) - len(line.lstrip())]
                lines[index] = f"{indent}RECT  {words[1]} {clearance:g} {words[3]} {words[4]} ;"
                trimmed += 1
    if trimmed != len(LAYERS):
        raise SystemExit(f"{lef_path}: trimmed {trimmed} obstruction rectangles, expected one on each of {LAYERS}")
    open(lef_path, "w").write("\n".join(lines))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, lef_path, clearance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lowest = lowest_shapes(def_path)
    for layer in LAYERS:
        if layer not in lowest:
            raise SystemExit(f"{def_path}: no {layer} shape found, so the DEF was not read as expected")
        low, text = lowest[layer]
        if low < clearance:
            raise SystemExit(f"{layer} shape at y = {low:.3f} um, inside the {clearance} um clearance: {text}")
        print(f"{layer}: lowest shape at y = {low:.3f} um")
    trim(lef_path, clearance)
    print(f"{lef_path}: M1 and M2 obstructions start at y = {clearance} um")


if __name__ == "__main__":
    main()
