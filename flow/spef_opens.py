#!/usr/bin/env python3
# ============================================================================
# spef_opens.py : nets whose extracted wires leave a pin unconnected
# ============================================================================
import argparse
import re
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent.setdefault(parent[node], parent[node])
        node = parent[node]
    return node


def open_nets(path):
    names = {}
    result = []
    nets = 0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^\*(\d+)\s+(\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins = []
                parent = {}
                part = None
                nets += 1
                continue
            if net is None:
                continue
            if line.startswith(("*CONN", "*CAP", "*RES")):
                part = line.split()[0]
                continue
            if line.startswith("*END"):
                groups = {find(parent, pin) for pin in pins}
                if len(pins) > 1 and len(groups) > 1:
                    result.append((names.get(net, net), len(pins), len(groups)))
                net = None
                continue
            words = line.split()
            if part == "*CONN" and len(words) >= 2 and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif part == "*RES" and len(words) >= 4:
                a, b = find(parent, words[1]), find(parent, words[2])
                if a != b:
                    parent[a] = b
    if nets == 0:
        sys.exit(f"spef_opens: no net in {path}")
    return result


parser = argparse.ArgumentParser()
parser.add_argument("spef")
arguments = parser.parse_args()
for name, pins, groups in open_nets(arguments.spef):
    print(f"{name} {pins} {groups}")
