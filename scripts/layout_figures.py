#!/usr/bin/env python3
"""Cell, buffer and clock tree counts of a layout, for the before-and-after tables of the run records."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tiehi|tielo)")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def fail(message):
    sys.exit(f"FAIL layout figures: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_components(path):
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        fail(f"no components in {path}")
    return components


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        connections = {pin: net.strip().lstrip("\\")
                       for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)}
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    instances = read_netlist(args.netlist)

    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    # clock tree from each clock port through buffers, inverters and gates, level by level
    tree = set()
    levels = 0
    for clock in args.clock:
        nets = [clock]
        depth = 0
        while nets:
            following = []
            for net in nets:
                for name in loads.get(net, ()):
                    cell, connections = instances[name]
                    if name in tree or not (BUFFER.match(cell) or "lgcp" in cell):
                        continue
                    tree.add(name)
                    following.extend(out for pin, out in connections.items() if pin in OUTPUT_PINS)
            if following:
                depth += 1
            nets = following
        levels = max(levels, depth)

    logic = {name: master for name, master in components.items() if not PHYSICAL.match(master)}
    missing = [master for master in set(logic.values()) if master not in sizes]
    if missing:
        fail(f"no LEF size for {' '.join(sorted(missing))}")
    area = sum(sizes[master] for master in logic.values() if not master.startswith("RM_"))
    buffers = [name for name, master in logic.items() if BUFFER.match(master) and name not in tree]
    clock_buffers = [name for name in tree if BUFFER.match(instances[name][0])]
    gates = [name for name in tree if "lgcp" in instances[name][0]]

    print(f"placed cells\t{len(logic)}")
    print(f"cell area um2\t{area:.0f}")
    print(f"buffers and inverters off the clock tree\t{len(buffers)}")
    print(f"clock tree buffers and inverters\t{len(clock_buffers)}")
    print(f"clock gates\t{len(gates)}")
    print(f"clock tree levels, gates included\t{levels}")


if __name__ == "__main__":
    main()
