#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the kit's layer map
CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}


class CannotRun(Exception):
    pass


def gds_shapes(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CannotRun(f"{path} has no cell {top}")
    if cell.bbox().empty():
        raise CannotRun(f"{path}: cell {top} is empty")

    counts = {name: 0 for name in CHIP_LAYERS}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in CHIP_LAYERS.items():
            if info.layer != number:
                continue
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[name] += 1
                shapes.next()
    return counts


def lef_layers(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"#.*", "", text)
    found = re.search(rf"^MACRO\s+{macro}\s(.*?)^END\s+{macro}\b", text, re.M | re.S)
    if not found:
        raise CannotRun(f"{path} has no macro {macro}")
    body = found.group(1)
    if not re.search(r"\bLAYER\s+\S+", body):
        raise CannotRun(f"{path}: macro {macro} names no layer")

    # layers that a pin or the obstruction uses
    used = {}
    for section in re.finditer(r"^\s*(PIN\s+(\S+)|OBS)\b(.*?)^\s*END\b", body, re.M | re.S):
        owner = f"pin {section.group(2)}" if section.group(2) else "obstruction"
        for layer in re.findall(r"\bLAYER\s+(\S+)\s*;", section.group(3)):
            used.setdefault(layer, set()).add(owner)
    return used


def main():
    parser = argparse.ArgumentParser(description="layers that the block leaves to the chip")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    failures = 0
    try:
        counts = gds_shapes(arguments.gds, arguments.top)
        used = lef_layers(arguments.lef, arguments.top)
    except CannotRun as error:
        print(f"FAIL layers: {error}")
        return 1

    for name, count in counts.items():
        if count:
            print(f"FAIL layers: {count} shapes on {name} in {arguments.gds}")
            failures += 1
        else:
            print(f"PASS layers: no shape on {name} in the GDS")

    for name in CHIP_LAYERS:
        owners = sorted(used.get(name, ()))
        if owners:
            shown = ", ".join(owners[:3]) + (f" and {len(owners) - 3} more" if len(owners) > 3 else "")
            print(f"FAIL layers: the LEF abstract uses {name} in {shown}")
            failures += 1
        else:
            print(f"PASS layers: the LEF abstract leaves {name} free")

    print(f"layers: LEF layers {', '.join(sorted(used))}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
