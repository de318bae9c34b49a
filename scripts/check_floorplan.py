#!/usr/bin/env python3
import argparse
import math
import re
import sys

MANUFACTURING_GRID = 0.005

MACROS = {
    "u_hist0": ("RM_IHPSG13_2P_64x32_c2", "N"),
    "u_hist1": ("RM_IHPSG13_2P_64x32_c2", "FS"),
    "u_cbuf0": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "N"),
    "u_cbuf1": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "N"),
    "u_cbuf2": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "FS"),
    "u_cbuf3": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "FS"),
    "u_ctx": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "N"),
    "u_sss": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "FS"),
}

PIN_EDGES = [
    (r"^in_", "west"),
    (r"^(bin_|rpt_)", "east"),
    (r"^s_axi_", "north"),
    (r"^(clk|aclk|rst_n|aresetn|test_mode|scan_en|scan_in|scan_out|bist_)", "south"),
    (r"^(VDD|VSS)$", "supply"),
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def check(self, group, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {group}: {text}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def read_settings(path):
    settings = {}
    continued = False
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*(\\)?$", line)
        if match:
            name = match.group(1)
            settings[name] = match.group(2)
            continued = bool(match.group(3))
        elif continued:
            settings[name] += " " + line.strip().rstrip("\\").strip()
            continued = line.rstrip().endswith("\\")
    return settings


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)\s(.*?)^END\s+\1\s", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body))
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, status, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[name] = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orientation}
    unplaced = re.findall(r"^\s*- (\S+) \S+\s*;", section, re.M)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        pins[name] = {"layers": layers, "place": (int(place.group(1)), int(place.group(2))) if place else None}

    special_layers = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section.group(1)))

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split(";")[0])

    return {"units": units, "die": die, "rows": rows, "components": components, "unplaced": unplaced,
            "pins": pins, "special_layers": special_layers, "nets": nets}


