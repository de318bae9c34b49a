#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    periods = {clock["port"]: clock["period_ns"] for clock in json.load(open(args.design))["clocks"]}
    text = open(args.sdc).read()
    block = re.compile(r"^# The periods are read from design\.json.*?^set aclk_period \[clock_period \$design aclk\]\n",
                       re.S | re.M)
    if len(block.findall(text)) != 1 or not {"clk", "aclk"} <= periods.keys():
        sys.exit(f"handoff sdc: {args.sdc} has no single period block, or {args.design} lacks a clock")
    written = (f"# periods of the grade this layout was signed off at\n"
               f"set clk_period {periods['clk']}\nset aclk_period {periods['aclk']}\n")
    with open(args.out, "w") as out:
        out.write(block.sub(lambda match: written, text))


if __name__ == "__main__":
    main()
