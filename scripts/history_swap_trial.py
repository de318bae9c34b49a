#!/usr/bin/env python3
import argparse
import re
import sys

OLD = "RM_IHPSG13_2P_256x32_c2_bm_bist"
NEW = "RM_IHPSG13_2P_64x32_c2"


def split_bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [bit.strip() for bit in value[1:-1].split(",")]
    return [value]


def rewrite(match):
    lines = []
    for line in match.group(2).splitlines(keepends=True):
        pin = re.match(r"\s*\.(\w+)\((.*)\),?\s*$", line)
        if not pin:
            lines.append(line)
            continue
        name, value = pin.groups()
        if name.endswith("_BM") or "_BIST_" in name:
            continue
        if name.endswith("_ADDR"):
            bits = split_bits(value)
            if len(bits) != 8:
                sys.exit(f"history swap: {name} has {len(bits)} bits, expected 8")
            # an escaped name ends at white space
            line = line.replace(value, "{ " + ", ".join(bit + " " if bit.startswith("\\") else bit for bit in bits[2:]) + " }")
        lines.append(line)
    body = "".join(lines).rstrip()
    if body.endswith(","):
        body = body[:-1]
    return f"{NEW} {match.group(1)} (\n{body.lstrip(chr(10))}\n  );"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    pattern = re.compile(rf"{OLD}\s+(\\\S+\s|\w+)\s*\((.*?)\n\s*\);", re.S)
    text, count = pattern.subn(rewrite, text)
    if count != 2:
        sys.exit(f"history swap: {count} history macros replaced, expected 2")
    open(args.out, "w").write(text)
    print(f"history swap: {count} macros now {NEW}, address bits 7 and 6, bit masks and BIST pins left open")


if __name__ == "__main__":
    main()
