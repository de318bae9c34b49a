#!/usr/bin/env python3
import copy
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from jet_nwl.fixedpoint import pack_iq  # noqa: E402
from jet_nwl.loop import Loop  # noqa: E402
from jet_nwl.mixer import Mixer, carriers_and_slot  # noqa: E402

HOP_CYCLES = 72
DSN_MASK = (1 << 24) - 1

# least enabled cycles over hops that follow each other and over a window of hops
HOP_LEAST = 64
SPAN_LEAST = {3: (20, 1424), 4: (16, 1043)}


class Regs:
    def __init__(self):
        self.cfg_enable = [0] * 8
        self.cfg_bin = [0] * 8
        self.cfg_freq = [0] * 8
        self.cfg_drift = [0] * 8
        self.cfg_toggle = [0] * 8
        # frequency shift 6, rate shift 12, timing shift 1
        self.loop_gains = 0x10C06
        self.report_enable = 7

    def write_carrier(self, c, enable, bin_index, freq):
        self.cfg_enable[c] = enable
        self.cfg_bin[c] = bin_index
        self.cfg_freq[c] = freq & 0xFFFF
        self.cfg_toggle[c] ^= 1

    def clear(self):
        self.__init__()

    def pack(self):
        word = 0
        for c in range(8):
            field = (self.cfg_enable[c] & 1)
            field |= (self.cfg_bin[c] & 15) << 1
            field |= (self.cfg_freq[c] & 0xFFFF) << 5
            field |= (self.cfg_drift[c] & 0xFFFF) << 21
            field |= (self.cfg_toggle[c] & 1) << 37
            word |= field << (40 * c)
        word |= (self.loop_gains & 0xFFFFF) << 320
        word |= (self.report_enable & 7) << 340
        return word


