#!/usr/bin/env python3
import copy
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from jet_nwl.correlator import metric_of  # noqa: E402
from jet_nwl.fixedpoint import pack_iq, unpack_iq  # noqa: E402
from jet_nwl.loop import Loop  # noqa: E402
from jet_nwl.mixer import Mixer, carriers_and_slot  # noqa: E402

HOP_CYCLES = 72
DSN_MASK = (1 << 24) - 1
HALF_FRAME = 4800
PEAK_THRESHOLD = 0x1000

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
        self.tracking = []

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
                data |= (v["metric"] & 0xFFFFFF) << 67
                word |= data << 32
            word |= (1 if h["check_status"] else 0) << 16
            if h["reset"]:
                word |= 1 << 98
            if h["drop"] is not None:
                offset, length = h["drop"]
                word |= (offset & 0x7F) << 17
                word |= (length & 0xFF) << 24
            hop_lines.append("%032x" % word)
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

        tracking_lines = []
        for hop_index, carrier, timing, locked in sorted(self.tracking):
            word = (hop_index & 0xFFFF) << 56
            word |= (carrier & 7) << 52
            if timing is not None:
                word |= 1 << 48
                word |= (timing[0] & DSN_MASK) << 24
                word |= timing[1] & DSN_MASK
            if locked is not None:
                word |= 1 << 49
                word |= (locked & 1) << 50
            tracking_lines.append("%018x" % word)
        if tracking_lines:
            dump("tracking.hex", tracking_lines)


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

    def result(self, found, nid2, pos):
        # the metric that the correlator gives for the value
        corr = self.corr()
        return {"carrier": self.carrier, "epoch": self.case.mixer.epoch[self.carrier], "found": int(found),
                "nid2": nid2, "pos": pos, "corr": corr, "metric": metric_of(*unpack_iq(corr))}

    def next_visit(self, kind=None):
        rng = self.rng
        if kind is None:
            kind = rng.choices(["hit", "miss", "other", "between"], [70, 12, 8, 10])[0]
        if kind == "between":
            # a visit whose windows miss the tracked peak
            skip = 64 * rng.randint(1, 30)
            start = (self.start + skip) & DSN_MASK
            found = rng.random() < 0.3
            pos = (start + rng.randint(0, 63)) & DSN_MASK
            return self.result(found, rng.randint(0, 2), pos)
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
        return self.result(found, nid2, pos)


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


class Tracked:
    """Visit results of one carrier from the windows of a cell, half-frame by half-frame, with
    the expected window start and lock state that the tracking rules give after each visit."""

    def __init__(self, case, carrier, first_block, rng):
        self.carrier = carrier
        self.rng = rng
        first = (case.slot * carrier + case.slot + 1) % 64
        self.base = 64 * first_block + first
        self.visits = []
        self.position = None
        self.locked = 0
        # tolerance of the asserted window start, for the timing loop's half-sample steps
        self.slack = 1

    def half_frame(self, n, windows, events, empty=()):
        # windows: (position, nid2, metric) from the start of the half-frame's first visit range,
        # or (position, nid2, metric, range) for a window that another visit range reports;
        # events: visit range -> (expected window start after the visit, hits after it)
        origin = self.base + HALF_FRAME * n

        def visit_range(window):
            return window[3] if len(window) > 3 else window[0] // 64

        ranges = sorted(set(visit_range(w) for w in windows) | set(empty) | set(events))
        for k in ranges:
            inside = [w for w in windows if visit_range(w) == k]
            visit = self.result(origin, k, inside)
            if k in events:
                position, hits = events[k]
                self.position = origin + position
                self.locked |= int(hits >= 3)
            target = None
            if self.position is not None:
                target = (self.position - self.slack, self.position + self.slack)
            self.visits.append((visit, target, self.locked))

    def result(self, origin, k, inside):
        rng = self.rng
        if inside:
            position, nid2, metric = max(inside, key=lambda w: (w[2], -w[0]))[:3]
        else:
            position, nid2, metric = 64 * k + rng.randint(0, 63), rng.randint(0, 2), rng.randint(300, 3800)
        corr = metric_corr(metric, rng)
        metric = metric_of(*unpack_iq(corr))
        return {"carrier": self.carrier, "found": int(metric >= PEAK_THRESHOLD), "nid2": nid2,
                "pos": (origin + position) & DSN_MASK, "corr": corr, "metric": metric}


def metric_corr(metric, rng):
    # a correlation value whose metric has the same bits 23 to 8 as the one asked for
    phase = rng.uniform(0, 2 * math.pi)
    best = None
    for step in range(-20, 21):
        magnitude = math.sqrt(metric * 256) + step / 4
        i = max(-32768, min(32767, int(round(magnitude * math.cos(phase)))))
        q = max(-32768, min(32767, int(round(magnitude * math.sin(phase)))))
        error = abs(metric_of(i, q) - metric)
        if metric_of(i, q) >> 8 == metric >> 8 and (best is None or error < best[0]):
            best = (error, pack_iq(i, q))
    return best[1]


