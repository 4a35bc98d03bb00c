"""Lauter-TICAL reference model"""

import argparse
import math
import sys

POINTS = 512
CHANNELS = 8
SNAPSHOT_SPACING = 19008
QUOTIENT_LIMIT = (1 << 19) - 1
SKEW_CONSTANT = 5215


# Fixed-point helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Twiddle table

def twiddle_table():
    cosines = [round(32767 * math.cos(2 * math.pi * t / POINTS)) for t in range(256)]
    sines = [round(32767 * math.sin(2 * math.pi * t / POINTS)) for t in range(256)]
    return cosines, sines


def octant_twiddle(t, cosines, sines):
    """Build C[t], S[t] from the first octant only, as the hardware table does."""
    if t <= 64:
        return cosines[t], sines[t]
    if t <= 128:
        return sines[128 - t], cosines[128 - t]
    cosine, sine = octant_twiddle(256 - t, cosines, sines)
    return -cosine, sine


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


# Capture memories

def capture_memories(samples):
    memories = [[0] * 64, [0] * 64]
    for q in range(128):
        word = 0
        for k in range(4):
            word |= to_unsigned(samples[4 * q + k], 12) << (12 * k)
        bank = (q & 1) ^ ((q >> 6) & 1)
        memories[bank][(q >> 1) & 63] = word
    return memories


def capture_sample(memories, n):
    q = n >> 2
    bank = (q & 1) ^ ((q >> 6) & 1)
    word = memories[bank][(q >> 1) & 63]
    return to_signed(word >> (12 * (n & 3)), 12)


def capture_read(memories, r):
    return capture_sample(memories, r), capture_sample(memories, r + 256)


# FFT

def fft512(samples, window_half):
    data = [(0, 0)] * POINTS

    # Apply the window in stage 1
    for even in range(0, POINTS, 2):
        r = reverse_bits(even, 9)
        a = samples[r] * window_half[r]
        b = samples[r + 256] * window_half[255 - r]
        data[even] = (saturate((a + b + (1 << 12)) >> 13, 16), 0)
        data[even + 1] = (saturate((a - b + (1 << 12)) >> 13, 16), 0)

    # Run stages 2 to 9
    for stage in range(2, 10):
        half = 1 << (stage - 1)
        step = 1 << (9 - stage)
        for i in range(POINTS):
            if i & half:
                continue
            t = (i % half) * step
            cosine = TWIDDLE_COS[t]
            sine = TWIDDLE_SIN[t]
            a_re, a_im = data[i]
            b_re, b_im = data[i + half]
            product_re = b_re * cosine + b_im * sine
            product_im = b_im * cosine - b_re * sine
            data[i] = (
                saturate((a_re * 32768 + product_re + 32768) >> 16, 16),
                saturate((a_im * 32768 + product_im + 32768) >> 16, 16),
            )
            data[i + half] = (
                saturate((a_re * 32768 - product_re + 32768) >> 16, 16),
                saturate((a_im * 32768 - product_im + 32768) >> 16, 16),
            )
    return data


# Peak search

def magnitude(re, im):
    large = max(abs(re), abs(im))
    small = min(abs(re), abs(im))
    return large + (small >> 1)


def group_key(b):
    residue = b % 64
    return min(residue, 64 - residue)


def distance_to_multiple(value, period):
    residue = value % period
    return min(residue, period - residue)


def offset_flag(spectrum, offset_guard, offset_limit):
    # Bin 256 is an offset bin too, though the peak search streams only 0 to 255
    for b in range(1, 257):
        if distance_to_multiple(b, 64) <= offset_guard:
            if magnitude(*spectrum[b]) > 16 * offset_limit:
                return True
    return False


def is_local_peak(levels, b):
    if levels[b] < levels[b - 1]:
        return False
    return b == 255 or levels[b] >= levels[b + 1]


def group_candidates(spectrum):
    levels = [magnitude(*spectrum[b]) for b in range(256)]
    candidates = {}
    for b in range(1, 256):
        if not is_local_peak(levels, b):
            continue
        key = group_key(b)
        if key not in candidates or levels[b] > candidates[key][1]:
            candidates[key] = (b, levels[b])
    return candidates


