#!/usr/bin/env python3
"""Quirpon-FPR readout engine reference model"""

import argparse
import os
import random
import sys

COLUMNS = 512
ROWS = 768
GROUPS = 128
REFERENCE = 508
MAX_TAPS = 6

# Register reset values
REGISTER_DEFAULTS = {
    "CTRL": 0,
    "SCAN_CFG": 0x220,
    "GATE_OFF_INTERVAL": 16,
    "SETTLE": 0x0020_0040,
    "BURST_TIMEOUT": 4096,
    "AFE_QUIET": 32,
    "ADAPT": 0x20A,
    "REF_THRESHOLD": 64,
}


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat10(value):
    return saturate(value, 10)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sign(value):
    return (value > 0) - (value < 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Config:
    """Effective values of the configuration registers."""

    def __init__(self, registers=None):
        values = dict(REGISTER_DEFAULTS)
        values.update(registers or {})
        self.registers = values
        scan = values["SCAN_CFG"]
        self.group_log2 = min(scan & 3, 2)
        self.samples_log2 = (scan >> 4) & 3
        self.off_samples_log2 = max((scan >> 8) & 3, 1)
        self.gate_off_interval = values["GATE_OFF_INTERVAL"] & 0x3FF
        self.settle = max(values["SETTLE"] & 0xFFFF, 16)
        self.extension = (values["SETTLE"] >> 16) & 0xFFFF
        self.burst_timeout = max(values["BURST_TIMEOUT"] & 0xFFFF, 1024)
        self.afe_quiet = max(values["AFE_QUIET"] & 0xFF, 1)
        self.mu = values["ADAPT"] & 0xF
        self.base_shift = (values["ADAPT"] >> 8) & 0xF
        self.ref_threshold = values["REF_THRESHOLD"] & 0xFFFF
        self.adapt_enable = bool(values["CTRL"] & 1)
        self.extend_enable = bool(values["CTRL"] & 2)

    @property
    def group(self):
        return 1 << self.group_log2

    @property
    def lines_per_frame(self):
        return ROWS // self.group


# Column arithmetic

def scaled_sum(samples, samples_log2):
    return sum(samples) << (3 - samples_log2)


def offset_removed(scaled, dark, baseline):
    return sat16(scaled - 8 * dark - baseline)


def gained(x, gain):
    return sat16(round_shift(x * gain, 7))


def filter_sum(y, column, weights):
    total = 0
    for tap, weight in enumerate(weights, start=1):
        if column - tap >= 0:
            total += weight * y[column - tap]
    return round_shift(total, 10)


def corrected(y_value, filter_value):
    return sat16(y_value - filter_value)


def pixel(o_value):
    return max(0, min(4095, (o_value + 4) >> 3))


def correct_row(sums, samples_log2, darks, gains, baseline, weights, present=COLUMNS):
    """Return y, o and pixels of one image line; columns from present on are missing."""
    y = [0] * COLUMNS
    o = [0] * COLUMNS
    pixels = [0] * COLUMNS
    for column in range(present):
        a = sums[column] << (3 - samples_log2)
        x = offset_removed(a, darks[column], baseline[column])
        y[column] = gained(x, gains[column])
    for column in range(present):
        f = filter_sum(y, column, weights)
        o[column] = corrected(y[column], f)
        pixels[column] = pixel(o[column])
    return y, o, pixels


def over_threshold(o, threshold):
    return any(abs(o[REFERENCE + j]) > threshold for j in range(4))


def weight_update(weights, y, o, mu):
    updated = []
    for tap, weight in enumerate(weights, start=1):
        total = 0
        for j in range(4):
            total += sign(o[REFERENCE + j]) * y[REFERENCE + j - tap]
        updated.append(sat10(weight + round_shift(total, mu)))
    return updated


def refine(source, level, base_shift):
    return sat16(source + round_shift(level - source, base_shift))


class Engine:
    """Line-level state of the engine: baselines, weights, decision and counts."""

    def __init__(self, taps):
        self.taps = taps
        self.core_reset()

    def core_reset(self):
        self.baselines = [[0] * COLUMNS, [0] * COLUMNS]
        self.copy_select = 0
        self.baseline_ready = False
        self.first_after_swap = False
        self.refined_since_swap = False
        self.weights = [0] * self.taps
        self.extend_next = False
        self.lines_since_gate_off = 0
        self.load_pending = None
        self.ext_count = 0
        self.timeout_count = 0
        self.frame_count = 0
        self.line_number = 0
        self.status_irq = 0

    @property
    def applied(self):
        return self.baselines[self.copy_select]

    @property
    def refining(self):
        return self.baselines[1 - self.copy_select]

    def frame_start(self):
        if self.refined_since_swap:
            self.copy_select ^= 1
            self.baseline_ready = True
            self.first_after_swap = True
            self.refined_since_swap = False

    def frame_done(self):
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.status_irq |= 1

    def load_weights(self, values):
        """Request LOAD_WEIGHTS; it takes effect at the next line start."""
        self.load_pending = [to_signed(v, 10) for v in values[: self.taps]]

    def line_start(self):
        if self.load_pending is not None:
            self.weights = list(self.load_pending)
            self.load_pending = None
            return True
        return False

    def image_line(self, config, line, sums, darks, gains, present=COLUMNS, load_during=None):
        """Run one image line; present < COLUMNS means a timeout closed it."""
        loaded = self.line_start()
        if load_during is not None:
            self.load_weights(load_during)
        extended = self.extend_next
        y, o, pixels = correct_row(sums, config.samples_log2, darks, gains,
                                   self.applied, self.weights, present)
        timed_out = present < COLUMNS
        pulse = False
        if timed_out:
            self.timeout_count = min(self.timeout_count + 1, 0xFFFF)
            self.status_irq |= 4
        else:
            over = over_threshold(o, config.ref_threshold)
            pulse = over and config.extend_enable and self.baseline_ready
            self.extend_next = pulse
            if pulse:
                self.ext_count = min(self.ext_count + 1, 0xFFFF)
                self.status_irq |= 16
            if config.adapt_enable and self.baseline_ready and self.load_pending is None:
                self.weights = weight_update(self.weights, y, o, config.mu)
        self.line_number = line
        self.lines_since_gate_off += 1
        gate_off_next = (config.gate_off_interval != 0
                         and self.lines_since_gate_off >= config.gate_off_interval)
        if gate_off_next:
            self.lines_since_gate_off = 0
        return {
            "pixels": pixels, "y": y, "o": o, "extended": extended, "pulse": pulse,
            "timed_out": timed_out, "loaded": loaded, "gate_off_next": gate_off_next,
        }

    def gate_off_line(self, config, sums, present=COLUMNS):
        """Refine the baselines from one gate-off line."""
        self.line_start()
        source = self.applied if self.first_after_swap else self.refining
        target = self.refining
        levels = [sums[c] << (3 - config.off_samples_log2) for c in range(present)]
        refined = [refine(source[c], levels[c], config.base_shift) for c in range(present)]
        target[:present] = refined
        self.first_after_swap = False
        if present < COLUMNS:
            self.timeout_count = min(self.timeout_count + 1, 0xFFFF)
            self.status_irq |= 4
        else:
            self.refined_since_swap = True


# Line sequence and gate strobes

def frame_lines(config, lines_since_gate_off):
    """Yield ('image', line) and ('gate_off', None) in scan order for one frame."""
    count = lines_since_gate_off
    for line in range(config.lines_per_frame):
        yield ("image", line)
        count += 1
        if config.gate_off_interval and count >= config.gate_off_interval:
            count = 0
            yield ("gate_off", None)


def image_line_strobes(config, line):
    """Return the gate_start value of each strobe and the enable mask of an image line."""
    first = line == 0
    strobes = [1 if first else 0] * config.group
    mask = 0
    for row in range(line * config.group, (line + 1) * config.group):
        mask |= 1 << (row % 4)
    return strobes, mask


class GateDriver:
    """768-stage shift register of the panel's gate driver."""

    def __init__(self):
        self.stages = [0] * ROWS

    def shift(self, start):
        self.stages = [start] + self.stages[:-1]

    def conducting(self, enables):
        return [r for r in range(ROWS) if self.stages[r] and (enables >> (r % 4)) & 1]


def frame_strobe_count(config):
    return ROWS + config.group


# Scenario generation for the bench

class Panel:
    """Random panel with ridges, column leakage, dark offsets and noisy reference columns."""

    def __init__(self, rng):
        self.rng = rng
        self.darks = [rng.randrange(0, 48) for _ in range(COLUMNS)]
        self.gains = [rng.randrange(96, 208) for _ in range(COLUMNS)]
        for column in rng.sample(range(REFERENCE), 6):
            self.gains[column] = 255
        for column in rng.sample(range(REFERENCE), 3):
            self.gains[column] = 0
        self.leakage = [90 + (c % 61) + rng.randrange(0, 8) for c in range(COLUMNS)]
        self.spike_rows = set()

    def map_row(self):
        words = []
        for group in range(GROUPS):
            word = 0
            for lane in range(4):
                column = 4 * group + lane
                entry = (self.gains[column] << 8) | self.darks[column]
                word |= entry << (16 * lane)
            words.append(word)
        return words

    def image_samples(self, row, samples):
        rng = self.rng
        values = []
        crosstalk = 0
        for column in range(COLUMNS):
            if column >= REFERENCE:
                signal = crosstalk
                if row in self.spike_rows:
                    signal = 160 + 40 * (column - REFERENCE)
            elif (row * 5 + column * 3) % 37 < 17:
                signal = 1400 + rng.randrange(0, 200)
            else:
                signal = 250 + rng.randrange(0, 120)
            if column % 97 == 11:
                signal = 4095
            if column == REFERENCE - 1:
                crosstalk = signal // 160
            base = self.darks[column] + self.leakage[column] + signal
            values.append([max(0, min(4095, base + rng.randrange(-3, 4))) for _ in range(samples)])
        return values

    def gate_off_samples(self, samples):
        rng = self.rng
        return [[max(0, min(4095, self.leakage[c] + rng.randrange(-2, 3))) for _ in range(samples)]
                for c in range(COLUMNS)]


def beats_of(values, samples):
    """Order a line's samples as AFE beats: column group major, sample minor."""
    beats = []
    for group in range(GROUPS):
        for sample in range(samples):
            word = 0
            for lane in range(4):
                word |= values[4 * group + lane][sample] << (12 * lane)
            beats.append(word)
    return beats


def write_hex(path, words, digits, title):
    with open(path, "w") as handle:
        handle.write("// %s\n" % title)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def generate(out, seed, taps, frames):
    rng = random.Random(seed)
    registers = {
        "CTRL": 3,
        "SCAN_CFG": 0x100 | (0 << 4) | 2,
        "GATE_OFF_INTERVAL": 16,
        "SETTLE": (24 << 16) | 20,
        "BURST_TIMEOUT": 4096,
        "AFE_QUIET": 32,
        "ADAPT": (2 << 8) | 12,
        "REF_THRESHOLD": 200,
    }
    config = Config(registers)
    weight_init = [rng.randrange(-24, 24) & 0x3FF for _ in range(MAX_TAPS)]
    panel = Panel(rng)
    panel.spike_rows = set(rng.sample(range(config.lines_per_frame), 40))

    engine = Engine(taps)
    engine.load_weights(weight_init)
    map_row = panel.map_row()
    afe_words = []
    line_words = []
    image_words = []
    n = config.samples_log2
    for frame in range(frames):
        engine.frame_start()
        for kind, line in frame_lines(config, engine.lines_since_gate_off):
            if kind == "image":
                values = panel.image_samples(line, 1 << n)
                sums = [sum(v) for v in values]
                result = engine.image_line(config, line, sums, panel.darks, panel.gains)
                afe_words += beats_of(values, 1 << n)
                line_words.append(n | (result["extended"] << 3) | (result["pulse"] << 4))
                pixels = result["pixels"]
                for group in range(GROUPS):
                    word = 0
                    for lane in range(4):
                        word |= pixels[4 * group + lane] << (12 * lane)
                    user = 1 if (group == 0 and line == 0) else 0
                    last = 1 if group == GROUPS - 1 else 0
                    image_words.append(word | (last << 48) | (user << 49))
            else:
                off = config.off_samples_log2
                values = panel.gate_off_samples(1 << off)
                engine.gate_off_line(config, [sum(v) for v in values])
                afe_words += beats_of(values, 1 << off)
                line_words.append(off | (1 << 2))
        engine.frame_done()

    header = [
        taps, frames, registers["SCAN_CFG"], registers["GATE_OFF_INTERVAL"],
        registers["SETTLE"], registers["BURST_TIMEOUT"], registers["AFE_QUIET"],
        registers["ADAPT"], registers["REF_THRESHOLD"], registers["CTRL"],
        len(image_words) // GROUPS, len(afe_words), config.lines_per_frame, len(line_words),
    ]
    header += weight_init
    status = 4 * engine.baseline_ready + 8 * engine.copy_select
    header += [engine.ext_count, engine.frame_count, status]
    header += [w & 0xFFFFFFFF for w in engine.weights] + [0] * (MAX_TAPS - taps)
    header += [engine.status_irq, engine.line_number]

    os.makedirs(out, exist_ok=True)
    title = "Generated by model/fpr_model.py generate --seed %d --taps %d --frames %d" % (
        seed, taps, frames)
    write_hex(os.path.join(out, "config.hex"), header, 8, title)
    write_hex(os.path.join(out, "lines.hex"), line_words, 2, title)
    write_hex(os.path.join(out, "afe.hex"), afe_words, 12, title)
    write_hex(os.path.join(out, "maps.hex"), map_row * config.lines_per_frame, 16, title)
    write_hex(os.path.join(out, "image.hex"), image_words, 13, title)
    print("generate: %d frames, %d image rows, %d lines, %d AFE beats, %d extensions, weights %s"
          % (frames, len(image_words) // GROUPS, len(line_words), len(afe_words),
             engine.ext_count, engine.weights))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Quirpon-FPR reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate", help="write a bench scenario as $readmemh files")
    command.add_argument("--out", default="tests/cases/model_vectors")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--taps", type=int, default=4)
    command.add_argument("--frames", type=int, default=3)
    arguments = parser.parse_args(argv)
    if arguments.command == "generate":
        if not 2 <= arguments.taps <= MAX_TAPS:
            parser.error("taps must be 2 to %d" % MAX_TAPS)
        generate(arguments.out, arguments.seed, arguments.taps, arguments.frames)
    return 0


if __name__ == "__main__":
    sys.exit(main())
