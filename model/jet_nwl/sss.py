import numpy as np

from .fixedpoint import pack_iq, round_shift, saturate, unpack_iq, wrap
from .lte_pss import frequency_sequence, subcarriers
from .lte_sss import C_BITS, S_BITS, Z_BITS, index_table

DSN_BITS = 24
DSN_MASK = (1 << DSN_BITS) - 1
HALF_FRAME = 4800
SSS_OFFSET = 69
LEAD = SSS_OFFSET + 1
GUARD = 56
RELEASE = 63 + GUARD
TARGET_BITS = 13
TARGET_MASK = (1 << TARGET_BITS) - 1
# A window that overlaps a cell's PSS or SSS symbol starts at most 137 samples (two symbols with their
# cyclic prefix) before the cell's PSS window and at most 63 samples after it.
BEFORE = 137
AFTER = 132
ENTRIES = 2
REPORT_KIND = 2
DROP_MAX = 0xFFFF
COEFF_SCALE = 14


def carriers_for(num_lanes):
    return 6 if num_lanes == 3 else 8


def sdiff(a, b):
    return wrap((a - b) & DSN_MASK, DSN_BITS)


def bit_reverse(value, bits=6):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def quantize(value):
    return int(np.floor(value * (1 << COEFF_SCALE) + 0.5))


def twiddle(k):
    w = np.exp(-2j * np.pi * k / 64)
    return quantize(w.real), quantize(w.imag)


def equalizer_coefficient(nid2, n):
    # conjugate PSS value, turned by the half sample that the SSS window starts earlier
    f = int(subcarriers()[n])
    g = np.conj(frequency_sequence(nid2)[n]) * np.exp(-1j * np.pi * f / 64)
    return quantize(g.real), quantize(g.imag)


def subcarrier_address(n):
    f = int(subcarriers()[n])
    return bit_reverse(f % 64)


TWIDDLES = [twiddle(k) for k in range(32)]
COEFFICIENTS = [[equalizer_coefficient(nid2, n) for n in range(62)] for nid2 in range(3)]
ADDRESSES = [subcarrier_address(n) for n in range(62)]
INDEX_TABLE = index_table()


def butterfly(a, b, w):
    # one complex butterfly of the decimation-in-frequency transform, halved
    ar, ai = a
    br, bi = b
    wr, wi = w
    sum_r = saturate(round_shift(ar + br, 1), 16)
    sum_i = saturate(round_shift(ai + bi, 1), 16)
    dr = ar - br
    di = ai - bi
    prod_r = dr * wr - di * wi
    prod_i = dr * wi + di * wr
    out_r = saturate(round_shift(prod_r, COEFF_SCALE + 1), 16)
    out_i = saturate(round_shift(prod_i, COEFF_SCALE + 1), 16)
    return (sum_r, sum_i), (out_r, out_i)


def split_word(word):
    return unpack_iq(word & 0xFFFFFFFF), unpack_iq((word >> 32) & 0xFFFFFFFF)


def join_word(sss, pss):
    return (pack_iq(*pss) << 32) | pack_iq(*sss)


def transform(memory):
    # in place, natural order in, bit-reversed order out; returns the OR of the outputs' one's-complement magnitudes
    magnitude = 0
    for stage in range(6):
        span = 32 >> stage
        for j in range(32):
            a = ((j >> (5 - stage)) << (6 - stage)) | (j & (span - 1))
            b = a + span
            w = TWIDDLES[(j & (span - 1)) << stage]
            sss_a, pss_a = split_word(memory[a])
            sss_b, pss_b = split_word(memory[b])
            sss_a, sss_b = butterfly(sss_a, sss_b, w)
            pss_a, pss_b = butterfly(pss_a, pss_b, w)
            memory[a] = join_word(sss_a, pss_a)
            memory[b] = join_word(sss_b, pss_b)
            if stage == 5:
                for value in sss_a + pss_a + sss_b + pss_b:
                    magnitude |= value if value >= 0 else ~value
    return magnitude


