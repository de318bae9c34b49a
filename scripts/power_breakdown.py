#!/usr/bin/env python3
"""Sums a sign-off power report by unit and by group, and gives the clock gates' and SRAMs' duties."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "split", "wire", "input", "output")
GROUPS = [
    "clock tree buffers",
    "clock gates",
    "flip-flop clock pins",
    "flip-flop internal",
    "combinational",
    "SRAM macros",
    "repair buffers",
    "hold buffers",
    "scan_en buffers",
    "leakage",
]


def fail(message):
    sys.exit(f"FAIL power: {message}")


def read_netlist(path):
    """Instances of a flat netlist as name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"netlist statement not read: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)", pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instance in {path}")
    return instances


def read_table(path, columns):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in columns:
            if column not in header:
                fail(f"{path} has no column {column}")
        index = [header.index(column) for column in columns]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where {len(header)} are expected")
            values = [fields[i] if column in ("instance", "cell") else float(fields[i])
                      for i, column in zip(index, columns)]
            rows[fields[0]] = values[1:]
    if not rows:
        fail(f"{path} is empty")
    return rows


def read_activity(path):
    """Toggle rate per second and duty of each pin, from the sign-off run's annotation."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def trace_forward(instances, loads, start_nets, through):
    """Cells reached from start_nets through cells that pass the signal on."""
    reached = set()
    nets = list(start_nets)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, _ in loads.get(net, ()):
            cell, connections = instances[name]
            if name in reached or not through(cell):
                continue
            reached.add(name)
            for pin, out in connections.items():
                if pin in OUTPUT_PINS and out not in seen:
                    seen.add(out)
                    nets.append(out)
    return reached


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", action="append", default=[])
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    power = read_table(args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w"])
    clock_pins = read_table(args.clock_pins, ["instance", "cell", "clock_pin_w"])
    activity = read_activity(args.activity)
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (cell.startswith("RM_") and "DOUT" in pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # clock network from the clock ports through buffers, inverters and clock gates
    clock_cells = trace_forward(instances, loads, args.clock,
                                lambda cell: is_buffer(cell) or "lgcp" in cell)
    scan_cells = trace_forward(instances, loads, ["scan_en"], is_buffer)

    def group_of(name, cell):
        if cell.startswith("RM_"):
            return "SRAM macros"
        if "lgcp" in cell:
            return "clock gates"
        if name in clock_cells:
            return "clock tree buffers"
        if name in clock_pins:
            return "flip-flop internal"
        if name in scan_cells:
            return "scan_en buffers"
        if name.startswith("hold"):
            return "hold buffers"
        if name.startswith(REPAIR_PREFIXES) and is_buffer(cell):
            return "repair buffers"
        return "combinational"

    # A cell without a unit in its name takes the unit of the nearest named cell that its output reaches.
    units = {name: unit_of(name) for name in instances}
    frontier = [name for name, unit in units.items() if unit]
    while frontier:
        following = []
        for name in frontier:
            for pin, net in instances[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                driver = drivers.get(net)
                if driver and units[driver] is None:
                    units[driver] = units[name]
                    following.append(driver)
        frontier = following
    for name, unit in units.items():
        if unit is None:
            units[name] = "top level"

    # A clock buffer belongs to a unit when every register below it does, else to the shared trunk.
    def sink_units(name, found):
        if name in found:
            return found[name]
        below = set()
        for pin, net in instances[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, ()):
                if load in clock_cells:
                    below |= sink_units(load, found)
                else:
                    below.add(units[load])
        found[name] = below
        return below
    found = {}
    for name in clock_cells:
        below = sink_units(name, found)
        units[name] = below.pop() if len(below) == 1 else "clock trunk"

    by_group = collections.Counter()
    by_unit = collections.Counter()
    by_unit_group = collections.defaultdict(collections.Counter)
    contributors = []
    total = 0.0
    for name, (cell, connections) in instances.items():
        _, internal, switching, leakage = power[name]
        group = group_of(name, cell)
        dynamic = internal + switching
        if name in clock_pins and group == "flip-flop internal":
            pin_share = clock_pins[name][1]
            by_group["flip-flop clock pins"] += pin_share
            by_unit_group[units[name]]["flip-flop clock pins"] += pin_share
            by_unit[units[name]] += pin_share
            dynamic -= pin_share
        by_group[group] += dynamic
        by_group["leakage"] += leakage
        by_unit[units[name]] += dynamic + leakage
        by_unit_group[units[name]][group] += dynamic
        by_unit_group[units[name]]["leakage"] += leakage
        contributors.append((internal + switching + leakage, name, cell, group))
        total += internal + switching + leakage
    others = set(power) - set(instances)
    other_power = sum(sum(power[name][1:]) for name in others)

    print(f"total {total * 1e3:.3f} mW over {len(instances)} instances of the netlist, "
          f"{other_power * 1e3:.4f} mW in {len(others)} cells that the netlist leaves out")
    print()
    print("group\tmW\tshare")
    for group in GROUPS:
        print(f"{group}\t{by_group[group] * 1e3:.3f}\t{by_group[group] / total:.1%}")
    print()
    print("unit\tmW\tshare\t" + "\t".join(GROUPS))
    for unit, value in by_unit.most_common():
        cells = "\t".join(f"{by_unit_group[unit][group] * 1e3:.3f}" for group in GROUPS)
        print(f"{unit}\t{value * 1e3:.3f}\t{value / total:.1%}\t{cells}")
    print()
    print("largest contributors\tgroup\tmW\tshare")
    pairs = [(value, unit, group) for unit, groups in by_unit_group.items() for group, value in groups.items()]
    for value, unit, group in sorted(pairs, reverse=True)[:10]:
        print(f"{unit}\t{group}\t{value * 1e3:.3f}\t{value / total:.1%}")
    print()
    print("largest instances\tcell\tgroup\tmW")
    for value, name, cell, group in sorted(contributors, reverse=True)[:10]:
        print(f"{name}\t{cell}\t{group}\t{value * 1e3:.4f}")

    # enable duty of each clock gate, as its output's toggles over its clock's
    print()
    print("clock gate\tregisters\tenable duty\tmW with its registers' clock pins and tree")
    sinks = collections.Counter()
    gate_power = collections.Counter()
    for name, (cell, connections) in instances.items():
        if "lgcp" not in cell:
            continue
        gate_power[name] += sum(power[name][1:3])
        nets = [connections["GCLK"]]
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, ()):
                if load in clock_cells and "lgcp" not in instances[load][0]:
                    gate_power[name] += sum(power[load][1:3])
                    nets.extend(out for p, out in instances[load][1].items() if p in OUTPUT_PINS)
                elif load in clock_pins and pin == "CLK":
                    sinks[name] += 1
                    gate_power[name] += clock_pins[load][1]
    for name, value in gate_power.most_common():
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        gated = activity.get(f"{name}.GCLK", (0.0, 0.0))[0]
        duty = gated / clock if clock else 0.0
        print(f"{name}\t{sinks[name]}\t{duty:.3f}\t{value * 1e3:.3f}")

    # SRAM enable and write duty of each port
    print()
    print("SRAM\tport\tenable duty\twrite duty\tread duty\tmW")
    for name, (cell, connections) in sorted(instances.items()):
        if not cell.startswith("RM_"):
            continue
        for port in ("A", "B"):
            if f"{port}_MEN" not in connections:
                continue
            duty = [activity.get(f"{name}.{port}_{pin}", (0.0, float("nan")))[1] for pin in ("MEN", "WEN", "REN")]
            print(f"{name}\t{port}\t{duty[0]:.3f}\t{duty[1]:.3f}\t{duty[2]:.3f}\t{sum(power[name][1:]) * 1e3:.3f}")

    # registers that their clock reaches in every cycle
    print()
    domains = {}
    for clock in args.clock:
        for name in trace_forward(instances, loads, [clock], lambda cell: is_buffer(cell) or "lgcp" in cell):
            domains[name] = clock
    free = collections.Counter()
    for name in clock_pins:
        cell, connections = instances[name]
        driver = drivers.get(connections.get("CLK"))
        clock = domains.get(driver, connections.get("CLK"))
        full = activity.get(clock, (0.0, 0.0))[0]
        rate = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        if "lgcp" not in cell and full and rate >= 0.99 * full:
            free[units[name]] += 1
    print("unit\tregisters clocked in every cycle")
    for unit, count in free.most_common():
        print(f"{unit}\t{count}")


if __name__ == "__main__":
    main()
