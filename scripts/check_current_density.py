#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.01
VIA_REACH = 3.0


class CannotRun(Exception):
    pass


def read_tech(path):
    text = re.sub(r"#.*", "", open(path).read())
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s(.*?)^END\s+\1(?!\S)", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        value = None
        if limit:
            try:
                value = float(limit.group(1))
            except ValueError:
                raise CannotRun(f"{name}: DCCURRENTDENSITY in table form is not read")
        layers.append((name, kind.group(1), value))
    if not layers:
        raise CannotRun(f"no routing or cut layers in {path}")

    # the cut layer between each pair of routing layers
    cuts = {}
    for index, (name, kind, _) in enumerate(layers):
        if kind == "CUT" and 0 < index < len(layers) - 1:
            cuts[(layers[index - 1][0], layers[index + 1][0])] = name
    limits = {name: value for name, _, value in layers}
    vias = read_via_definitions(text, 1.0)
    return limits, cuts, vias


def read_via_definitions(text, scale):
    vias = {}

    # fixed vias, as rectangles on each layer
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?!\S)", text, re.M | re.S):
        vias[name] = fixed_via(body, scale)

    # generated vias, as in a DEF's VIAS section
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+(\+\s*VIARULE.*?);", text, re.M | re.S):
        vias[name] = generated_via(name, body, scale)
    return vias


