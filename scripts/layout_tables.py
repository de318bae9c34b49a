#!/usr/bin/env python3
import argparse
import collections
import hashlib
import math
import os
import re
import sys

EDGES = ["west", "east", "north", "south"]


class TableError(Exception):
    pass


def display_path(path):
    absolute = os.path.abspath(path)
    here = os.getcwd()
    if absolute.startswith(here + os.sep):
        return os.path.relpath(absolute, here)
    return path


def command_line():
    words = ["python3", display_path(sys.argv[0])]
    for word in sys.argv[1:]:
        words.append(display_path(word) if os.path.exists(word) else word)
    return " ".join(words)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def um(value, units):
    return f"{value / units:,.2f}"


# def reading

def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "pins": None, "specialnets": None}
    section = None
    body = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    layout[section.lower()] = body
                    section = None
                    body = []
                elif section in ("PINS", "SPECIALNETS"):
                    body.append(line)
                continue
            keyword = words[0]
            if keyword == "UNITS":
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise TableError(f"{path}:{number}: DIEAREA is not a rectangle")
                layout["die"] = numbers
            elif keyword == "ROW":
                layout["rows"].append(words)
            elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "GROUPS",
                             "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS",
                             "STYLES", "PINPROPERTIES"):
                section = keyword
    if section:
        raise TableError(f"{path}: {section} section has no END")
    for key, name in (("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS"), ("specialnets", "SPECIALNETS")):
        if layout[key] is None:
            raise TableError(f"{path}: no {name} section")
    if not layout["rows"]:
        raise TableError(f"{path}: no ROW statements")
    return layout


# outline

def core_box(rows):
    boxes = []
    for words in rows:
        try:
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11])
        except (IndexError, ValueError):
            raise TableError("ROW statement not read: " + " ".join(words))
        if count_y != 1:
            raise TableError("ROW of more than one row not read: " + " ".join(words))
        boxes.append((x, y, x + count_x * step_x))
    heights = sorted({y for _, y, _ in boxes})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise TableError("a single row gives no row height")
    # rows abut, so the smallest step between row origins is the site height
    row_height = min(steps)
    return (min(box[0] for box in boxes), heights[0], max(box[2] for box in boxes),
            heights[-1] + row_height), len(boxes), row_height


def outline_table(layout):
    units = layout["units"]
    die = layout["die"]
    core, row_count, row_height = core_box(layout["rows"])
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Area", "     - Lower left (um)", "     - Upper right (um)", "     - Width (um)",
             "     - Height (um)", "     - Area (mm2)"]
    for name, box in (("die", die), ("core", core)):
        width = box[2] - box[0]
        height = box[3] - box[1]
        lines += [f"   * - {name}",
                  f"     - {um(box[0], units)}, {um(box[1], units)}",
                  f"     - {um(box[2], units)}, {um(box[3], units)}",
                  f"     - {um(width, units)}",
                  f"     - {um(height, units)}",
                  f"     - {width * height / units ** 2 / 1e6:.3f}"]
    lines += ["", f"The core holds {row_count} row segments of {um(row_height, units)} um."]
    return lines


