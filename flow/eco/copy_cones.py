# Copies the fan-in cones of changed registers from a new synthesized netlist into a routed database, and
# removes the gates that then drive nothing. Register names match between the two; gate and net names
# don't, so a cone is copied whole down to register outputs and input ports. New cells are left unplaced.
#
# openroad -python -exit flow/eco/copy_cones.py, with ECO_START (database), ECO_NETLIST (new synthesized
# netlist), ECO_REGISTERS (one register per line), ECO_PREFIX (name of new cells and nets), ECO_OUTPUT
# (database) and ECO_REPORT (text report) in the environment

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|TIE)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def register_base(name):
    return SUFFIX.sub("", name.replace("\\", ""))


def main():
    prefix = os.environ["ECO_PREFIX"]
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_START"])
    block = db.getChip().getBlock()
    inputs, _, cells = read_netlist(os.environ["ECO_NETLIST"])
    inputs = set(inputs)
    instances = {name: (master, pins) for master, name, pins in cells}
    registers = [line.strip() for line in open(os.environ["ECO_REGISTERS"]) if line.strip()]
    report = open(os.environ["ECO_REPORT"], "w")

    def output_pins(master_name):
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"eco: master {master_name} of the new netlist is not in the database")
        return {m.getName() for m in master.getMTerms() if m.getIoType() == "OUTPUT"}

    # drivers of the new netlist
    driver = {}
    for name, (master, connections) in instances.items():
        for pin_name in output_pins(master):
            if pin_name in connections:
                driver[connections[pin_name]] = (name, pin_name)

    new_registers = {register_base(name): name for name, (master, _) in instances.items()
                     if SEQUENTIAL.match(master) and not master.startswith(("ICG", "TIE"))}
    old_registers = {register_base(inst.getName()): inst for inst in block.getInsts()
                     if SEQUENTIAL.match(inst.getMaster().getName())}

    # the cone of each register, down to register outputs and input ports
    cone = []
    boundary = {}
    seen = set()
    roots = {}
    for register in registers:
        if register not in new_registers or register not in old_registers:
            sys.exit(f"eco: register {register} is missing from the new netlist or the database")
        root = instances[new_registers[register]][1]["D"]
        roots[register] = root
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                boundary[net] = ("port", net)
                continue
            if net not in driver:
                sys.exit(f"eco: net {net} of the new netlist has no driver")
            name, pin_name = driver[net]
            master, connections = instances[name]
            if SEQUENTIAL.match(master):
                if master.startswith(("ICG", "TIE")):
                    sys.exit(f"eco: cone reaches {master} {name}, which the stage does not copy")
                boundary[net] = ("register", register_base(name), pin_name)
                continue
            cone.append(name)
            outs = output_pins(master)
            stack.extend(n for p, n in connections.items() if p not in outs)

    # the database's net for each boundary net
    def port_net(port):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"eco: port {port} is not in the database")
        net = bterm.getNet()
        # the flow's input buffer drives the logic, so the cone loads its output
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getName().startswith("input"):
                return inst.findITerm("Y").getNet()
        return net

    mapped = {}
    for net, source in sorted(boundary.items()):
        if source[0] == "port":
            mapped[net] = port_net(source[1])
        else:
            inst = old_registers.get(source[1])
            if inst is None:
                sys.exit(f"eco: register {source[1]} is not in the database")
            mapped[net] = inst.findITerm(source[2]).getNet()
        print(f"boundary {net} {mapped[net].getName()}", file=report)

    # new cells and nets
    old_d_nets = []
    for register in registers:
        d_pin = old_registers[register].findITerm("D")
        old_d_nets.append(d_pin.getNet())
        d_pin.disconnect()
    new_nets = {}

    def net_for(net):
        if net in mapped:
            return mapped[net]
        if net not in new_nets:
            new_nets[net] = odb.dbNet.create(block, f"{prefix}_net_{len(new_nets)}")
        return new_nets[net]

    for index, name in enumerate(sorted(cone)):
        master, connections = instances[name]
        inst = odb.dbInst.create(block, db.findMaster(master), f"{prefix}_{index}")
        for pin_name, net in connections.items():
            inst.findITerm(pin_name).connect(net_for(net))
        print(f"added {inst.getName()} {master} from {name}", file=report)
    for register in registers:
        old_registers[register].findITerm("D").connect(net_for(roots[register]))

    # gates that drive nothing any more; a net that keeps a driver and a sink is routed again
    removed = 0
    touched = {net.getName() for net in mapped.values()}
    destroyed = set()
    stack = list(old_d_nets)
    while stack:
        net = stack.pop()
        if net is None or net.getId() in destroyed:
            continue
        if net.getBTerms() or any(i.isInputSignal() for i in net.getITerms()):
            touched.add(net.getName())
            continue
        drivers = [i.getInst() for i in net.getITerms() if i.isOutputSignal()]
        for inst in drivers:
            if SEQUENTIAL.match(inst.getMaster().getName()):
                continue
            outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
            if any(o.getBTerms() or any(i.isInputSignal() for i in o.getITerms()) for o in outputs):
                continue
            fan_in = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
            print(f"removed {inst.getName()} {inst.getMaster().getName()}", file=report)
            odb.dbInst.destroy(inst)
            removed += 1
            stack.extend(fan_in)
        if not net.getITerms():
            touched.discard(net.getName())
            destroyed.add(net.getId())
            odb.dbNet.destroy(net)

    for name in sorted(touched) + sorted(n.getName() for n in new_nets.values()):
        print(f"touched {name}", file=report)

    print(f"eco: {len(cone)} cells added, {removed} removed, {len(new_nets)} nets added, "
          f"{len(boundary)} boundary nets loaded")
    print(f"summary added {len(cone)} removed {removed} nets {len(new_nets)} boundary {len(boundary)}", file=report)
    report.close()
    odb.write_db(db, os.environ["ECO_OUTPUT"])


main()
