#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.abspath(os.path.join(HERE, "..", "tests", "cases", "bench"))
READ = 5
NAMES = {0x004: "PARAMS", 0x00C: "STATUS", 0x018: "DSN", 0x020: "REPORT_DROPS", 0x024: "PEAK_DROPS"}
FIELDS = {0x00: "CARRIER_CFG", 0x04: "CARRIER_DRIFT", 0x08: "CARRIER_STATE", 0x0C: "CARRIER_CELL",
          0x10: "CARRIER_TIMING"}


def register(address):
    if address < 0x100:
        return NAMES.get(address, f"0x{address:03x}")
    return f"{FIELDS.get((address - 0x100) & 0x1F, 'carrier')}{(address - 0x100) >> 5}"


def load(path):
    with open(path) as source:
        lines = source.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def events(words):
    count = words[1]
    return [(4 + 4 * k, words[4 + 4 * k:8 + 4 * k]) for k in range(count)]


def refresh(name, scratch, out):
    header, old = load(os.path.join(BENCH, f"{name}.events.hex"))
    _, new = load(os.path.join(scratch, f"{name}.events.hex"))
    if old[1] != new[1]:
        raise SystemExit(f"{name}: {old[1]} events committed, {new[1]} from the model")
    words = list(old)
    for (index, a), (_, b) in zip(events(old), events(new)):
        tick, code, data, mask = a
        if (b[0], b[1], b[3]) != (tick, code, mask):
            raise SystemExit(f"{name}: event at word {index} differs beyond its expected value")
        if code >> 24 == READ and (data ^ b[2]) & mask:
            # the harness checks the revision field itself, whatever the case holds
            if register(code & 0xFFFFFF) == "PARAMS":
                continue
            words[index + 2] = b[2]
            print(f"{name}: tick {tick} {register(code & 0xFFFFFF)} {data:08x} -> {b[2]:08x}")
    with open(os.path.join(out, f"{name}.events.hex"), "w") as target:
        target.write(header + "\n")
        for word in words:
            target.write(f"{word:08x}\n")
    for kind in ("bins", "reports"):
        committed = os.path.join(BENCH, f"{name}.{kind}.hex")
        with open(os.path.join(scratch, f"{name}.{kind}.hex")) as source:
            text = source.read()
        with open(committed) as source:
            same = source.read() == text
        if kind == "bins" and not same:
            raise SystemExit(f"{name}: the model changes the expected bins")
        if kind == "reports" and not same:
            with open(committed, "w") as target:
                target.write(text)
            print(f"{name}: reports renewed")
        if out != BENCH:
            with open(os.path.join(out, f"{name}.{kind}.hex"), "w") as target:
                target.write(text)


# expected reads and reports from the model; every other word of the events stays, so the stimulus does
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--out", default=BENCH,
                        help="folder for the events files, tests/cases/bench by default; bins and reports go there too")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--out", scratch] + arguments.runs,
                       check=True)
        for name in arguments.runs:
            refresh(name, scratch, os.path.abspath(arguments.out))


if __name__ == "__main__":
    main()
