#!/usr/bin/env python3
import argparse
import re
import sys

# toggles a cycle at full rate, of each bit or of the whole bus. The clocks run every
# cycle, the enables and the mask stay asserted, rows advance by one and data is random.
FULL_RATE = {
    "rclk": ("clock", 1.0),
    "wclk": ("clock", 1.0),
    "ren_in": ("each_bit", 0.0),
    "wen_in": ("each_bit", 0.0),
    "raddr_in": ("whole_bus", 2.0),
    "waddr_in": ("whole_bus", 2.0),
    "wdata_in": ("each_bit", 0.5),
    "wmask_in": ("each_bit", 0.0),
}

COMMENT = re.compile(r"/\*.*?\*/", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
POWER_PREFIX = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0, "W": 1e3}
CAP_PREFIX = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}


def fail(message):
    sys.exit(f"scale_sram_power: {message}")


def statements(text):
    path = []
    pattern = re.compile(r"/\*.*?\*/|[{}]|;|\\\n", re.S)
    start = 0
    for match in pattern.finditer(text):
        token = match.group()
        if token.startswith("/*") or token == "\\\n":
            continue
        chunk = COMMENT.sub("", text[start:match.start()])
        if token == "{":
            path.append(chunk.strip())
            start = match.end()
        elif token == "}":
            if not path:
                fail(f"unbalanced brace at offset {match.start()}")
            if chunk.strip():
                yield list(path), start, match.start(), chunk
            path.pop()
            start = match.end()
        else:
            yield list(path), start, match.end(), chunk
            start = match.end()
    if path:
        fail("unterminated group at end of file")


def group_name(header):
    found = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", header)
    return (found.group(1), found.group(2).strip()) if found else (header, "")


def read_view(text):
    units = {}
    widths = {}
    bus_types = {}
    pins = {}
    leakage = []
    for path, start, end, body in statements(text):
        groups = [group_name(header) for header in path]
        body = body.strip()
        kinds = [kind for kind, _ in groups]

        # library units
        if kinds == ["library"]:
            found = re.match(r"(\w+)\s*:\s*\"?([^\";]+)\"?", body)
            if found:
                units[found.group(1)] = found.group(2).strip()
            found = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", body)
            if found:
                units["capacitive_load_unit"] = (float(found.group(1)), found.group(2).lower())

        # bus widths
        if kinds == ["library", "type"]:
            found = re.match(r"bit_width\s*:\s*(\d+)", body)
            if found:
                widths[groups[1][1]] = int(found.group(1))
        if len(kinds) == 3 and kinds[:2] == ["library", "cell"] and kinds[2] == "bus":
            found = re.match(r"bus_type\s*:\s*(\w+)", body)
            if found:
                bus_types[groups[2][1]] = found.group(1)

        # internal energy tables, one entry for each arc
        if "internal_power" in kinds and body.startswith("values"):
            pin = groups[kinds.index("internal_power") - 1][1]
            table = groups[-1][0]
            if table not in ("rise_power", "fall_power"):
                fail(f"unexpected table {table} under {pin}")
            numbers = [float(value) for value in NUMBER.findall(body[len("values"):])]
            if not numbers:
                fail(f"no values in {table} of {pin}")
            pins.setdefault(pin, []).append((table, max(numbers), start, end))

        # leakage
        if kinds == ["library", "cell"] and body.startswith("cell_leakage_power"):
            leakage.append((float(NUMBER.search(body.split(":", 1)[1]).group()), start, end))
        if "leakage_power" in kinds and body.startswith("value"):
            leakage.append((float(NUMBER.search(body.split(":", 1)[1]).group()), start, end))
    return units, widths, bus_types, pins, leakage


def energy_pj(units):
    if units.get("voltage_unit") != "1V":
        fail(f"voltage_unit {units.get('voltage_unit')} is not 1V")
    scale, prefix = units.get("capacitive_load_unit", (None, None))
    if prefix not in CAP_PREFIX:
        fail(f"capacitive_load_unit {units.get('capacitive_load_unit')} is not understood")
    return scale * CAP_PREFIX[prefix]