# pins

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(lines):
    pins = []
    for words in statements(lines):
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "SPECIAL" in words:
            continue
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
        try:
            layer_at = words.index("LAYER")
            layer = words[layer_at + 1]
            numbers = []
            for word in words[layer_at + 2:]:
                if re.fullmatch(r"-?\d+", word):
                    numbers.append(int(word))
                if len(numbers) == 4:
                    break
            placed_at = next(index for index, word in enumerate(words) if word in ("FIXED", "PLACED", "COVER"))
            origin_x, origin_y = int(words[placed_at + 2]), int(words[placed_at + 3])
            orientation = words[placed_at + 5]
        except (ValueError, StopIteration, IndexError):
            raise TableError(f"pin {name}: no layer shape or placement")
        if len(numbers) != 4 or orientation not in ORIENTATIONS:
            raise TableError(f"pin {name}: shape or orientation not read")
        offset_x, offset_y = ORIENTATIONS[orientation]((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
        size_x, size_y = ORIENTATIONS[orientation](numbers[2] - numbers[0], numbers[3] - numbers[1])
        pins.append({"name": name, "direction": direction, "layer": layer,
                     "x": origin_x + offset_x, "y": origin_y + offset_y,
                     "width": abs(size_x), "height": abs(size_y)})
    if not pins:
        raise TableError("PINS section has no signal pin")
    return pins


def pin_edge(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    edge = min(distances, key=distances.get)
    position = pin["y"] if edge in ("west", "east") else pin["x"]
    return edge, position


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_groups(pins, die):
    by_edge = collections.defaultdict(list)
    for pin in pins:
        edge, position = pin_edge(pin, die)
        by_edge[edge].append((position, pin))
    groups = []
    for edge in EDGES:
        current = None
        for position, pin in sorted(by_edge[edge], key=lambda item: (item[0], item[1]["name"])):
            base, bit = split_bit(pin["name"])
            if current and bit is not None and current["base"] == base and current["layer"] == pin["layer"] \
                    and current["direction"] == pin["direction"]:
                step = bit - current["bits"][-1]
                if abs(step) == 1 and current["step"] in (None, step):
                    current["step"] = step
                    current["bits"].append(bit)
                    current["positions"].append(position)
                    continue
            current = {"edge": edge, "base": base, "bits": [bit], "step": None, "layer": pin["layer"],
                       "direction": pin["direction"], "positions": [position], "name": pin["name"]}
            groups.append(current)
    return groups


def pitch_text(values, units):
    steps = sorted({round(upper - lower) for lower, upper in zip(values, values[1:])})
    if not steps:
        return ""
    if steps[0] == steps[-1]:
        return um(steps[0], units)
    return f"{um(steps[0], units)} to {um(steps[-1], units)}"


def pin_table(layout, pins):
    units = layout["units"]
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Edge", "     - Pins", "     - Direction", "     - Layer", "     - Count",
             "     - From (um)", "     - To (um)", "     - Pitch (um)"]
    for group in pin_groups(pins, layout["die"]):
        if len(group["bits"]) > 1:
            label = f"``{group['base']}[{group['bits'][0]}]`` to ``[{group['bits'][-1]}]``"
        else:
            label = f"``{group['name']}``"
        axis = "y" if group["edge"] in ("west", "east") else "x"
        lines += [f"   * - {group['edge']}",
                  f"     - {label}",
                  f"     - {group['direction']}",
                  f"     - {group['layer']}",
                  f"     - {len(group['bits'])}",
                  f"     - {axis} {um(group['positions'][0], units)}",
                  f"     - {axis} {um(group['positions'][-1], units)}" if len(group["bits"]) > 1 else "     -",
                  f"     - {pitch_text(group['positions'], units)}" if len(group["bits"]) > 1 else "     -"]
    return lines


def edge_table(layout, pins):
    units = layout["units"]
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Edge", "     - Layer", "     - Pins", "     - Inputs", "     - Outputs",
             "     - Shape, along by into the edge (um)", "     - First (um)", "     - Last (um)",
             "     - Common grid (um)"]
    by_side = collections.defaultdict(list)
    for pin in pins:
        edge, position = pin_edge(pin, layout["die"])
        along, into = (pin["height"], pin["width"]) if edge in ("west", "east") else (pin["width"], pin["height"])
        by_side[(edge, pin["layer"])].append((position, pin, along, into))
    for edge in EDGES:
        for layer in sorted(layer for side, layer in by_side if side == edge):
            members = sorted(by_side[(edge, layer)], key=lambda item: item[0])
            positions = [round(position) for position, _, _, _ in members]
            shapes = sorted({(along, into) for _, _, along, into in members})
            axis = "y" if edge in ("west", "east") else "x"
            grid = 0
            for position in positions:
                grid = math.gcd(grid, position)
            lines += [f"   * - {edge}",
                      f"     - {layer}",
                      f"     - {len(members)}",
                      f"     - {sum(pin['direction'] == 'input' for _, pin, _, _ in members)}",
                      f"     - {sum(pin['direction'] == 'output' for _, pin, _, _ in members)}",
                      "     - " + ", ".join(f"{um(along, units)} by {um(into, units)}" for along, into in shapes),
                      f"     - {axis} {um(positions[0], units)}",
                      f"     - {axis} {um(positions[-1], units)}",
                      f"     - {um(grid, units)}" if len(members) > 1 else "     -"]
    lines += ["", f"The block has {len(pins)} signal pins."]
    return lines


# supply straps

def read_straps(lines, layers):
    segments = []
    net = None
    for words in statements(lines):
        if not words or words[0] != "-":
            continue
        net = words[1]
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                layer = words[index + 1]
                try:
                    width = int(words[index + 2])
                except ValueError:
                    index += 1
                    continue
                points = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] not in ("NEW",):
                    if words[cursor] == "(":
                        close = words.index(")", cursor)
                        values = words[cursor + 1:close]
                        previous = points[-1] if points else (None, None)
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                        cursor = close
                    cursor += 1
                if layer in layers and width > 0:
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        if y1 == y2:
                            segments.append((net, layer, width, "horizontal", y1, min(x1, x2), max(x1, x2)))
                        elif x1 == x2:
                            segments.append((net, layer, width, "vertical", x1, min(y1, y2), max(y1, y2)))
                        else:
                            raise TableError(f"{net}: diagonal wire on {layer}")
                index = cursor
            else:
                index += 1
    for layer in layers:
        if not any(segment[1] == layer for segment in segments):
            raise TableError(f"SPECIALNETS has no supply strap on {layer}")
    return segments