def fixed_via(body, scale):
    shapes = defaultdict(list)
    layer = None
    for token in re.findall(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", body):
        if token[0]:
            layer = token[0]
        else:
            shapes[layer].append([float(value) * scale for value in token[1].split()])
    if len(shapes) != 3:
        raise CannotRun(f"a via with {len(shapes)} layers")
    bottom, cut, top = list(shapes)
    return {"cut_layer": cut, "cuts": len(shapes[cut]), "box": bounding([*shapes[bottom], *shapes[top]])}


def generated_via(name, body, scale):
    fields = {key: value.split() for key, value in re.findall(r"\+\s*(\w+)\s+([^+;]*)", body)}
    try:
        cut_width, cut_height = (float(value) * scale for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (float(value) * scale for value in fields["CUTSPACING"])
        enclosure = [float(value) * scale for value in fields["ENCLOSURE"]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    except (KeyError, ValueError):
        raise CannotRun(f"via {name} is not read")
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    offset = [float(value) * scale for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    origin = [float(value) * scale for value in fields.get("ORIGIN", ["0", "0"])]
    metals = [[origin[0] + offset[2 * side] + sign * (width / 2 + enclosure[2 * side]),
               origin[1] + offset[2 * side + 1] + sign * (height / 2 + enclosure[2 * side + 1])]
              for side in (0, 1) for sign in (-1, 1)]
    box = [min(x for x, _ in metals), min(y for _, y in metals), max(x for x, _ in metals), max(y for _, y in metals)]
    return {"cut_layer": cut, "cuts": rows * columns, "box": box}


def bounding(boxes):
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def orient(box, orientation, size, origin):
    width, height = size
    x0, y0, x1, y1 = box
    if orientation not in ("N", "S", "FN", "FS"):
        raise CannotRun(f"an instance in orientation {orientation} is not read")
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return [origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1]


def read_macro_pins(paths):
    macros = {}
    for path in paths:
        text = re.sub(r"#.*", "", open(path).read())
        for name, body in re.findall(r"^MACRO\s+(\S+)\s(.*?)^END\s+\1(?!\S)", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK\b", body) is not None
            pins = defaultdict(list)
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s(.*?)^\s*END\s+\1(?!\S)", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                layer = None
                for token in re.findall(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin_body):
                    if token[0]:
                        layer = token[0]
                    else:
                        pins[pin].append((layer, [float(value) for value in token[1].split()]))
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins, "block": block}
    return macros


def read_def(path, net_names, macros, vias):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun(f"{path} has no distance units")
    units = int(units.group(1))
    vias = dict(vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        vias.update(read_via_definitions(section.group(1), 1.0 / units))

    wires = {net: defaultdict(list) for net in net_names}
    cell_pins = {net: defaultdict(list) for net in net_names}
    placed_vias = {net: defaultdict(list) for net in net_names}
    macro_pins = {net: set() for net in net_names}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no SPECIALNETS")
    for block in re.split(r"\n\s*-\s+", section.group(1))[1:]:
        block = block.split(";")[0]
        net = block.split()[0]
        if net not in wires:
            continue
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|USE)\b", block, maxsplit=1)[0]
        macro_pins[net] = {pin for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if owner == "*"}
        if re.search(r"\+\s*(RECT|POLYGON)\b", block):
            raise CannotRun(f"{net}: rectangles and polygons in special wiring are not read")
        for statement in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", block)[1:]:
            read_wiring(statement, net, units, wires, placed_vias, vias)

    # block pins
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in re.split(r"\n\s*-\s+", section.group(1) if section else "")[1:]:
        net = re.search(r"\+\s*NET\s+(\S+)", block)
        if not net or net.group(1) not in wires:
            continue
        for port in re.split(r"\+\s*PORT\b", block)[1:] or [block]:
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise CannotRun(f"pin {block.split()[0]} is not placed")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                raise CannotRun(f"pin {block.split()[0]} in orientation {orientation} is not read")
            for layer, x0, y0, x1, y1 in re.findall(r"LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*|SPACING\s+\d+\s*|DESIGNRULEWIDTH\s+\d+\s*)*"
                                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = [(x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units]
                wires[net.group(1)][layer].append(box)

    # supply pins of placed macros and cells
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
            section.group(1) if section else "", re.M):
        if master not in macros:
            continue
        shapes = wires if macros[master]["block"] else cell_pins
        for net in wires:
            for pin in macro_pins[net]:
                for layer, box in macros[master]["pins"].get(pin, []):
                    shapes[net][layer].append(orient(box, orientation, macros[master]["size"], (int(x) / units, int(y) / units)))
    return wires, cell_pins, placed_vias


def read_wiring(statement, net, units, wires, placed_vias, vias):
    words = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", statement).replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2:
        raise CannotRun(f"{net}: special wiring '{statement.strip()[:60]}' is not read")
    layer, width = words[0], float(words[1]) / units
    points = []
    position = 2
    last = None
    while position < len(words):
        if words[position] == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            last = (x, y)
            points.append(last)
            position = end + 1
        elif words[position] in vias:
            via = vias[words[position]]
            box = via["box"]
            placed_vias[net][via["cut_layer"]].append(
                ([last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]], via["cuts"]))
            position += 1
        else:
            raise CannotRun(f"{net}: '{words[position]}' in special wiring is not read")
    half = width / 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        wires[net][layer].append([min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half])


class Index:
    """Boxes of one layer in square buckets, found by a point."""

    SIZE = 10.0

    def __init__(self, boxes):
        self.buckets = defaultdict(list)
        for box in boxes:
            for column in range(math.floor(box[0] / self.SIZE), math.floor(box[2] / self.SIZE) + 1):
                for row in range(math.floor(box[1] / self.SIZE), math.floor(box[3] / self.SIZE) + 1):
                    self.buckets[(column, row)].append(box)

    def near(self, x, y, reach):
        found = []
        for column in range(math.floor((x - reach) / self.SIZE), math.floor((x + reach) / self.SIZE) + 1):
            for row in range(math.floor((y - reach) / self.SIZE), math.floor((y + reach) / self.SIZE) + 1):
                for box in self.buckets.get((column, row), []):
                    gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if gap <= reach and all(box is not other for _, other in found):
                        found.append((gap, box))
        return found

    def containing(self, x, y):
        return [box for _, box in self.near(x, y, TOLERANCE)]


def judge_net(path, net, limits, cuts, wires, cell_pins, placed_vias, worst):
    wire_index = {layer: Index(boxes) for layer, boxes in wires.items()}
    pin_index = {layer: Index(boxes) for layer, boxes in cell_pins.items()}
    via_index = {layer: Index([box for box, _ in entries]) for layer, entries in placed_vias.items()}
    via_cuts = {layer: {tuple(box): count for box, count in entries} for layer, entries in placed_vias.items()}
    via_current = defaultdict(float)
    unmatched = []
    rows = 0

    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CannotRun(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = (float(value) for value in (x0, y0, x1, y1, current))
            except ValueError:
                raise CannotRun(f"{path}:{number}: '{','.join(row)}' is not read")
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                raise CannotRun(f"{path}:{number}: '{','.join(row)}' holds a value that is not a number")
            rows += 1
            current = abs(current) * 1e3

            if layer0 == layer1:
                if layer0 not in limits or limits[layer0] is None:
                    raise CannotRun(f"{path}:{number}: no current limit for {layer0}")
                # The solver threads a rail through the pins of the cells on it, so rail
                # current also flows in short segments that end in a cell pin. Such a
                # segment is judged by the grid shape that it touches.
                grid = wire_index.get(layer0, Index([]))
                first, second = grid.containing(x0, y0), grid.containing(x1, y1)
                middle = grid.containing((x0 + x1) / 2, (y0 + y1) / 2)
                shared = [box for box in first if box in second]
                if shared and (x0 == x1 or y0 == y1):
                    width = max((box[3] - box[1]) if y0 == y1 else (box[2] - box[0]) for box in shared)
                elif first or second or middle:
                    width = max(min(box[2] - box[0], box[3] - box[1]) for box in first + second + middle)
                else:
                    pins = pin_index.get(layer0, Index([]))
                    ends = pins.containing(x0, y0) + pins.containing(x1, y1)
                    if not ends:
                        unmatched.append(f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                        continue
                    width = min(min(box[2] - box[0], box[3] - box[1]) for box in ends)
                use = current / (width * limits[layer0])
                if use > worst[layer0][0]:
                    worst[layer0] = (use, current, width * limits[layer0],
                                     f"{net} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide")
                continue

            cut = cuts.get((layer0, layer1)) or cuts.get((layer1, layer0))
            if cut is None or limits.get(cut) is None:
                raise CannotRun(f"{path}:{number}: no cut layer with a current limit between {layer0} and {layer1}")
            # The solver joins a via to the nearest nodes of both layers, which
            # can lie a little outside it, so each link goes to the nearest via.
            index = via_index.get(cut, Index([]))
            found = index.near(x0, y0, VIA_REACH) + index.near(x1, y1, VIA_REACH)
            if not found:
                unmatched.append(f"{cut} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            _, box = min(found, key=lambda entry: entry[0])
            via_current[(cut, tuple(box))] += current

    for (cut, box), current in via_current.items():
        count = via_cuts[cut][box]
        use = current / (count * limits[cut])
        if use > worst[cut][0]:
            worst[cut] = (use, current, count * limits[cut], f"{net} via of {count} cuts at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})")
    return rows, len(via_current), unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, for the supply pins")
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv")
    parser.add_argument("--net", action="append", required=True)
    args = parser.parse_args()

    worst = defaultdict(lambda: (0.0, 0.0, 0.0, ""))
    failures = 0
    missing = [path for path in [args.def_file, args.tech_lef, *args.lef] if not Path(path).is_file()]
    if missing:
        print(f"FAIL current: missing input {missing[0]}")
        return 1
    try:
        limits, cuts, vias = read_tech(args.tech_lef)
        macros = read_macro_pins(args.lef)
        wires, cell_pins, placed_vias = read_def(args.def_file, args.net, macros, vias)
        for net in args.net:
            path = Path(args.currents) / f"{net}.current.csv"
            if not path.is_file():
                raise CannotRun(f"missing {path}")
            rows, via_count, unmatched = judge_net(path, net, limits, cuts, wires[net], cell_pins[net], placed_vias[net], worst)
            passed = rows > 0 and not unmatched
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} current: {net} {rows} resistors, {via_count} vias, "
                  f"{len(unmatched)} not on a wire or via of the layout" + (f" (first {unmatched[0]})" if unmatched else ""))
    except (CannotRun, OSError, AttributeError) as error:
        print(f"FAIL current: {error}")
        return 1

    for layer in sorted(worst, key=lambda name: [name for name in limits].index(name)):
        use, current, allowed, place = worst[layer]
        passed = use <= 1.0
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} current: {layer} worst {100 * use:.1f}%, {current:.4g} of {allowed:.4g} mA, {place}")
    print(f"current: {failures} failed" if failures else "current: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
