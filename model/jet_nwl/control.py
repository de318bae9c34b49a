from collections import deque

from jet_nwl.fixedpoint import saturate_unsigned


ID_VALUE = 0x4E574C31
REVISION = 1
CONTROL_RESET = 0x7
PEAK_THRESHOLD_RESET = 0x001000
LOOP_GAINS_RESET = 0x00010C06

REPORT_DEPTH = 16


def num_carriers(num_lanes):
    return 6 if num_lanes == 3 else 8


class RegisterFile:
    """Register map as seen from the AXI side, with the core's status inputs."""

    def __init__(self, num_lanes=4):
        self.num_lanes = num_lanes
        self.carriers = num_carriers(num_lanes)
        self.status = {}
        self.toggle_seen = lambda: [0] * 8
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.peak_threshold = PEAK_THRESHOLD_RESET
        self.loop_gains = LOOP_GAINS_RESET
        self.carrier_cfg = [0] * 8
        self.carrier_drift = [0] * 8
        seen = self.toggle_seen()
        self.cfg_toggle = [seen[c] ^ 1 if c < self.carriers else 0 for c in range(8)]

    def set_status(self, **values):
        self.status.update(values)

    def _status(self, name, index=None):
        value = self.status.get(name, 0)
        if index is not None:
            value = value[index] if value else 0
        return value

    def layout(self):
        """Address, writable mask and a reader for every register."""
        regs = [
            (0x000, 0, lambda: ID_VALUE),
            (0x004, 0, lambda: (REVISION << 8) | (self.carriers << 4) | self.num_lanes),
            (0x008, 0x7, lambda: self.control),
            (0x00C, 0, lambda: (self._status("report_waiting") << 2)
             | (self._status("bist_active") << 1)
             | self._status("core_in_reset")),
            (0x010, 0xFFFFFF, lambda: self.peak_threshold),
            (0x014, 0x000F0F0F, lambda: self.loop_gains),
            (0x018, 0, lambda: self._status("dsn") & 0xFFFFFF),
            (0x01C, 0, lambda: (self._status("block_cycles_max") << 16)
             | self._status("block_cycles_last")),
            (0x020, 0, lambda: self._status("report_drops") & 0xFFFF),
            (0x024, 0, lambda: self._status("peak_drops") & 0xFFFF),
        ]
        for carrier in range(8):
            base = 0x100 + 0x20 * carrier
            present = carrier < self.carriers
            regs += self._carrier_layout(base, carrier, present)
        return regs

    def _carrier_layout(self, base, c, present):
        if not present:
            return [(base + offset, 0, lambda: 0) for offset in range(0, 0x14, 4)]
        return [
            (base + 0x00, 0xFFFF00F1, lambda: self.carrier_cfg[c]),
            (base + 0x04, 0x0000FFFF, lambda: self.carrier_drift[c]),
            (base + 0x08, 0, lambda: (self._status("carrier_freq", c) << 16)
             | (self._status("carrier_epoch", c) << 4)
             | self._status("carrier_locked", c)),
            (base + 0x0C, 0, lambda: self._status("carrier_cell", c)),
            (base + 0x10, 0, lambda: self._status("carrier_timing", c) & 0xFFFFFF),
        ]

    def read(self, address):
        for reg_address, _, reader in self.layout():
            if reg_address == address & 0xFFC:
                return reader() & 0xFFFFFFFF
        return 0

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                byte_mask |= 0xFF << (8 * lane)
        for reg_address, writable, reader in self.layout():
            if reg_address != address:
                continue
            mask = writable & byte_mask
            value = (reader() & ~mask) | (data & mask)
            self._store(address, value)
            if address >= 0x100 and (address & 0x1F) == 0 and writable:
                carrier = (address - 0x100) >> 5
                # a write marks the carrier changed until the core takes it
                if self.cfg_toggle[carrier] == self.toggle_seen()[carrier]:
                    self.cfg_toggle[carrier] ^= 1
            return

    def _store(self, address, value):
        if address == 0x008:
            self.control = value
        elif address == 0x010:
            self.peak_threshold = value
        elif address == 0x014:
            self.loop_gains = value
        elif address >= 0x100:
            carrier = (address - 0x100) >> 5
            offset = address & 0x1F
            if offset == 0x00:
                self.carrier_cfg[carrier] = value
            elif offset == 0x04:
                self.carrier_drift[carrier] = value


class ReportMerge:
    """Report FIFO with three writers, one cycle at a time."""

    def __init__(self, depth=REPORT_DEPTH):
        self.depth = depth
        self.reset()

    def reset(self):
        self.fifo = deque()
        self.out_valid = 0
        self.out_data = 0
        self.drops = 0
        self.drops_pending = 0

    def step(self, capture_en, words, ready):
        """Advance one clock edge.

        words holds (valid, data) for the correlator, SSS and loop sources,
        in that order. Returns the output register after the edge."""
        free = self.depth - len(self.fifo)

        # output register, taken by the modem when valid and ready
        if not self.out_valid or ready:
            if self.fifo:
                self.out_data = self.fifo.popleft()
                self.out_valid = 1
            else:
                self.out_valid = 0

        # writers in source order, frozen with the capture enable; drops
        # reach the count one enabled cycle later
        if capture_en:
            self.drops = saturate_unsigned(self.drops + self.drops_pending, 16)
            self.drops_pending = 0
            for valid, data in words:
                if not valid:
                    continue
                if free > 0:
                    self.fifo.append(data)
                    free -= 1
                else:
                    self.drops_pending += 1
        return self.out_valid, self.out_data
