"""Holds a placed level and its flow settings to the floorplan and scan targets.

usage: openroad -python -exit scripts/check_floorplan.py LEVEL FLOORPLAN_ODB PLACED_ODB [NAME=VALUE ...]

NAME=VALUE replaces a flow setting, and FLOORPLAN_MK in the environment names the outline file
in place of flow/floorplan.mk. Exits 1 on any miss.
"""
import fnmatch
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
misses = []


def miss(message):
    misses.append(message)
    print(f"MISS: {message}")


def settings(level, overrides):
    """The make variables of the level's config.mk and flow/floorplan.mk, expanded."""
    values = {}
    floorplan = os.environ.get("FLOORPLAN_MK", os.path.join(ROOT, "flow/floorplan.mk"))
    for path in (floorplan, os.path.join(ROOT, f"flow/{level}/config.mk")):
        with open(path) as mk:
            for line in mk:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match and not line.rstrip().endswith("\\"):
                    values[match.group(1)] = match.group(2)
    values.update(overrides)
    reference = re.compile(r"\$\((\w+)\)")
    for name in values:
        for _ in range(8):
            values[name] = reference.sub(lambda m: values.get(m.group(1), ""), values[name])
    return values


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_multiple(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def std_area(block, skip=("TAPCELL",)):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and not master.getName().startswith(skip):
            area += master.getWidth() * master.getHeight()
    return area / block.getDbUnitsPerMicron() ** 2


def check_outline(block, values, start_block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    margin = float(values["LECC_CHAN_MARGIN"])
    if abs(width - float(values["LECC_CHAN_WIDTH"])) > 1e-3 or abs(height - float(values["LECC_CHAN_HEIGHT"])) > 1e-3:
        miss(f"outline {width:.3f} x {height:.3f} um is not flow/floorplan.mk's")
    if not (is_multiple(width, 0.432) and is_multiple(height, 8.64)):
        miss(f"outline {width:.3f} x {height:.3f} um is off the 0.432 x 8.64 um site and track grid")
    if abs(um(block, core.xMin()) - margin) > 1e-3 or abs(um(block, core.yMin()) - margin) > 1e-3:
        miss(f"core does not start {margin} um inside the outline")
    core_area = um(block, core.dx()) * um(block, core.dy())
    start = std_area(start_block) / core_area
    placed = std_area(block, skip=()) / core_area
    print(f"outline {width:.3f} x {height:.3f} um, utilization {100 * start:.1f}% at the start, {100 * placed:.1f}% placed")
    if abs(start - 0.58) > 0.015:
        miss(f"utilization at the start is {100 * start:.1f}%, not 58%")


# port patterns of the partition: edge, layer setting, and whether the port must lie on the upper part of a side
CHAN_PINS = [
    (r"ctl_", {"north"}, "LECC_CHAN_LAYER_CTL", False),
    (r"rb_", {"north"}, "LECC_CHAN_LAYER_RB", False),
    (r"dfi_", {"south"}, "LECC_CHAN_LAYER_DFI", False),
    (r"(seq_|ev_|cnt_value|cnt_clear|busy|wlat)", {"west", "east"}, "LECC_CHAN_LAYER_SIDE", True),
    (r"scan_", {"west"}, "LECC_CHAN_LAYER_SIDE", True),
    (r"(clk_|rst_)", {"north"}, "LECC_CHAN_LAYER_CLOCK", False),
]


def pin_edge(block, box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_pins(block, values):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {values["LECC_CHAN_LAYER_SUPPLY"]}:
                miss(f"supply {name} has pins on {sorted(layers)}")
            continue
        rule = next((r for r in CHAN_PINS if re.match(r[0], name)), None)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if rule is None or not boxes:
            miss(f"port {name} has {'no rule' if rule is None else 'no pin'}")
            continue
        pattern, edges, layer, upper = rule
        for box in boxes:
            edge = pin_edge(block, box)
            if edge not in edges or box.getTechLayer().getName() != values[layer]:
                miss(f"port {name} is on the {edge} edge on {box.getTechLayer().getName()}, not {sorted(edges)} on {values[layer]}")
            if upper and (box.yMin() + box.yMax()) / 2 < die.yMin() + die.dy() / 2:
                miss(f"port {name} is on the lower half of the {edge} edge")
            if name.startswith("clk_") and abs((box.xMin() + box.xMax()) / 2 - die.xCenter()) > 2 * block.getDbUnitsPerMicron():
                miss(f"clock port {name} is more than 2 um from the centre of the north edge")


def check_layers(block, values):
    top = values["LECC_CHAN_TOP_LAYER"]
    if values.get("MAX_ROUTING_LAYER") != top:
        miss(f"MAX_ROUTING_LAYER is {values.get('MAX_ROUTING_LAYER')}, not {top}")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(top).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > limit:
                    miss(f"{net.getName()} has a wire on {layer.getName()}, above {top}")
                    return


def clock_port(net):
    for _ in range(16):
        if net is None:
            return ""
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        net = inst.findITerm("CLK" if inst.getMaster().getName().startswith("ICG") else "A").getNet()
    return ""


def next_stage(net):
    """The scan inputs, latch inputs and output ports reached from a net through buffers only."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI" or (master.startswith("DLL") and pin == "D"):
            found.append(iterm)
        elif re.match(r"(BUF|HB)", master):
            found.extend(next_stage(inst.findITerm("Y").getNet()))
    return found


def divider_branch(net):
    """The top's clock branch of a clock net: the divider gate that it passes, or the root."""
    for _ in range(16):
        if net is None:
            return "root"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "root"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            if inst.getName().startswith("u_clk_div"):
                return inst.getName()
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return "root"
    return "root"


def check_scan(block, values, first=0, branch_of=clock_port):
    chains = int(values["LECC_SCAN_CHAINS"])
    kept = values.get("SCAN_EXCLUDE_INSTANCES", "").split()
    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in kept):
            continue
        if re.match(r"(DFF|DHL|DLL)", master) and not (master.startswith("DLL") and inst.getName().startswith("scan_lockup")):
            miss(f"{inst.getName()} is a {master}, not a scan flop")
        if master.startswith("SDF"):
            scan_flops.add(inst.getName())
    seen = set()
    for chain in range(first, first + chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            miss(f"scan_in[{chain}] drives nothing")
            continue
        net, previous, length, latches = port.getNet(), None, 0, 0
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                miss(f"chain {chain} forks or ends after {length} flops ({len(stages)} next stages)")
                break
            stage = stages[0]
            if isinstance(stage, odb.dbBTerm):
                if stage.getName() != f"scan_out[{chain}]":
                    miss(f"chain {chain} ends at {stage.getName()}")
                break
            inst = stage.getInst()
            if inst.getMaster().getName().startswith("DLL"):
                latches += 1
                net = inst.findITerm("Q").getNet()
                previous = None
                continue
            branch = branch_of(inst.findITerm("CLK").getNet())
            if previous is not None and branch != previous:
                miss(f"chain {chain} crosses from {previous} to {branch} at {inst.getName()} without a lock-up latch")
            if inst.getName() in seen:
                miss(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            previous, length = branch, length + 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                miss(f"chain {chain} stops at {inst.getName()}")
                break
        print(f"scan chain {chain}: {length} flops, {latches} lock-up latches")
    left = scan_flops - seen
    if left:
        miss(f"{len(left)} scan flops are on no chain, {sorted(left)[0]} first")


def check_keepouts(block):
    core = rect(block.getCoreArea())
    outside = [inst.getName() for inst in block.getInsts()
               if inst.getMaster().isCore() and not contains(core, rect(inst))]
    if outside:
        miss(f"{len(outside)} cells lie in the margin between core and outline, {outside[0]} first")


# top level: port patterns by edge and layers
TOP_PINS = [
    (r"ctl_|rst_ctl_n$|clk_phase\[", "north", {"M5", "M7"}),
    (r"dfi_|clk_dfi$|rst_dfi_n$", "south", {"M5"}),
    (r"reg_|rst_reg_n$|clk_scan$|scan_", "west", {"M4"}),
]
BUFFER = re.compile(r"(BUF|INV|HB\d|TAPCELL|CKINV|ICG)")


def rect(item):
    box = item.getBBox() if hasattr(item, "getBBox") else item
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def partitions_west_to_east(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == "lecc_chan"]
    return sorted(found, key=lambda inst: int(re.search(r"(\d+)\D*$", inst.getName()).group(1)))


def reached_partition(net, depth):
    """The partition instance that a net reaches through at most depth cells, or None."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName() == "lecc_chan":
            return inst
        if depth == 0 or inst.getMaster().isBlock():
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                found = reached_partition(output.getNet(), depth - 1)
                if found is not None:
                    return found
    return None


def check_top_outline(block, values, start_block):
    die, core = block.getDieArea(), block.getCoreArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    if abs(width - 2 * height) > 1e-3:
        miss(f"die {width:.3f} x {height:.3f} um is not a 2:1 rectangle")
    chans = partitions_west_to_east(block)
    if len(chans) != 8:
        miss(f"{len(chans)} partitions, not 8")
        return chans
    expected = (float(values["LECC_CHAN_WIDTH"]), float(values["LECC_CHAN_HEIGHT"]))
    for inst in chans:
        box = inst.getBBox()
        if abs(um(block, box.getDX()) - expected[0]) > 1e-3 or abs(um(block, box.getDY()) - expected[1]) > 1e-3:
            miss(f"{inst.getName()} is {um(block, box.getDX()):.3f} x {um(block, box.getDY()):.3f} um, not flow/floorplan.mk's")
        if inst.getOrient() != "R0":
            miss(f"{inst.getName()} is placed {inst.getOrient()}, not R0")
        # the partitions stand on the strip of rows that holds the PHY port buffers, so that each buffer
        # lies straight under its partition pin and the PHY nets run straight up from the die edge
        if abs(box.yMin() - core.yMin() - float(values["PORT_STRIP_HEIGHT"]) * block.getDbUnitsPerMicron()) > 1:
            miss(f"{inst.getName()} does not stand on the {values['PORT_STRIP_HEIGHT']} um port buffer strip")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            miss(f"{inst.getName()} is not fixed")
    for west, east in zip(chans, chans[1:]):
        channel = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        if not 0 < channel <= 10:
            miss(f"channel between {west.getName()} and {east.getName()} is {channel:.3f} um, not above 0 and at most 10")
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().isCore() and not inst.getMaster().getName().startswith("TAPCELL"))
    free = core.dx() * core.dy() - sum(inst.getBBox().getDX() * inst.getBBox().getDY()
                                        for inst in block.getInsts() if inst.getMaster().isBlock())
    print(f"die {width:.3f} x {height:.3f} um, band {um(block, core.yMax() - chans[0].getBBox().yMax()):.3f} um, "
          f"channels {', '.join(f'{um(block, e.getBBox().xMin() - w.getBBox().xMax()):.3f}' for w, e in zip(chans, chans[1:]))} um, "
          f"cells {100 * cells / free:.1f}% of the core outside the macros")
    return chans


def check_top_macros(block, values, chans):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == values["SRAM_MASTER"]]
    groups = {inst.getName(): [] for inst in chans}
    for sram in srams:
        owner = reached_partition(sram.findITerm("rdata_out[0]").getNet(), 3)
        if owner is None:
            miss(f"{sram.getName()}: its read data reaches no partition")
            continue
        groups[owner.getName()].append(sram)
        box, under = sram.getBBox(), owner.getBBox()
        if sram.getOrient() not in ("R0", "MY"):
            miss(f"{sram.getName()} is placed {sram.getOrient()}, not upright (R0 or MY)")
        if not (box.xMin() >= under.xMin() and box.xMax() <= under.xMax() and box.yMin() >= under.yMax()):
            miss(f"{sram.getName()} does not lie above {owner.getName()}")
        if not is_multiple(um(block, box.yMin()), 0.048):
            miss(f"{sram.getName()} has its M4 pins off the tracks")
        # the pin edge must face logic: no other macro within 2 um on that side
        reach = int(2 * block.getDbUnitsPerMicron())
        if sram.getOrient() == "R0":
            face = (box.xMin() - reach, box.yMin(), box.xMin(), box.yMax())
        else:
            face = (box.xMax(), box.yMin(), box.xMax() + reach, box.yMax())
        for other in block.getInsts():
            if other.getMaster().isBlock() and other is not sram and overlaps(rect(other), face):
                miss(f"{sram.getName()} has its pins facing {other.getName()}")
    for name, members in groups.items():
        if len(members) != 3:
            miss(f"{name} has {len(members)} SRAMs above it, not 3")


def check_top_pins(block, values, chans):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            if {box.getTechLayer().getName() for box in boxes} != {"M7"}:
                miss(f"supply {name} has pins off M7")
            continue
        rule = next((r for r in TOP_PINS if re.match(r[0], name)), None)
        if rule is None or not boxes:
            miss(f"port {name} has {'no rule' if rule is None else 'no pin'}")
            continue
        for box in boxes:
            if pin_edge(block, box) != rule[1] or box.getTechLayer().getName() not in rule[2]:
                miss(f"port {name} is on the {pin_edge(block, box)} edge on {box.getTechLayer().getName()}, not the {rule[1]} edge on {sorted(rule[2])}")
        if name.startswith("dfi_"):
            for iterm in bterm.getNet().getITerms():
                if iterm.getInst().getMaster().getName() != "lecc_chan":
                    continue
                inst_box = iterm.getInst().getBBox()
                pin_box = iterm.getMTerm().getBBox()
                partition_x = inst_box.xMin() + (pin_box.xMin() + pin_box.xMax()) / 2
                if abs((boxes[0].xMin() + boxes[0].xMax()) / 2 - partition_x) > 0.05 * block.getDbUnitsPerMicron():
                    miss(f"port {name} is not straight under its partition pin")
            strip_top = block.getCoreArea().yMin() + float(values["PORT_STRIP_HEIGHT"]) * block.getDbUnitsPerMicron()
            buffers = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().getName().startswith("BUF")]
            if not buffers or buffers[0].getBBox().yMax() > strip_top + 1:
                miss(f"port {name} has no buffer in the port buffer strip")
    clock = block.findBTerm("clk_dfi")
    if clock is not None and len(chans) == 8:
        x = sum((box.xMin() + box.xMax()) / 2 for pin in clock.getBPins() for box in pin.getBoxes())
        if not chans[3].getBBox().xMax() < x < chans[4].getBBox().xMin():
            miss("clk_dfi is not in the channel between u_chan3 and u_chan4")


def check_top_layers(block, values):
    if values.get("MAX_ROUTING_LAYER") != "M7":
        miss(f"MAX_ROUTING_LAYER is {values.get('MAX_ROUTING_LAYER')}, not M7")
    limit = block.getDataBase().getTech().findLayer("M7").getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > limit:
                    miss(f"{net.getName()} has a wire on {box.getTechLayer().getName()}, above M7")
                    return


def check_top_keepouts(block, chans):
    core = block.getCoreArea()
    gaps = [(w.getBBox().xMax(), w.getBBox().yMin(), e.getBBox().xMin(), w.getBBox().yMax()) for w, e in zip(chans, chans[1:])]
    blocked = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
    for gap in gaps:
        if not any(contains(b, gap) for b in blocked):
            miss(f"channel at x = {um(block, gap[0]):.3f} um has no placement blockage")
    logic = [inst.getName() for inst in block.getInsts() if inst.getMaster().isCore()
             and not BUFFER.match(inst.getMaster().getName()) and inst.isPlaced()
             and any(overlaps(gap, rect(inst)) for gap in gaps)]
    if logic:
        miss(f"{len(logic)} logic cells stand in the channels, {logic[0]} first")
    outside = [inst.getName() for inst in block.getInsts()
               if inst.getMaster().isCore() and inst.isPlaced() and not contains(rect(core), rect(inst))]
    if outside:
        miss(f"{len(outside)} cells lie in the margin between core and outline, {outside[0]} first")


def main():
    level, floorplan_path, placed_path = sys.argv[1:4]
    overrides = dict(argument.split("=", 1) for argument in sys.argv[4:])
    values = settings(level, overrides)
    _, start_block = load(floorplan_path)
    _, block = load(placed_path)
    if level == "lecc_chan":
        check_outline(block, values, start_block)
        check_pins(block, values)
        check_layers(block, values)
        check_scan(block, values)
        check_keepouts(block)
    elif level == "lecc_top":
        chans = check_top_outline(block, values, start_block)
        check_top_macros(block, values, chans)
        check_top_pins(block, values, chans)
        check_top_layers(block, values)
        check_top_keepouts(block, chans)
        check_scan(block, values, int(values["SCAN_FIRST_CHAIN"]), divider_branch)
    else:
        miss(f"no floorplan rules for {level}")
    print(f"check_floorplan {level}: {'FAIL, ' + str(len(misses)) + ' misses' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