def tracked_case(name, builders, seed):
    case = Case(name, 4, seed)
    rng = case.rng
    carriers = {}
    for c, bin_index, freq, first_block, build in builders:
        case.regs.write_carrier(c, 1, bin_index, freq)
        carriers[c] = Tracked(case, c, first_block, rng)
        build(carriers[c], rng)

    schedule = {}
    for c, carrier in carriers.items():
        for index in range(len(carrier.visits)):
            schedule[visit_hop(case, c, index + 1)] = (c, index)
    last = max(schedule)

    for h in range(last + 8):
        visit = None
        offset = 0
        if h in schedule:
            c, index = schedule[h]
            visit, target, locked = carriers[c].visits[index]
            visit = dict(visit, epoch=case.mixer.epoch[c])
            offset = rng.randint(0, HOP_CYCLES - 1)
            case.tracking.append((h + 2, c, target, locked))
        case.hop(visit=visit, visit_offset=offset)

    # the model must agree with what the case asserts of the tracked window and the lock
    for h, c, target, locked in case.tracking:
        timing = case.states[h]["timing"][c]
        if target is not None and not target[0] <= timing <= target[1]:
            raise SystemExit("%s: carrier %d tracks %d at hop %d in the model, the case asserts %d to %d"
                             % (name, c, timing, h, target[0], target[1]))
        if case.states[h]["locked"][c] != locked:
            raise SystemExit("%s: carrier %d locked %d at hop %d in the model, the case asserts %d"
                             % (name, c, case.states[h]["locked"][c], h, locked))
    return case


def vary(rng, metric, spread=0.04):
    return int(metric * rng.uniform(1 - spread, 1 + spread))


