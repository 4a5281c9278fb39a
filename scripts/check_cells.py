"""usage: openroad -python -exit scripts/check_cells.py [--chan-floorplan ODB] [--chan ODB] [--top ODB]"""
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import load, partitions_west_to_east, std_area, um  # noqa: E402

CHAN_RESULTS = "build/flow-chan/results/asap7/lecc_chan/base"
TOP_RESULTS = "build/flow-top/results/asap7/lecc_top/base"
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
failures = 0


def check(name, figure, limit, passed):
    global failures
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    if not passed:
        failures += 1


def cell_counts(block):
    """Standard cells by threshold voltage, without the physical-only cells."""
    counts = {"SL": 0, "R": 0, "L": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or PHYSICAL.match(master.getName()):
            continue
        match = re.search(r"_ASAP7_75t_(SL|R|L)$", master.getName())
        if match is None:
            raise ValueError(f"{inst.getName()} is a {master.getName()}, of no known threshold voltage")
        counts[match.group(1)] += 1
    return counts


def slvt_check(name, counts):
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{name} has no standard cells")
    share = 100 * counts["SL"] / total
    check(f"slvt_share_{name}", f"{share:.1f}", 35, share <= 35)
    print(f"  {counts['SL']} of {total} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chan-floorplan", default=f"{CHAN_RESULTS}/2_floorplan.odb")
    parser.add_argument("--chan", default=f"{CHAN_RESULTS}/6_final.odb")
    parser.add_argument("--top", default=f"{TOP_RESULTS}/6_final.odb")
    arguments = parser.parse_args()
    for path in (arguments.chan_floorplan, arguments.chan, arguments.top):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} is missing")

    _, start = load(arguments.chan_floorplan)
    _, chan = load(arguments.chan)
    _, top = load(arguments.top)

    # threshold voltage mix
    chan_counts = cell_counts(chan)
    top_counts = cell_counts(top)
    slvt_check("lecc_chan", chan_counts)
    slvt_check("lecc_top", top_counts)
    partitions = partitions_west_to_east(top)
    if len(partitions) != 8:
        raise ValueError(f"{len(partitions)} partitions in the top, not 8")
    slvt_check("design", {vt: top_counts[vt] + len(partitions) * chan_counts[vt] for vt in chan_counts})

    # partition utilization at the start and as built
    core = chan.getCoreArea()
    core_area = um(chan, core.dx()) * um(chan, core.dy())
    utilization = 100 * std_area(start) / core_area
    check("utilization_start_lecc_chan", f"{utilization:.1f}", "58+-1.5", abs(utilization - 58) <= 1.5)
    print(f"  {100 * std_area(chan, skip=('TAPCELL', 'FILLER', 'DECAP')) / core_area:.1f}% of the core in {arguments.chan}")

    # channels between partitions
    for west, east in zip(partitions, partitions[1:]):
        width = um(top, east.getBBox().xMin() - west.getBBox().xMax())
        check(f"channel_{west.getName()}_{east.getName()}", f"{width:.3f}", 10, 0 < width <= 10)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(error, file=sys.stderr)
        check("check_cells", "unread", "-", False)
        sys.exit(2)
    sys.exit(1 if failures else 0)