def leakage_mw(units):
    found = re.fullmatch(r"([\d.]+)\s*(\w+)", units.get("leakage_power_unit", ""))
    if not found or found.group(2) not in POWER_PREFIX:
        fail(f"leakage_power_unit {units.get('leakage_power_unit')} is not understood")
    return float(found.group(1)) * POWER_PREFIX[found.group(2)]


def full_rate_mw(text, period_ns):
    units, widths, bus_types, pins, leakage = read_view(text)
    if not pins:
        fail("no internal power found")
    if not leakage:
        fail("no leakage found")
    unit_pj = energy_pj(units)
    rows = []
    for pin, arcs in sorted(pins.items()):
        if pin not in FULL_RATE:
            fail(f"pin {pin} has internal power but no full-rate activity")
        kind, toggles = FULL_RATE[pin]
        rise = max(value for table, value, _, _ in arcs if table == "rise_power")
        fall = max(value for table, value, _, _ in arcs if table == "fall_power")
        if kind == "clock":
            cycle_pj = (rise + fall) * toggles * unit_pj
        else:
            width = widths.get(bus_types.get(pin), 1)
            count = 1.0 if kind == "whole_bus" else width
            cycle_pj = (rise + fall) / 2 * toggles * count * unit_pj
        rows.append((pin, pin in bus_types, cycle_pj))

    # OpenSTA applies no internal power that is given on a bus group, so the buses are left
    # out of the sum to make sign-off show the target. They are scaled with the rest.
    internal = sum(cycle_pj for _, bus, cycle_pj in rows if not bus) / period_ns
    static = sum(value for value, _, _ in leakage) * leakage_mw(units)
    return rows, internal, static, pins, leakage


def rewrite(text, spans, factor):
    pieces = []
    last = 0
    for start, end in sorted(spans):
        pieces.append(text[last:start])
        pieces.append(NUMBER.sub(lambda found: f"{float(found.group()) * factor:.6g}", text[start:end]))
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--target-mw", type=float, default=1.5)
    parser.add_argument("--period-ns", type=float, default=0.9375)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    rows, internal, static, pins, leakage = full_rate_mw(text, arguments.period_ns)
    kit_mw = internal + static
    factor = arguments.target_mw / kit_mw

    # values ( ... ) keeps its label, so only the numbers after it are scaled
    spans = []
    for arcs in pins.values():
        for _, _, start, end in arcs:
            spans.append((text.index("(", start), end))
    for _, start, end in leakage:
        spans.append((text.index(":", start), end))
    scaled = rewrite(text, spans, factor)
    note = (f"/* internal power and leakage x {factor:.6f} for {arguments.target_mw} mW at full rate,"
            f" written by scale_sram_power.py */\n")
    scaled = note + scaled

    # the copy must differ only in its power numbers
    _, check_internal, check_static, _, _ = full_rate_mw(scaled, arguments.period_ns)
    check_mw = check_internal + check_static
    if abs(check_mw - arguments.target_mw) > 1e-3 * arguments.target_mw:
        fail(f"scaled view gives {check_mw:.4f} mW, not {arguments.target_mw} mW")
    if NUMBER.sub("#", rewrite(text, spans, 1.0)) != NUMBER.sub("#", scaled[len(note):]):
        fail("scaled view differs from the source outside its power numbers")

    period_mhz = 1e3 / arguments.period_ns
    print(f"source {arguments.source}")
    print(f"full rate: both clocks at {period_mhz:.1f} MHz, a read and a write every cycle")
    for pin, bus, cycle_pj in rows:
        counted = "bus, not counted by OpenSTA" if bus else ""
        print(f"  {pin:10s} {cycle_pj:8.4f} pJ/cycle  {cycle_pj / arguments.period_ns:7.4f} mW  {counted}".rstrip())
    print(f"kit view     internal {internal:.4f} mW  leakage {static:.4f} mW  total {kit_mw:.4f} mW")
    print(f"scale factor internal {factor:.6f}  leakage {factor:.6f}")
    print(f"scaled view  internal {check_internal:.4f} mW  leakage {check_static:.4f} mW"
          f"  total {check_mw:.4f} mW per SRAM (estimate)")

    with open(arguments.output, "w") as handle:
        handle.write(scaled)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
