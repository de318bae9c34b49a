#!/usr/bin/env python3
import argparse
import json
import re
import sys


class CannotRun(Exception):
    pass


def read_straps(path, layer, nets):
    # vertical supply stripes on the pin layer, by net: (x, y0, y1) in um
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun(f"{path}: no DEF units")
    scale = float(units.group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path}: no SPECIALNETS")
    straps = {}
    for block in re.split(r"\n\s*-\s+", section.group(0))[1:]:
        net = block.split()[0]
        if net not in nets:
            continue
        pattern = rf"{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(-?\d+)\s*\)"
        for x0, y0, x1, y1 in re.findall(pattern, block):
            if x1 != "*" and x1 != x0:
                continue
            straps.setdefault(net, []).append((int(x0) / scale, min(int(y0), int(y1)) / scale, max(int(y0), int(y1)) / scale))
    for net in nets:
        if not straps.get(net):
            raise CannotRun(f"{path}: no {layer} straps of {net}")
    return straps


def feed_points(straps, pitch):
    # The chip's TopMetal2 straps cross at most PITCH apart, so the fewest crossings put one every PITCH,
    # half a pitch in from the strap's south end.
    points = {}
    for net, segments in straps.items():
        for x, y0, y1 in segments:
            y = y0 + pitch / 2
            while y <= y1:
                points.setdefault(net, []).append((round(x, 3), round(y, 3)))
                y += pitch
            if y - pitch < y0:
                points.setdefault(net, []).append((round(x, 3), round((y0 + y1) / 2, 3)))
    return points


def write_config(path, include, corner, layer, points):
    lines = [f'include = ["{include}"]', "", "[power]", f'corner = "{corner}"']
    for net, places in sorted(points.items()):
        items = ", ".join(f'["{layer}", {x:g}, {y:g}]' for x, y in places)
        lines.append(f"sources.{net} = [{items}]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_drops(path):
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path}: no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        figures = re.match(r"([\d.]+) %.*?, ([\d.]+) mV at (.*)$", item.get("text", ""))
        if match and figures:
            drops[match.group(1)] = (float(figures.group(1)), float(figures.group(2)), figures.group(3))
        elif match:
            raise CannotRun(f"{path}: unread drop item {item.get('text')}")
    if not drops:
        raise CannotRun(f"{path}: no drop figures in the ir check")
    return drops, " ".join(check.get("notes", []))


def main():
    parser = argparse.ArgumentParser(description="the block's share of the static drop, fed at the chip's fewest crossings")
    commands = parser.add_subparsers(dest="command", required=True)
    config = commands.add_parser("config", help="a sign-off configuration with the feed points and a corner")
    config.add_argument("--def", dest="def_path", required=True)
    config.add_argument("--include", required=True)
    config.add_argument("--corner", required=True)
    config.add_argument("--layer", default="TopMetal1")
    config.add_argument("--net", action="append", required=True)
    config.add_argument("--pitch", type=float, required=True)
    config.add_argument("--out", required=True)
    check = commands.add_parser("check", help="the drop of a sign-off run against the share")
    check.add_argument("--report", required=True)
    check.add_argument("--limit-pct", type=float, required=True)
    check.add_argument("--label", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "config":
            points = feed_points(read_straps(arguments.def_path, arguments.layer, arguments.net), arguments.pitch)
            write_config(arguments.out, arguments.include, arguments.corner, arguments.layer, points)
            print(f"ir: {sum(len(places) for places in points.values())} feed points, "
                  f"{arguments.pitch:g} um apart on each {arguments.layer} strap, at {arguments.corner}")
            return 0
        drops, note = read_drops(arguments.report)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"FAIL ir: {error}")
        return 1
    print(f"ir: {arguments.label}: {note}")
    status = 0
    for net, (percent, millivolts, place) in sorted(drops.items()):
        text = f"{arguments.label} {net} worst drop {percent:.3f}% ({millivolts:.2f} mV at {place}) against {arguments.limit_pct:g}%"
        if percent > arguments.limit_pct:
            print(f"FAIL ir: {text}")
            status = 1
        else:
            print(f"PASS ir: {text}")
    return status


if __name__ == "__main__":
    sys.exit(main())
