#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("spoiled")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--cut", type=int, metavar="N", help="tie the scan input of the Nth scan flip-flop low")
group.add_argument("--swap", type=int, nargs=2, metavar=("N", "M"), help="exchange the scan inputs of two scan flip-flops")
group.add_argument("--tie-enable", type=int, metavar="N", help="tie the scan enable of the Nth scan flip-flop low")
args = parser.parse_args()

text = open(args.netlist).read()
pins = list(re.finditer(r"\.SCE\(([^()]*)\)" if args.tie_enable is not None else r"\.SCD\(([^()]*)\)", text))
picked = args.swap or [args.cut if args.tie_enable is None else args.tie_enable]
if max(picked) >= len(pins):
    sys.exit(f"the netlist has {len(pins)} scan inputs")

nets = {index: pins[index].group(1) for index in picked}
if args.swap is None:
    nets[picked[0]] = "1'b0"
else:
    first, second = args.swap
    nets[first], nets[second] = nets[second], nets[first]

for index in sorted(picked, reverse=True):
    match = pins[index]
    pin = "SCE" if args.tie_enable is not None else "SCD"
    print(f"{pin}({match.group(1).strip()}) becomes {pin}({nets[index].strip()})")
    text = text[:match.start(1)] + nets[index] + text[match.end(1):]
open(args.spoiled, "w").write(text)
