import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ceq_model as cm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
ROLLOFF = 0.22
PULSE_SPAN = 3


def pulse():
    time_chips = np.arange(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1) / 2.0
    return np.sinc(time_chips) * np.cos(np.pi * ROLLOFF * time_chips) / (1 - (2 * ROLLOFF * time_chips) ** 2)


def impulse_response(paths):
    shape = pulse()
    last = max(delay for delay, _ in paths)
    response = np.zeros(last + len(shape), dtype=complex)
    for delay, gain in paths:
        response[delay:delay + len(shape)] += gain * shape
    return response


class Transmitter:
    def __init__(self, seed, code_number, pilot_fraction=0.1, codes=range(1, 16)):
        self.rng = np.random.default_rng(seed)
        self.code_number = code_number
        self.pilot_fraction = pilot_fraction
        self.codes = list(codes)
        self.symbols = {}

    def chips(self, first, count):
        sign_i, sign_q = cm.scrambling_code(self.code_number)
        position = np.arange(first, first + count) % cm.FRAME
        scramble = (1 - 2 * sign_i[position]) + 1j * (1 - 2 * sign_q[position])
        chips = np.sqrt(self.pilot_fraction) / 2 * (1 + 1j) * scramble
        data_gain = np.sqrt((1 - self.pilot_fraction) / (2 * max(1, len(self.codes))))
        symbols = (count + 31) // 16 + 1
        offset = first % 16
        for code in self.codes:
            bits = self.rng.integers(0, 2, size=(symbols, 2))
            data = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)
            self.symbols[code] = (first // 16, data)
            spread = np.repeat(data, 16)[offset:offset + count] * np.tile(cm.ovsf(code), symbols)[offset:offset + count]
            chips = chips + data_gain * spread * scramble
        return chips


# channels switch at the given sample numbers, counted from the frame marker
def receive(transmitter, samples, channels, rms, snr_db, rng, start_chip=0, steps=()):
    margin = PULSE_SPAN + 70
    first = start_chip - margin
    count = samples // 2 + 2 * margin
    chips = transmitter.chips(first, count)
    upsampled = np.zeros(2 * count, dtype=complex)
    upsampled[0::2] = chips
    received = np.zeros(samples, dtype=complex)
    boundaries = [sample for sample, _ in channels] + [samples]
    for (begin, paths), end in zip(channels, boundaries[1:]):
        response = impulse_response(paths)
        full = np.convolve(upsampled, response)
        lead = 2 * margin + 2 * PULSE_SPAN
        received[begin:end] = full[lead + begin:lead + end]
    power = np.mean(np.abs(received) ** 2)
    noise = np.sqrt(power / 10 ** (snr_db / 10) / 2) * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    received = received + noise
    scale = rms / np.sqrt(np.mean(received.real ** 2 + received.imag ** 2) / 2)
    received = received * scale
    for sample, factor in steps:
        received[sample:] *= factor
    sample_i = np.clip(np.round(received.real), -128, 127).astype(np.int64)
    sample_q = np.clip(np.round(received.imag), -128, 127).astype(np.int64)
    return sample_i, sample_q


# channels, with delays in half-chips

SINGLE = [(20, 1.0)]
TWO_PATH = [(20, 1.0), (24, 0.6j)]
DISPERSIVE = [(20, 1.0), (26, 0.5), (34, 0.35j), (44, -0.25)]
DISPERSIVE_TURNED = [(20, 0.8 + 0.6j), (26, -0.5j), (34, 0.35), (44, 0.25j)]
FAR_TWO_PATH = [(50, 1.0), (54, 0.6j)]
# above the settled slot error of every testbench channel at mu = 8 (see --settle), and
# below the 640 of a zero output
CONV_THR = 620
# the testbench releases the core reset at seven clk_core phases in turn
RELEASE_PHASES = 7
READY_LOW = 1 << 18
SMP_RESET = 1 << 19
SMP_PULSE = 1 << 20
CORE_RESET = 1 << 21


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.packets = []
        self.segments = []

    # stimulus

    def idle(self, count, bits=0):
        self.lines.extend([bits] * count)

    def acquisition(self, chips, channels, rms=24.0, snr_db=20.0, pilot_fraction=0.1, code=0, gaps=None, steps=()):
        samples = 2 * chips
        transmitter = Transmitter(self.rng.integers(1 << 31), code, pilot_fraction)
        sample_i, sample_q = receive(transmitter, samples, channels, rms, snr_db, self.rng, steps=steps)
        lines = np.zeros(samples, dtype=np.int64)
        for k in range(samples):
            if gaps is not None:
                self.idle(int(gaps[k]))
            lines[k] = len(self.lines)
            frame = 1 if k % cm.FRAME_SAMPLES == 0 else 0
            self.lines.append((1 << 17) | (frame << 16) | ((int(sample_i[k]) & 0xFF) << 8) | (int(sample_q[k]) & 0xFF))
        self.segments.append(lines)
        return len(self.segments) - 1

    def chip_line(self, segment, chip):
        return int(self.segments[segment][2 * chip + 1])

    def slot_line(self, segment, slot, chip):
        return self.chip_line(segment, cm.SLOT * slot + chip)

    def mark(self, first, last, bits):
        for line in range(first, last):
            self.lines[line] |= bits

    # commands

    def send(self, index, words):
        self.packets.append((index, len(self.packets), words))

    @property
    def commands(self):
        return [(index, word) for index, _, words in sorted(self.packets) for word in words]

    def thresholds(self, index, finger_shift=3, mu=4, rake_shift=4, eq_shift=3, spread_on=8, spread_off=4,
                   geom_on=4, geom_off=2, conv_thr=256, restart_thr=1024):
        self.send(index, [0x3500, (finger_shift << 12) | (mu << 8) | (rake_shift << 4) | eq_shift,
                          (spread_on << 8) | spread_off, (geom_on << 8) | geom_off, conv_thr, restart_thr])

    def forced(self, index, mode):
        self.send(index, [0x4000 | mode])

    def status(self, index, register):
        self.send(index, [0x5000 | register])

    def code_set(self, index, codes):
        words = [0] * 15
        for c, ovsf_code in codes.items():
            words[c] = 0x8000 | ovsf_code
        self.send(index, [0x2F00] + words)

    def scrambling(self, index, number):
        self.send(index, [0x1100, number])

    # output

    def write(self, root, options=None):
        model = cm.Model(options)
        commands = self.commands
        symbols, replies = model.run(self.lines, commands)

        # every open reading of the arithmetic and timing must give the same files
        for name in ("first_auto_rake", "conv_old_thresholds", "ns_at_error"):
            other = cm.Options(**{name: not getattr(cm.Options(), name)})
            if cm.Model(other).run(self.lines, commands) != (symbols, replies):
                raise cm.CaseError(f"{self.name}: outputs depend on {name}")
        folder = root / "tests" / "cases" / self.name
        folder.mkdir(parents=True, exist_ok=True)
        cm.write_hex(folder / "stimulus.hex", self.lines, 6)
        cm.write_hex(folder / "commands.hex", [(index << 16) | word for index, word in commands], 12)
        cm.write_hex(folder / "expected.hex", cm.expected_lines(symbols, replies), 16)
        return model, symbols, replies


# bench runs

def workload():
    case = Case("workload", 101)
    code = 3000
    case.scrambling(0, code)
    case.thresholds(2, mu=8, conv_thr=CONV_THR)
    case.forced(3, 2)
    case.idle(1300)
    # the sequence number s of the chip words wraps to 0 at chip 65,536, in slot 25
    segment = case.acquisition(26 * cm.SLOT + 2100, [(0, DISPERSIVE)], code=code)
    # the marker that meets the prepared code restarts once while the writer waits
    case.status(case.slot_line(segment, 1, 2000), 5)
    case.status(case.slot_line(segment, 1, 2000), 0)
    case.forced(case.slot_line(segment, 3, 1500), 0)
    case.status(case.slot_line(segment, 10, 2000), 1)

    # update stopped by conv_thr
    for slot in (3, 4, 7):
        case.status(case.slot_line(segment, slot, 1900), 1)
        case.status(case.slot_line(segment, slot, 1950), 4)

    # one rake slot clears the converged state, so the update runs across the wrap
    case.forced(case.slot_line(segment, 22, 1500), 1)
    case.forced(case.slot_line(segment, 23, 1500), 2)
    for slot in (24, 25, 26):
        case.status(case.slot_line(segment, slot, 1900), 1)
        case.status(case.slot_line(segment, slot, 1950), 4)
    case.status(case.slot_line(segment, 26, 2000), 2)
    case.status(case.slot_line(segment, 26, 2050), 3)
    return case


def switch():
    case = Case("switch", 102)
    case.thresholds(0, mu=5, geom_on=3, geom_off=2)
    channels = [(0, SINGLE), (2 * cm.SLOT, DISPERSIVE), (2 * 2 * cm.SLOT, SINGLE)]
    segment = case.acquisition(4 * cm.SLOT + 400, channels)

    # a dropped packet leaves every threshold as it was
    case.send(case.slot_line(segment, 1, 1500), [0x3500, 0x2665, 0x7F7F, 0x3F1F, 0xFFFF, 0x0000])
    for slot in (1, 2, 3):
        case.status(case.slot_line(segment, slot, 1900), 1)
        case.status(case.slot_line(segment, slot, 2000), 2)
    case.status(case.slot_line(segment, 4, 300), 1)
    return case


def forced():
    case = Case("forced", 103)
    # the first equalizer slot ends below conv_thr, and the level step lifts the next one above restart_thr
    case.thresholds(0, conv_thr=700, restart_thr=850, spread_off=0, geom_off=0)
    case.forced(1, 1)
    case.status(2, 7)
    level_step = [(2 * 7 * cm.SLOT, 3.5)]
    segment = case.acquisition(8 * cm.SLOT + 500, [(0, [(20, 1.0), (22, 0.3j)])], steps=level_step)
    case.forced(case.slot_line(segment, 4, 1500), 2)
    case.status(case.slot_line(segment, 4, 1600), 7)
    case.forced(case.slot_line(segment, 6, 1500), 0)
    case.status(case.slot_line(segment, 6, 1600), 7)
    case.thresholds(case.slot_line(segment, 6, 1700), conv_thr=700, restart_thr=850, spread_off=0, geom_off=0,
                    rake_shift=6)
    for slot in (3, 5, 6, 7):
        case.status(case.slot_line(segment, slot, 2000), 1)
        case.status(case.slot_line(segment, slot, 2100), 4)
    case.status(case.slot_line(segment, 8, 300), 1)
    case.status(case.slot_line(segment, 8, 400), 4)
    return case


def equalizer():
    case = Case("eq", 104)
    case.thresholds(0)
    case.forced(1, 2)
    channels = [(0, DISPERSIVE), (2 * 3 * cm.SLOT, DISPERSIVE_TURNED)]
    segment = case.acquisition(3 * cm.SLOT + 1200, channels)
    for slot, chip in ((2, 2000), (3, 900)):
        case.status(case.slot_line(segment, slot, chip), 1)
        case.status(case.slot_line(segment, slot, chip + 50), 4)
    return case


def resets():
    case = Case("resets", 105)
    case.thresholds(0, geom_on=12)
    cut = 2 * cm.SLOT + 250

    # the origin clamps at both ends of the hypothesis range
    first = case.acquisition(cut, [(0, [(2, 1.0), (7, 0.5j)])])
    case.status(case.slot_line(first, 1, 1900), 1)
    case.status(case.slot_line(first, 1, 2000), 5)

    # held sample reset, first sample three lines after the last reset line
    case.idle(4, SMP_RESET)
    case.idle(2)
    second = case.acquisition(cut, [(0, [(60, 0.8), (127, 1.0)])])
    case.status(case.slot_line(second, 1, 1900), 1)
    case.status(case.slot_line(second, 1, 2000), 5)

    case.idle(1, SMP_PULSE)
    case.idle(1)
    # a weak signal keeps the profile mean below 256
    third = case.acquisition(cut, [(0, TWO_PATH)], rms=0.35)
    case.status(case.slot_line(third, 1, 1900), 2)
    case.status(case.slot_line(third, 1, 1950), 3)
    case.status(case.slot_line(third, 1, 2000), 5)
    case.status(case.slot_line(third, 1, 2020), 7)

    # one core reset for each release phase, each clearing a forced mode
    for _ in range(RELEASE_PHASES - 1):
        line = len(case.lines)
        case.forced(line + 2, 1)
        case.status(line + 4, 7)
        case.idle(8)
        case.idle(1, CORE_RESET)
        case.idle(2)

    reset_line = len(case.lines)
    case.idle(1, CORE_RESET)
    case.idle(1)
    case.status(reset_line + 3, 7)
    case.thresholds(reset_line + 4, rake_shift=5, geom_on=12)
    # next to the noise floor, where a few units of energy move the metrics
    last = case.acquisition(2 * cm.SLOT + 400, [(0, TWO_PATH)], rms=0.24)
    case.status(case.slot_line(last, 1, 1900), 2)
    case.status(case.slot_line(last, 1, 1950), 3)
    case.status(case.slot_line(last, 1, 2000), 5)
    case.status(case.slot_line(last, 1, 2000), 1)
    case.status(case.slot_line(last, 2, 300), 1)
    return case


def gaps():
    case = Case("gaps", 106)
    case.thresholds(0)
    chips = 3 * cm.SLOT + 1000
    gap = np.where(case.rng.random(2 * chips) < 0.05, case.rng.integers(1, 4, size=2 * chips), 0)
    gap[2 * 3000] = 300
    gap[2 * 6001 + 1] = 250
    # paths beyond hypothesis 31 need the window origin
    segment = case.acquisition(chips, [(0, FAR_TWO_PATH)], gaps=gap)
    case.forced(case.slot_line(segment, 1, 1500), 2)
    case.status(case.slot_line(segment, 1, 2000), 1)
    case.status(case.slot_line(segment, 2, 2000), 3)
    case.status(case.slot_line(segment, 3, 600), 1)
    return case


def fullscale():
    case = Case("fullscale", 107)
    channel = [(30, (1 + 1j) / np.sqrt(2))]
    segment = case.acquisition(3 * cm.SLOT + 1000, [(0, channel)], rms=200.0, snr_db=30.0, pilot_fraction=0.95)
    for slot, chip in ((1, 1900), (2, 1900), (3, 150)):
        for register in (1, 2, 3, 4):
            case.status(case.slot_line(segment, slot, chip + 50 * register), register)
    case.forced(case.slot_line(segment, 1, 1500), 2)
    # the largest step size drives the pilot error into its clamp
    case.thresholds(case.slot_line(segment, 2, 1500), mu=0)
    return case


def backpressure():
    case = Case("backpressure", 108)
    case.thresholds(0, mu=3)
    case.forced(1, 2)
    first = case.acquisition(2 * cm.SLOT + 2300, [(0, TWO_PATH)])
    for chip in (200, 700, 1200):
        line = case.slot_line(first, 2, chip)
        case.mark(line, line + 70, READY_LOW)
    line = case.slot_line(first, 2, 1500)
    case.mark(line, line + 1400, READY_LOW)
    case.idle(200)
    second = case.acquisition(2 * cm.SLOT + 400, [(0, TWO_PATH)])
    case.status(case.slot_line(second, 1, 2000), 5)
    case.status(case.slot_line(second, 2, 300), 1)
    return case


def commands():
    case = Case("commands", 110)
    # the spread passes spread_on on this channel, so only geom_on keeps the rake
    case.thresholds(0, rake_shift=5, geom_on=20)
    first = case.acquisition(3 * cm.SLOT + 2000, [(0, DISPERSIVE)])

    # unknown packets skip their payload
    line = case.slot_line(first, 1, 1300)
    case.send(line, [0x6300, 0x4002, 0x4002, 0x4002])
    case.send(line, [0xF000, 0x0200, 0x4002, 0x5007])
    case.status(line + 2, 7)

    # malformed packets, with reserved bits of the spread and geometry words among them
    line = case.slot_line(first, 1, 1450)
    case.send(line, [0x4003])
    case.send(line, [0x4102, 0x0000])
    case.send(line, [0x3500, 0x3443, 0x8804, 0x0402, 256, 1024])
    case.send(line, [0x3500, 0x2953, 0x0884, 0x1402, 256, 1024])
    case.send(line, [0x3500, 0x2953, 0x0804, 0x3402, 256, 1024])
    case.send(line, [0x3500, 0x2953, 0x0804, 0x1462, 256, 1024])
    case.send(line, [0x2E00] + [0x8001] * 14)
    case.send(line, [0x1100, 0x2000])
    case.send(line, [0x5017])
    case.send(line, [0x4004])
    case.status(line + 2, 7)
    case.status(case.slot_line(first, 1, 1750), 5)

    # reserved positions of the other payload words are free
    line = case.slot_line(first, 1, 1900)
    case.thresholds(line, mu=9, rake_shift=5, geom_on=20, conv_thr=0x20A0, restart_thr=0xE0E0)
    case.status(line + 2, 7)
    case.status(case.slot_line(first, 1, 2100), 5)

    # truncated thresholds packet, then a harmless packet
    line = case.slot_line(first, 2, 1300)
    case.send(line, [0x3500, 0x3443, 0x0804])
    case.send(line + 100, [0x4000])

    # code set takes effect at slot 3
    line = case.slot_line(first, 2, 1600)
    case.code_set(line, {c: 15 - c for c in range(10)})
    line = case.slot_line(first, 2, 2000)
    for register in (6, 5, 0, 1, 3, 2, 4):
        case.status(line, register)
    line = case.slot_line(first, 3, 300)
    for register in (6, 1, 4, 8, 15):
        case.status(line, register)

    # new scrambling code, applied at an early marker
    line = case.slot_line(first, 3, 1300)
    case.code_set(line, {3: 4, 7: 8, 11: 12, 14: 1})
    code = 1000
    case.scrambling(line + 10, code)
    second = case.acquisition(2 * cm.SLOT + 400, [(0, TWO_PATH)], code=code)
    case.status(case.slot_line(second, 1, 2000), 0)
    case.status(case.slot_line(second, 1, 2000), 5)

    # enough malformed packets to saturate the dropped count
    line = case.slot_line(second, 1, 2200)
    for _ in range(256):
        case.send(line, [0x4003])
    for register in (6, 1, 4, 5):
        case.status(case.slot_line(second, 2, 300), register)
    return case


RUNS = [workload, switch, forced, equalizer, resets, gaps, fullscale, backpressure, commands]


# slot error S of a forced equalizer whose update never stops, over slots 5 to 19
def settle(mu, seeds=(201, 202, 203)):
    channels = {"single": SINGLE, "two path": TWO_PATH, "dispersive": DISPERSIVE, "turned": DISPERSIVE_TURNED,
                "far two path": FAR_TWO_PATH}
    every = []
    for name, paths in channels.items():
        errors = []
        for seed in seeds:
            case = Case(name, seed)
            case.thresholds(0, mu=mu, conv_thr=0, restart_thr=0xFFFF)
            case.forced(1, 2)
            case.acquisition(20 * cm.SLOT + 400, [(0, paths)])
            model = cm.Model()
            model.run(case.lines, case.commands)
            slots = model.results[0]["slots"]
            errors += [min(slots[u]["slot_error"] >> 10, 0x7FFF) for u in range(5, 20)]
        every += errors
        print(f"{name:12s} mu {mu}: S {min(errors)} to {max(errors)}, mean {np.mean(errors):.1f}")
    print(f"all channels  mu {mu}: S {min(every)} to {max(every)}")


def main():
    parser = argparse.ArgumentParser(description="write the bench case files")
    parser.add_argument("runs", nargs="*", help="run names (default: all)")
    parser.add_argument("--settle", type=int, metavar="MU", help="print the settled slot error of each channel instead")
    args = parser.parse_args()
    if args.settle is not None:
        settle(args.settle)
        return
    total = 0
    for build in RUNS:
        if args.runs and build.__name__ not in args.runs and build().name not in args.runs:
            continue
        began = time.time()
        case = build()
        model, symbols, replies = case.write(ROOT)
        chips = sum(len(lines) // 2 for lines in case.segments)
        total += chips
        modes = []
        for result in model.results:
            modes.append("".join("ER"[info["mode"] == cm.RAKE] for info in result["slots"].values()))
        stopped = sum(info["mode"] == cm.EQUALIZER and info["converged"]
                      for result in model.results for info in result["slots"].values())
        soft = np.array([symbol[4:6] for symbol in symbols]).ravel()
        saturated = np.mean(np.abs(soft) >= 127) if len(soft) else 0.0
        rms = np.sqrt(np.mean(soft.astype(float) ** 2)) if len(soft) else 0.0
        print(f"{case.name:12s} {chips:6d} chips {len(model.segments):2d} segments {len(symbols):6d} symbols "
              f"(rms {rms:5.1f}, {100 * saturated:4.1f}% saturated) {len(replies):3d} replies  "
              f"modes {' '.join(modes)} ({stopped} stopped)  {time.time() - began:.1f} s")
    print(f"total {total} chips")


if __name__ == "__main__":
    main()