def strap_runs(segments):
    tracks = {}
    for net, layer, width, direction, position, low, high in segments:
        key = (net, layer, width, direction, position)
        if key in tracks:
            tracks[key] = (min(tracks[key][0], low), max(tracks[key][1], high))
        else:
            tracks[key] = (low, high)

    # straps of one extent, split where the spacing leaves their common pitch
    same_extent = collections.defaultdict(list)
    for (net, layer, width, direction, position), extent in tracks.items():
        same_extent[(net, layer, width, direction) + extent].append(position)
    runs = []
    for key, positions in same_extent.items():
        positions.sort()
        gaps = [upper - lower for lower, upper in zip(positions, positions[1:])]
        pitch = min(gaps) if gaps else None
        run = [positions[0]]
        for position, gap in zip(positions[1:], gaps):
            if gap % pitch:
                runs.append({"key": key[:4], "extent": key[4:], "positions": run})
                run = []
            run.append(position)
        runs.append({"key": key[:4], "extent": key[4:], "positions": run})
    for run in runs:
        gaps = [upper - lower for lower, upper in zip(run["positions"], run["positions"][1:])]
        run["pitch"] = min(gaps) if gaps else None

    # straps cut short by a macro keep the pitch and phase of the full ones
    def larger(first, second):
        return max(first, second, key=lambda run: (len(run["positions"]), -(run["pitch"] or 0)))

    def joins(first, second):
        if first["key"] != second["key"]:
            return False
        if first["extent"][1] < second["extent"][0] or second["extent"][1] < first["extent"][0]:
            return False
        pitch = larger(first, second)["pitch"]
        if pitch is None:
            return False
        positions = sorted(set(first["positions"] + second["positions"]))
        return all((upper - lower) % pitch == 0 for lower, upper in zip(positions, positions[1:]))

    merged = True
    while merged:
        merged = False
        for first in runs:
            second = next((other for other in runs if other is not first and joins(first, other)), None)
            if second:
                first["pitch"] = larger(first, second)["pitch"]
                first["positions"] = sorted(set(first["positions"] + second["positions"]))
                first["extent"] = (min(first["extent"][0], second["extent"][0]),
                                   max(first["extent"][1], second["extent"][1]))
                runs.remove(second)
                merged = True
                break
    return runs


def strap_table(layout, segments, layers):
    units = layout["units"]
    runs = strap_runs(segments)
    runs.sort(key=lambda run: (layers.index(run["key"][1]), run["key"][0], run["positions"][0]))
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Net", "     - Layer", "     - Direction", "     - Width (um)", "     - Count",
             "     - Pitch (um)", "     - First (um)", "     - Last (um)", "     - Extent (um)"]
    for run in runs:
        net, layer, width, direction = run["key"]
        axis, across = ("y", "x") if direction == "horizontal" else ("x", "y")
        lines += [f"   * - ``{net}``",
                  f"     - {layer}",
                  f"     - {direction}",
                  f"     - {um(width, units)}",
                  f"     - {len(run['positions'])}",
                  f"     - {um(run['pitch'], units)}" if run["pitch"] else "     -",
                  f"     - {axis} {um(run['positions'][0], units)}",
                  f"     - {axis} {um(run['positions'][-1], units)}",
                  f"     - {across} {um(run['extent'][0], units)} to {um(run['extent'][1], units)}"]
    return lines


# cells of the synthesized netlist by top-level instance

def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                    outputs[macro].add(pin)
    return outputs


def read_liberty_registers(paths):
    registers = set()
    for path in paths:
        cell = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    registers.add(cell)
    return registers


def read_instances(path):
    instances = {}
    with open(path) as stream:
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", stream.read(), re.M | re.S):
            instances[match.group(2)] = match.group(1)
    return instances


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    declarations = ("module", "input", "output", "inout", "wire", "assign", "endmodule", "reg")
    cells = []
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in declarations:
            continue
        connections = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            for net in nets.strip("{} ").split(","):
                if net.strip():
                    connections.append((pin, net.strip()))
        cells.append((kind, name.lstrip("\\"), connections))
    if not cells:
        raise TableError(f"{path}: no cell instances")
    return cells