def box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_settings(report, settings):
    report.check("settings", settings.get("FLOORPLAN_UTILIZATION") == "0.53",
                 f"outline sized for utilization {settings.get('FLOORPLAN_UTILIZATION')}, target 0.53")
    report.check("settings", settings.get("FLOORPLAN_ASPECT") == "2",
                 f"outline aspect {settings.get('FLOORPLAN_ASPECT')}, target 2 (east-west)")
    report.check("settings", settings.get("MAX_ROUTING_LAYER") in SIGNAL_LAYERS and settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, allowed Metal1 to Metal5")
    report.check("settings", settings.get("SCAN_CHAINS") == "8", f"{settings.get('SCAN_CHAINS')} scan chains, target 8")


def read_netlist_masters(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def check_outline(report, design, sizes, settings, netlist):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    report.check("outline", abs(width / height - 2) < 0.02, f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")

    core_area = sum(count * step for _, _, count, step in design["rows"])
    row_height = min(abs(b[1] - a[1]) for a, b in zip(design["rows"], design["rows"][1:]) if b[1] != a[1]) if len(design["rows"]) > 1 else 0
    xs = [x for x, _, _, _ in design["rows"]]
    ys = [y for _, y, _, _ in design["rows"]]
    ends = [x + count * step for x, _, count, step in design["rows"]]
    core = (min(xs), min(ys), max(ends), max(ys) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    twins = dict(pair.split(":") for pair in settings.get("SCAN_TWINS", "").split())
    planned = 0.0
    unknown = set()
    for master in read_netlist_masters(netlist):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        master = twins.get(master, master)
        if master not in sizes:
            unknown.add(master)
            continue
        planned += sizes[master][0] * sizes[master][1]
    report.check("utilization", not unknown and abs(planned / core_area - 0.53) <= 0.005,
                 f"synthesized cells with scan flip-flops and macros fill {planned / core_area:.3f} of the core, target 0.53"
                 + (f"; no size for {sorted(unknown)}" if unknown else ""))

    placed = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            report.check("outline", False, f"no LEF size for {master} ({name})")
            continue
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        placed += sizes[master][0] * sizes[master][1]
    utilization = placed / core_area
    report.check("utilization", utilization <= 0.65,
                 f"after placement cells and macros fill {utilization:.3f} of the {core_area / 1e6:.3f} mm2 core, at most 0.65")
    return core


def check_macros(report, design, sizes, settings, core):
    units = design["units"]
    row_height = round(sizes["CoreSite"][1] * units) if "CoreSite" in sizes else 0
    halo = round(float(settings.get("MACRO_HALO", "0")) * units)
    boxes = {}
    for name, (master, orientation) in MACROS.items():
        found = [inst for inst, component in design["components"].items()
                 if component["master"] == master and re.search(rf"(^|\.){name}(\.|$)", inst)]
        if len(found) != 1:
            report.check("macros", False, f"{len(found)} instances of {master} match {name}")
            continue
        component = design["components"][found[0]]
        boxes[name] = box(component, sizes, units)
        report.check("macros", component["orient"] == orientation,
                     f"{name} orientation {component['orient']}, allowed {orientation}")
        report.check("macros", component["status"] == "FIXED", f"{name} status {component['status']}")
        grid = round(MANUFACTURING_GRID * units)
        on_grid = component["x"] % grid == 0 and component["y"] % grid == 0
        report.check("macros", on_grid, f"{name} at ({component['x'] / units:g}, {component['y'] / units:g}) on the manufacturing grid")
        inside = boxes[name][0] >= core[0] and boxes[name][1] >= core[1] and boxes[name][2] <= core[2] and boxes[name][3] <= core[3]
        report.check("macros", inside, f"{name} inside the core")
    if len(boxes) != len(MACROS):
        return boxes

    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            grown = (boxes[first][0] - halo, boxes[first][1] - halo, boxes[first][2] + halo, boxes[first][3] + halo)
            if overlaps(grown, boxes[second]):
                report.check("macros", False, f"{first} and {second} closer than the {halo / units:g} um halo")

    # arrangement
    middle_west = (boxes["u_hist0"][1] + boxes["u_hist1"][3]) / 2
    edge_gap = halo + row_height
    report.check("macros", 0 <= core[3] - boxes["u_hist0"][3] < edge_gap and 0 <= boxes["u_hist1"][1] - core[1] < edge_gap,
                 "u_hist0 on the north edge and u_hist1 on the south edge, with no row beyond either")
    report.check("macros", max(boxes["u_hist0"][2], boxes["u_hist1"][2]) < min(box[0] for name, box in boxes.items() if name.startswith("u_cbuf")),
                 "history SRAMs west of the carrier buffers")
    upper = [boxes["u_cbuf0"], boxes["u_cbuf1"]]
    lower = [boxes["u_cbuf2"], boxes["u_cbuf3"]]
    report.check("macros", min(b[1] for b in upper) > max(b[3] for b in lower) and min(b[1] for b in upper) > middle_west > max(b[3] for b in lower),
                 "carrier buffers face each other across the central channel")
    report.check("macros", 0 <= core[3] - boxes["u_ctx"][3] < edge_gap and boxes["u_ctx"][1] > max(b[3] for b in upper),
                 "u_ctx on the north edge above the loop, with no row beyond it")
    report.check("macros", 0 <= boxes["u_sss"][1] - core[1] < edge_gap and boxes["u_sss"][3] < min(b[1] for b in lower),
                 "u_sss on the south edge below the SSS unit, with no row beyond it")
    return boxes


def check_keepouts(report, design, sizes, settings, boxes):
    units = design["units"]
    halo = round(float(settings.get("MACRO_HALO", "0")) * units)
    macro_names = {name for name, component in design["components"].items() if component["master"].startswith("RM_")}
    intruders = []
    for name, component in design["components"].items():
        if name in macro_names or component["master"] not in sizes:
            continue
        cell = box(component, sizes, units)
        for macro, outline in boxes.items():
            keepout = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
            if overlaps(cell, keepout):
                intruders.append(f"{name} in {macro}")
    report.check("keepouts", not intruders and not design["unplaced"],
                 f"{len(intruders)} cells inside a macro or its halo, {len(design['unplaced'])} unplaced"
                 + (f" (first {intruders[0]})" if intruders else ""))


def check_pins(report, design):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        base = name.split("[")[0]
        edge = next((edge for pattern, edge in PIN_EDGES if re.search(pattern, base)), None)
        if edge is None:
            wrong.append(f"{name} has no edge")
            continue
        if edge == "supply":
            if set(pin["layers"]) != {"TopMetal1"}:
                wrong.append(f"{name} on {sorted(set(pin['layers']))}")
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        side = {"west": x <= die[0] + 1000, "east": x >= die[2] - 1000,
                "north": y >= die[3] - 1000, "south": y <= die[1] + 1000}[edge]
        if not side:
            wrong.append(f"{name} off the {edge} edge")
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong.append(f"{name} on {pin['layers']}")
    report.check("pins", not wrong, f"{len(design['pins'])} pins on their edges" if not wrong else "; ".join(wrong[:8]))


def check_layers(report, design):
    report.check("layers", "TopMetal2" not in design["special_layers"],
                 "supply grid on " + ", ".join(sorted(design["special_layers"])))


def check_chains(report, design, outputs, settings):
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                return ("PIN", pin)
            if owner in components and pin in outputs.get(components[owner]["master"], set()):
                return (owner, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if re.match(r"sg13g2_(buf|inv|slgcp|lgcp)", master):
                net = pin_net.get((owner, "CLK" if "gcp" in master else "A"))
            else:
                return None
        return None

    flops = [name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")]
    plain = [name for name, component in components.items() if re.match(r"sg13g2_df", component["master"])]
    report.check("chains", not plain, f"{len(flops)} scan flip-flops, {len(plain)} plain flip-flops left")

    chain_count = int(settings.get("SCAN_CHAINS", "0"))
    aclk_chain = int(settings.get("SCAN_ACLK_CHAIN", "-1"))
    seen = set()
    lengths = {}
    def next_scan_inputs(net):
        found = []
        ends = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in nets.get(current, []):
                if owner == "PIN":
                    ends.append(pin)
                elif pin == "SCD":
                    found.append(owner)
                elif re.match(r"sg13g2_(buf|inv)_", components[owner]["master"]) and pin == "A":
                    output = pin_net.get((owner, "X")) or pin_net.get((owner, "Y"))
                    if output:
                        pending.append(output)
        return found, ends

    for chain in range(chain_count):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        problem = None if net else f"scan_in[{chain}] is not connected"
        while net is not None:
            loads, ends = next_scan_inputs(net)
            if f"scan_out[{chain}]" in ends and not loads:
                break
            if len(loads) != 1:
                problem = f"net {net} feeds {len(loads)} scan inputs"
                break
            inst = loads[0]
            if inst in seen:
                problem = f"{inst} is in two chains"
                break
            seen.add(inst)
            members.append(inst)
            net = pin_net.get((inst, "Q"))
            if net is None:
                problem = f"{inst} has no output net"
        if problem is None and not members:
            problem = "the chain is empty"
        clocks = {clock_of(inst) for inst in members}
        want = "aclk" if chain == aclk_chain else "clk"
        if problem is None and clocks != {want}:
            problem = f"clocks {sorted(str(clock) for clock in clocks)}, expected {want}"
        lengths[chain] = len(members)
        report.check("chains", problem is None, f"chain {chain}: {len(members)} flip-flops" + (f", {problem}" if problem else f" on {want}"))

    report.check("chains", seen == set(flops), f"{len(seen)} of {len(flops)} scan flip-flops in a chain")
    clk_lengths = [length for chain, length in lengths.items() if chain != aclk_chain]
    if clk_lengths and min(clk_lengths) > 0:
        report.check("chains", max(clk_lengths) <= math.ceil(1.1 * min(clk_lengths)),
                     f"clk chains from {min(clk_lengths)} to {max(clk_lengths)} flip-flops")

    enables = [inst for inst in flops if pin_net.get((inst, "SCE")) is None]
    report.check("chains", not enables, f"{len(enables)} scan flip-flops without a scan enable")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        sizes, outputs = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    check_settings(report, settings)
    core = check_outline(report, design, sizes, settings, args.netlist)
    boxes = check_macros(report, design, sizes, settings, core)
    check_keepouts(report, design, sizes, settings, boxes)
    check_pins(report, design)
    check_layers(report, design)
    check_chains(report, design, outputs, settings)

    print(f"floorplan: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
