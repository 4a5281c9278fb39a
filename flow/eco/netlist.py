# Reading of the synthesized netlists that Yosys writes: port bits by direction, and each cell's master,
# name and pin connections.

import re


def ports(text, direction):
    bits = []
    for match in re.finditer(rf"^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);", text, re.M):
        high, low, name = match.groups()
        if high is None:
            bits.append(name)
        else:
            bits.extend(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    return bits


def read_netlist(path):
    text = open(path).read()
    instances = []
    cell = re.compile(r"^\s{2}(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in cell.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\"), {p: n.strip() for p, n in pin.findall(body)}))
    return ports(text, "input"), ports(text, "output"), instances