def peak_search(spectrum, guard, floor, offset_limit, tones, offset_guard=8):
    candidates = group_candidates(spectrum)
    order = sorted(candidates.items(), key=lambda item: (-item[1][1], item[0]))

    # Walk the candidates from the strongest, merging main lobes into lines
    lines = []
    conflicted = []
    for _, (b, level) in order:
        if level < 128 * floor:
            continue
        if 2 * distance_to_multiple(b, 32) <= guard:
            continue
        if any(abs(b - line) <= guard for line in lines):
            continue
        paired = False
        for index, line in enumerate(lines):
            for pair_sum in (b + line, abs(b - line)):
                if distance_to_multiple(pair_sum, 64) <= guard:
                    paired = True
                    conflicted[index] = True
        lines.append(b)
        conflicted.append(paired)

    # List the strongest lines that no other line disturbs
    accepted = [line for line, bad in zip(lines, conflicted) if not bad][:tones]

    bins = accepted + [0] * (tones - len(accepted))
    return bins, offset_flag(spectrum, offset_guard, offset_limit)


# Readout

K_CONSTANTS = [
    (32768, 0),
    (23170, 23170),
    (0, 32768),
    (-23170, 23170),
    (-32768, 0),
    (-23170, -23170),
    (0, -32768),
    (23170, -23170),
]


def inverse_dft(images):
    amplitudes = []
    for c in range(CHANNELS):
        total_re = 0
        total_im = 0
        for m, (y_re, y_im) in enumerate(images):
            k_re, k_im = K_CONSTANTS[(c * m) % 8]
            total_re += y_re * k_re - y_im * k_im
            total_im += y_re * k_im + y_im * k_re
        amplitudes.append(((total_re + (1 << 14)) >> 15, (total_im + (1 << 14)) >> 15))
    return amplitudes


def group_images(spectrum, tone_bin):
    return [spectrum[(tone_bin + 64 * m) % POINTS] for m in range(CHANNELS)]


def align(amplitudes, tone):
    tone_re, tone_im = tone
    largest = max(abs(tone_re), abs(tone_im))
    exponent = largest.bit_length() - 1 if largest > 0 else 0
    shift = exponent + 1
    aligned = []
    for z_re, z_im in amplitudes:
        aligned.append((
            (z_re * tone_re + z_im * tone_im) >> shift,
            (z_im * tone_re - z_re * tone_im) >> shift,
        ))
    return aligned


def readout_group(spectrum, tone_bin, skip_fraction):
    images = group_images(spectrum, tone_bin)
    amplitudes = inverse_dft(images)
    if tone_bin == 0:
        return amplitudes, False

    # Skip a group whose other bins carry a second line
    tone_level = magnitude(*images[0])
    skipped = any(
        256 * magnitude(*image) > skip_fraction * tone_level
        for image in images[1:]
    )
    return align(amplitudes, images[0]), skipped


# Solver

