import math

from .fixedpoint import round_saturate, round_shift, wrap

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
DSN_MASK = (1 << 24) - 1

# arctangent of 2^-k in 2^-20 turns, shared by both CORDIC units
ATAN = [round(math.atan(2.0 ** -k) / (2 * math.pi) * (1 << 20)) for k in range(16)]
ROTATE_ITERATIONS = 15


def carriers_and_slot(num_lanes):
    if num_lanes == 3:
        return 6, 10
    return 8, 8


def rotate(i, q, phase):
    angle = round_shift(phase, 4) & 0xFFFFF

    # rotation by minus the phase, offset by an eighth of a turn to find the quadrant
    turned = ((1 << 17) - angle) & 0xFFFFF
    quadrant = turned >> 18
    z = (turned & 0x3FFFF) - (1 << 17)
    x, y = [(i, q), (-q, i), (-i, -q), (q, -i)][quadrant]
    x <<= 3
    y <<= 3

    for k in range(ROTATE_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]

    return round_saturate(x, 4, 16), round_saturate(y, 4, 16)


class Mixer:
    def __init__(self, num_lanes=4):
        self.num_lanes = num_lanes
        self.num_carriers, self.slot = carriers_and_slot(num_lanes)
        self.reset()

    def reset(self):
        self.started = False
        self.odd = False
        self.dsn = 0
        self.active = [0] * 8
        self.epoch = [0] * 8
        self.bin = [0] * 8
        self.toggle_seen = [0] * 8
        self.cfg_freq = [0] * 8
        self.freq = [0] * 8
        self.phase = [0] * 8
        self.even = [(0, 0)] * 8
        self.first = [0] * 8
        # per hop record for the testbench: phase used by each active carrier
        self.last_phase = {}

    def config_carrier(self):
        if self.odd:
            return None
        for c in range(self.num_carriers):
            if self.dsn % 64 == self.slot * c:
                return c
        return None

    def hop(self, bins, regs, loop=None):
        if not self.started:
            self.started = True
            self.odd = False
            self.dsn = 0
        else:
            if self.odd:
                self.dsn = (self.dsn + 1) & DSN_MASK
            self.odd = not self.odd

        config = self.config_carrier()
        outputs = []
        self.last_phase = {}

        for c in range(self.num_carriers):
            epoch_start = False
            freq_now = self.freq[c]
            cfg_freq_now = self.cfg_freq[c]

            if c == config:
                enable = int(regs.cfg_enable[c]) & 1
                bin_index = int(regs.cfg_bin[c]) & 15
                cfg_freq = wrap(int(regs.cfg_freq[c]), 16)
                toggle = int(regs.cfg_toggle[c]) & 1
                change = (toggle != self.toggle_seen[c]
                          or enable != self.active[c]
                          or (self.active[c] and (bin_index != self.bin[c]
                                                  or cfg_freq != self.cfg_freq[c])))
                if change:
                    offset = 0
                elif loop is not None:
                    offset = loop.frequency(c, self.epoch[c])
                else:
                    offset = 0
                freq_now = ((cfg_freq << 8) + offset) & PHASE_MASK
                cfg_freq_now = cfg_freq
                self.toggle_seen[c] = toggle
                self.bin[c] = bin_index
                if change:
                    self.epoch[c] = (self.epoch[c] + 1) & 15
                    self.active[c] = enable
                    self.first[c] = enable
                    epoch_start = bool(enable)
                    if loop is not None:
                        loop.configure(c, enable, self.epoch[c])

            if not self.active[c]:
                continue

            phase_used = 0 if epoch_start else self.phase[c]
            self.freq[c] = freq_now
            self.cfg_freq[c] = cfg_freq_now
            self.phase[c] = (phase_used + freq_now) & PHASE_MASK
            self.last_phase[c] = phase_used

            i, q = bins[self.bin[c]]
            value = rotate(i, q, phase_used)
            if not self.odd:
                self.even[c] = value
            else:
                even_i, even_q = self.even[c]
                mean_i = round_shift(even_i + value[0], 1)
                mean_q = round_shift(even_q + value[1], 1)
                outputs.append({
                    "carrier": c,
                    "dsn": self.dsn,
                    "i": mean_i,
                    "q": mean_q,
                    "first": self.first[c],
                })
                self.first[c] = 0

        return outputs
