import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_tables import TableError, read_lef_outputs, read_netlist, unit_counts  # noqa: E402

KINDS = ["scan flip-flops", "clock gates", "XOR, XNOR, adders", "AND-OR, multiplexers", "inverters, buffers",
         "ties", "other logic"]
PURPOSES = ["clock tree", "scan_en tree", "placement and timing repair", "port buffers", "hold buffers", "spares",
            "ties", "antenna diodes", "other"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def cell_kind(master):
    name = master.removeprefix("sg13g2_")
    if name.startswith(("dfr", "sdf", "dll", "dlh")):
        return "scan flip-flops"
    if "lgcp" in name:
        return "clock gates"
    if name.startswith(("xor", "xnor", "fa_", "ha_")):
        return "XOR, XNOR, adders"
    if name.startswith(("a21", "a22", "a221", "a2", "o21", "o22", "o221", "mux")):
        return "AND-OR, multiplexers"
    if name.startswith(("inv", "buf", "clkbuf", "clkinv", "dlygate")):
        return "inverters, buffers"
    if name.startswith("tie"):
        return "ties"
    return "other logic"


def twins(text):
    return dict(pair.split(":") for pair in text.split())


def area_of(master, sizes, scan):
    if master not in sizes:
        raise TableError(f"no LEF size for {master}")
    return sizes[scan.get(master, master)]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {value}" for value in row[1:]]
    return lines


def unit_report(netlist, lefs, scan):
    cells = read_netlist(netlist)
    sizes = read_lef_sizes(lefs)
    outputs = read_lef_outputs(lefs)
    macros = set(kind for kind in outputs if kind.startswith("RM_"))
    units = unit_counts(cells, outputs, macros)
    area = collections.defaultdict(collections.Counter)
    count = collections.Counter()
    for (master, name, connections), unit in zip(cells, units):
        if master in macros:
            continue
        value = area_of(master, sizes, scan)
        area[unit][cell_kind(master)] += value
        count[unit] += 1
    total = collections.Counter()
    for unit in area:
        total.update(area[unit])
    grand = sum(total.values())
    rows = []
    for unit in sorted(area, key=lambda name: -sum(area[name].values())):
        unit_total = sum(area[unit].values())
        rows.append([f"``{unit}``" if unit.startswith("u_") else unit.strip("()"), f"{count[unit]:,}"]
                    + [f"{area[unit][kind]:,.0f}" for kind in KINDS] + [f"{unit_total:,.0f}", f"{100 * unit_total / grand:.1f}%"])
    rows.append(["total", f"{sum(count.values()):,}"] + [f"{total[kind]:,.0f}" for kind in KINDS]
                + [f"{grand:,.0f}", "100.0%"])
    header = ["Unit", "Cells"] + KINDS + ["Area (um2)", "Share"]
    return table(header, rows), grand


def read_record(path):
    record = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise TableError(f"{path}: short line {line.strip()}")
            record[fields[0]] = fields
    if not record:
        raise TableError(f"{path}: no registers")
    return record


def policy_report(kept_path, free_path, flop_area):
    # bits that the kept build holds and the free build merges or removes
    kept = read_record(kept_path)
    free = read_record(free_path)
    groups = collections.Counter()
    for name, fields in kept.items():
        if fields[1] != "kept":
            continue
        other = free.get(name)
        if other is None:
            raise TableError(f"{free_path}: no line for {name}")
        if other[1] == "kept":
            continue
        detail = other[5]
        cause = "duplicate" if other[1] == "merged" else ("constant" if detail.startswith("constant") else "unread")
        unit = name.split(".")[0]
        group = re.sub(r"\[\d+\]$", "", name)
        groups[(unit, group, cause)] += 1
    rows = [[f"``{unit}``", f"``{group}``", cause, str(bits), f"{bits * flop_area:,.0f}"]
            for (unit, group, cause), bits in sorted(groups.items())]
    bits = sum(groups.values())
    rows.append(["total", "", "", str(bits), f"{bits * flop_area:,.0f}"])
    return table(["Unit", "Register", "Cause", "Bits", "Area (um2)"], rows), bits


def read_components(path):
    components = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        raise TableError(f"{path}: no components")
    return components


def added_report(stages, final_netlist, lefs, scan_port, clock_ports):
    sizes = read_lef_sizes(lefs)
    outputs = read_lef_outputs(lefs)
    cells = read_netlist(final_netlist)
    driver = {}
    inputs = {}
    for master, name, connections in cells:
        for pin, net in connections:
            if pin in outputs.get(master, ()):
                driver[net] = (master, name)
            else:
                inputs.setdefault(name, []).append((pin, net))
    names = {name: master for master, name, connections in cells}

    def source(name):
        # walk back through buffers and inverters to the first other driver or a port
        seen = set()
        while name not in seen:
            seen.add(name)
            pins = inputs.get(name, [])
            if len(pins) != 1:
                return names.get(name, "")
            net = pins[0][1]
            if net in clock_ports or net == scan_port:
                return net
            if net not in driver:
                return net
            master, name = driver[net]
            if cell_kind(master) != "inverters, buffers":
                return master
        return ""

    def purpose(name, master):
        label = name.split("/")[-1]
        if "antenna" in master:
            return "antenna diodes"
        if master.startswith("sg13g2_tie"):
            return "ties"
        if label.startswith("spare"):
            return "spares"
        if label.startswith("hold"):
            return "hold buffers"
        if label.startswith("clkbuf") or "clk" in label and cell_kind(master) == "inverters, buffers":
            return "clock tree"
        if cell_kind(master) == "inverters, buffers":
            origin = source(name)
            if origin == scan_port:
                return "scan_en tree"
            if origin in clock_ports or "lgcp" in origin:
                return "clock tree"
            if label.startswith(("input", "output")):
                return "port buffers"
            return "placement and timing repair"
        if label.startswith(("rebuffer", "split", "fanout", "load_slew", "clone", "gate", "remap")):
            return "placement and timing repair"
        return "other"

    previous = None
    rows = []
    totals = collections.Counter()
    counts = collections.Counter()
    for label, path in stages:
        components = read_components(path) if path.endswith(".def") else {n: m for m, n, c in read_netlist(path)}
        if previous is not None:
            stage_area = collections.Counter()
            stage_count = collections.Counter()
            for name, master in components.items():
                if name in previous or master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_")):
                    continue
                kind = purpose(name, master)
                stage_area[kind] += sizes.get(master, 0.0)
                stage_count[kind] += 1
            removed = [name for name in previous if name not in components]
            for kind in PURPOSES:
                if stage_count[kind]:
                    rows.append([label, kind, f"{stage_count[kind]:,}", f"{stage_area[kind]:,.0f}"])
            rows.append([label, "removed", f"{len(removed):,}", "-"])
            totals.update(stage_area)
            counts.update(stage_count)
        previous = components
    for kind in PURPOSES:
        if counts[kind]:
            rows.append(["all stages", kind, f"{counts[kind]:,}", f"{totals[kind]:,.0f}"])
    rows.append(["all stages", "total", f"{sum(counts.values()):,}", f"{sum(totals.values()):,.0f}"])
    return table(["Stage", "Purpose", "Cells", "Area (um2)"], rows)


def main():
    parser = argparse.ArgumentParser(description="standard-cell area by unit and kind, registers kept by policy, "
                                     "and the cells that the layout adds")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-twins", default="", help="pairs FLOP:SCAN_FLOP, as the flow's SCAN_TWINS")
    parser.add_argument("--netlist", help="synthesized netlist for the table by unit and kind")
    parser.add_argument("--kept-record", help="register record of the build that keeps every register")
    parser.add_argument("--free-record", help="register record of the build that may merge and remove registers")
    parser.add_argument("--stage", action="append", default=[], help="LABEL=FILE, a stage's DEF or netlist, in order")
    parser.add_argument("--final-netlist", help="netlist of the last stage, for the sources of added buffers")
    parser.add_argument("--scan-port", default="scan_en")
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    scan = twins(arguments.scan_twins)
    reports = {}
    try:
        if arguments.netlist:
            lines, total = unit_report(arguments.netlist, arguments.lef, scan)
            reports["area_units.rst"] = lines
            print(f"area: {total:,.0f} um2 of standard cells with scan flip-flops in {arguments.netlist}")
        if arguments.kept_record or arguments.free_record:
            if not (arguments.kept_record and arguments.free_record):
                raise TableError("--kept-record and --free-record go together")
            flop = read_lef_sizes(arguments.lef)
            flop_area = flop[scan.get("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_1")]
            lines, bits = policy_report(arguments.kept_record, arguments.free_record, flop_area)
            reports["area_policy.rst"] = lines
            print(f"area: {bits} register bits kept only by the register policy")
        if arguments.stage:
            if len(arguments.stage) < 2 or not arguments.final_netlist:
                raise TableError("--stage needs two stages or more and --final-netlist")
            stages = [tuple(item.split("=", 1)) for item in arguments.stage]
            reports["area_added.rst"] = added_report(stages, arguments.final_netlist, arguments.lef,
                                                     arguments.scan_port, set(arguments.clock_port))
        if not reports:
            raise TableError("nothing to report: give --netlist, the two records or --stage")
    except (TableError, OSError, ValueError) as error:
        print(f"FAIL area: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for name, lines in reports.items():
        with open(os.path.join(arguments.out, name), "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