def detect(memory, nid2):
    magnitude = transform(memory)
    shift = max(0, 2 * magnitude.bit_length() - 13)

    # equalize and descramble by c0, c1
    soft = [0] * 62
    total = 0
    for n in range(62):
        address = ADDRESSES[n]
        (ys_r, ys_i), (yp_r, yp_i) = split_word(memory[address])
        g_r, g_i = COEFFICIENTS[nid2][n]
        h_r = saturate(round_shift(yp_r * g_r - yp_i * g_i, COEFF_SCALE), 16)
        h_i = saturate(round_shift(yp_r * g_i + yp_i * g_r, COEFF_SCALE), 16)
        z = saturate(round_shift(ys_r * h_r + ys_i * h_i, shift), 16)
        k = n >> 1
        c_bit = C_BITS[(k + nid2 + 3 * (n & 1)) % 31]
        e = saturate(-z, 16) if c_bit else z
        memory[address] = e & 0xFFFF
        soft[n] = e
        total += abs(e)

    # m-sequence tests, even subcarriers first
    best = []
    for parity in range(2):
        best_value = None
        best_m = 0
        shift_z = best[0][1] % 8 if parity else 0
        for m in range(31):
            acc = 0
            for k in range(31):
                e = wrap(memory[ADDRESSES[2 * k + parity]] & 0xFFFF, 16)
                negative = S_BITS[(k + m) % 31]
                if parity:
                    negative ^= Z_BITS[(k + shift_z) % 31]
                acc += -e if negative else e
            if best_value is None or acc > best_value:
                best_value = acc
                best_m = m
        best.append((best_value, best_m))
    (even_value, m_even), (odd_value, m_odd) = best

    # identity and frame timing
    found = False
    nid1 = 0
    subframe = 0
    for index, (m0, m1) in enumerate(INDEX_TABLE):
        if (m0, m1) == (m_even, m_odd):
            found, nid1, subframe = True, index, 0
        elif (m0, m1) == (m_odd, m_even):
            found, nid1, subframe = True, index, 1

    # share of the soft energy that agrees with the sequences, in 1/256
    agree = max(even_value, 0) + max(odd_value, 0)
    metric = 0 if total == 0 else (512 * agree + total) // (2 * total)

    return {
        "found": found,
        "nid1": nid1,
        "subframe": subframe,
        "metric": metric,
        "m_even": m_even,
        "m_odd": m_odd,
        "even": even_value,
        "odd": odd_value,
        "total": total,
        "shift": shift,
        "soft": soft,
    }


class Record:
    def __init__(self):
        self.valid = False
        self.nid2 = 0
        self.target = 0
        self.metric = 0

    def copy(self):
        other = Record()
        other.valid, other.nid2, other.target, other.metric = self.valid, self.nid2, self.target, self.metric
        return other


class Slot:
    def __init__(self):
        self.entries = [Record() for _ in range(ENTRIES)]
        self.served = Record()
        # the last peak dropped for want of an entry, compared without the modulo
        self.dropped = Record()
        self.epoch = 0


def ahead(target, dsn):
    return (target - dsn) & TARGET_MASK