def unit_counts(cells, outputs, macros):
    # Synthesis flattens the design and names only the registers, clock gates and macros by their
    # hierarchy, so every other cell goes to the unit that reads its output most, and failing that
    # (logic that feeds only the SRAM pins) to the unit that drives its inputs most.
    readers = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for index, (kind, name, connections) in enumerate(cells):
        if kind not in outputs:
            raise TableError(f"cell type {kind} of {name} is in no LEF")
        for pin, net in connections:
            (drivers if pin in outputs[kind] else readers)[net].append(index)
    named = [name.split(".")[0] if "." in name else None for kind, name, connections in cells]
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 10 * len(cells)))

    def vote(index, neighbours, pin_is_output, memory, fallback):
        if index in memory:
            return memory[index]
        memory[index] = None
        kind, name, connections = cells[index]
        if named[index]:
            memory[index] = None if kind in macros else named[index]
            return memory[index]
        votes = collections.Counter()
        for pin, net in connections:
            if (pin in outputs[kind]) == pin_is_output:
                for other in neighbours[net]:
                    choice = fallback(other) or vote(other, neighbours, pin_is_output, memory, fallback)
                    if choice:
                        votes[choice] += 1
        memory[index] = max(sorted(votes), key=votes.get) if votes else None
        return memory[index]

    forward = {}
    backward = {}

    def no_fallback(index):
        return None

    def forward_unit(index):
        return vote(index, readers, True, forward, no_fallback) if not named[index] else None

    units = []
    for index in range(len(cells)):
        unit = named[index] or vote(index, readers, True, forward, no_fallback) \
            or vote(index, drivers, False, backward, forward_unit)
        units.append(unit or "(top level)")
    return units


def unit_table(cells, outputs, registers, instances):
    units = unit_counts(cells, outputs, set(kind for kind in outputs if kind.startswith("RM_")))
    counts = collections.Counter(units)
    register_counts = collections.Counter(unit for unit, cell in zip(units, cells) if cell[0] in registers)
    total = len(cells)

    # instances of one module share a row
    rows = collections.OrderedDict()
    for name in [name for name in instances if name in counts] + sorted(set(counts) - set(instances)):
        rows.setdefault(instances.get(name), []).append(name)
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Instances", "     - Module", "     - Cells", "     - Registers", "     - Share of cells"]
    for module, names in rows.items():
        cell_count = sum(counts[name] for name in names)
        lines += ["   * - " + ", ".join(f"``{name}``" if module else name.strip("()") for name in names),
                  f"     - ``{module}``" if module else "     -",
                  f"     - {cell_count:,}",
                  f"     - {sum(register_counts[name] for name in names):,}",
                  f"     - {100 * cell_count / total:.1f}%"]
    lines += ["   * - total", "     -", f"     - {total:,}", f"     - {sum(register_counts.values()):,}",
              "     - 100.0%"]
    return lines


def write_table(path, header, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(header + [""] + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="reStructuredText tables of the layout and netlist")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--strap-layer", action="append", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--top-rtl")
    parser.add_argument("--made-by", help="command named in the tables' first line, the command line by default")
    arguments = parser.parse_args()
    layers = arguments.strap_layer or ["TopMetal1", "Metal5"]

    try:
        layout = read_def(arguments.def_path)
        pins = read_pins(layout["pins"])
        tables = {
            "outline.rst": outline_table(layout),
            "pins.rst": pin_table(layout, pins),
            "edges.rst": edge_table(layout, pins),
            "straps.rst": strap_table(layout, read_straps(layout["specialnets"], layers), layers),
        }
        sources = {name: arguments.def_path for name in tables}
        if arguments.netlist:
            if not arguments.lef or not arguments.liberty or not arguments.top_rtl:
                raise TableError("--netlist needs --lef, --liberty and --top-rtl")
            cells = read_netlist(arguments.netlist)
            tables["unit_cells.rst"] = unit_table(cells, read_lef_outputs(arguments.lef),
                                                  read_liberty_registers(arguments.liberty),
                                                  read_instances(arguments.top_rtl))
            sources["unit_cells.rst"] = arguments.netlist
    except (TableError, OSError) as error:
        print(f"FAIL tables: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    command = f"{arguments.made_by} (scripts/layout_tables.py)" if arguments.made_by else command_line()
    digests = {}
    for name, lines in tables.items():
        source = sources[name]
        if source not in digests:
            digests[source] = file_digest(source)
        header = [f".. Generated by {command}; do not edit.",
                  f"   Source {display_path(source)}, sha256 {digests[source]}."]
        write_table(os.path.join(arguments.out, name), header, lines)
        print(f"wrote {os.path.join(arguments.out, name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
