from .fixedpoint import round_shift, round_saturate, saturate, wrap
from .mixer import ATAN, carriers_and_slot

HALF_FRAME = 4800
# two symbols with their cyclic prefix at 0.96 Msps
NEAR = 137
DSN_MASK = (1 << 24) - 1
REPORT_KIND = 3


def angle(i, q):
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    x <<= 2
    y <<= 2

    for k in range(16):
        if y < 0:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]

    return round_shift(z & 0xFFFFF, 4) & 0xFFFF


def fresh_context(epoch, drift):
    return {
        "epoch": epoch,
        "freq": 0,
        "rate": saturate(wrap(drift, 16), 24),
        "position": 0,
        "fraction": 0,
        "ref_angle": 0,
        "ref_nid2": 0,
        "hits": 0,
        "misses": 0,
        "track": 0,
        "locked": 0,
        "ref_valid": 0,
        "metric": 0,
    }


def report_word(carrier, context, freq_status):
    word = REPORT_KIND << 60
    word |= (carrier & 7) << 57
    word |= (context["epoch"] & 15) << 53
    word |= (context["locked"] & 1) << 52
    word |= (context["ref_nid2"] & 3) << 50
    word |= (context["position"] & DSN_MASK) << 26
    word |= (freq_status & 0xFFFF) << 10
    return word


class Loop:
    def __init__(self, num_lanes=4):
        self.num_lanes = num_lanes
        self.num_carriers, self.slot = carriers_and_slot(num_lanes)
        self.reset()

    def reset(self):
        self.context = [None] * 8
        self.active = [0] * 8
        self.epoch = [0] * 8
        self.locked = [0] * 8
        self.freq = [0] * 8
        self.timing = [0] * 8

    def configure(self, carrier, active, epoch):
        self.active[carrier] = active
        self.epoch[carrier] = epoch
        self.context[carrier] = None
        self.locked[carrier] = 0
        self.freq[carrier] = 0
        self.timing[carrier] = 0

    def frequency(self, carrier, epoch):
        context = self.context[carrier]
        if context is None or context["epoch"] != epoch:
            return 0
        return context["freq"]

    def window_start(self, carrier, pos):
        first = (self.slot * carrier + self.slot + 1) % 64
        return (pos - ((pos - first) % 64)) & DSN_MASK

    def visit(self, result, regs):
        c = result["carrier"]
        e = result["epoch"]
        if not self.active[c] or e != self.epoch[c]:
            return []

        gains = getattr(regs, "loop_gains", 0)
        freq_shift = gains & 15
        rate_shift = (gains >> 8) & 15
        timing_shift = (gains >> 16) & 15
        report_enable = getattr(regs, "report_enable", 7)

        old = self.context[c]
        if old is None or old["epoch"] != e:
            old = fresh_context(e, int(regs.cfg_drift[c]))
        ctx = dict(old)

        found = int(result["found"]) & 1
        nid2 = int(result["nid2"]) & 3
        pos = int(result["pos"]) & DSN_MASK
        strength = (int(result["metric"]) >> 8) & 0xFFFF
        if "corr" in result:
            corr_i = wrap(result["corr"] & 0xFFFF, 16)
            corr_q = wrap((result["corr"] >> 16) & 0xFFFF, 16)
        else:
            corr_i, corr_q = result["corr_i"], result["corr_q"]

        # position of this visit's windows against the tracked peak
        start = self.window_start(c, pos)
        ahead = wrap(ctx["position"] - start, 24)
        expected = ctx["track"] and ahead < 64
        offset = wrap(pos - ctx["position"], 24)
        near = -1 <= offset <= 1
        hit = expected and found and near and nid2 == ctx["ref_nid2"]
        same_cell = -NEAR <= offset <= NEAR or -NEAR <= offset + HALF_FRAME <= NEAR
        # the tracked window itself, seen from the visit beside the expected one
        same_window = near or -1 <= offset + HALF_FRAME <= 1
        stronger = (ctx["track"] and not ctx["locked"] and found and not expected and same_cell
                    and not same_window and strength > ctx["metric"])
        timing_error = offset * 256 - ctx["fraction"]
        peak_angle = angle(corr_i, corr_q) if found else 0

        advance = False
        if not ctx["track"] or (expected and not hit and found and not ctx["locked"]) or stronger:
            if found:
                ctx.update(track=1, position=pos, fraction=0, hits=1, misses=0,
                           ref_angle=peak_angle, ref_nid2=nid2, ref_valid=1, metric=strength)
                advance = True
        elif expected and hit:
            if ctx["ref_valid"]:
                delta = wrap(peak_angle - ctx["ref_angle"], 16)
                ctx["freq"] = saturate(ctx["freq"] + round_shift(delta, freq_shift), 24)
                ctx["rate"] = saturate(ctx["rate"] + round_shift(delta, rate_shift), 24)
            ctx["ref_angle"] = peak_angle
            ctx["ref_valid"] = 1
            full = (ctx["position"] << 8) + ctx["fraction"]
            full = (full + round_shift(timing_error, timing_shift)) & 0xFFFFFFFF
            ctx["position"] = full >> 8
            ctx["fraction"] = full & 0xFF
            ctx["hits"] = min(ctx["hits"] + 1, 3)
            ctx["misses"] = 0
            ctx["metric"] = strength
            if ctx["hits"] == 3:
                ctx["locked"] = 1
            advance = True
        elif expected:
            ctx["misses"] += 1
            ctx["hits"] = 0
            ctx["ref_valid"] = 0
            if ctx["misses"] == 4:
                ctx["track"] = 0
                ctx["locked"] = 0
                ctx["misses"] = 0
            else:
                advance = True

        ctx["freq"] = saturate(ctx["freq"] + ctx["rate"], 24)
        if advance:
            ctx["position"] = (ctx["position"] + HALF_FRAME) & DSN_MASK

        self.context[c] = ctx
        freq_status = round_saturate(ctx["freq"], 8, 16)
        self.freq[c] = freq_status
        self.timing[c] = ctx["position"] if ctx["track"] else 0
        reports = []
        if ctx["locked"] != self.locked[c] and (report_enable >> 2) & 1:
            reports.append(report_word(c, ctx, freq_status))
        self.locked[c] = ctx["locked"]
        return reports
