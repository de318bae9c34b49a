import numpy as np

from .fixedpoint import round_saturate, pack_iq
from .lte_pss import reference_signs

LAGS = 64
WINDOW = 64
BUFFER_DEPTH = 128
FILL_MAX = 127
SPAN = LAGS + WINDOW - 1
DEFAULT_THRESHOLD = 0x001000
REPORT_KIND = 1
DSN_MASK = (1 << 24) - 1


def carriers_for(num_lanes):
    return 6 if num_lanes == 3 else 8


def slot_for(num_lanes):
    return 10 if num_lanes == 3 else 8


def rounds_for(num_lanes):
    return -(-LAGS // num_lanes)


def visit_cycles_for(num_lanes):
    return 64 * rounds_for(num_lanes)


def slot_end(carrier, num_lanes):
    slot = slot_for(num_lanes)
    return slot * carrier + slot - 1


def reference_terms():
    # sign-quantized references as +1 and -1 in i and q, per sequence
    terms = []
    for nid2 in range(3):
        negative_i, negative_q = reference_signs(nid2)
        terms.append((1 - 2 * negative_i, 1 - 2 * negative_q))
    return terms


REFERENCE = reference_terms()


def product_terms(i, q, sign_i, sign_q):
    # x times the conjugate of (sign_i + j sign_q)
    return i * sign_i + q * sign_q, q * sign_i - i * sign_q


def lag_correlations(span_i, span_q):
    # the span holds samples E-126 to E, and lag j uses samples j to j+63 of it
    span_i = np.asarray(span_i, dtype=np.int64)
    span_q = np.asarray(span_q, dtype=np.int64)
    real = np.zeros((LAGS, 3), dtype=np.int64)
    imag = np.zeros((LAGS, 3), dtype=np.int64)
    for nid2, (sign_i, sign_q) in enumerate(REFERENCE):
        for lag in range(LAGS):
            window_i = span_i[lag:lag + WINDOW]
            window_q = span_q[lag:lag + WINDOW]
            re, im = product_terms(window_i, window_q, sign_i, sign_q)
            real[lag, nid2] = int(re.sum())
            imag[lag, nid2] = int(im.sum())
    return real, imag


def scale(value):
    return round_saturate(int(value), 6, 16)


def metric_of(i, q):
    return (i * i + q * q + 128) >> 8


def lag_valid(lag, fill):
    return lag < LAGS and lag + fill >= FILL_MAX


def best_lag(real, imag, fill):
    # strictly greater replaces, so ties keep the lowest lag, then the lowest nid2
    best = None
    for lag in range(LAGS):
        if not lag_valid(lag, fill):
            continue
        for nid2 in range(3):
            i = scale(real[lag, nid2])
            q = scale(imag[lag, nid2])
            metric = metric_of(i, q)
            if best is None or metric > best["metric"]:
                best = {"lag": lag, "nid2": nid2, "metric": metric, "i": i, "q": q}
    return best


def report_word(carrier, epoch, nid2, pos, metric):
    word = REPORT_KIND << 60
    word |= (carrier & 0x7) << 57
    word |= (epoch & 0xF) << 53
    word |= (nid2 & 0x3) << 51
    word |= (pos & DSN_MASK) << 24
    word |= metric & 0xFFFFFF
    return word


class Correlator:
    def __init__(self, num_lanes=4, threshold=DEFAULT_THRESHOLD):
        if not 3 <= num_lanes <= 6:
            raise ValueError("num_lanes must be 3 to 6")
        self.num_lanes = num_lanes
        self.num_carriers = carriers_for(num_lanes)
        self.slot = slot_for(num_lanes)
        self.visit_cycles = visit_cycles_for(num_lanes)
        self.threshold = threshold
        self.report_enable = 1
        self.reset()

    def reset(self):
        self.buffer_i = np.zeros((8, BUFFER_DEPTH), dtype=np.int64)
        self.buffer_q = np.zeros((8, BUFFER_DEPTH), dtype=np.int64)
        self.fill = [0] * 8
        self.pending = []
        self.visits = []
        self.visits_by_block = {}

    def set_threshold(self, threshold):
        self.threshold = threshold & 0xFFFFFF

    def set_report_enable(self, bits):
        self.report_enable = bits

    def block_visit_cycles(self):
        # visit part of BLOCK_CYCLES per block, without the preload and swap cycles
        return {block: count * self.visit_cycles for block, count in self.visits_by_block.items()}

    def push(self, carrier, dsn, i, q, first, active_mask, epochs):
        events = []
        dsn &= DSN_MASK

        # publish
        for visit in list(self.pending):
            if visit["carrier"] == carrier and visit["publish_dsn"] == dsn:
                self.pending.remove(visit)
                if epochs[carrier] == visit["epoch"]:
                    events.extend(self._publish(visit))

        # buffer write and fill count
        self.buffer_i[carrier, dsn % BUFFER_DEPTH] = i
        self.buffer_q[carrier, dsn % BUFFER_DEPTH] = q
        if first:
            self.fill[carrier] = 1
        else:
            self.fill[carrier] = min(self.fill[carrier] + 1, FILL_MAX)

        # visit trigger
        active = (active_mask >> carrier) & 1
        if active and carrier < self.num_carriers and dsn % 64 == slot_end(carrier, self.num_lanes):
            # the last result may still wait for its position, as after the last slot of a block
            self.pending = self.pending[-1:] + [self._visit(carrier, dsn, epochs[carrier])]

        return events

    def _span(self, carrier, end):
        index = [(end - SPAN + 1 + k) % BUFFER_DEPTH for k in range(SPAN)]
        return self.buffer_i[carrier, index], self.buffer_q[carrier, index]

    def _visit(self, carrier, end, epoch):
        span_i, span_q = self._span(carrier, end)
        real, imag = lag_correlations(span_i, span_q)
        fill = self.fill[carrier]
        best = best_lag(real, imag, fill)
        block = end >> 6
        self.visits_by_block[block] = self.visits_by_block.get(block, 0) + 1
        visit = {
            "carrier": carrier,
            "end": end,
            "epoch": epoch,
            "fill": fill,
            "best": best,
            "publish_dsn": (end + self.slot) & DSN_MASK,
        }
        self.visits.append(visit)
        return visit

    def _publish(self, visit):
        best = visit["best"]
        carrier = visit["carrier"]
        epoch = visit["epoch"]
        if best is None:
            nid2, pos, metric, corr, found = 0, 0, 0, 0, False
        else:
            nid2 = best["nid2"]
            pos = (visit["end"] - SPAN + 1 + best["lag"]) & DSN_MASK
            metric = best["metric"]
            corr = pack_iq(best["i"], best["q"])
            found = metric >= self.threshold
        events = [{
            "kind": "visit",
            "carrier": carrier,
            "epoch": epoch,
            "found": int(found),
            "nid2": nid2,
            "pos": pos,
            "metric": metric,
            "corr": corr,
        }]
        if found:
            events.append({
                "kind": "peak",
                "carrier": carrier,
                "epoch": epoch,
                "nid2": nid2,
                "pos": pos,
                "metric": metric,
            })
            if self.report_enable & 1:
                events.append({
                    "kind": "report",
                    "carrier": carrier,
                    "data": report_word(carrier, epoch, nid2, pos, metric),
                })
        return events
