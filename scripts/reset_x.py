#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
WRITES = 3
READS = 6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--model", action="append", default=[], help="kit cell or macro model")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="command with {list} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = [*args.model, *args.rtl]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL reset: missing input {missing[0]}")
        return 1

    lines = [f"+define+{name}" for name in args.define]
    lines += [str(Path(path).resolve()) for path in sources] + [str(SCRIPTS / "reset_x_tb.sv")]
    (out / "files.f").write_text("".join(f"{line}\n" for line in lines))

    command = shlex.split(args.simulator.format(list=out / "files.f", top="reset_x_tb"))
    log_path = out / "sim.log"
    with open(log_path, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL reset: the simulation timed out after {args.timeout} s, see {log_path}")
            return 1
        except OSError as error:
            print(f"FAIL reset: {command[0]}: {error}")
            return 1
    log = log_path.read_text(errors="replace")
    if result.returncode != 0:
        print(f"FAIL reset: the simulator exited with {result.returncode}, see {log_path}")
        return 1

    for line in re.findall(r"^XCHECK (?:UNKNOWN|STALL) .*$", log, re.M):
        print(line)
    stalls = len(re.findall(r"^XCHECK STALL ", log, re.M))
    done = re.search(r"^XCHECK DONE cycles (\d+) checked (\d+) unknown (\d+) bins (\d+) reports (\d+) writes (\d+) reads (\d+)$",
                     log, re.M)
    if not done:
        print(f"FAIL reset: the testbench did not finish, see {log_path}")
        return 1
    cycles, checked, unknown, bins, reports, writes, reads = map(int, done.groups())

    results = [
        (unknown == 0, f"{unknown} unknown of {checked} output samples over {cycles} cycles"),
        (bins > 0, f"{bins} bins seen with their data"),
        (writes >= WRITES and reads >= READS, f"{writes} AXI writes and {reads} reads answered, {WRITES} and {READS} sent"),
        (stalls == 0, f"{stalls} AXI transfers stalled"),
    ]
    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} reset: {text}")
    print(f"reset: {sum(passed for passed, _ in results)} of {len(results)} passed, {reports} report words seen")
    return 0 if all(passed for passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
