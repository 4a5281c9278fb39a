# Registers whose next state differs between the released synthesized netlist and the new one. Both
# netlists are simulated on the same random register states and inputs, and a register whose D input
# differs on any of them has changed. The comparison cuts at registers, so it is exact for what it
# finds; a register that agrees on every vector is taken as unchanged, which sign-off's equivalence
# check then proves on the final netlist.
#
# changed_registers.py RELEASE_NETLIST NEW_NETLIST OUTPUT LIBERTY..., and ECO_RENAMED_NETLIST in the
# environment for a copy of the new netlist in which its unnamed registers take their released names

import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlist  # noqa: E402

VECTORS = 4096
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            pins = {}
            for pin in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin)
                if function:
                    pins[pin[:pin.index(")")].strip().strip('"')] = function.group(1)
            functions[name] = pins
    return functions


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


UNNAMED = re.compile(r"^_\d+_$")


def simulate(path, functions, stimulus, aliases):
    inputs, outputs, instances = read_netlist(path)
    mask = (1 << VECTORS) - 1
    value = {}
    for name in inputs:
        value[name] = stimulus(name)
    gates = []
    registers = {}
    gate_enables = {}
    for master, name, pins in instances:
        if SEQUENTIAL.match(master):
            base = aliases.get(name) or SUFFIX.sub("", name)
            registers[base] = (pins.get("D"), pins.get("CLK"))
            for pin_name, net in pins.items():
                if pin_name.startswith("Q"):
                    value[net] = 0 if aliases.get(name) == "" else stimulus(f"{base}.{pin_name}")
        elif master.startswith("ICG"):
            gate_enables[pins["GCLK"]] = pins.get("ENA")
            value[pins["GCLK"]] = stimulus(f"{name}.GCLK")
        elif master.startswith("TIEHI"):
            value[pins["H"]] = mask
        elif master.startswith("TIELO"):
            value[pins["L"]] = 0
        else:
            if master not in functions:
                sys.exit(f"changed_registers: no function for {master}")
            gates.append((master, pins))

    # evaluate in an order that follows the drivers
    pending = gates
    while pending:
        left = []
        for master, pins in pending:
            cell = functions[master]
            inputs_ready = all(net in value for pin_name, net in pins.items() if pin_name not in cell)
            if not inputs_ready:
                left.append((master, pins))
                continue
            v = {pin_name: value[net] for pin_name, net in pins.items() if pin_name not in cell}
            for pin_name, function in cell.items():
                if pin_name in pins:
                    value[pins[pin_name]] = eval(to_python(function)) & mask
        if len(left) == len(pending):
            sys.exit(f"changed_registers: {len(left)} gates of {path} are on a loop or undriven")
        pending = left
    # next state, and the enable of the clock gate in front of the register
    return ({base: (value[d], value[gate_enables[clock]] if clock in gate_enables else None)
             for base, (d, clock) in registers.items()},
            {name: value.get(name) for name in outputs})


def main():
    release, new, output = sys.argv[1:4]
    renamed = os.environ.get("ECO_RENAMED_NETLIST")
    functions = read_functions(sys.argv[4:])
    seeds = {}

    def stimulus(name):
        if name not in seeds:
            seeds[name] = random.Random(name).getrandbits(VECTORS)
        return seeds[name]

    # registers that synthesis left unnamed are paired by their next state, with their own outputs at 0
    def unnamed(path):
        names = [name for master, name, pins in read_netlist(path)[2] if SEQUENTIAL.match(master)
                 and UNNAMED.match(name)]
        registers = simulate(path, functions, stimulus, {name: "" for name in names})[0]
        return {name: registers[name] for name in names}

    old_unnamed = unnamed(release)
    new_unnamed = unnamed(new)
    aliases = {}
    for name, state in sorted(new_unnamed.items()):
        matches = [old for old, old_state in sorted(old_unnamed.items())
                   if old_state == state and old not in aliases.values()]
        if not matches:
            sys.exit(f"changed_registers: unnamed register {name} of the new netlist has no counterpart")
        aliases[name] = matches[0]
    print(f"changed_registers: unnamed registers paired: "
          + " ".join(f"{new_name}={old_name}" for new_name, old_name in sorted(aliases.items())))

    # the new netlist with those registers under their released names, for the equivalence check
    if renamed:
        text = open(new).read()
        for new_name, old_name in aliases.items():
            if re.search(rf"\b{old_name}\b", text):
                sys.exit(f"changed_registers: {old_name} is taken in the new netlist")
        for new_name, old_name in aliases.items():
            text = re.sub(rf"\b{new_name}\b", old_name, text)
        with open(renamed, "w") as handle:
            handle.write(text)

    old_registers, old_outputs = simulate(release, functions, stimulus, {})
    new_registers, new_outputs = simulate(new, functions, stimulus, aliases)
    if set(old_registers) != set(new_registers):
        sys.exit("changed_registers: the netlists have different registers: "
                 + " ".join(sorted(set(old_registers) ^ set(new_registers))[:20]))
    changed = sorted(base for base in old_registers if old_registers[base] != new_registers[base])
    outputs = sorted(name for name in old_outputs if old_outputs[name] != new_outputs.get(name))
    with open(output, "w") as handle:
        for base in changed:
            handle.write(base + "\n")
    print(f"changed_registers: {len(old_registers)} registers compared on {VECTORS} vectors, "
          f"{len(changed)} changed: {' '.join(changed[:40])}")
    print(f"changed_registers: {len(outputs)} output ports changed {' '.join(outputs)}")
    enables = [base for base in changed if old_registers[base][1] != new_registers[base][1]]
    print(f"changed_registers: {len(enables)} of them with a changed clock gate enable {' '.join(enables)}")


main()
