#!/usr/bin/env python3
"""Wire capacitance that the spare registers' clock taps add to their leaf nets, from a SPEF.

For every net with a spare register clock pin, the RC tree is pruned from its leaves: a leaf that is a spare
clock pin or an inner node goes, and the capacitance on what goes is the tap wire. Coupling capacitance
counts in full, as the timer grounds it. Prints one line a net: net, spare pins, wire pF, tap wire pF.
"""

import re
import sys
from collections import defaultdict

SPARE_PIN = re.compile(r"^spare_\d+_register_\d+:CLK$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_tap_wires.py FILE.spef")
    names = {}
    nets = []
    section = None
    current = None
    with open(sys.argv[1]) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and word.startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[word] = fields[1].replace("\\", "")
                continue
            if word == "*D_NET":
                current = {"name": names.get(fields[1], fields[1]), "total": float(fields[2]), "pins": {},
                           "caps": defaultdict(float), "edges": []}
                section = None
            elif word in ("*CONN", "*CAP", "*RES"):
                section = word
            elif word == "*END":
                if current is not None and any(SPARE_PIN.match(pin) for pin in current["pins"].values()):
                    nets.append(current)
                current = None
                section = None
            elif current is not None and section == "*CONN" and word in ("*I", "*P"):
                current["pins"][fields[1]] = node_name(fields[1], names)
            elif current is not None and section == "*CAP":
                value = float(fields[-1])
                for node in fields[1:-1]:
                    if node_owner(node, names) == current["name"] or node in current["pins"]:
                        current["caps"][node] += value
            elif current is not None and section == "*RES":
                current["edges"].append((fields[1], fields[2]))
    if not names or not nets:
        sys.exit(f"TAP WIRE FAIL: no spare register clock pin found in {sys.argv[1]}")

    print("net\tspare_pins\twire_pf\ttap_wire_pf")
    for net in nets:
        neighbours = defaultdict(set)
        for first, second in net["edges"]:
            neighbours[first].add(second)
            neighbours[second].add(first)
        keep = {node for node, pin in net["pins"].items() if not SPARE_PIN.match(pin)}
        spare = [node for node, pin in net["pins"].items() if SPARE_PIN.match(pin)]
        for node in net["pins"]:
            neighbours.setdefault(node, set())
        removed = set()
        leaves = [node for node in neighbours if len(neighbours[node]) <= 1 and node not in keep]
        while leaves:
            node = leaves.pop()
            if node in removed or node in keep:
                continue
            removed.add(node)
            for other in neighbours[node]:
                neighbours[other].discard(node)
                if len(neighbours[other]) <= 1 and other not in keep and other not in removed:
                    leaves.append(other)
        if not all(node in removed for node in spare):
            sys.exit(f"TAP WIRE FAIL: {net['name']}: a spare clock pin lies between other pins of the net")
        tap = sum(net["caps"].get(node, 0.0) for node in removed)
        print(f"{net['name']}\t{len(spare)}\t{net['total']:.6f}\t{tap:.6f}")


def node_name(node, names):
    if ":" in node:
        owner, pin = node.split(":", 1)
        return f"{names.get(owner, owner)}:{pin}"
    return names.get(node, node)


def node_owner(node, names):
    owner = node.split(":", 1)[0]
    return names.get(owner, owner)


main()
