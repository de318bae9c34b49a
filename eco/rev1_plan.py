"""Gates of the revision 1 register change, built from the spare cells of the signed-off layout."""

import argparse
import re
import sys

SPARE = re.compile(r"spare_(\d+)_(\d+)_(\d+)$")
READ_WORD = "u_regs.read_word[{}]"
STATUS_TARGET = "u_regs.s_axi_rdata[2]$_DFF_PP0_"
PARAMS_TARGET = "u_regs.s_axi_rdata[8]$_DFF_PP0_"
REPORT_SOURCE = "u_report.rpt_valid$_DFFE_PN0P_"

# longest wire between two repeaters of the report flag, in um
REPEATER_REACH = 350.0


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    functions = {}
    directions = {}
    cell = pin = None
    pattern = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)'
                         r'|\bdirection\s*:\s*"?(\w+)"?|\bfunction\s*:\s*"([^"]*)"')
    with open(path) as file:
        for match in pattern.finditer(file.read()):
            if match.group(1):
                cell, pin = match.group(1), None
                functions[cell] = {}
                directions[cell] = {}
            elif match.group(2):
                pin = match.group(2)
            elif match.group(3) and cell and pin:
                directions[cell][pin] = match.group(3)
            elif match.group(4) is not None and cell and pin:
                functions[cell][pin] = match.group(4)
    return functions, directions


def read_netlist(path):
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    with open(path) as file:
        for match in pattern.finditer(file.read()):
            pins = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def read_places(path):
    places = {}
    with open(path) as file:
        text = file.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in pattern.finditer(section):
        name = plain(match.group(1)).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Netlist:
    def __init__(self, instances, functions, directions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def evaluate(self, net, inputs, mask):
        """Truth table of a net over the given input nets, or None if it depends on anything else."""
        if net in inputs:
            return inputs[net]
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        function = self.functions.get(cell, {}).get(pin)
        if function is None or "IQ" in function or "CLK" in function:
            return None
        values = {}
        for variable in set(re.findall(r"[A-Za-z_]\w*", function)):
            value = self.evaluate(pins[variable], inputs, mask)
            if value is None:
                return None
            values[variable] = value
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        self.values[net] = eval(expression, {}, values) & mask
        return self.values[net]


def table(condition, size):
    value = 0
    for word in range(size):
        if condition(word):
            value |= 1 << word
    return value


def find_pair(netlist, inputs, target, mask, places, near):
    """Two existing nets whose AND is the target decode, the pair with drivers nearest the given point."""
    functions = {}
    for net in sorted(netlist.driver):
        value = netlist.evaluate(net, inputs, mask)
        if value is not None and value & target == target:
            functions.setdefault(value, net)
    pairs = []
    for first_value, first in functions.items():
        for second_value, second in functions.items():
            if first < second and first_value & second_value == target:
                cost = sum(distance(places[netlist.driver[net][0]], near) for net in (first, second))
                pairs.append((cost, first, second))
    if not pairs:
        return None
    return min(pairs)[1:]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Spares:
    def __init__(self, netlist, places):
        self.free = {}
        for name, (cell, pins) in netlist.instances.items():
            if SPARE.match(name):
                self.free.setdefault(cell, []).append(name)
        self.places = places

    def take(self, cell, point):
        candidates = sorted(self.free.get(cell, []), key=lambda name: (distance(self.places[name], point), name))
        if not candidates:
            sys.exit("no free spare " + cell)
        self.free[cell].remove(candidates[0])
        return candidates[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, directions = read_liberty(args.liberty)
    netlist = Netlist(read_netlist(args.netlist), functions, directions)
    places = read_places(args.def_file)
    for name in (STATUS_TARGET, PARAMS_TARGET, REPORT_SOURCE):
        if name not in netlist.instances:
            sys.exit("no instance " + name)

    # register addresses as truth tables over the ten bits of the read word
    size = 1 << 10
    mask = (1 << size) - 1
    inputs = {READ_WORD.format(bit): table(lambda word, bit=bit: (word >> bit) & 1, size) for bit in range(10)}
    params_pair = find_pair(netlist, inputs, table(lambda word: word == 0x001, size), mask, places,
                            places[PARAMS_TARGET])
    status_pair = find_pair(netlist, inputs, table(lambda word: word == 0x003, size), mask, places,
                            places[STATUS_TARGET])
    if params_pair is None or status_pair is None:
        sys.exit("no decode of PARAMS or STATUS in the netlist")

    spares = Spares(netlist, places)
    gates = []
    status_point = places[STATUS_TARGET]
    params_point = places[PARAMS_TARGET]
    status_data = netlist.instances[STATUS_TARGET][1]["D"]
    params_data = netlist.instances[PARAMS_TARGET][1]["D"]
    report_flag = netlist.instances[REPORT_SOURCE][1]["Q"]

    # PARAMS [8]: revision 1
    gate = spares.take("sg13g2_a21o_1", params_point)
    gates.append((gate, {"A1": params_pair[0], "A2": params_pair[1], "B1": params_data}, "eco_params_8",
                  [(PARAMS_TARGET, "D")]))

    # STATUS [2]: the STATUS decode beside its drivers, the report flag repeated across the die
    status_gate = spares.take("sg13g2_a21o_1", status_point)
    decode_point = tuple(sum(places[netlist.driver[net][0]][axis] for net in status_pair) / 2 for axis in (0, 1))
    nand = spares.take("sg13g2_nand2_1", decode_point)
    gates.append((nand, {"A": status_pair[0], "B": status_pair[1]}, "eco_status_sel_n", []))
    inverter = spares.take("sg13g2_inv_2", places[nand])
    gates.append((inverter, {"A": "eco_status_sel_n"}, "eco_status_sel", []))

    # The first repeater stands next to the register, whose small driver also serves the report port.
    first = spares.take("sg13g2_inv_2", places[REPORT_SOURCE])
    gates.append((first, {"A": report_flag}, "eco_report_waiting_1", []))
    source = places[first]
    target = places[status_gate]
    stages = 2
    while distance(source, target) / stages > REPEATER_REACH or stages % 2 == 1:
        stages += 1
    net = "eco_report_waiting_1"
    for stage in range(1, stages):
        share = stage / stages
        point = (source[0] + share * (target[0] - source[0]), source[1] + share * (target[1] - source[1]))
        repeater = spares.take("sg13g2_inv_2", point)
        output = "eco_report_waiting_{}".format(stage + 1)
        gates.append((repeater, {"A": net}, output, []))
        net = output
    stages = len(gates) - 3
    gates.append((status_gate, {"A1": "eco_status_sel", "A2": net, "B1": status_data}, "eco_status_2",
                  [(STATUS_TARGET, "D")]))

    with open(args.out, "w") as out:
        out.write("# written by eco/rev1_plan.py from {}\n".format(args.netlist))
        out.write("set eco_gates {\n")
        for spare, pins, output, loads in gates:
            pin_list = " ".join("{} {{{}}}".format(pin, net) for pin, net in pins.items())
            load_list = " ".join("{{{{{}}} {}}}".format(inst, pin) for inst, pin in loads)
            x, y = places[spare]
            out.write("  {{{} {{{}}} {} {{{}}}}}\n".format(spare, pin_list, output, load_list))
            print("{:14} {:16} at {:8.2f} {:8.2f}  {} -> {}".format(
                spare, netlist.instances[spare][0], x, y, pin_list, output))
        out.write("}\n")
    print("report flag {} to STATUS [2]: {:.0f} um, {} repeaters".format(
        report_flag, distance(places[REPORT_SOURCE], target), stages))


if __name__ == "__main__":
    main()