class Case:
    def __init__(self, name, num_lanes, seed):
        self.name = name
        self.num_lanes = num_lanes
        self.num_carriers, self.slot = carriers_and_slot(num_lanes)
        self.rng = random.Random(seed)
        self.regs = Regs()
        self.mixer = Mixer(num_lanes)
        self.loop = Loop(num_lanes)
        self.hops = []
        self.mix = []
        self.words = []
        self.reports = []
        self.states = []
        self.recent_visits = []

    def random_bins(self, extreme=False):
        bins = []
        for _ in range(16):
            if extreme:
                i = self.rng.choice([-32768, 32767, -32767, 0])
                q = self.rng.choice([-32768, 32767, -32767, 0])
            else:
                i = self.rng.randint(-32768, 32767)
                q = self.rng.randint(-32768, 32767)
            bins.append((i, q))
        return bins

    def next_config_carrier(self):
        # the carrier whose configuration point the next hop is, if any
        m = self.mixer
        if not m.started:
            odd, dsn = False, 0
        else:
            dsn = (m.dsn + 1) & DSN_MASK if m.odd else m.dsn
            odd = not m.odd
        if odd:
            return None
        for c in range(self.num_carriers):
            if dsn % 64 == self.slot * c:
                return c
        return None

    def hop(self, gap=HOP_CYCLES, bins=None, visit=None, visit_offset=0, drop=None, reset=False):
        if bins is None:
            bins = self.random_bins()
        if reset:
            # rst_n alone, between hops: the register file keeps its contents
            self.mixer.reset()
            self.loop.reset()
            self.recent_visits = []
            self.states[-1] = {"active": [0] * 8, "epoch": [0] * 8, "dsn": 0,
                               "locked": [0] * 8, "freq": [0] * 8, "timing": [0] * 8}
            self.hops[-1]["check_status"] = True
        regs = copy.deepcopy(self.regs)
        outputs = self.mixer.hop(bins, regs, self.loop)
        for out in outputs:
            self.mix.append(out)
        # the mixer's context writes in the order of its slots
        m = self.mixer
        writes = []
        for c in m.last_phase:
            data = ((m.cfg_freq[c] & 0xFFFF) << 48) | (m.freq[c] << 24) | m.phase[c]
            writes.append((17 + 4 * c, c * 8, data))
            if not m.odd:
                writes.append((35 + 4 * c, c * 8 + 1, pack_iq(*m.even[c])))
        for _, addr, data in sorted(writes):
            self.words.append((addr, data))

        if visit is not None:
            self.reports.extend(self.loop.visit(visit, regs))
        self.recent_visits = (self.recent_visits + [visit is not None])[-2:]
        quiet = not any(self.recent_visits)

        state = {
            "active": list(self.mixer.active),
            "epoch": list(self.mixer.epoch),
            "dsn": self.mixer.dsn,
            "locked": list(self.loop.locked),
            "freq": list(self.loop.freq),
            "timing": list(self.loop.timing),
        }
        self.states.append(state)
        self.hops.append({
            "gap": gap,
            "bins": bins,
            "regs": regs.pack(),
            "visit": visit,
            "visit_offset": visit_offset,
            "drop": drop,
            "reset": reset,
            "check_status": quiet,
        })
        return outputs

    def visit_allowed(self, carrier):
        # no configuration point of the carrier in the next two hops
        m = self.mixer
        for ahead in (1, 2, 3):
            hops_done = 2 * m.dsn + (1 if m.odd else 0)
            target = hops_done + ahead
            if target % 2 == 0 and (target // 2) % 64 == self.slot * carrier:
                return False
        return True

    def write(self):
        folder = os.path.join(HERE, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// generated by tests/cases/mixer_loop/make_cases.py\n"

        def dump(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                for line in lines:
                    handle.write(line + "\n")

        changes = 1 + sum(1 for a, b in zip(self.hops, self.hops[1:]) if a["regs"] != b["regs"])
        dump("meta.hex", ["%08x" % v for v in (
            self.num_lanes, len(self.hops), len(self.mix), len(self.words), len(self.reports), changes)])

        hop_lines = []
        bin_lines = []
        reg_lines = []
        last_regs = None
        for index, h in enumerate(self.hops):
            word = h["gap"] & 0xFF
            if h["visit"] is not None:
                v = h["visit"]
                word |= 1 << 8
                word |= (h["visit_offset"] & 0x7F) << 9
                data = (v["carrier"] & 7)
                data |= (v["epoch"] & 15) << 3
                data |= (v["found"] & 1) << 7
                data |= (v["nid2"] & 3) << 8
                data |= (v["pos"] & DSN_MASK) << 10
                data |= (v["corr"] & 0xFFFFFFFF) << 34
                word |= data << 32
            word |= (1 if h["check_status"] else 0) << 16
            if h["reset"]:
                word |= 1 << 98
            if h["drop"] is not None:
                offset, length = h["drop"]
                word |= (offset & 0x7F) << 17
                word |= (length & 0xFF) << 24
            hop_lines.append("%026x" % word)
            for i, q in h["bins"]:
                bin_lines.append("%08x" % pack_iq(i, q))
            if h["regs"] != last_regs:
                reg_lines.append("%04x%088x" % (index, h["regs"]))
                last_regs = h["regs"]
        dump("hops.hex", hop_lines)
        dump("bins.hex", bin_lines)
        dump("regs.hex", reg_lines)

        dump("mix.hex", ["%016x" % ((o["first"] << 60) | (o["carrier"] << 56) | (o["dsn"] << 32)
                                    | pack_iq(o["i"], o["q"])) for o in self.mix])
        dump("words.hex", ["%018x" % ((addr << 64) | data) for addr, data in self.words])
        dump("reports.hex", ["%016x" % r for r in self.reports])

        state_lines = []
        for s in self.states:
            word = 0
            for c in range(8):
                word |= (s["active"][c] & 1) << c
                word |= (s["epoch"][c] & 15) << (8 + 4 * c)
                word |= (s["locked"][c] & 1) << (64 + c)
                word |= (s["freq"][c] & 0xFFFF) << (72 + 16 * c)
                word |= (s["timing"][c] & DSN_MASK) << (200 + 24 * c)
            word |= (s["dsn"] & DSN_MASK) << 40
            state_lines.append("%098x" % word)
        dump("state.hex", state_lines)


class Cell:
    """Synthetic visit results of one cell on one carrier, a half-frame apart."""

    def __init__(self, case, carrier, rng):
        self.case = case
        self.carrier = carrier
        self.rng = rng
        first = (case.slot * carrier + case.slot + 1) % 64
        self.start = (64 * rng.randint(100, 20000) + first) & DSN_MASK
        self.peak = (self.start + rng.randint(0, 63)) & DSN_MASK
        self.nid2 = rng.randint(0, 2)
        self.phase = rng.uniform(0, 6.283)
        self.step = rng.uniform(-0.6, 0.6)
        self.drift = rng.choice([-1, 0, 0, 1])

    def corr(self):
        amplitude = self.rng.randint(2000, 32000)
        i = int(round(amplitude * math.cos(self.phase)))
        q = int(round(amplitude * math.sin(self.phase)))
        i = max(-32768, min(32767, i))
        q = max(-32768, min(32767, q))
        return pack_iq(i, q)

    def next_visit(self, kind=None):
        rng = self.rng
        if kind is None:
            kind = rng.choices(["hit", "miss", "other", "between"], [70, 12, 8, 10])[0]
        epoch = self.case.mixer.epoch[self.carrier]
        if kind == "between":
            # a visit whose windows miss the tracked peak
            skip = 64 * rng.randint(1, 30)
            start = (self.start + skip) & DSN_MASK
            found = rng.random() < 0.3
            pos = (start + rng.randint(0, 63)) & DSN_MASK
            return {"carrier": self.carrier, "epoch": epoch, "found": int(found),
                    "nid2": rng.randint(0, 2), "pos": pos, "corr": self.corr()}
        self.start = (self.start + 4800) & DSN_MASK
        self.peak = (self.peak + 4800 + self.drift) & DSN_MASK
        if not (0 <= ((self.peak - self.start) & DSN_MASK) < 64):
            self.peak = (self.start + 32) & DSN_MASK
        self.phase += self.step
        if kind == "hit":
            pos = self.peak
            found, nid2 = 1, self.nid2
        elif kind == "miss":
            pos = (self.start + rng.randint(0, 63)) & DSN_MASK
            found, nid2 = 0, rng.randint(0, 2)
        else:
            pos = (self.start + rng.randint(0, 63)) & DSN_MASK
            found, nid2 = 1, rng.randint(0, 2)
        return {"carrier": self.carrier, "epoch": epoch, "found": found,
                "nid2": nid2, "pos": pos, "corr": self.corr()}


def visit_hop(case, carrier, block):
    # the odd hop of sample E + SLOT, after which the visit result is published
    sample = 64 * block + case.slot * carrier + 2 * case.slot - 1
    return 2 * sample + 1


def case_random():
    case = Case("random", 4, 1)
    rng = case.rng
    cells = {c: Cell(case, c, rng) for c in range(8)}
    for c in range(8):
        case.regs.cfg_drift[c] = rng.randint(-300, 300)
    for c in range(5):
        case.regs.write_carrier(c, 1, rng.randint(0, 15), rng.randint(-32768, 32767))

    for h in range(900):
        gap = HOP_CYCLES if rng.random() < 0.7 else rng.randint(73, 140)
        drop = None
        if rng.random() < 0.08:
            drop = (rng.randint(0, 71), rng.choice([1, 2, 5, 40, rng.randint(1, 200)]))
        visit = None
        offset = 0
        if h % 4 == 3 and not 596 <= h <= 606 and not 745 <= h <= 752 and not 783 <= h <= 789:
            active = [c for c in range(8) if case.mixer.active[c]]
            choices = [c for c in active if case.visit_allowed(c)]
            if choices:
                c = rng.choice(choices)
                visit = cells[c].next_visit()
                if rng.random() < 0.05:
                    visit["epoch"] = (visit["epoch"] - 1) & 15
                offset = rng.randint(0, 71)
        if h % 97 == 50:
            c = rng.randint(0, 7)
            case.regs.write_carrier(c, rng.randint(0, 1), rng.randint(0, 15), rng.randint(-32768, 32767))
        if h % 131 == 70:
            c = rng.randint(0, 7)
            case.regs.write_carrier(c, case.regs.cfg_enable[c], case.regs.cfg_bin[c], case.regs.cfg_freq[c])
        if h % 211 == 100:
            c = rng.randint(0, 7)
            case.regs.write_carrier(c, 1, rng.randint(0, 15), rng.randint(-32768, 32767))
            case.regs.write_carrier(c, 1, rng.randint(0, 15), rng.randint(-32768, 32767))
        if h == 600:
            case.regs.clear()
            for c in range(8):
                case.regs.cfg_drift[c] = rng.randint(-300, 300)
            case.regs.loop_gains = 0x20A05
        if h == 650:
            for c in range(8):
                case.regs.write_carrier(c, 1, rng.randint(0, 15), rng.randint(-32768, 32767))
        extreme = rng.random() < 0.05
        reset = h in (750, 751 + 2 * 64 * 0 + 37)
        if reset:
            gap, drop = 120, None
        case.hop(gap=gap, bins=case.random_bins(extreme), visit=visit, visit_offset=offset,
                 drop=drop, reset=reset)
    return case


def slot_case(name, num_lanes, carriers, blocks, seed, sweep=False, retune=None, hit_every=1):
    case = Case(name, num_lanes, seed)
    rng = case.rng
    cells = {c: Cell(case, c, rng) for c in carriers}
    for c in carriers:
        case.regs.cfg_drift[c] = rng.choice([-700, -90, 150, 411])
        case.regs.write_carrier(c, 1, rng.randint(0, 15), rng.randint(-8000, 8000))

    schedule = {}
    visit_count = 0
    for block in range(1, blocks):
        for c in carriers:
            schedule[visit_hop(case, c, block)] = c

    total = 2 * 64 * blocks + 4
    for h in range(total):
        visit = None
        offset = 0
        if h in schedule and case.mixer.active[schedule[h]]:
            c = schedule[h]
            kind = "hit" if visit_count % hit_every == 0 else "miss"
            visit = cells[c].next_visit(kind)
            if sweep:
                offset = (visit_count * 37) % HOP_CYCLES
            else:
                offset = min(71, 30 + 2 * c + rng.randint(0, 8))
            visit_count += 1
            if retune is not None and c == retune[0] and h >= retune[1] and len(retune) == 2:
                # retune right after this visit, so it takes effect at the next configuration point
                case.hop(visit=visit, visit_offset=offset)
                case.regs.write_carrier(c, 1, rng.randint(0, 15), rng.randint(-8000, 8000))
                retune.append(True)
                continue
        case.hop(visit=visit, visit_offset=offset)
    return case


def spacing_gaps(count, num_lanes, rng):
    window, least = SPAN_LEAST[4 if num_lanes >= 4 else 3]
    most = (HOP_CYCLES * window - least) // (HOP_CYCLES - HOP_LEAST)

    # the longest run of closest hops that the window allows, three times over
    gaps = []
    for _ in range(3):
        gaps += [HOP_LEAST] * most + [HOP_CYCLES] * (window - most)

    while len(gaps) < count:
        choice = rng.choices([HOP_LEAST, rng.randint(65, 71), HOP_CYCLES, rng.randint(73, 90)],
                             [60, 10, 25, 5])[0]
        needed = least - sum(gaps[len(gaps) - window + 1:])
        gaps.append(max(choice, needed))
    return gaps[:count]


def spacing_case(name, num_lanes, blocks, seed):
    # every carrier with a result at every visit slot, hops 64 and 72 enabled cycles apart
    case = Case(name, num_lanes, seed)
    rng = case.rng
    carriers = list(range(case.num_carriers))
    cells = {c: Cell(case, c, rng) for c in carriers}
    for c in carriers:
        case.regs.cfg_drift[c] = rng.choice([-700, -90, 150, 411])
        case.regs.write_carrier(c, 1, rng.randint(0, 15), rng.randint(-8000, 8000))

    schedule = {}
    for block in range(1, blocks):
        for c in carriers:
            schedule[visit_hop(case, c, block)] = c

    total = 2 * 64 * blocks + 4
    gaps = [HOP_CYCLES] + spacing_gaps(total - 1, num_lanes, rng)
    visit_count = 0
    retune_hop = 2 * 64 * (blocks // 2)
    for h in range(total):
        visit = None
        offset = 0
        if h in schedule and case.mixer.active[schedule[h]]:
            c = schedule[h]
            visit = cells[c].next_visit("hit" if visit_count % 5 else "other")
            offset = rng.randint(0, HOP_LEAST - 1)
            visit_count += 1
        drop = None
        if rng.random() < 0.5:
            drop = (rng.randint(0, HOP_LEAST - 1), rng.choice([1, 3, 6, 7, 8, rng.randint(9, 60)]))
        if h == retune_hop:
            case.regs.write_carrier(1, 1, rng.randint(0, 15), rng.randint(-8000, 8000))
        case.hop(gap=gaps[h], visit=visit, visit_offset=offset, drop=drop)
    return case


def main():
    makers = {
        "random": case_random,
        "single_carrier": lambda: slot_case("single_carrier", 4, [0], 8, 2, retune=[0, 2 * 64 * 4]),
        "retune": lambda: slot_case("retune", 4, list(range(8)), 6, 3, retune=[0, 2 * 64 * 2]),
        "sweep": lambda: slot_case("sweep", 4, list(range(8)), 10, 4, sweep=True),
        "lanes3": lambda: slot_case("lanes3", 3, list(range(6)), 4, 5),
        "spacing": lambda: spacing_case("spacing", 4, 8, 6),
        "spacing_lanes3": lambda: spacing_case("spacing_lanes3", 3, 5, 7),
    }
    names = sys.argv[1:] or list(makers)
    unknown = [name for name in names if name not in makers]
    if unknown:
        raise SystemExit("unknown case %s" % ", ".join(unknown))
    for name in names:
        case = makers[name]()
        case.write()
        print("%-16s hops %5d  outputs %5d  context writes %5d  reports %3d" % (
            case.name, len(case.hops), len(case.mix), len(case.words), len(case.reports)))


if __name__ == "__main__":
    main()
