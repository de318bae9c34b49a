#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
ENABLE_FANOUT = 8
SCRIPTS = Path(__file__).resolve().parent


def fail(text):
    print(f"FAIL scan: {text}")
    return 1


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"{shlex.join(command[:2])} timed out after {timeout} s, see {log}"
        except OSError as error:
            return f"{command[0]}: {error}"
    if result.returncode != 0:
        return f"{shlex.join(command[:2])} exited with {result.returncode}, see {log}"
    return None


def enable_tree(netlist, port, limit):
    """Trace the scan enable through buffers and inverters; return the figures and a list of faults."""
    drivers = {}
    loads = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", netlist, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if pin in ("X", "Y"):
                drivers[name] = net
            else:
                loads.setdefault(net, []).append((master, name, pin))

    faults = []
    buffers = 0
    levels = 0
    widest = 0
    reached = set()
    frontier = [(port, False)]
    seen = {port}
    while frontier:
        levels += 1
        following = []
        for net, inverted in frontier:
            sinks = loads.get(net, [])
            widest = max(widest, len(sinks))
            if len(sinks) > limit:
                faults.append(f"{net} drives {len(sinks)} pins, limit {limit}")
            for master, name, pin in sinks:
                if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    buffers += 1
                    out = drivers.get(name)
                    if out is None or out in seen:
                        faults.append(f"{name} has no output or closes a loop")
                        continue
                    seen.add(out)
                    following.append((out, inverted ^ master.startswith("sg13g2_inv")))
                elif pin == "SCE":
                    if inverted:
                        faults.append(f"{name}/SCE receives the inverted enable")
                    reached.add(name)
                else:
                    faults.append(f"{name}/{pin} ({master}) hangs on the enable tree")
        frontier = following

    # every scan flip-flop and clock gate takes its test enable from the tree
    enables = set(re.findall(r"^\s*sg13g2_(?:sdf\w+|slgcp\w*)\s+(\S+)\s*\(", netlist, re.M))
    missing = enables - reached
    if missing:
        faults.append(f"{len(missing)} of {len(enables)} test enables are not on the tree, such as {sorted(missing)[0]}")
    gates = len(re.findall(r"^\s*sg13g2_slgcp\w*\s", netlist, re.M))
    figures = f"{len(reached) - gates} flip-flops and {gates} clock gates behind {buffers} buffers in {levels - 1} levels, fanout at most {widest}"
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for the cell models")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro, simulated as a black box")
    parser.add_argument("--simulator", required=True, help="command with {list} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.liberty, *args.macro_liberty]:
        if not os.path.isfile(path):
            return fail(f"missing input {path}")

    # cell models from Liberty, macros as black boxes
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {args.liberty}; write_verilog -noattr {out / 'cells.v'}; design -reset"
    if args.macro_liberty:
        script += f"; read_liberty -lib {' '.join(args.macro_liberty)}; write_verilog -noattr -blackboxes {out / 'macros.v'}"
    problem = run(["yosys", "-q", "-p", script], out / "models.log", 300)
    if problem:
        return fail(problem)

    files = [out / "cells.v", SCRIPTS / "sim_clock_gate.v", Path(args.netlist).resolve(), SCRIPTS / "scan_shift_tb.sv"]
    if args.macro_liberty:
        files.insert(1, out / "macros.v")
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    command = shlex.split(args.simulator.format(list=out / "files.f", top="scan_shift_tb"))
    problem = run(command, out / "sim.log", args.timeout)
    log = (out / "sim.log").read_text(errors="replace")
    if problem:
        return fail(problem)

    # one line a chain, and the end of the run
    lengths = {}
    verdicts = []
    for chain, verdict, text in re.findall(r"^CHAIN (\d+) (PASS|FAIL) (.*)$", log, re.M):
        chain = int(chain)
        if chain in lengths:
            return fail(f"chain {chain} reported twice")
        length = re.match(r"length (\d+)", text)
        lengths[chain] = int(length.group(1)) if length else 0
        print(f"{verdict} scan: chain {chain} {text}")
        verdicts.append(verdict == "PASS")
    if sorted(lengths) != list(range(CHAINS)):
        return fail(f"the testbench reported chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    done = re.search(r"^SHIFT DONE (\d+) cycles", log, re.M)
    if not done:
        return fail(f"the testbench did not finish, see {out / 'sim.log'}")

    # every scan flip-flop of the netlist on some chain
    netlist = open(args.netlist).read()
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", netlist, re.M))
    total = sum(lengths.values())
    covered = total == flops and flops > 0
    print(f"{'PASS' if covered else 'FAIL'} scan: {total} flip-flops on the chains, {flops} scan flip-flops in the netlist")
    verdicts.append(covered)

    # scan_en reaches every test enable through a buffer tree
    figures, faults = enable_tree(netlist, "scan_en", ENABLE_FANOUT)
    for fault in faults[:10]:
        print(f"FAIL scan: enable tree: {fault}")
    print(f"{'FAIL' if faults else 'PASS'} scan: enable tree, {figures}")
    verdicts.append(not faults)

    print(f"scan: {sum(verdicts)} of {len(verdicts)} passed in {done.group(1)} shift cycles")
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
