#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s(.*?)^\s*END\s+\1\s", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                kind = " ".join(kind.group(1).split()) if kind else "CORE"
                macros[name] = (kind, float(size.group(1)), float(size.group(2)))
    return macros


def def_statements(lines, end):
    statement = []
    for line in lines:
        if line.startswith(end):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, macros):
    die = None
    scale = 1000.0
    components = {}
    nets = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                for statement in def_statements(lines, "END COMPONENTS"):
                    fields = statement.split()
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                    if not place or fields[2] not in macros:
                        continue
                    kind, width, height = macros[fields[2]]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(place.group(1)) / scale
                    y = float(place.group(2)) / scale
                    components[fields[1]] = (fields[2], kind, db.DBox(x, y, x + width, y + height))
            elif line.startswith("NETS"):
                for statement in def_statements(lines, "END NETS"):
                    head = statement.split(" + ", 1)[0]
                    nets.append(connection.findall(head))
    if die is None:
        sys.exit("unit image: no DIEAREA in " + path)
    return die, components, nets


# cell classes by name
def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if re.fullmatch(r"_\d+_", name):
        return None
    return ""


# Synthesis keeps the hierarchy only in register names, so the unnamed logic is given the unit that most of
# its named or already given neighbours have, one ring of cells a round, and keeps it. Clock, reset and scan
# pins and wide nets are left out, because they join every unit.
def assign_units(components, nets, max_fanout, ignored_pins):
    units = {}
    open_cells = set()
    for name, (master, kind, box) in components.items():
        if kind != "CORE":
            continue
        unit = unit_of(name)
        if unit:
            units[name] = unit
        else:
            open_cells.add(name)

    neighbours = collections.defaultdict(list)
    for pins in nets:
        cells = [cell for cell, pin in pins if cell != "PIN" and pin not in ignored_pins and cell in components]
        if len(cells) < 2 or len(cells) > max_fanout:
            continue
        for cell in cells:
            if cell in open_cells:
                neighbours[cell].extend(other for other in cells if other != cell)

    rounds = 0
    while open_cells:
        rounds += 1
        found = {}
        for cell in open_cells:
            votes = collections.Counter(units[other] for other in neighbours[cell] if other in units)
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells.difference_update(found)
    return units, rounds


def add_png_comment(path, comment):
    data = open(path, "rb").read()
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = len(body).to_bytes(4, "big") + b"tEXt" + body
    chunk += zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    end_of_header = 8 + 12 + int.from_bytes(data[8:12], "big")
    open(path, "wb").write(data[:end_of_header] + chunk + data[end_of_header:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=880)
    parser.add_argument("--max-fanout", type=int, default=24)
    parser.add_argument("--comment", default="")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    die, components, nets = read_def(args.def_file, macros)
    units, rounds = assign_units(components, nets, args.max_fanout, {"CLK", "GATE", "RESET_B", "SCD", "SCE"})

    # groups to draw
    blocks = {name: box for name, (master, kind, box) in components.items() if kind == "BLOCK"}
    wrappers = {unit_of(name) for name in blocks}
    neutral = "clock tree, buffers, spares"
    drawn = collections.defaultdict(list)
    for name, (master, kind, box) in components.items():
        if not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        unit = units.get(name)
        if unit_of(name) == "" or unit is None:
            unit = neutral
        elif unit in wrappers:
            unit = "SRAM wrappers"
        drawn[unit].append(box)
    order = sorted((unit for unit in drawn if unit not in (neutral, "SRAM wrappers")), key=lambda unit: -len(drawn[unit]))
    order += [unit for unit in ("SRAM wrappers", neutral) if unit in drawn]

    for unit in order:
        print(f"{unit:28s} {len(drawn[unit]):7d} cells")
    print(f"unit image: {len(blocks)} macros, unnamed logic assigned in {rounds} rounds, "
          f"{sum(1 for name in components if unit_of(name) is None and name not in units)} left unassigned")

    palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#bcbd22",
               "#17becf", "#000000", "#393b79", "#637939", "#ad494a", "#6b6ecf", "#e7ba52"]
    colours = {}
    for index, unit in enumerate(unit for unit in order if unit not in (neutral, "SRAM wrappers")):
        colours[unit] = palette[index % len(palette)]
    colours["SRAM wrappers"] = "#606060"
    colours[neutral] = "#c8c8c8"

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    layers = []

    def add_layer(number, fill, frame, dither=0, width=1):
        index = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16) if fill else 0
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        layers.append(properties)
        return index

    # Cells are narrower than a pixel, so each unit is drawn as its cells with the gaps of up to
    # a pixel closed, to avoid a striped picture.
    pixel = round(die.width() / args.width * 1000)
    for number, unit in enumerate(reversed(order), start=10):
        index = add_layer(number, colours[unit], colours[unit], width=0)
        region = db.Region([box.to_itype(layout.dbu) for box in drawn[unit]])
        top.shapes(index).insert(region.sized(pixel).sized(-pixel))

    # die outline and macros
    index = add_layer(1, None, "#000000", dither=1, width=2)
    top.shapes(index).insert(die)
    index = add_layer(2, "#e8e8e8", "#202020", dither=0, width=2)
    for name, box in blocks.items():
        top.shapes(index).insert(box)
        label = db.DText(unit_of(name), db.DTrans(db.DVector(box.center())))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(index).insert(label)

    # legend
    columns = 4
    column_width = die.width() / columns
    swatch_height = die.width() / args.width * 10
    row_pitch = swatch_height * 1.8
    for position, unit in enumerate(order):
        row, column = divmod(position, columns)
        x = die.left + column * column_width
        y = die.bottom - row_pitch * (row + 1.2)
        index = add_layer(100 + position, colours[unit], "#000000", width=1)
        top.shapes(index).insert(db.DBox(x, y, x + swatch_height * 1.6, y + swatch_height))
        label = db.DText(f"{unit} ({len(drawn[unit]):,})", db.DTrans(db.DVector(x + swatch_height * 2.2, y + swatch_height / 2)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(index).insert(label)
    rows = (len(order) + columns - 1) // columns

    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for properties in layers:
        view.insert_layer(view.end_layers(), properties)
    margin = die.width() * 0.01
    frame = db.DBox(die.left - margin, die.bottom - row_pitch * (rows + 0.6), die.right + margin, die.top + margin)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)
    if args.comment:
        add_png_comment(args.out, args.comment)


if __name__ == "__main__":
    main()
