#!/usr/bin/env python3
"""Functional ECO on spare cells"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_text import Def, NetEntry, escape  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def read_gates(path):
    """Gates of the patch: name, cell, output reference and input references."""
    gates = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 4 or "=" in words[2] or any("=" not in word for word in words[3:]):
            raise SystemExit(f"{path}:{number}: expected NAME CELL OUTPUT PIN=SIGNAL ...")
        name, cell, output = words[:3]
        inputs = dict(word.split("=", 1) for word in words[3:])
        gates.append({"name": name, "cell": cell, "output": output, "inputs": inputs, "line": number})
    return gates


def dead_gates(nets, components):
    """Cells, spares and fill aside, none of whose outputs reaches a pin of a live cell."""
    loads = {net: [c for c in members if c[1] not in OUTPUT_PINS] for net, members in nets.items()}
    driven = {}
    for net, members in nets.items():
        for inst, pin in members:
            if pin in OUTPUT_PINS:
                driven.setdefault(inst, []).append(net)
    dead = set()
    growing = True
    while growing:
        growing = False
        for inst, outs in driven.items():
            if inst in dead or inst.startswith("spare_") or inst not in components:
                continue
            if components[inst][0].startswith(("TAP", "FILL", "DECAP")):
                continue
            if all(all(load[0] in dead for load in loads[net]) for net in outs):
                dead.add(inst)
                growing = True
    return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--gates", required=True, help="gates of the patch")
    parser.add_argument("--out", required=True, help="edited DEF, changed nets unrouted")
    parser.add_argument("--changed", required=True, help="list of the nets whose connections change")
    parser.add_argument("--record", required=True, help="spares taken and dead gates, as text")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new nets")
    args = parser.parse_args()

    print(f"eco edit: reading {args.def_path}")
    design = Def(args.def_path)
    gates = read_gates(args.gates)
    print(f"eco edit: {len(design.components)} components, {len(design.nets)} nets, {len(gates)} gates in the patch")

    # connections by pin
    pin_net = {}
    for net in design.nets:
        for inst, pin in net.connections:
            pin_net[(inst, pin)] = net.name
    connections = {net.name: list(net.connections) for net in design.nets}
    uses = {net.name: net.use() for net in design.nets}

    def reference(text, line):
        """The instance and pin that a reference names, as DEF writes them."""
        inst, _, pin = text.rpartition("/")
        inst = escape(inst)
        if inst not in design.components:
            raise SystemExit(f"{args.gates}:{line}: no instance {inst}")
        if (inst, pin) not in pin_net:
            raise SystemExit(f"{args.gates}:{line}: {inst} has no connected pin {pin}")
        return inst, pin

    # free spares by cell, with their cluster's tie net
    spares = {}
    for inst, (master, x, y, _) in design.components.items():
        if inst.startswith("spare_") and not master.startswith("TIELO"):
            spares.setdefault(master, []).append(inst)
    inputs_of = {}
    for (inst, pin), net in pin_net.items():
        if inst.startswith("spare_"):
            inputs_of.setdefault(inst, []).append((pin, net))
    for master, names in spares.items():
        for inst in names:
            for pin, net in inputs_of.get(inst, []):
                if pin in OUTPUT_PINS:
                    raise SystemExit(f"eco edit: spare {inst} already drives {net}")
                if not net.startswith("spare_"):
                    raise SystemExit(f"eco edit: spare {inst} is already used on {net}")

    # Cut the pins first: a load pin moves to a new net that the patch drives, and a driver pin
    # moves to a new net that the patch reads, so that the old net takes the patch's output.
    new_net = {}
    cuts = {}
    for gate in gates:
        kind, _, text = gate["output"].partition(":")
        if kind not in ("load", "driver", "new"):
            raise SystemExit(f"{args.gates}:{gate['line']}: output must be load:, driver: or new:")
        if kind == "new":
            name = args.prefix + text
            if name in connections or name in new_net:
                raise SystemExit(f"{args.gates}:{gate['line']}: net {name} exists")
            new_net[name] = []
            gate["output_net"] = name
            continue
        inst, pin = reference(text, gate["line"])
        old = pin_net[(inst, pin)]
        fresh = args.prefix + re.sub(r"\W+", "_", f"{inst}_{pin}").strip("_")
        if (pin in OUTPUT_PINS) != (kind == "driver"):
            raise SystemExit(f"{args.gates}:{gate['line']}: {inst}/{pin} is not a {kind} pin")
        connections[old].remove((inst, pin))
        new_net[fresh] = [(inst, pin)]
        if kind == "load":
            cuts[(inst, pin)] = (old, fresh)
            gate["output_net"] = fresh
        else:
            cuts[(inst, pin)] = (fresh, old)
            gate["output_net"] = old
        print(f"eco edit: cut {inst}/{pin} from {old}")

    def signal(text, line):
        kind, _, rest = text.partition(":")
        if kind == "new":
            name = args.prefix + rest
            if name not in new_net:
                raise SystemExit(f"{args.gates}:{line}: no gate drives {name}")
            return name
        if kind == "old":
            inst, pin = reference(rest, line)
            if (inst, pin) not in cuts:
                raise SystemExit(f"{args.gates}:{line}: {inst}/{pin} is not cut")
            return cuts[(inst, pin)][0]
        if kind == "net":
            inst, pin = reference(rest, line)
            if (inst, pin) in cuts:
                raise SystemExit(f"{args.gates}:{line}: {inst}/{pin} is cut, name old: or the gate")
            return pin_net[(inst, pin)]
        raise SystemExit(f"{args.gates}:{line}: a signal is new:, old: or net:")

    # place of each signal, from the base's instances and the spares taken so far on its net
    taken = set()
    def places(net):
        points = []
        for inst, _ in connections.get(net, []) + new_net.get(net, []):
            if inst in design.components and (not inst.startswith("spare_") or inst in taken):
                points.append(design.components[inst][1:3])
        return points

    # Take for each gate the free spare of its cell nearest to the pins it joins.
    record = ["# spare   function   cell   distance to its pins (um)"]
    changed = set()
    for gate in gates:
        nets = [signal(value, gate["line"]) for value in gate["inputs"].values()]
        nets.append(gate["output_net"])
        points = [point for net in nets for point in places(net)]
        if not points:
            raise SystemExit(f"{args.gates}:{gate['line']}: no placed pin to aim at")
        aim = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [inst for inst in spares.get(gate["cell"], []) if inst not in taken]
        if not free:
            raise SystemExit(f"eco edit: no free spare {gate['cell']} for {gate['name']}")
        best = min(free, key=lambda inst: math.dist(design.components[inst][1:3], aim))
        taken.add(best)
        distance = math.dist(design.components[best][1:3], aim) / 1000
        record.append(f"{best}   {gate['name']}   {gate['cell']}   {distance:.1f}")
        print(f"eco edit: {gate['name']} on {best}, {distance:.1f} um from its pins")

        # Move the named inputs off the tie net onto their signals, and the output onto its net.
        # Inputs that the gate leaves out stay tied low, so that an AOI21 with B low acts as a NAND2.
        tied = dict(inputs_of.get(best, []))
        for pin, value in gate["inputs"].items():
            if pin not in tied:
                raise SystemExit(f"{args.gates}:{gate['line']}: {gate['cell']} has no tied input {pin}")
            connections[tied[pin]].remove((best, pin))
            changed.add(tied[pin])
            net = signal(value, gate["line"])
            target = new_net if net in new_net else connections
            target[net].append((best, pin))
        low = sorted(pin for pin in tied if pin not in gate["inputs"])
        if low:
            record[-1] += f"   tied low: {' '.join(low)}"
        output = gate["output_net"]
        target = new_net if output in new_net else connections
        target[output].append((best, "Y"))

    # every net whose connections changed loses its wire
    for net, members in connections.items():
        before = design.nets[design.net_index[net]].connections
        if sorted(members) != sorted(before):
            changed.add(net)
    nets = []
    for net in design.nets:
        if net.name in changed:
            if not connections[net.name]:
                raise SystemExit(f"eco edit: net {net.name} would be left with no pin")
            nets.append(NetEntry.unrouted(net.name, connections[net.name], uses[net.name]))
        else:
            nets.append(net)
    for name, members in new_net.items():
        drivers = [pin for _, pin in members if pin in OUTPUT_PINS]
        if len(drivers) != 1:
            raise SystemExit(f"eco edit: new net {name} has {len(drivers)} drivers")
        nets.append(NetEntry.unrouted(name, members))
        changed.add(name)

    # Base gates whose outputs reach no pin once the patch is in, and did before, fall dead.
    before = {net.name: list(net.connections) for net in design.nets}
    dead = dead_gates({**connections, **new_net}, design.components) - dead_gates(before, design.components)
    record.append(f"# base gates that fall dead: {len(dead)}")
    record += [f"dead {inst} {design.components[inst][0]}" for inst in sorted(dead)]
    Path(args.record).write_text("\n".join(record) + "\n")

    Path(args.changed).write_text("\n".join(sorted(changed)) + "\n")
    design.write(args.out, nets)
    print(f"eco edit: {len(taken)} spares taken, {len(changed)} nets changed, {len(dead)} base gates dead")
    print(f"eco edit: wrote {args.out}")


if __name__ == "__main__":
    main()
