#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s(.*?)^\s*END\s+\2\s", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("floorplan: no module in " + path)
    body = module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        bits = [0]
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits = range(min(high, low), max(high, low) + 1)
        for name in (item.strip() for item in names.split(",")):
            for bit in bits:
                ports[f"{name}[{bit}]" if width else name] = direction

    instances = []
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master, name in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        instances.append((master, name.lstrip("\\")))
    return module.group(1), ports, instances


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def find_macro(instances, sizes, name):
    pattern = re.compile(rf"(^|\.){re.escape(name)}(\.|$)")
    found = [(master, inst) for master, inst in instances if pattern.search(inst) and master in sizes and master.startswith("RM_")]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macros match {name}, expected one")
    return found[0]


def read_die_limit(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(bounds) != 1:
        sys.exit(f"floorplan: {path} gives no single die_area_um2 limit")
    return float(bounds[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limits", required=True, help="limits file whose die_area_um2 goal bounds the outline")
    args = parser.parse_args()
    die_limit = read_die_limit(args.limits)

    settings = {
        "utilization": float(os.environ["FLOORPLAN_UTILIZATION"]),
        "aspect": float(os.environ["FLOORPLAN_ASPECT"]),
        "ratio_tolerance": float(os.environ["FLOORPLAN_RATIO_TOLERANCE"]),
        "utilization_band": float(os.environ["FLOORPLAN_UTILIZATION_BAND"]),
        "margin": float(os.environ["FLOORPLAN_MARGIN"]),
        "halo": float(os.environ["MACRO_HALO"]),
        "channel": float(os.environ["MACRO_CHANNEL"]),
        "east_strip": float(os.environ["FLOORPLAN_EAST_STRIP"]),
        "opening": float(os.environ["FLOORPLAN_OPENING"]),
        "buffer_gap": float(os.environ["FLOORPLAN_BUFFER_GAP"]),
        "gap_density": float(os.environ["FLOORPLAN_GAP_DENSITY"]),
        "passage": float(os.environ["FLOORPLAN_WEST_PASSAGE"]),
        "east_passage": float(os.environ["FLOORPLAN_EAST_PASSAGE"]),
        "east_passage_density": float(os.environ["FLOORPLAN_EAST_PASSAGE_DENSITY"]),
        "pin_pitch": float(os.environ["FLOORPLAN_PIN_PITCH"]),
        "port_margin": float(os.environ["PORT_REGION_MARGIN"]),
        "top_width": float(os.environ["PDN_TOP_WIDTH"]),
        "top_spacing": float(os.environ["PDN_TOP_SPACING"]),
        "top_pitch": float(os.environ["PDN_TOP_PITCH"]),
        "strap_density": float(os.environ["FLOORPLAN_STRAP_DENSITY"]),
        "strap_clearance": float(os.environ["FLOORPLAN_STRAP_CLEARANCE"]),
        "strap_mouth": float(os.environ["FLOORPLAN_STRAP_MOUTH"]),
        "channel_density": float(os.environ["FLOORPLAN_CHANNEL_DENSITY"]),
        "scan_twins": dict(pair.split(":") for pair in os.environ["SCAN_TWINS"].split()),
        "site": os.environ.get("PLACE_SITE", "CoreSite"),
    }

    sizes, sites = read_lef_sizes(args.lef)
    site_width, row_height = sites[settings["site"]]
    top, ports, instances = read_netlist(args.netlist)

    # cell area after the scan swap
    macro_area = 0.0
    cell_area = 0.0
    scan_growth = 0.0
    flops = 0
    missing = set()
    for master, _ in instances:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_"):
            macro_area += width * height
            continue
        cell_area += width * height
        twin = settings["scan_twins"].get(master)
        if twin:
            flops += 1
            scan_growth += sizes[twin][0] * sizes[twin][1] - width * height
    if missing:
        sys.exit("floorplan: no LEF size for " + " ".join(sorted(missing)))

    # macros
    names = ["u_hist0", "u_hist1", "u_cbuf0", "u_cbuf1", "u_cbuf2", "u_cbuf3", "u_ctx", "u_sss"]
    macros = {name: find_macro(instances, sizes, name) for name in names}
    size = {name: sizes[master] for name, (master, _) in macros.items()}

    # least outline that fits the arrangement, with the opening and the loop and SSS regions at least
    # FLOORPLAN_OPENING wide
    halo = settings["halo"]
    channel = settings["channel"]
    gap = settings["buffer_gap"]
    hist_width = max(size["u_hist0"][0], size["u_hist1"][0])
    cbuf_width = size["u_cbuf0"][0] + gap + size["u_cbuf1"][0]
    least_width = settings["passage"] + halo + hist_width + settings["opening"] + cbuf_width + settings["east_strip"]
    least_width = max(least_width, max(size["u_ctx"][0], size["u_sss"][0]) + settings["east_strip"] + settings["opening"])
    row_macros = max(size[name][1] for name in names[:6])
    edge_macros = max(size["u_ctx"][1], size["u_sss"][1])
    least_height = channel + 2 * (row_macros + 2 * halo + edge_macros + halo + settings["opening"])

    # Outline at the target utilization and 2:1. The width is a whole number of two sites and the height
    # a whole number of rows, each snapped on its own, so that both die edges lie on the Metal1 to Metal5
    # tracks. An exact 2:1 on every grid would move in steps of about 2.5% of the die, so the ratio may
    # differ from the aspect by a small tolerance.
    placed_area = cell_area + scan_growth + macro_area
    core_area = placed_area / settings["utilization"]
    core_width = math.sqrt(core_area * settings["aspect"])
    bound = "utilization"
    outline_width = os.environ.get("FLOORPLAN_DIE_WIDTH")
    if core_width < least_width or core_width / settings["aspect"] < least_height:
        core_width = max(least_width, least_height * settings["aspect"])
        bound = "macros"
    margin_x = snap_up(settings["margin"], site_width)
    margin_y = snap_up(settings["margin"], row_height)
    die_step = 2 * site_width
    die_width = snap_up(core_width + 2 * margin_x, die_step)

    # A released outline is kept, so that the chip takes a new layout with the same abstract.
    if outline_width:
        die_width = float(outline_width)
        if abs(die_width / die_step - round(die_width / die_step)) > 1e-6:
            sys.exit(f"floorplan: held die width {die_width:g} um is not a whole number of {die_step:g} um steps")
        bound = "outline"
    while True:
        die_height = round(round(die_width / settings["aspect"] / row_height) * row_height, 4)
        core_width = round(die_width - 2 * margin_x, 4)
        core_height = round(die_height - 2 * margin_y, 4)
        ratio_error = abs(die_width / die_height / settings["aspect"] - 1)
        fits = core_width * core_height >= core_area and ratio_error <= settings["ratio_tolerance"]
        if bound != "utilization" or fits:
            break
        die_width = round(die_width + die_step, 4)
    if ratio_error > settings["ratio_tolerance"]:
        sys.exit(f"floorplan: die {die_width:g} x {die_height:g} um is {ratio_error:.2%} off {settings['aspect']:g}:1")
    core = (margin_x, margin_y, round(margin_x + core_width, 4), round(margin_y + core_height, 4))
    die = (0.0, 0.0, die_width, die_height)
    if die_width * die_height > die_limit:
        sys.exit(f"floorplan: die {die_width:g} x {die_height:g} um ({die_width * die_height:.0f} um2) exceeds the "
                 f"limit of {die_limit:.0f} um2")
    utilization = placed_area / (core_width * core_height)
    if abs(utilization - settings["utilization"]) > settings["utilization_band"]:
        sys.exit(f"floorplan: utilization {utilization:.4f} lies outside {settings['utilization']:g} "
                 f"+/- {settings['utilization_band']:g} on the die {die_width:g} x {die_height:g} um")

    # Macro places in core coordinates. Each edge that faces the channel or a unit lies on a row boundary
    # and each x on the site grid.
    lower = snap_down((core_height - channel) / 2, row_height)
    upper = round(lower + channel, 4)
    west = snap_up(settings["passage"] + halo, site_width)
    east = core_width - settings["east_strip"]

    # The history pair stands flush with the north and south core edges, so that the whole height
    # between them is rows for the filter bank and the units west of the opening, and no row lies
    # behind either SRAM.
    place = {}
    place["u_hist0"] = (west, round(core_height - size["u_hist0"][1], 4), "R0")
    place["u_hist1"] = (west, 0.0, "MX")
    cbuf1_x = snap_down(east - size["u_cbuf1"][0], site_width)
    cbuf0_x = snap_down(cbuf1_x - gap - size["u_cbuf0"][0], site_width)
    place["u_cbuf0"] = (cbuf0_x, upper, "R0")
    place["u_cbuf1"] = (cbuf1_x, upper, "R0")
    place["u_cbuf2"] = (cbuf0_x, round(lower - size["u_cbuf2"][1], 4), "MX")
    place["u_cbuf3"] = (cbuf1_x, round(lower - size["u_cbuf3"][1], 4), "MX")
    edge_east = cbuf1_x + size["u_cbuf1"][0]
    place["u_ctx"] = (snap_down(edge_east - size["u_ctx"][0], site_width), snap_down(core_height - size["u_ctx"][1], row_height), "R0")
    place["u_sss"] = (snap_down(edge_east - size["u_sss"][0], site_width), round(snap_up(size["u_sss"][1], row_height) - size["u_sss"][1], 4), "MX")

    plan_macros = {}
    for name in names:
        x, y, orientation = place[name]
        width, height = size[name]
        master, instance = macros[name]
        box = [round(core[0] + x, 4), round(core[1] + y, 4), round(core[0] + x + width, 4), round(core[1] + y + height, 4)]
        plan_macros[name] = {"instance": instance, "master": master, "orientation": orientation, "box": box}

    # pins in bus order at a fixed pitch, each group centred on its units
    # The history SRAMs reach the north and south core edges, so the groups there start east of them,
    # past the port strip's margin, next to the units that they serve.
    pitch = settings["pin_pitch"]
    hist_east = max(plan_macros["u_hist0"]["box"][2], plan_macros["u_hist1"]["box"][2])
    behind_east = snap_up(hist_east + halo + settings["port_margin"] + 2 * pitch, pitch)
    channel_middle = core[1] + lower + channel / 2
    upper_edge = core[1] + upper
    sss_west = plan_macros["u_sss"]["box"][0] - halo
    clock_centre = min(die[2] / 2, sss_west - 40)
    groups = [
        ("west", "Metal3", channel_middle, ["in_q", "in_i", "in_valid", "in_capture_en"], "centre"),
        ("east", "Metal3", channel_middle, ["bin_q", "bin_i", "bin_index", "bin_valid"], "centre"),
        ("east", "Metal3", upper_edge, ["rpt_data", "rpt_valid", "rpt_ready"], "start"),
        ("north", "Metal4", behind_east, ["s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wready",
                                   "s_axi_wdata", "s_axi_wstrb", "s_axi_bvalid", "s_axi_bready", "s_axi_bresp",
                                   "s_axi_arvalid", "s_axi_arready", "s_axi_araddr", "s_axi_rvalid", "s_axi_rready",
                                   "s_axi_rdata", "s_axi_rresp"], "start"),
        ("south", "Metal4", behind_east, ["scan_in[7]", "scan_out[7]"] + [f"scan_{kind}[{chain}]" for chain in range(7) for kind in ("in", "out")]
         + ["test_mode", "scan_en", "bist_en", "bist_sel", "bist_addr", "bist_wdata", "bist_half", "bist_men", "bist_wen",
            "bist_ren", "bist_rdata"], "start"),
    ]
    pins = {}
    for edge, layer, anchor, order, align in groups:
        members = []
        for name in order:
            bits = sorted((port for port in ports if port == name or port.split("[")[0] == name),
                          key=lambda port: int(re.search(r"\[(\d+)\]", port).group(1)) if "[" in port else 0)
            if not bits:
                sys.exit(f"floorplan: no port {name}")
            members += bits
        start = anchor - (len(members) - 1) * pitch / 2 if align == "centre" else anchor
        for index, port in enumerate(members):
            pins[port] = (edge, layer, round(start + index * pitch, 2))
    for offset, port in zip((-20.0, 0.0, 10.0, 30.0), ("rst_n", "clk", "aclk", "aresetn")):
        pins[port] = ("south", "Metal4", round(clock_centre + offset, 2))
    unplaced = sorted(set(ports) - set(pins))
    if unplaced:
        sys.exit("floorplan: ports without a place: " + " ".join(unplaced))
    for port, (edge, layer, along) in pins.items():
        limit = die[3] if edge in ("west", "east") else die[2]
        if not 10 <= along <= limit - 10:
            sys.exit(f"floorplan: {port} at {along} lies beyond its {edge} edge")
    if plan_macros["u_ctx"]["box"][0] - halo < pins["s_axi_rresp[1]"][2]:
        sys.exit("floorplan: the AXI pins reach over u_ctx")

    # a TopMetal1 pair in the middle of the buffer gap; the offset places the first VDD strap's centre
    pair_centre = core[0] + cbuf0_x + size["u_cbuf0"][0] + gap / 2
    top_offset = round((pair_centre - core[0] - (settings["top_width"] + settings["top_spacing"]) / 2) % settings["top_pitch"], 4)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write("# generated by flow/floorplan.py\n")
        out.write(f"export DIE_AREA = {' '.join(f'{value:g}' for value in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(f'{value:g}' for value in core)}\n")
        out.write(f"export PDN_TOP_OFFSET = {top_offset:g}\n")

    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        out.write("# generated by flow/floorplan.py\n")
        for name in names:
            macro = plan_macros[name]
            x, y = macro["box"][:2]
            out.write(f"place_macro -macro_name {{{macro['instance']}}} -location {{{x:g} {y:g}}} -orientation {macro['orientation']} -exact\n")
        out.write(f"\ncut_rows -halo_width_x {halo:g} -halo_width_y {halo:g}\n")
        # The buffer gap carries the wires between the channel and the loop and SSS regions, so its
        # cells are kept sparse.
        gap_box = [plan_macros["u_cbuf0"]["box"][2] + halo, plan_macros["u_cbuf2"]["box"][1] - halo,
                   plan_macros["u_cbuf1"]["box"][0] - halo, plan_macros["u_cbuf0"]["box"][3] + halo]
        out.write(f"create_blockage -region {{{' '.join(f'{value:g}' for value in gap_box)}}} -max_density {settings['gap_density']:g}\n")
        # The rail stacks under each TopMetal1 pair take horizontal tracks, and where a pair crosses a
        # channel between SRAM rows its gcells overflowed by a track or two. Cells under those pairs are
        # kept sparse, so that the tracks left serve the nets that pass. The pair in the buffer gap is
        # capped too where it runs on into the loop and SSS regions, beyond the gap's own cap.
        boxes = {name: plan_macros[name]["box"] for name in plan_macros}
        mouth = settings["strap_mouth"]
        channels = [
            [boxes["u_cbuf0"][0] - mouth, boxes["u_cbuf2"][3] + halo, boxes["u_cbuf1"][2] + mouth, boxes["u_cbuf0"][1] - halo],
            [boxes["u_cbuf0"][0] - mouth, boxes["u_cbuf0"][3] + halo, boxes["u_cbuf1"][2] + mouth, boxes["u_ctx"][1] - halo],
            [boxes["u_cbuf2"][0] - mouth, boxes["u_sss"][3] + halo, boxes["u_cbuf3"][2] + mouth, boxes["u_cbuf2"][1] - halo],
        ]
        pair_width = 2 * settings["top_width"] + settings["top_spacing"] + 2 * settings["strap_clearance"]
        first_pair = pair_centre - math.floor((pair_centre - core[0]) / settings["top_pitch"]) * settings["top_pitch"]
        centres = [first_pair + index * settings["top_pitch"] for index in range(int((core[2] - first_pair) / settings["top_pitch"]) + 1)]
        # The channel between the carrier buffers carries the nets from the correlator's lanes and the bins
        # to the east, so its own cells are kept below the rest.
        box = [boxes["u_cbuf0"][0] - halo, boxes["u_cbuf2"][3] + halo, boxes["u_cbuf1"][2] + halo, boxes["u_cbuf0"][1] - halo]
        out.write(f"create_blockage -region {{{' '.join(f'{value:g}' for value in box)}}} -max_density {settings['channel_density']:g}\n")
        for x0, y0, x1, y1 in channels:
            for centre in centres:
                inside_gap = gap_box[0] <= centre <= gap_box[2] and gap_box[1] <= y0 and y1 <= gap_box[3]
                if x0 <= centre <= x1 and not inside_gap:
                    box = [round(max(centre - pair_width / 2, core[0]), 2), round(y0, 2), round(min(centre + pair_width / 2, core[2]), 2), round(y1, 2)]
                    out.write(f"create_blockage -region {{{' '.join(f'{value:g}' for value in box)}}} -max_density {settings['strap_density']:g}\n")
        # North-south wires from the channel pass the carrier buffers' east ends beside the loop and SSS
        # regions, and the gcells at those SRAM corners overflowed by a track or two (run N1), so the cells
        # in a column east of the SRAMs are kept sparse.
        east_column = [boxes["u_cbuf1"][2] + halo, boxes["u_sss"][3] + halo,
                       boxes["u_cbuf1"][2] + halo + settings["east_passage"], boxes["u_ctx"][1] - halo]
        out.write(f"create_blockage -region {{{' '.join(f'{value:g}' for value in east_column)}}} -max_density {settings['east_passage_density']:g}\n")
        # The passage west of each history SRAM is kept free of cells for the wires that pass its west end.
        for name in ("u_hist0", "u_hist1"):
            x0, y0, x1, y1 = plan_macros[name]["box"]
            passage = [core[0], max(y0 - halo, core[1]), x0 - halo, min(y1 + halo, core[3])]
            out.write(f"create_blockage -region {{{' '.join(f'{value:g}' for value in passage)}}}\n")

    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        out.write("# generated by flow/floorplan.py\n")
        for port, (edge, layer, along) in pins.items():
            x, y = {"west": (0, along), "east": (die[2], along), "south": (along, 0), "north": (along, die[3])}[edge]
            out.write(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:g} {y:g}}} -force_to_die_boundary\n")

    plan = {
        "top": top,
        "die": die,
        "core": core,
        "bound": bound,
        "cell_area": round(cell_area, 1),
        "scan_growth": round(scan_growth, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "flops": flops,
        "settings": {key: value for key, value in settings.items() if key != "scan_twins"},
        "macros": plan_macros,
        "pins": {port: {"edge": edge, "layer": layer, "at": along} for port, (edge, layer, along) in pins.items()},
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)

    print(f"floorplan: core {core_width:g} x {core_height:g} um set by {bound}, utilization {utilization:.3f} "
          f"(cells {cell_area:.0f}, scan {scan_growth:.0f}, macros {macro_area:.0f} um2, {flops} flip-flops)")


if __name__ == "__main__":
    main()