def strong_cell(pss, sss, partial, nid2_pss, nid2_sss, metrics, half_frames=4, sss_shift=0):
    # the SSS symbol's window, and a window half over the PSS, come before the PSS
    assert sss // 64 < pss // 64 and (partial is None or sss // 64 < partial // 64 < pss // 64)

    def build(carrier, rng):
        for n in range(half_frames):
            windows = [(sss - sss_shift * (n % 2), nid2_sss, vary(rng, metrics[0])),
                       (pss, nid2_pss, vary(rng, metrics[2]))]
            events = {pss // 64: (pss + HALF_FRAME, n + 1)}
            if partial is not None:
                windows.append((partial, nid2_pss, vary(rng, metrics[1])))
            if n == 0:
                events[sss // 64] = (sss + HALF_FRAME, 1)
                if partial is not None:
                    events[partial // 64] = (partial + HALF_FRAME, 1)
            carrier.half_frame(n, windows, events, empty=(pss // 64 + 1, 40))
    return build


def weak_then_strong(weak, offset, metrics, nid2s=(0, 0), late=1, half_frames=4, miss=False, spread=0.04):
    # a weak window acquired first and a stronger one at weak + offset from half-frame late on,
    # taken where it is first seen and then hit
    strong = weak + offset
    assert weak // 64 != strong // 64 and abs(offset) <= 137

    def build(carrier, rng):
        for n in range(half_frames):
            windows = [(weak, nid2s[0], vary(rng, metrics[0], spread))]
            events = {}
            if n < late:
                events[weak // 64] = (weak + HALF_FRAME, n + 1)
            else:
                # the stronger window moves by a sample at times, within its visit range
                shift = int(n > late and strong % 64 != 63 and rng.random() < 0.5)
                windows.append((strong + shift, nid2s[1], vary(rng, metrics[1], spread)))
                events[strong // 64] = (strong + HALF_FRAME, n - late + 1)
            if n == late and offset > 0:
                events[weak // 64] = (weak + HALF_FRAME, 0 if miss else n + 1)
                if miss:
                    windows = windows[1:]
            carrier.half_frame(n, windows, events)
    return build


def weak_kept(weak, offset, metrics, nid2s=(0, 0), first=1, half_frames=4, misses=(), spread=0.04):
    # a stronger window at weak + offset from half-frame first on that the loop must not take;
    # in the half-frames of misses the tracked window is not found
    strong = weak + offset
    assert weak // 64 != strong // 64

    def build(carrier, rng):
        hits = 0
        for n in range(half_frames):
            windows = []
            if n not in misses:
                windows.append((weak, nid2s[0], vary(rng, metrics[0], spread)))
            if n >= first:
                windows.append((strong, nid2s[1], vary(rng, metrics[1], spread)))
            hits = 0 if n in misses else hits + 1
            carrier.half_frame(n, windows, {weak // 64: (weak + HALF_FRAME, hits)})
    return build


def raised_by_hit(weak, offset, metrics, half_frames=4):
    # acquired on a weak result, then hit with a stronger one, so a window between the two is not taken
    def build(carrier, rng):
        for n in range(half_frames):
            windows = [(weak, 0, metrics[0] if n == 0 else vary(rng, metrics[1]))]
            if n > 0:
                windows.append((weak + offset, 1, vary(rng, metrics[2])))
            carrier.half_frame(n, windows, {weak // 64: (weak + HALF_FRAME, n + 1)})
    return build


def alone(position, nid2, metric, half_frames):
    # one window found and hit in every half-frame
    def build(carrier, rng):
        for n in range(half_frames):
            windows = [(position, nid2, vary(rng, metric))]
            carrier.half_frame(n, windows, {position // 64: (position + HALF_FRAME, n + 1)})
    return build


def strong_after(weak, offset, metrics, nid2s=(0, 0), half_frames=4):
    # a stronger window later in the half-frame of the acquisition, taken there
    strong = weak + offset
    assert weak // 64 < strong // 64 and offset <= 137

    def build(carrier, rng):
        for n in range(half_frames):
            windows = [(weak, nid2s[0], vary(rng, metrics[0])), (strong, nid2s[1], vary(rng, metrics[1]))]
            events = {strong // 64: (strong + HALF_FRAME, n + 1)}
            if n == 0:
                events[weak // 64] = (weak + HALF_FRAME, 1)
            carrier.half_frame(n, windows, events)
    return build


def locked_then_near(build_first, tracked, nid2, near, metric, half_frames, lock_half_frames=3):
    # after the lock, a much stronger window near the tracked one that must not be taken
    for offset in near:
        assert tracked // 64 != (tracked + offset) // 64 and abs(offset) <= 137

    def build(carrier, rng):
        build_first(carrier, rng)
        for n in range(lock_half_frames, half_frames):
            offset = near[(n - lock_half_frames) % len(near)]
            windows = [(tracked, nid2, vary(rng, 30000)), (tracked + offset, (nid2 + 1) % 3, vary(rng, metric))]
            carrier.half_frame(n, windows, {tracked // 64: (tracked + HALF_FRAME, n + 1)})
    return build


def window_edge(track, side, metric, signs, nid2=0, reported_late=False):
    # a window at lag 0 (side -1) or 63 (side 1) of the expected visit, also seen one sample away
    # by the visit beside it, a few percent above or below M as signs give
    assert track % 64 == (0 if side < 0 else 63)
    assert side > 0 or signs[0] is None or reported_late

    def build(carrier, rng):
        carrier.slack = 0
        last = None
        for n, sign in enumerate(signs):
            strength = vary(rng, metric, 0.03)
            windows = [(track, nid2, strength)]
            if sign is not None:
                # M is the last hit's metric, which for the visit after is this half-frame's
                reference = strength if side > 0 or (n == 0 and reported_late) else last
                beside = int(reference * (1 + sign * rng.uniform(0.015, 0.04)))
                assert (beside >> 8 > reference >> 8) == (sign > 0) and beside >> 8 != reference >> 8
                if n == 0 and reported_late:
                    # the visit order never gives e + 4,800 = -1, but the rule covers it
                    windows.append((track - 1, nid2, beside, track // 64 + 1))
                else:
                    windows.append((track + side, nid2, beside))
            carrier.half_frame(n, windows, {track // 64: (track + HALF_FRAME, n + 1)},
                               empty=(track // 64 + side, track // 64 - side, 40))
            last = strength
    return build


def exact(build):
    # a track that only hits at e = 0, so the window start is asserted to the sample
    def exact_build(carrier, rng):
        carrier.slack = 0
        build(carrier, rng)
    return exact_build


def case_strong_cell():
    # the cell of N_ID1 32 and N_ID2 0 on carrier 0 at reset gains, and three other cells
    return tracked_case("strong_cell", [
        (0, 3, 0, 0, strong_cell(132, 59, 94, 0, 1, (7670, 16306, 41890), sss_shift=3)),
        (2, 7, 1200, 3, strong_cell(197, 124, 161, 1, 2, (6000, 11000, 25000))),
        (5, 12, -3000, 1, strong_cell(127, 57, None, 2, 0, (9000, 0, 60000))),
        (7, 0, 500, 6, strong_cell(158, 90, None, 0, 0, (7000, 0, 12000))),
    ], 11)


def case_stronger_next():
    # stronger windows in the half-frame after the acquisition, before and after the expected visit,
    # and one a sample before the tracked window, in the visit before it, that is kept out
    return tracked_case("stronger_next", [
        (0, 3, 0, 2, weak_then_strong(300, -137, (9000, 30000), (0, 1))),
        (1, 5, 800, 3, weak_kept(320, -1, (12000, 20000), (1, 1))),
        (2, 9, -800, 4, weak_then_strong(254, 2, (8000, 16000))),
        (3, 1, 2000, 5, weak_then_strong(200, 137, (10000, 40000), (2, 0))),
        (4, 14, 0, 6, weak_then_strong(400, -64, (6000, 9000), (2, 0))),
        (5, 6, -1500, 7, weak_then_strong(160, 40, (7000, 50000), (1, 2), miss=True)),
        (6, 11, 300, 8, weak_then_strong(420, -100, (0x2F80, 0x3010), spread=0)),
        (7, 2, -300, 9, weak_then_strong(280, -50, (9000, 26000), late=2, half_frames=5)),
    ], 12)


def case_stronger_far():
    # windows just outside the range, of equal metric bits and far off, against ones just taken
    return tracked_case("stronger_far", [
        (0, 3, 0, 2, weak_kept(300, -138, (9000, 40000))),
        (1, 5, 800, 3, weak_kept(200, 138, (9000, 40000), (1, 1))),
        (2, 9, -800, 4, weak_kept(100, 138, (9000, 40000), first=0)),
        (3, 1, 2000, 5, strong_after(100, 137, (9000, 40000))),
        (4, 14, 0, 6, weak_kept(420, -40, (0x3A10, 0x3AF0), spread=0)),
        (5, 6, -1500, 7, weak_then_strong(250, 30, (0x2F80, 0x3010), spread=0)),
        (6, 11, 300, 8, weak_then_strong(400, -137, (9000, 40000), (2, 2))),
        (7, 2, -300, 9, weak_kept(300, 600, (9000, 200000))),
    ], 13)


def case_stronger_locked():
    # once locked, much stronger windows next to the tracked one are not taken, nor before the lock
    # one weaker than the last hit
    return tracked_case("stronger_locked", [
        (0, 3, 0, 0, locked_then_near(strong_cell(132, 59, 94, 0, 1, (7670, 16306, 41890), half_frames=3),
                                      132, 0, (-50, 60), 200000, 5)),
        (1, 8, 900, 3, locked_then_near(alone(320, 0, 12000, 3),
                                        320, 0, (-1, 100), 150000, 5)),
        (2, 4, -700, 4, weak_kept(254, 2, (8000, 60000), first=3, half_frames=6, misses=(3, 4))),
        (3, 10, 400, 5, raised_by_hit(150, 70, (9000, 30000, 20000))),
    ], 14)


def case_window_edge():
    # a stationary cell on a visit boundary, seen by two visits one sample apart with metrics that
    # differ by noise, and windows two samples away that are still taken
    return tracked_case("window_edge", [
        (0, 4, 0, 2, window_edge(256, -1, 100000, (None, 1, -1, 1, -1))),
        (1, 7, 600, 3, window_edge(319, 1, 100000, (1, -1, 1, -1, 1))),
        (2, 10, -600, 4, window_edge(191, 1, 60000, (-1, 1, -1, 1, -1), nid2=2)),
        (3, 13, 1500, 5, window_edge(384, -1, 60000, (None, -1, 1, -1, 1), nid2=1)),
        (4, 2, -1500, 6, window_edge(128, -1, 100000, (1, 1, -1, 1, 1), reported_late=True)),
        (5, 5, 200, 7, weak_then_strong(256, -2, (90000, 100000), spread=0.03)),
        (6, 8, -200, 8, strong_after(254, 2, (90000, 100000))),
        (7, 11, 0, 9, exact(weak_kept(255, 1, (50000, 100000), (0, 2), first=0, half_frames=5))),
    ], 15)


def main():
    makers = {
        "random": case_random,
        "single_carrier": lambda: slot_case("single_carrier", 4, [0], 8, 2, retune=[0, 2 * 64 * 4]),
        "retune": lambda: slot_case("retune", 4, list(range(8)), 6, 3, retune=[0, 2 * 64 * 2]),
        "sweep": lambda: slot_case("sweep", 4, list(range(8)), 10, 4, sweep=True),
        "lanes3": lambda: slot_case("lanes3", 3, list(range(6)), 4, 5),
        "spacing": lambda: spacing_case("spacing", 4, 8, 6),
        "spacing_lanes3": lambda: spacing_case("spacing_lanes3", 3, 5, 7),
        "strong_cell": case_strong_cell,
        "stronger_next": case_stronger_next,
        "stronger_far": case_stronger_far,
        "stronger_locked": case_stronger_locked,
        "window_edge": case_window_edge,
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