def fold(d):
    # a distance modulo a half-frame, between -2,400 and 2,399
    return (d + HALF_FRAME // 2) % HALF_FRAME - HALF_FRAME // 2


def window_of(d):
    # a window d samples after a PSS window overlaps that cell's PSS or SSS symbol
    return -BEFORE <= d <= AFTER


def report_word(carrier, epoch, nid2, nid1, subframe, position, metric):
    word = REPORT_KIND << 60
    word |= (carrier & 0x7) << 57
    word |= (epoch & 0xF) << 53
    word |= (3 * nid1 + nid2) << 44
    word |= nid1 << 36
    word |= nid2 << 34
    word |= subframe << 33
    word |= (position & DSN_MASK) << 9
    word |= metric & 0x1FF
    return word


def cell_value(valid, identity, subframe, epoch):
    if not valid:
        return 0
    return (1 << 31) | (epoch << 12) | (subframe << 9) | identity


class Sss:
    def __init__(self, num_lanes=4):
        if not 3 <= num_lanes <= 6:
            raise ValueError("num_lanes must be 3 to 6")
        self.num_lanes = num_lanes
        self.num_carriers = carriers_for(num_lanes)
        self.report_enable = 0x7
        self.memory = [0] * 64
        self.reset()

    def reset(self):
        # the scratch memory keeps its contents
        self.dsn = None
        self.epochs = [0] * 8
        self.incoming = None
        self.slots = [Slot() for _ in range(8)]
        self.last_carrier = self.num_carriers - 1
        self.busy = False
        self.capture = None
        self.cells = [(False, 0, 0, 0)] * 8
        self.peak_drops = 0
        self.captures = []

    def set_report_enable(self, bits):
        self.report_enable = bits

    @property
    def cell(self):
        values = []
        for c in range(8):
            valid, identity, subframe, epoch = self.cells[c]
            # every enable or disable starts a new epoch, so the epoch alone tells a changed carrier
            live = valid and self.epochs[c] == epoch
            values.append(cell_value(live, identity, subframe, epoch))
        return values

    def _drop(self):
        self.peak_drops = min(self.peak_drops + 1, DROP_MAX)

    def peak(self, event):
        # a peak joins the pending table at the next decimated sample
        if self.incoming is not None:
            self._drop()
            return []
        self.incoming = {
            "carrier": event["carrier"] & 0x7,
            "epoch": event["epoch"] & 0xF,
            "nid2": event["nid2"] & 0x3,
            "target": (event["pos"] + HALF_FRAME) & DSN_MASK,
            "metric": event["metric"] & DSN_MASK,
        }
        return []

    def sample(self, carrier, dsn, i, q, first, active, epochs):
        words = []
        dsn &= DSN_MASK
        if self.dsn is None or dsn != self.dsn:
            words = self._boundary(dsn, active, [e & 0xF for e in epochs])
        self.epochs = [e & 0xF for e in epochs]
        self._capture(carrier, dsn, pack_iq(i, q))
        return words

    def _capture(self, carrier, dsn, data):
        cap = self.capture
        if not self.busy or cap["complete"] or carrier != cap["carrier"]:
            return
        offset = sdiff(dsn, cap["target"])
        if -SSS_OFFSET <= offset <= -SSS_OFFSET + 63:
            self.memory[offset + SSS_OFFSET] = data
        elif 0 <= offset <= 63:
            self.memory[offset] = (data << 32) | (self.memory[offset] & 0xFFFFFFFF)
            if offset == 63:
                cap["complete"] = True
                cap["result"] = detect(self.memory, cap["nid2"])

    def _boundary(self, n, active, epochs):
        words = []
        self.dsn = n
        peak = self.incoming
        self.incoming = None

        def live(c, epoch):
            return (active >> c) & 1 and epochs[c] == epoch

        # release or abort of the capture
        if self.busy:
            cap = self.capture
            offset = sdiff(n, cap["target"])
            if offset >= RELEASE:
                result = cap["result"]
                if (not cap["discard"] and cap["complete"] and live(cap["carrier"], cap["epoch"])
                        and result["found"]):
                    c = cap["carrier"]
                    self.cells[c] = (True, 3 * result["nid1"] + cap["nid2"], result["subframe"], cap["epoch"])
                    if self.report_enable & 2:
                        words.append(report_word(c, cap["epoch"], cap["nid2"], result["nid1"],
                                                 result["subframe"], cap["target"], result["metric"]))
                self.busy = False
            elif not live(cap["carrier"], cap["epoch"]):
                if offset <= -SSS_OFFSET:
                    self.busy = False
                else:
                    cap["discard"] = True

        # cells of changed carriers
        for c in range(8):
            valid, identity, subframe, epoch = self.cells[c]
            if valid and not live(c, epoch):
                self.cells[c] = (False, identity, subframe, epoch)

        # pending table, carriers in turn from the one after the last served
        armed = False
        for k in range(1, self.num_carriers + 1):
            h = (self.last_carrier + k) % self.num_carriers
            slot = self.slots[h]

            # drop on an epoch change, else move passed targets on a half-frame
            same = live(h, slot.epoch)
            slot.epoch = epochs[h]
            for record in slot.entries + [slot.served]:
                if record.valid and not same:
                    record.valid = False
                elif record.valid and ahead(record.target, n) < LEAD:
                    record.target = (record.target + HALF_FRAME) & TARGET_MASK
            if slot.dropped.valid and (not same or ahead(slot.dropped.target, n) < LEAD):
                slot.dropped.valid = False

            # insert the peak
            if peak is not None and peak["carrier"] == h:
                rel_new = (peak["target"] - n) & DSN_MASK
                if live(h, peak["epoch"]) and LEAD <= rel_new < LEAD + HALF_FRAME:
                    self._insert(slot, h, peak, n, rel_new)

            # choose the next capture
            if not self.busy and not armed:
                pick = self._pick(slot, n)
                if pick is not None:
                    entry = slot.entries[pick]
                    target = (n + ahead(entry.target, n)) & DSN_MASK
                    self.capture = {
                        "carrier": h,
                        "nid2": entry.nid2,
                        "epoch": epochs[h],
                        "target": target,
                        "metric": entry.metric,
                        "discard": False,
                        "complete": False,
                        "result": None,
                    }
                    self.captures.append((h, entry.nid2, target))
                    self.busy = True
                    armed = True
                    self.last_carrier = h
                    slot.served = entry.copy()
                    entry.valid = False
        return words

    def _insert(self, slot, h, peak, n, rel_new):
        metric = peak["metric"]
        cap = self.capture if self.busy and self.capture["carrier"] == h else None
        valid = [e for e in slot.entries if e.valid]
        d_cap = sdiff(peak["target"], cap["target"]) if cap is not None else 0
        d_entry = [fold(rel_new - ahead(e.target, n)) for e in valid]

        # a window of a cell that is at least as strong is merged with it, and nothing changes
        if cap is not None and metric <= cap["metric"] and window_of(d_cap):
            return
        if any(metric <= e.metric and window_of(d) for e, d in zip(valid, d_entry)):
            return

        # A stronger peak takes the capture or else the first entry whose target is a window of its cell,
        # but a window of the cell served last takes no entry of another cell.
        if cap is not None and metric > cap["metric"] and window_of(-d_cap):
            if cap["discard"]:
                return
            if sdiff(n, cap["target"]) >= -SSS_OFFSET:
                raise AssertionError("sss: capture moved after its SSS window started")
            cap["nid2"] = peak["nid2"]
            cap["target"] = peak["target"]
            cap["metric"] = metric
            slot.served.target = peak["target"] & TARGET_MASK
            self.captures[-1] = (h, cap["nid2"], cap["target"])
            return
        served = slot.served
        rel_served = ahead(served.target, n)
        in_served = served.valid and window_of(fold(rel_new - rel_served))
        for e, d in zip(valid, d_entry):
            if in_served and not window_of(fold(ahead(e.target, n) - rel_served)):
                continue
            if metric > e.metric and window_of(-d):
                e.nid2 = peak["nid2"]
                e.target = peak["target"] & TARGET_MASK
                e.metric = metric
                return

        # A new cell takes a free entry. A window of the cell of the last dropped peak takes none, so that
        # cell's weaker windows are not taken for new cells once an entry frees; its turn comes in a later
        # half-frame.
        dropped = slot.dropped
        free = [e for e in slot.entries if not e.valid]
        if free and not (dropped.valid and window_of(rel_new - ahead(dropped.target, n))):
            free[0].valid = True
            free[0].nid2 = peak["nid2"]
            free[0].target = peak["target"] & TARGET_MASK
            free[0].metric = metric
        else:
            self._drop()
            dropped.valid = True
            dropped.target = peak["target"] & TARGET_MASK

    def _pick(self, slot, n):
        valid = [e.valid for e in slot.entries]
        if not any(valid):
            return None
        if valid[0] != valid[1]:
            return 0 if valid[0] else 1
        rel = [ahead(e.target, n) for e in slot.entries]
        served = slot.served
        match = [served.valid and window_of(fold(rel[i] - ahead(served.target, n))) for i in range(ENTRIES)]
        if match[0] != match[1]:
            return 1 if match[0] else 0
        return 1 if rel[1] < rel[0] else 0
