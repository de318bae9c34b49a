from collections import deque

from .control import RegisterFile
from .correlator import Correlator
from .filter_bank import FilterBank
from .loop import Loop
from .mixer import Mixer

from .sss import Sss


class CoreView:
    """The register file's outputs as the core reads them."""

    def __init__(self, registers):
        self.registers = registers

    @property
    def cfg_enable(self):
        return [word & 1 for word in self.registers.carrier_cfg]

    @property
    def cfg_bin(self):
        return [(word >> 4) & 15 for word in self.registers.carrier_cfg]

    @property
    def cfg_freq(self):
        return [(word >> 16) & 0xFFFF for word in self.registers.carrier_cfg]

    @property
    def cfg_drift(self):
        return [word & 0xFFFF for word in self.registers.carrier_drift]

    @property
    def cfg_toggle(self):
        return list(self.registers.cfg_toggle)

    @property
    def peak_threshold(self):
        return self.registers.peak_threshold & 0xFFFFFF

    @property
    def loop_gains(self):
        return self.registers.loop_gains & 0xFFFFF

    @property
    def report_enable(self):
        return self.registers.control & 7


class Engine:
    """The whole sample path, one counted sample at a time."""

    def __init__(self, num_lanes=4):
        self.num_lanes = num_lanes
        self.registers = RegisterFile(num_lanes)
        self.view = CoreView(self.registers)
        self.filter_bank = FilterBank()
        self.mixer = Mixer(num_lanes)
        self.loop = Loop(num_lanes)
        self.correlator = Correlator(num_lanes)
        self.sss = Sss(num_lanes)
        self.registers.toggle_seen = lambda: list(self.mixer.toggle_seen)
        self.latency = FilterBank.LATENCY
        self.reset_core()

    def reset_core(self):
        self.filter_bank.reset()
        self.mixer.reset()
        self.loop.reset()
        self.correlator.reset()
        self.sss.reset()
        self.hops = 0
        self.visits = []
        # report words written and not yet taken; a modem model pops them
        self.waiting = deque()

    def reset_registers(self):
        self.registers.reset()

    def write(self, address, data, strobe=0xF):
        self.registers.write(address, data, strobe)

    def push(self, i, q):
        """Returns the hop's 16 bins (or None) and the report words written."""
        bins = self.filter_bank.push(i, q)
        if bins is None:
            return None, []
        self.hops += 1
        words = []
        for out in self.mixer.hop(bins, self.view, self.loop):
            words += self.mixed(out)
        self.waiting.extend(words)
        return bins, words

    def mixed(self, out):
        view = self.view
        carrier = out["carrier"]
        active = sum(bit << c for c, bit in enumerate(self.mixer.active))
        epochs = list(self.mixer.epoch)
        words = []

        self.correlator.set_threshold(view.peak_threshold)
        self.correlator.set_report_enable(view.report_enable)
        for event in self.correlator.push(carrier, out["dsn"], out["i"], out["q"], out["first"], active, epochs):
            if event["kind"] == "visit":
                self.visits.append(event)
                words += self.loop.visit(event, view)
            elif event["kind"] == "peak":
                words += self.sss.peak(event)
            else:
                words.append(event["data"])
        self.sss.set_report_enable(view.report_enable)
        words += self.sss.sample(carrier, out["dsn"], out["i"], out["q"], out["first"], active, epochs)
        return words

    def status(self):
        return {
            "dsn": self.mixer.dsn,
            "carrier_locked": list(self.loop.locked),
            "carrier_epoch": list(self.mixer.epoch),
            "carrier_freq": [f & 0xFFFF for f in self.loop.freq],
            "carrier_cell": list(self.sss.cell),
            "carrier_timing": list(self.loop.timing),
            "peak_drops": self.sss.peak_drops,
            "report_waiting": int(bool(self.waiting)),
        }

    def read(self, address):
        self.registers.set_status(**self.status())
        return self.registers.read(address)