def divide(numerator, denominator):
    quotient = min(abs(numerator) // denominator, QUOTIENT_LIMIT)
    return -quotient if numerator < 0 else quotient


def solve(sums, bins, count0, window_sum, last=None):
    results, last, _, _ = solve_with_flags(sums, bins, count0, window_sum, last)
    return results, last


def solve_with_flags(sums, bins, count0, window_sum, last=None):
    if last is None:
        last = [(0, 0, 0)] * CHANNELS
    if len(bins) == len(sums):
        bins = bins[1:]
    slots = [s for s in range(1, len(sums)) if bins[s - 1] != 0]

    # Scale the tone sums to 16 bits
    largest = 0
    for s in slots:
        for re, im in sums[s]:
            largest = max(largest, abs(re), abs(im))
    shift = max(0, largest.bit_length() - 15)

    # Form the normal equations
    gain_numerators = [0] * CHANNELS
    skew_numerators = [0] * CHANNELS
    gain_denominator = 0
    skew_denominator = 0
    for s in slots:
        scaled = [(re >> shift, im >> shift) for re, im in sums[s]]
        mean = sum(re for re, _ in scaled)
        weight = mean * bins[s - 1]
        gain_denominator += mean * mean
        skew_denominator += weight * weight
        for c in range(CHANNELS):
            gain_numerators[c] += mean * (8 * scaled[c][0] - mean)
            skew_numerators[c] += weight * 8 * scaled[c][1]

    # Divide, keeping the last value that had data
    offset_denominator = count0 * window_sum
    results = []
    for c in range(CHANNELS):
        offset, gain, skew = last[c]
        if offset_denominator:
            offset = divide(sums[0][c][0] << 28, offset_denominator)
        if gain_denominator:
            gain = divide(gain_numerators[c] << 20, gain_denominator)
        # Scale the skew by 2^10 as well, because 5215 alone gives 2^-6 sample periods
        if skew_denominator:
            skew = divide(skew_numerators[c] * SKEW_CONSTANT << 10, skew_denominator)
        results.append((offset, gain, skew))
    return results, list(results), offset_denominator != 0, gain_denominator != 0


def coefficient_words(results):
    words = []
    for c, (offset, gain, skew) in enumerate(results):
        word = c << 61
        if c == CHANNELS - 1:
            word |= 1 << 60
        word |= to_unsigned(offset, 20) << 40
        word |= to_unsigned(gain, 20) << 20
        word |= to_unsigned(skew, 20)
        words.append(word)
    return words


def decode_word(word):
    return {
        "channel": word >> 61,
        "last": (word >> 60) & 1,
        "offset": to_signed(word >> 40, 20),
        "gain": to_signed(word >> 20, 20),
        "skew": to_signed(word, 20),
    }


# Block sequencing

class Tical:
    def __init__(self, tones=16, average=3, guard=4, floor=16, skip_fraction=64,
                 offset_limit=16, offset_guard=8, window=None, accumulate=True, window_sum=None):
        self.tones = tones
        self.average = average
        self.guard = guard
        self.floor = floor
        self.skip_fraction = skip_fraction
        self.offset_limit = offset_limit
        self.offset_guard = offset_guard
        self.window = list(window) if window is not None else flat_window()
        self.window_sum = sum(self.window) if window_sum is None else window_sum
        self.accumulate = accumulate
        self.block = 0
        self.run_index = 0
        self.run_position = None
        self.run_blocks = 0
        self.tone_list = [0] * tones
        self.sums = self.empty_sums()
        self.count0 = 0
        self.last = [(0, 0, 0)] * CHANNELS
        self.skipped_solves = 0
        self.solve_count = 0

    def empty_sums(self):
        return [[(0, 0)] * CHANNELS for _ in range(self.tones + 1)]

    def run_length(self):
        exponent = min(self.average, 6)
        if self.tones > 16:
            exponent = max(exponent, 1)
        return 1 << exponent

    def accumulate_flag(self, block):
        if callable(self.accumulate):
            return bool(self.accumulate(block))
        return bool(self.accumulate)

    def add(self, slot, amplitudes):
        self.sums[slot] = [
            (saturate(re + a_re, 24), saturate(im + a_im, 24))
            for (re, im), (a_re, a_im) in zip(self.sums[slot], amplitudes)
        ]

    def half_slots(self, position):
        slots = list(range(1, self.tones + 1))
        if self.tones <= 16:
            return slots
        split = (self.tones + 1) // 2
        return slots[:split] if position % 2 == 0 else slots[split:]

    def process(self, snapshots, busy_runs=()):
        """Run consecutive blocks; busy_runs holds the run numbers whose solve finds the previous set unsent."""
        events = []
        for samples in snapshots:
            spectrum = fft512(samples, self.window)
            found, flag = peak_search(spectrum, self.guard, self.floor,
                                      self.offset_limit, self.tones, self.offset_guard)
            event = {
                "block": self.block,
                "peak_bins": found,
                "offset_flag": flag,
                "role": "idle",
                "run": None,
                "skipped_groups": [],
                "solve": None,
            }

            # Start a run with the survey spectrum
            if self.run_position is None:
                if self.accumulate_flag(self.block):
                    self.tone_list = list(found)
                    self.sums = self.empty_sums()
                    self.count0 = 0
                    self.run_position = 0
                    self.run_blocks = self.run_length()
                    event["role"] = "survey"
                    event["run"] = self.run_index
            else:
                event["role"] = "accumulate"
                event["run"] = self.run_index
                self.accumulate_block(spectrum, flag, event)

            event["tone_list"] = list(self.tone_list)
            event["offset_count"] = self.count0
            events.append(event)
            self.block += 1
            if event["role"] == "accumulate" and self.run_position == self.run_blocks:
                event["solve"] = self.finish_run(self.run_index in busy_runs)
        return events

    def accumulate_block(self, spectrum, flag, event):
        position = self.run_position

        # Accumulate the offset group
        if flag:
            event["skipped_groups"].append(0)
        else:
            amplitudes, _ = readout_group(spectrum, 0, self.skip_fraction)
            self.add(0, amplitudes)
            self.count0 += 1

        # Accumulate the listed tone groups
        for slot in self.half_slots(position):
            tone_bin = self.tone_list[slot - 1]
            if tone_bin == 0:
                continue
            amplitudes, skipped = readout_group(spectrum, tone_bin, self.skip_fraction)
            if skipped:
                event["skipped_groups"].append(slot)
            else:
                self.add(slot, amplitudes)
        self.run_position = position + 1

    def finish_run(self, port_busy):
        record = {
            "run": self.run_index,
            "accumulators": [list(slot) for slot in self.sums],
            "bins": list(self.tone_list),
            "count0": self.count0,
        }
        if port_busy:
            self.skipped_solves = min(255, self.skipped_solves + 1)
            record["status"] = "skipped"
        else:
            results, self.last, offset_data, tone_data = solve_with_flags(
                self.sums, self.tone_list, self.count0, self.window_sum, self.last)
            self.solve_count += 1
            record["status"] = "solved"
            record["results"] = results
            record["words"] = coefficient_words(results)
            record["offset_data"] = offset_data
            record["tone_data"] = tone_data
        record["skipped_solves"] = self.skipped_solves
        record["solve_count"] = self.solve_count
        self.run_position = None
        self.run_index += 1
        return record


# Windows

def flat_window():
    return [65535] * 256


def cosine_window(coefficients):
    half = []
    for n in range(256):
        x = 2 * math.pi * (n + 0.5) / POINTS
        value = sum(a * math.cos(i * x) * (-1) ** i for i, a in enumerate(coefficients))
        half.append(min(65535, max(0, round(65535 * value))))
    return half


def hann_window():
    return cosine_window([0.5, 0.5])


def blackman_harris_window():
    return cosine_window([0.35875, 0.48829, 0.14128, 0.01168])


# Window loading

WINDOW_WORDS = 256


class WindowLoader:
    """The window SRAM and sum as WINDOW_ADDRESS, WINDOW_DATA_LOW and WINDOW_DATA_HIGH writes leave them"""

    def __init__(self):
        self.words = [0] * WINDOW_WORDS
        self.pointer = 0
        self.count = 0
        self.low = 0
        self.sum = 0
        self.valid = False
        self.error = False

    def write_address(self, value, idle=True):
        if not idle:
            self.error = True
            return False
        self.pointer = value & 0xFF
        self.count = 0
        self.sum = 0
        self.valid = False
        self.error = False
        return True

    def write_low(self, value):
        self.low = value & 0xFF

    # Refuse a word once WINDOW_VALID is set. Stored, it would replace an
    # earlier word and still add to the sum, so the offsets would be divided
    # by a sum that is not the window's.
    def write_high(self, value, idle=True):
        if not idle or self.valid:
            self.error = True
            return False
        word = (value & 0xFF) << 8 | self.low
        self.words[self.pointer] = word
        self.sum += word
        self.pointer = (self.pointer + 1) % WINDOW_WORDS
        self.count += 1
        self.valid = self.count == WINDOW_WORDS
        return True

    def write_word(self, word, idle=True):
        self.write_low(word & 0xFF)
        return self.write_high(word >> 8, idle)

    def load(self, window, start=0):
        self.write_address(start)
        for index in range(WINDOW_WORDS):
            self.write_word(window[(start + index) % WINDOW_WORDS])


# Signal generation

def make_snapshots(blocks, tones, offsets=None, gains=None, skews=None, noise=0.0,
                   wander=0.0, seed=0, spacing=SNAPSHOT_SPACING, start=0):
    """Tones are (bin, amplitude in LSB, phase in radians); offsets in LSB, gains relative, skews in sample periods."""
    import numpy

    offsets = numpy.zeros(CHANNELS) if offsets is None else numpy.asarray(offsets, float)
    gains = numpy.zeros(CHANNELS) if gains is None else numpy.asarray(gains, float)
    skews = numpy.zeros(CHANNELS) if skews is None else numpy.asarray(skews, float)
    generator = numpy.random.default_rng(seed)
    n = numpy.arange(POINTS)
    channel = n % CHANNELS

    snapshots = []
    for k in range(blocks):
        time = start + spacing * k + n + skews[channel]
        signal = numpy.zeros(POINTS)
        for tone_bin, amplitude, phase in tones:
            level = amplitude * (1 + wander * generator.uniform(-1, 1))
            signal += level * numpy.cos(2 * numpy.pi * tone_bin / POINTS * time + phase)
        signal = signal * (1 + gains[channel]) + offsets[channel]
        if noise:
            signal += noise * generator.standard_normal(POINTS)
        quantized = numpy.clip(numpy.floor(signal + 0.5), -2048, 2047).astype(int)
        snapshots.append([int(value) for value in quantized])
    return snapshots


# Command line

def main(arguments):
    parser = argparse.ArgumentParser(description="Lauter-TICAL reference model")
    parser.add_argument("--twiddles", action="store_true", help="print the twiddle table")
    parser.add_argument("--window", choices=["flat", "hann", "blackman-harris"],
                        help="print a half window as 16-bit words")
    options = parser.parse_args(arguments)

    if options.twiddles:
        print("t   C[t]    S[t]")
        for t in range(256):
            print(f"{t:3d} {TWIDDLE_COS[t]:6d} {TWIDDLE_SIN[t]:6d}")
    if options.window:
        makers = {"flat": flat_window, "hann": hann_window,
                  "blackman-harris": blackman_harris_window}
        for n, word in enumerate(makers[options.window]()):
            print(f"{n:3d} {word:5d}")
    if not (options.twiddles or options.window):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
