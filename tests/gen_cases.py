"""Testbench cases from the reference model"""

import argparse
import math
import os
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import scenarios
import tical_model as model

CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 tests/gen_cases.py"

# Cycles between snapshot starts in the bench
PACE = 2560

# Estimate tolerances of the specification, section Accuracy
OFFSET_TOLERANCE = 1.0
GAIN_TOLERANCE = 1e-3
SKEW_TOLERANCE_BINS = 0.1

# Delivery modes, coefficient-ready modes and solve outcomes, as the bench numbers them
PLAIN, RESTART, INSIDE_GAP, OVERLONG, JUNK_AFTER, IGNORED = range(6)
READY_LOW, READY_HIGH, READY_HALF, READY_SPARSE = range(4)
SENT, SKIPPED, DISCARDED = 1, 2, 3

# Registers and STATUS bits
CTRL, AVERAGE, GUARD, FLOOR, SKIP_FRACTION, OFFSET_LIMIT = 0x01, 0x03, 0x04, 0x05, 0x06, 0x07
WINDOW_ADDRESS, WINDOW_DATA_HIGH, OFFSET_GUARD = 0x08, 0x0A, 0x12

# Plan writes to this address pulse ring_rst_n instead
RING_RESET = 0xFE
ENGINE_BUSY, WINDOW_VALID, RUN_ACTIVE, SOLVER_BUSY = 0, 1, 2, 3
COEF_PENDING, WINDOW_ERROR, LIST_VALID, OFFSET_FLAG = 4, 5, 6, 7

TONES = 16
MAX_BLOCKS = 40
MAX_SOLVES = 16

# Tone slots that a plan line of the bench holds
PLAN_SLOTS = 24


def progress(text):
    print(text, flush=True)


def bus_word(samples, cycle):
    word = 0
    for c in range(model.CHANNELS):
        word |= model.to_unsigned(samples[8 * cycle + c], 12) << (12 * c)
    return word


def phased(tones, generator):
    return [(b, a, generator.uniform(0, 2 * math.pi)) for b, a in tones]


def listed(bins):
    return [b for b in bins if b]


def assert_estimates(record, mismatch, tone_bin, offsets=True, tones=True):
    offset_error, gain_error, skew_error = scenarios.estimate_errors(record["results"], *mismatch)
    progress(f"  run {record['run']}: offset error {offset_error:.3f} LSB, gain error"
             f" {gain_error:.2e}, skew error {skew_error:.2e} periods")
    if offsets:
        assert record["offset_data"]
        assert offset_error <= OFFSET_TOLERANCE
    if tones:
        assert record["tone_data"]
        assert gain_error <= GAIN_TOLERANCE
        assert skew_error <= SKEW_TOLERANCE_BINS / tone_bin


class Block:
    def __init__(self, samples, mode, ready, writes, extra):
        self.samples = samples
        self.cut = False
        self.mode = mode
        self.ready = ready
        self.writes = list(writes)
        self.extra = extra
        self.event = None
        self.segment = None


class Segment:
    """Blocks between two main-domain resets or window reloads, with the model that follows them."""

    def __init__(self, window, registers, reload):
        self.window = window
        self.registers = dict(registers)
        self.reload = reload
        self.window_error_from = None
        self.blocks = []


class Case:
    def __init__(self, name, note):
        self.name = name
        self.note = note
        self.segments = []
        self.more_setup = []
        self.more_files = {}

    # A reload segment follows a window reload without a reset, so the counters go on
    def segment(self, window, average=3, guard=4, floor=16, skip_fraction=64, offset_limit=16,
                offset_guard=8, reload=False):
        registers = {AVERAGE: average, GUARD: guard, FLOOR: floor, SKIP_FRACTION: skip_fraction,
                     OFFSET_LIMIT: offset_limit, OFFSET_GUARD: offset_guard, CTRL: 3}
        self.segments.append(Segment(window, registers, reload))
        return self.segments[-1]

    def add(self, snapshots, mode=PLAIN, ready=READY_HIGH, writes=(), extra=0):
        segment = self.segments[-1]
        for index, samples in enumerate(snapshots):
            block = Block(samples, mode if not callable(mode) else mode(index),
                          ready if not callable(ready) else ready(index),
                          writes if index == 0 else (), extra if index == 0 else 0)
            block.segment = segment
            segment.blocks.append(block)

    def blocks(self):
        return [block for segment in self.segments for block in segment.blocks]

    # Run the model over each segment, deciding skipped solves from the ready plan
    def run_model(self):
        self.records = []
        for segment in self.segments:
            registers = segment.registers
            tical = model.Tical(tones=TONES, average=registers[AVERAGE], guard=registers[GUARD],
                                floor=registers[FLOOR], skip_fraction=registers[SKIP_FRACTION],
                                offset_limit=registers[OFFSET_LIMIT],
                                offset_guard=registers[OFFSET_GUARD], window=segment.window)

            # Carry the counters and the last results across a window reload
            segment.blocks_before = 0
            if segment.reload:
                previous = self.segments[self.segments.index(segment) - 1]
                tical.solve_count = previous.tical.solve_count
                tical.skipped_solves = previous.tical.skipped_solves
                tical.last = previous.tical.last
                segment.blocks_before = previous.blocks_before + len(self.running(previous))
            running = self.running(segment)
            readies = [block.ready for block in running]
            published = []
            segment.records = []
            for index, block in enumerate(running):
                if block.cut:
                    continue
                accumulate = True
                for address, value in block.writes:
                    if address == AVERAGE:
                        tical.average = value
                    elif address == GUARD:
                        tical.guard = value
                    elif address == FLOOR:
                        tical.floor = value
                    elif address == SKIP_FRACTION:
                        tical.skip_fraction = value
                    elif address == OFFSET_LIMIT:
                        tical.offset_limit = value
                    elif address == OFFSET_GUARD:
                        tical.offset_guard = value
                    elif address == CTRL:
                        accumulate = bool(value & 2)
                        segment.accumulate_cleared = not accumulate
                if getattr(segment, "accumulate_cleared", False):
                    tical.accumulate = False

                # A solve is skipped while the last set waits under a low coef_ready
                busy = set()
                finishing = (tical.run_position is not None
                             and tical.run_position + 1 == tical.run_blocks)
                if finishing:
                    decision = index + 1
                    for publish in published:
                        window = [readies[min(j, len(readies) - 1)] for j in range(publish, decision + 1)]
                        if all(mode == READY_LOW for mode in window):
                            busy = {tical.run_index}
                event = tical.process([block.samples], busy_runs=busy)[0]
                block.event = event
                record = event["solve"]
                if record is not None:
                    record["last_block"] = index
                    segment.records.append(record)
                    if record["status"] == "solved":
                        published.append(index + 1)
            segment.tical = tical
            self.records += segment.records

    # Expected STATUS of block k, read 564 cycles after its snapshot starts
    def block_status(self, segment, position, running_index, events):
        expected = 0
        mask = 0

        def put(bit, value):
            nonlocal expected, mask
            mask |= 1 << bit
            expected |= int(bool(value)) << bit

        block = segment.blocks[position]
        previous = events[running_index - 1] if running_index > 0 else None
        put(ENGINE_BUSY, block.mode != IGNORED)
        put(WINDOW_VALID, block.mode != IGNORED or getattr(segment, "window_valid", True))
        # RUN_ACTIVE rises at the survey and falls once the last sums of the run are complete
        put(RUN_ACTIVE, previous is not None and (previous["role"] == "survey"
                                                  or previous["role"] == "accumulate"
                                                  and previous["solve"] is None))
        put(WINDOW_ERROR, segment.window_error_from is not None and position > segment.window_error_from)

        # After a reload the list and the flag of the ended run are held until the next survey
        surveys = [i for i in range(running_index) if events[i]["role"] == "survey"]
        if not surveys and not segment.reload:
            put(LIST_VALID, 0)
        elif surveys and surveys[-1] <= running_index - 2:
            put(LIST_VALID, 1)
        if previous or not segment.reload:
            put(OFFSET_FLAG, previous["offset_flag"] if previous else 0)

        # A published set waits only while coef_ready stays low
        pending = None
        for record in segment.records:
            if record["status"] != "solved":
                continue
            publish = record["last_block"] + 1
            if publish == running_index:
                pending = "unknown"
            elif publish < running_index:
                readies = [events_block.ready for events_block in self.running(segment)]
                window = [readies[min(j, len(readies) - 1)] for j in range(publish, running_index + 1)]
                if all(mode == READY_LOW for mode in window) and pending != "unknown":
                    pending = True
        if pending != "unknown":
            put(COEF_PENDING, pending is True)
        return expected, mask

    def running(self, segment):
        return [block for block in segment.blocks if block.mode != IGNORED]

    # Plan lines, one a block
    def plan_lines(self):
        lines = []
        for segment in self.segments:
            running = self.running(segment)
            events = [block.event for block in running]
            running_index = 0
            for position, block in enumerate(segment.blocks):
                if block.mode == IGNORED:
                    status, mask = self.ignored_status(segment, events, running_index)
                    count = segment.blocks_before + running_index
                    list_bins = events[running_index - 1]["tone_list"] if running_index else [0] * TONES
                    check = 0
                else:
                    status, mask = self.block_status(segment, position, running_index, events)
                    count = segment.blocks_before + running_index
                    surveys = [i for i in range(running_index) if events[i]["role"] == "survey"]
                    list_bins = events[running_index - 1]["tone_list"] if surveys else [0] * TONES
                    check = 0
                    if surveys:
                        check = 2 if running_index == surveys[-1] + 2 else 1
                    running_index += 1
                # Check that a longer list fits the plan line
                assert not any(list_bins[PLAN_SLOTS:]), list_bins
                word = 0
                for slot, value in enumerate(list_bins[:PLAN_SLOTS]):
                    word |= value << (128 + 8 * slot)
                word |= status << 120 | mask << 112 | (count & 0xFF) << 104 | check << 96
                word |= block.mode << 88 | block.ready << 80
                writes = list(block.writes) + [(0xFF, 0)] * 2
                word |= writes[0][0] << 72 | writes[0][1] << 64 | writes[1][0] << 56 | writes[1][1] << 48
                word |= block.extra << 32
                lines.append(f"{word:0{PLAN_SLOTS * 2 + 32}x}")
        return lines

    def ignored_status(self, segment, events, running_index):
        if running_index == 0:
            valid = getattr(segment, "window_valid", True)
            return int(valid) << WINDOW_VALID, 0xFF
        expected = 1 << WINDOW_VALID | 1 << LIST_VALID
        if events[running_index - 1]["offset_flag"]:
            expected |= 1 << OFFSET_FLAG
        mask = 1 << ENGINE_BUSY | 1 << WINDOW_VALID | 1 << LIST_VALID | 1 << OFFSET_FLAG
        return expected, mask

    # Solve records: a header and eight words each
    def solve_lines(self):
        lines = []
        for segment in self.segments:
            for record in segment.records:
                status = SKIPPED if record["status"] == "skipped" else SENT
                if record.get("discarded"):
                    status = DISCARDED
                result = 0
                if status != SKIPPED:
                    result = int(record["offset_data"]) | int(record["tone_data"]) << 1
                header = status | result << 8 | (record["solve_count"] & 0xFF) << 16
                header |= min(record["skipped_solves"], 255) << 24 | record["last_block"] << 32
                lines.append(f"{header:016x}")
                words = record.get("words", [0] * 8)
                lines += [f"{word:016x}" for word in words]
        return lines

    # SOLVE_COUNT, SKIPPED_SOLVES, RESULT, and STATUS with its mask after a segment
    def end_values(self, segment):
        solved = [record for record in segment.records if record["status"] == "solved"]
        result = 0
        if solved:
            result = int(solved[-1]["offset_data"]) | int(solved[-1]["tone_data"]) << 1
        status, mask = self.final_status(segment)
        return [segment.tical.solve_count & 0xFF, min(segment.tical.skipped_solves, 255), result,
                status, mask]

    def setup_lines(self):
        registers = self.segments[0].registers
        later = self.segments[-1].registers
        values = [len(self.blocks()), len(self.records), PACE] + self.end_values(self.segments[-1])
        values += [
            registers[CTRL],
            registers[AVERAGE],
            registers[GUARD],
            registers[FLOOR],
            registers[SKIP_FRACTION],
            registers[OFFSET_LIMIT],
            later[CTRL],
            later[AVERAGE],
            later[GUARD],
            later[FLOOR],
            later[SKIP_FRACTION],
            later[OFFSET_LIMIT],
            registers[OFFSET_GUARD],
            later[OFFSET_GUARD],
        ]
        return [f"{value:08x}" for value in values]

    def final_status(self, segment):
        events = [block.event for block in self.running(segment) if block.event]
        expected = 1 << WINDOW_VALID | 1 << LIST_VALID
        if events and events[-1]["offset_flag"]:
            expected |= 1 << OFFSET_FLAG
        if segment.tical.run_position is not None:
            expected |= 1 << RUN_ACTIVE
        if segment.window_error_from is not None:
            expected |= 1 << WINDOW_ERROR
        return expected, 0xFF

    def write(self):
        assert len(self.blocks()) <= MAX_BLOCKS and len(self.records) <= MAX_SOLVES
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by {COMMAND} --case {self.name}: {self.note}"
        files = {
            "setup.hex": self.setup_lines() + [f"{value:08x}" for value in self.more_setup],
            "window.hex": [f"{word:04x}" for word in self.segments[0].window],
            "snapshots.hex": [f"{bus_word(block.samples, cycle):024x}"
                              for block in self.blocks() for cycle in range(64)],
            "plan.hex": self.plan_lines(),
            "solves.hex": self.solve_lines(),
            "tones.hex": [f"{TONES:08x}"],
        }
        for number, segment in enumerate(self.segments[1:], start=2):
            files[f"window{number}.hex"] = [f"{word:04x}" for word in segment.window]
        files.update(self.more_files)
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header + "\n" + "\n".join(lines) + "\n")
        with open(os.path.join(folder, "summary.txt"), "w") as handle:
            handle.write(header.replace("// ", "") + "\n" + self.summary())
        progress(f"{self.name}: {len(self.blocks())} blocks, {len(self.records)} solves")

    def summary(self):
        lines = []
        number = 0
        for segment_index, segment in enumerate(self.segments):
            for block in segment.blocks:
                event = block.event
                if event is None:
                    lines.append(f"block {number} ignored")
                else:
                    lines.append(f"block {number} {event['role']} run {event['run']} flag"
                                 f" {int(event['offset_flag'])} list {listed(event['tone_list'])}"
                                 f" peak {listed(event['peak_bins'])[:4]} skipped {event['skipped_groups']}")
                number += 1
            for record in segment.records:
                lines.append(f"segment {segment_index} run {record['run']} {record['status']}"
                             f" count0 {record['count0']} bins {listed(record['bins'])}")
                for c, (offset, gain, skew) in enumerate(record.get("results", [])):
                    lines.append(f"  channel {c}: offset {offset / 256:8.3f} LSB, gain"
                                 f" {gain / 2 ** 20:+.5f}, skew {skew / 2 ** 16:+.5f}")
        return "\n".join(lines) + "\n"


def snapshots_for(tones, blocks, mismatch, seed, start_block=0, wander=0.0, noise=1.0):
    generator = numpy.random.default_rng(seed)
    return model.make_snapshots(blocks, phased(tones, generator), *mismatch, noise=noise,
                                wander=wander, seed=seed,
                                start=start_block * model.SNAPSHOT_SPACING)


def solved(case):
    return [record for record in case.records if record["status"] == "solved"]


# DR-1: tones at bins 37 and 37.3 averaged over 8 blocks
def case_drift():
    case = Case("drift", "DR-1, tones at bins 37 and 37.3 over 8 blocks each")
    mismatch = scenarios.draw_mismatch(0)
    case.segment(model.blackman_harris_window(), average=3, guard=8)
    case.add(snapshots_for([(37, 1500)], 9, mismatch, 0))
    case.add(snapshots_for([(37.3, 1500)], 9, mismatch, 1, start_block=9))
    case.run_model()
    for record in solved(case):
        assert listed(record["bins"]) == [37]
        assert_estimates(record, mismatch, 37)
    return case


# DR-2: equal tones at 20.3 and 52.3 with level wander, list read in every block
def case_rank():
    case = Case("rank", "DR-2, equal tones at bins 20.3 and 52.3 with 0.5% level wander")
    mismatch = scenarios.draw_mismatch(2)
    case.segment(model.hann_window(), average=3)
    case.add(snapshots_for([(20.3, 950), (52.3, 950)], 10, mismatch, 2, wander=0.005))
    case.run_model()
    events = [block.event for block in case.blocks()]
    leaders = {event["peak_bins"][0] for event in events}
    assert leaders == {20, 52}, leaders
    record = solved(case)[0]
    assert sorted(listed(record["bins"])) == [20, 52]
    assert_estimates(record, mismatch, 52)
    return case


# DR-3: one tone at bin 10; ACCUMULATE cleared in mid-run lets the run finish
def case_images():
    case = Case("images", "DR-3, one tone at bin 10, then ACCUMULATE cleared during the run")
    mismatch = scenarios.draw_mismatch(3)
    case.segment(model.hann_window(), average=3)
    snapshots = snapshots_for([(10, 1500)], 10, mismatch, 3)
    case.add(snapshots[:4])
    case.add(snapshots[4:5], writes=[(CTRL, 1)])
    case.add(snapshots[5:])
    case.run_model()
    record = solved(case)[0]
    assert listed(record["bins"]) == [10]
    assert_estimates(record, mismatch, 10)
    assert case.blocks()[-1].event["role"] == "idle"
    return case


# DR-4: lines near a multiple of 32, a disturbing pair, a line near the offset bins, one group
# R3-2: a weak tone of the same group as the skirt of a strong one
# Lobe merge: a local peak within D of a stronger line
def case_guard():
    case = Case("guard", "DR-4 and R3-2, bins 32.457, 20.3 with 110.3, 64.457, 10 with 74,"
                         " 20.5 with 106.4, 20 with 23")
    mismatch = scenarios.draw_mismatch(4)
    case.segment(model.hann_window(), average=1)
    inputs = [
        [(32.457, 1200), (13.3, 800)],
        [(20.3, 700), (110.3, 500), (13.3, 700)],
        [(64.457, 1200), (13.3, 800)],
        [(10, 1000), (74, 700)],
    ]
    for index, tones in enumerate(inputs):
        case.add(snapshots_for(tones, 3, mismatch, 40 + index, start_block=3 * index))

    # Skirt of a strong tone in the group of a weak one
    # Bin 22 on the skirt of the tone at 20.5 is no local peak, so bin 106
    # leads group 22 and the pair rule drops both tones (20 + 106 lies within
    # D of 128). A search that kept the largest member would take bin 22 and
    # list the strong tone alone.
    skirt = snapshots_for([(20.5, 2000), (106.4, 300)], 3, mismatch, 44, start_block=12)
    case.add(skirt, writes=[(FLOOR, 4)])

    # Merge a separate peak into a stronger line
    # Bin 23 is a local peak and leads its group, but lies within D of the
    # line at bin 20 and is merged into it. Kept as a line of its own, it
    # would pair with bin 20 (23 - 20 lies within D of 0) and empty the list.
    # The levels keep the sum of both tones inside full scale, because a
    # clipped input raises the offset flag and leaves the run without offsets.
    lobe = snapshots_for([(20, 1500), (23, 450)], 3, mismatch, 45, start_block=15)
    for samples in lobe:
        candidates = model.group_candidates(model.fft512(samples, model.hann_window()))
        assert candidates[23][0] == 23 and candidates[23][1] >= 128 * 4
    case.add(lobe)
    case.run_model()
    records = solved(case)
    assert [listed(record["bins"]) for record in records] == [[13], [13], [13], [10], [], [20]]
    blocks = case.blocks()
    assert all(block.event["offset_flag"] for block in blocks[6:9])
    assert records[2]["count0"] == 0 and not records[2]["offset_data"]
    # Above 16 tones slot 1 is read in the first of the two blocks only
    reading = blocks[10:12] if TONES <= 16 else blocks[10:11]
    assert all(1 in block.event["skipped_groups"] for block in reading)
    assert not records[3]["tone_data"]
    assert not records[4]["tone_data"] and records[4]["offset_data"]
    assert_estimates(records[5], mismatch, 20)
    return case


# Second review: a skipped solve, then a run that equals a fresh one
def case_skip():
    case = Case("skip", "R2-1, coef_ready held low across a solve, then a fresh run")
    mismatch = scenarios.draw_mismatch(5)
    case.segment(model.hann_window(), average=1)
    case.add(snapshots_for([(13.3, 1500)], 3, mismatch, 50), ready=READY_LOW)
    case.add(snapshots_for([(21.7, 1500), (13.3, 400)], 3, mismatch, 51, start_block=3),
             ready=READY_LOW)
    later = snapshots_for([(13.3, 1200), (29.6, 900)], 3, mismatch, 52, start_block=6)
    case.add(later[:1], ready=READY_LOW)
    case.add(later[1:], ready=lambda index: READY_HALF if index == 0 else READY_SPARSE)
    case.run_model()
    statuses = [record["status"] for record in case.records]
    assert statuses == ["solved", "skipped", "solved"], statuses

    fresh = model.Tical(tones=TONES, average=1, window=model.hann_window())
    alone = scenarios.solves(fresh.process(later))[0]
    assert alone["accumulators"] == case.records[2]["accumulators"]
    assert alone["words"] == case.records[2]["words"]
    return case


# Second review: tone at bin 64 with D = 4, and a 20 LSB offset through a Hann window
# R3-3: a Hann tone whose side lobes reach the offset bins from beyond D
def case_offset():
    case = Case("offset", "R2-2, R2-4 and R3-3, 20 LSB offset on channel 3, tone at bin 64 in some"
                          " blocks, tone at bin 6.465")
    _, gains, skews = scenarios.draw_mismatch(6)
    offsets = numpy.zeros(model.CHANNELS)
    offsets[3] = 20.0
    mismatch = (offsets, gains, skews)
    case.segment(model.hann_window(), average=2)
    case.add(snapshots_for([(13.3, 1500)], 5, mismatch, 60))
    case.add(snapshots_for([(64, 1200), (13.3, 800)], 5, mismatch, 61, start_block=5))
    mixed = []
    for index in range(5):
        tones = [(64, 1200), (13.3, 800)] if index in (1, 3) else [(13.3, 800)]
        mixed += snapshots_for(tones, 1, mismatch, 62 + index, start_block=10 + index)
    case.add(mixed)

    # Tone inside OFFSET_GUARD but outside GUARD
    # A flag on the guard D would stay low while the side lobes move every
    # offset by about 1.8 LSB.
    near = snapshots_for([(6.465, 1500)], 5, mismatch, 67, start_block=15)
    case.add(near)
    case.run_model()
    first, second, third, fourth = solved(case)
    assert_estimates(first, mismatch, 13)
    assert second["count0"] == 0 and not second["offset_data"]
    assert [r[0] for r in second["results"]] == [r[0] for r in first["results"]]
    assert third["count0"] == 2
    assert_estimates(third, mismatch, 13)
    assert all(block.event["offset_flag"] for block in case.blocks()[15:])
    assert fourth["count0"] == 0 and not fourth["offset_data"]
    assert [r[0] for r in fourth["results"]] == [r[0] for r in third["results"]]
    return case


# Second review: results without data repeat the last values
def case_nodata():
    case = Case("nodata", "R2-3, clean tone, tone at bin 67 with D 4, input below the floor, weak tone at 67")
    mismatch = scenarios.draw_mismatch(7)
    case.segment(model.hann_window(), average=1)
    stages = [[(13.3, 1500)], [(67, 1500)], [(21.7, 40)], [(67, 250)]]
    for index, tones in enumerate(stages):
        case.add(snapshots_for(tones, 3, mismatch, 70 + index, start_block=3 * index))
    case.run_model()
    clean, offset_line, quiet, weak = solved(case)
    assert clean["offset_data"] and clean["tone_data"]
    assert not offset_line["offset_data"] and offset_line["tone_data"]
    assert [r[0] for r in offset_line["results"]] == [r[0] for r in clean["results"]]
    assert quiet["offset_data"] and not quiet["tone_data"]
    assert [r[1:] for r in quiet["results"]] == [r[1:] for r in offset_line["results"]]
    assert not weak["offset_data"] and not weak["tone_data"]
    assert weak["results"] == quiet["results"]
    return case


# Sample-bus gaps, junk while no snapshot is taken, full-scale input, a full tone list, ties
def case_gaps():
    case = Case("gaps", "gaps inside and between snapshots, junk samples, full-scale input,"
                        " a full tone list, a single sample")
    mismatch = scenarios.draw_mismatch(8)

    # Check the offset bins alone, since the crowded lines below lie near bins 0 and 64
    case.segment(model.flat_window(), average=1, guard=2, offset_guard=0)
    first = snapshots_for([(13, 1500), (29, 600)], 3, mismatch, 80)
    case.add(first[:1], mode=RESTART)
    case.add(first[1:2], mode=INSIDE_GAP, ready=READY_HALF)
    case.add(first[2:], mode=OVERLONG, extra=3000)
    offsets, gains, skews = mismatch
    loud = (offsets + 30.0 * numpy.sign(offsets), gains, skews)
    full = snapshots_for([(21, 2047)], 3, loud, 81, start_block=3)
    assert max(max(samples) for samples in full) == 2047
    assert min(min(samples) for samples in full) == -2048
    case.add(full[:2], mode=JUNK_AFTER, ready=READY_SPARSE)

    # AVERAGE written in the last block of a run applies from the next survey
    case.add(full[2:], ready=READY_SPARSE, writes=[(AVERAGE, 2)])

    # Lines two bins apart in 30 groups, with no guard, fill every slot at any tone count
    # A line on each bin would leave only the local peaks as candidates. Even
    # bins 2 to 30 and odd bins 35 to 61 take distinct groups, and no image of
    # one line falls on another. Bin 255 is the last bin of the peak search's
    # stream, so its group's candidate is the last one updated. Bin 2 is
    # stronger than all the images of bin 255, which share group 1.
    spread = list(range(4, 31, 2)) + list(range(35, 62, 2))
    lines = [(b, 70 + 7 * index % 13) for index, b in enumerate(spread)] + [(2, 100), (255, 90)]
    crowded = snapshots_for(lines, 5, scenarios.draw_mismatch(11), 82, start_block=6)
    case.add(crowded, writes=[(GUARD, 0), (FLOOR, 2)])

    # A single sample gives a flat spectrum of odd magnitude 63, so every group
    # member ties and so does every candidate
    impulse = [2015] + [0] * (model.POINTS - 1)
    case.add([impulse] * 3, writes=[(FLOOR, 0), (AVERAGE, 0)])

    # Two local peaks of group 31, the later one larger, with no guard
    # Group 31 is eligible only for D below 2, so no other spectrum updates its
    # candidate. Bin 31 is the group's first member and bin 33 must replace it.
    # Bin 31 stays below a quarter of bin 33, whose readout bins it shares, so
    # that the group is not skipped. Up to 16 tones the first block ends the
    # run of the single sample.
    pair = snapshots_for([(33, 1200), (31, 200), (13, 500)], 3, mismatch, 83, start_block=14)
    assert max(max(abs(value) for value in samples) for samples in pair) < 2047
    for samples in pair:
        spectrum = model.fft512(samples, model.flat_window())
        levels = [model.magnitude(*value) for value in spectrum]
        assert model.is_local_peak(levels, 31) and levels[31] >= 128 * 2
        assert model.group_candidates(spectrum)[31][0] == 33
    case.add(pair, writes=[(FLOOR, 2)])
    case.run_model()
    records = solved(case)
    # Above 16 tones each run takes twice the blocks, and the pair leads its own survey
    assert len(records) == (6 if TONES <= 16 else 5)
    assert listed(records[-1]["bins"]) == [33, 13], records[-1]["bins"]
    assert records[-1]["offset_data"] and records[-1]["tone_data"]
    assert all(records[2]["bins"]), records[2]["bins"]
    assert records[2]["bins"][:2] == [2, 255]
    assert set(records[2]["bins"]) <= set(spread) | {2, 255}
    assert records[3]["bins"] == list(range(1, TONES + 1)), records[3]["bins"]
    assert records[2]["offset_data"] and records[2]["tone_data"]
    return case


# Window loading, refused writes, a reset that discards a set, reloads, and words past the 256th
EXTRA_START = 0x80
EXTRA_BURST = [0xFFFF, 0x0000, 0xA5A5, 0x5A5A, 0x0001]


def case_window():
    case = Case("window", "R2-5, R3-1 and V11-1, window loading, refused writes, rst_n with a set"
                          " waiting, reloads, words past the 256th")
    mismatch = scenarios.draw_mismatch(9)
    first = case.segment(model.hann_window(), average=1)
    snapshots = snapshots_for([(13.3, 1500), (41.6, 500)], 7, mismatch, 90)
    case.add(snapshots[:1])
    case.add(snapshots[1:2], writes=[(WINDOW_ADDRESS, 0x40), (RING_RESET, 0)])
    case.add(snapshots[2:3], writes=[(WINDOW_DATA_HIGH, 0x12)])
    case.add(snapshots[3:6])
    case.add(snapshots[6:7], ready=READY_LOW)
    first.blocks[-1].cut = True
    first.window_error_from = 1

    # Snapshots the engine must ignore without a window
    second = case.segment(model.blackman_harris_window(), average=1, guard=8)
    second.window_valid = False
    junk = snapshots_for([(13.3, 1500)], 3, mismatch, 91, start_block=20)
    case.add(junk, mode=IGNORED)

    # Reloaded window, RUN cleared in the last block, a reload refused while the solver works
    reloaded = snapshots_for([(13.3, 1500), (41.6, 500)], 4, mismatch, 92, start_block=30)
    case.add(reloaded[:2])
    case.add(reloaded[2:3], writes=[(CTRL, 2)])
    second.window_error_from = len(second.blocks) - 1
    case.add(reloaded[3:4], mode=IGNORED, writes=[(CTRL, 3)])

    # RUN cleared in the first accumulated block of the next run
    halted = snapshots_for([(21.7, 1500), (41.6, 500)], 3, mismatch, 93, start_block=40)
    case.add(halted[:1])
    case.add(halted[1:2], writes=[(CTRL, 2)])
    case.add(halted[2:3], mode=IGNORED)

    # A window reloaded after that run, and a fresh run under it
    third = case.segment(model.hann_window(), average=1, guard=8, reload=True)
    fresh_snapshots = snapshots_for([(13.3, 1500), (29.6, 700)], 3, mismatch, 94, start_block=50)
    case.add(fresh_snapshots)

    # After rst_n, a window loaded from the middle of the half window, where the words are large
    past_mismatch = scenarios.draw_mismatch(12)
    window = model.hann_window()
    loader = model.WindowLoader()
    loader.load(window, start=EXTRA_START)
    assert loader.valid and loader.pointer == EXTRA_START

    # Refuse a word equal to the one at the pointer, which only the window sum would show
    single = [window[EXTRA_START]]
    assert not loader.write_word(single[0])
    assert loader.error

    # Refuse a burst between two runs, which would replace words of the SRAM
    fourth = case.segment(list(loader.words), average=1)
    fourth.window_error_from = -1
    past = snapshots_for([(13.3, 1500), (41.6, 800)], 6, past_mismatch, 120)
    case.add(past[:2])
    case.add(past[2:3], writes=[(CTRL, 2)])
    assert not any(loader.write_word(word) for word in EXTRA_BURST)
    assert loader.words == fourth.window == window
    assert loader.sum == sum(window) and loader.pointer == EXTRA_START
    case.add(past[3:5])
    case.add(past[5:6], writes=[(CTRL, 2)])

    # Refuse a word while RUN is set without a window, then reload another window
    assert loader.write_address(0x00) and not loader.error
    assert not loader.write_word(single[0], idle=False)
    assert loader.error and not loader.valid and (loader.pointer, loader.count, loader.sum) == (0, 0, 0)
    loader.load(model.blackman_harris_window())
    assert loader.valid and not loader.error
    fifth = case.segment(list(loader.words), average=1, guard=8, reload=True)
    later = snapshots_for([(13.3, 1500), (41.6, 800)], 3, past_mismatch, 121, start_block=6)
    case.add(later)
    case.run_model()

    # The block in which rst_n arrives never completes
    records = first.records
    assert [record["status"] for record in records] == ["solved", "solved"]
    records[1]["discarded"] = True

    # The halted run ends without a solve
    assert len(second.records) == 1
    assert second.tical.run_position == 1
    assert third.registers == second.registers

    # The run after the reload equals a fresh one
    assert len(third.records) == 1
    record = third.records[0]
    assert record["offset_data"] and record["tone_data"]
    assert record["solve_count"] == 2 and record["skipped_solves"] == 0
    fresh = model.Tical(tones=TONES, average=1, guard=8, window=model.hann_window())
    alone = scenarios.solves(fresh.process(fresh_snapshots))[0]
    assert alone["words"] == record["words"]

    # The setup file's two register sets serve the runs after the second rst_n as well
    assert fourth.registers == first.registers and fifth.registers == third.registers

    # Every run after the second rst_n sends its set
    records = fourth.records + fifth.records
    assert len(records) == 3 and all(record["status"] == "solved" for record in records)
    for record in records:
        assert listed(record["bins"]) == [13, 42], record["bins"]
        assert record["offset_data"] and record["tone_data"]
    assert records[2]["solve_count"] == 3

    # Check that the case tells the rule apart
    # Stored, the single word would leave the SRAM as it was and add to the
    # sum, and the burst would then replace five words after it.
    stored = list(window)
    stored_sum = sum(window) + single[0]
    runs = [past[:3], past[3:]]
    for index, burst in enumerate([[], EXTRA_BURST]):
        for offset, word in enumerate(burst):
            stored[(EXTRA_START + 1 + offset) % 256] = word
        stored_sum += sum(burst)
        tical = model.Tical(tones=TONES, average=1, window=stored, window_sum=stored_sum)
        words = scenarios.solves(tical.process(runs[index]))[0]["words"]
        differing = sum(a != b for a, b in zip(words, records[index]["words"]))
        progress(f"  set {index + 1} after the second rst_n: {differing} of 8 words differ with the"
                 f" extra words stored")
        assert differing > 0

    # End of the first part, where the words past the 256th start, and those words
    before = case.segments[:3]
    case.more_setup = case.end_values(third)
    case.more_setup += [sum(len(segment.blocks) for segment in before),
                        sum(len(segment.records) for segment in before),
                        EXTRA_START, len(single), len(EXTRA_BURST)]
    case.more_files["extra_words.hex"] = [f"{word:04x}" for word in single + EXTRA_BURST]
    return case


# Tone exactly at bin 256, which the offset group reads but the peak search's stream leaves out
# The window is flat because a Hann window leaks the tone into bin 255,
# which raises the offset flag even without bin 256.
NYQUIST_PHASE_LIMIT = 0.5


def case_nyquist():
    case = Case("nyquist", "tone at bin 37 with channel offsets, then the same input with a tone"
                           " exactly at bin 256, flat window")
    generator = numpy.random.default_rng(135)
    offsets = generator.uniform(5, 20, model.CHANNELS) * generator.choice([-1, 1], model.CHANNELS)
    mismatch = (offsets, numpy.zeros(model.CHANNELS), numpy.zeros(model.CHANNELS))
    phase = generator.uniform(0, 2 * math.pi)
    nyquist_phase = generator.uniform(0, 2 * math.pi)
    assert abs(math.cos(nyquist_phase)) >= NYQUIST_PHASE_LIMIT, nyquist_phase
    window = model.flat_window()
    first_segment = case.segment(window, average=1, guard=2)
    clean = model.make_snapshots(3, [(37, 800, phase)], *mismatch, noise=0.5, seed=135)
    loaded = model.make_snapshots(3, [(37, 800, phase), (256, 600, nyquist_phase)], *mismatch,
                                  noise=0.5, seed=136, start=3 * model.SNAPSHOT_SPACING)
    case.add(clean)
    case.add(loaded)
    case.run_model()

    # Offsets of the clean run
    first, second = solved(case)
    assert_estimates(first, mismatch, 37)
    assert listed(first["bins"]) == [37] and first["count0"] == 2
    offset_error = max(abs(result[0] / 256 - offset) for result, offset in zip(first["results"], offsets))
    assert offset_error <= 0.4, offset_error

    # The flag in every block with the tone, and the clean run's offsets sent again
    blocks = case.blocks()
    assert not any(block.event["offset_flag"] for block in blocks[:3])
    assert all(block.event["offset_flag"] for block in blocks[3:])
    assert all(0 in block.event["skipped_groups"] for block in blocks[4:])
    assert second["count0"] == 0 and not second["offset_data"] and second["tone_data"]
    assert listed(second["bins"]) == [37]
    assert [r[0] for r in second["results"]] == [r[0] for r in first["results"]]
    assert_estimates(second, mismatch, 37, offsets=False)

    # Check that bin 256 alone raises the flag and that missing it would move every offset
    registers = first_segment.registers
    limit = 16 * registers[OFFSET_LIMIT]
    total = [(0, 0)] * model.CHANNELS
    for index, block in enumerate(blocks):
        spectrum = model.fft512(block.samples, window)
        level = model.magnitude(*spectrum[256])
        assert (level > limit) == (index >= 3), (index, level, limit)
        if index >= 4:
            amplitudes, _ = model.readout_group(spectrum, 0, registers[SKIP_FRACTION])
            total = [(re + a_re, im + a_im) for (re, im), (a_re, a_im) in zip(total, amplitudes)]
        spectrum[256] = (0, 0)
        assert not model.offset_flag(spectrum, registers[OFFSET_GUARD], registers[OFFSET_LIMIT])
    missed, _ = model.solve([total], [], 2, sum(window))
    shifts = [result[0] / 256 - offset for result, offset in zip(missed, offsets)]
    expected = [600 * math.cos(nyquist_phase) * (-1) ** c for c in range(model.CHANNELS)]
    progress(f"  without bin 256 the offsets would move by {min(map(abs, shifts)):.1f} to"
             f" {max(map(abs, shifts)):.1f} LSB")
    assert all(abs(shift - value) <= 1.0 for shift, value in zip(shifts, expected)), shifts
    assert min(map(abs, shifts)) >= 600 * NYQUIST_PHASE_LIMIT - 1.0
    return case


# Twiddle table: the four table addresses that read octant entry 9
# A stage-9 butterfly at address t gives bins t and t + 256, and a one-LSB
# error in its twiddle moves them by up to b / 65536, where b is the butterfly's
# second input. Only a full-scale tone at one of the two bins makes b large
# enough to change their rounding often, and only bins of a tracked group reach
# the coefficient words. The case therefore puts a tone at each address in turn.
TWIDDLE_ENTRY = 9
TWIDDLE_ADDRESSES = (9, 119, 137, 247)
TWIDDLE_BLOCKS = 9
TWIDDLE_SEED = 23


def octant_fault(entry, part, delta, addresses=None):
    """Tables with one octant entry off, folded as the hardware table folds it."""
    cosines = [round(32767 * math.cos(2 * math.pi * t / model.POINTS)) for t in range(65)]
    sines = [round(32767 * math.sin(2 * math.pi * t / model.POINTS)) for t in range(65)]
    (sines if part == "sine" else cosines)[entry] += delta
    table_cos, table_sin = list(model.TWIDDLE_COS), list(model.TWIDDLE_SIN)
    for t in range(256):
        if addresses is None or t in addresses:
            table_cos[t], table_sin[t] = model.octant_twiddle(t, cosines, sines)
    return table_cos, table_sin


def twiddle_input():
    case = Case("twiddle", "full-scale tones at bins 9, 119, 137 and 247 in turn, 9 blocks each,"
                           " flat window, AVERAGE 1")
    mismatch = scenarios.draw_mismatch(TWIDDLE_SEED)
    case.segment(model.flat_window(), average=1)
    for index, tone_bin in enumerate(TWIDDLE_ADDRESSES):
        case.add(snapshots_for([(tone_bin, 1950)], TWIDDLE_BLOCKS, mismatch, TWIDDLE_SEED + index,
                               start_block=index * TWIDDLE_BLOCKS))
    return case, mismatch


def changed_solves(tables):
    """Solves whose results differ when the model runs with other twiddle tables."""
    good, _ = twiddle_input()
    good.run_model()
    faulty, _ = twiddle_input()
    saved = list(model.TWIDDLE_COS), list(model.TWIDDLE_SIN)
    model.TWIDDLE_COS[:], model.TWIDDLE_SIN[:] = tables
    try:
        faulty.run_model()
    finally:
        model.TWIDDLE_COS[:], model.TWIDDLE_SIN[:] = saved
    assert len(good.records) == len(faulty.records)
    return [record for record, other in zip(good.records, faulty.records)
            if (record["status"], record.get("results")) != (other["status"], other.get("results"))]


def case_twiddle():
    case, mismatch = twiddle_input()
    case.run_model()
    records = solved(case)
    assert len(records) == len(case.records)
    # Runs of three blocks, three to each tone
    assert len(records) == len(TWIDDLE_ADDRESSES) * TWIDDLE_BLOCKS // 3
    for record in records:
        tone_bin = TWIDDLE_ADDRESSES[record["last_block"] // TWIDDLE_BLOCKS]
        assert listed(record["bins"]) == [tone_bin], (tone_bin, listed(record["bins"]))
        assert_estimates(record, mismatch, tone_bin)

    # Each address's error alone changes a set that ends in its tone's blocks
    for index, address in enumerate(TWIDDLE_ADDRESSES):
        changed = changed_solves(octant_fault(TWIDDLE_ENTRY, "sine", 1, {address}))
        ends = sorted({record["last_block"] // TWIDDLE_BLOCKS for record in changed})
        progress(f"  sine of octant entry {TWIDDLE_ENTRY} one high at address {address} alone:"
                 f" {len(changed)} sets change, in the blocks of tones"
                 f" {[TWIDDLE_ADDRESSES[end] for end in ends]}")
        assert index in ends, (address, ends)

    # Either half of the entry one off, at all four addresses, changes a set
    for part in ("sine", "cosine"):
        for delta in (1, -1):
            changed = changed_solves(octant_fault(TWIDDLE_ENTRY, part, delta))
            progress(f"  {part} of octant entry {TWIDDLE_ENTRY} {delta:+d}: {len(changed)} of"
                     f" {len(records)} sets change")
            assert changed, (part, delta)
    return case


# Runs without case data, which read only the tone count
def write_tones_only(name, note):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "tones.hex"), "w") as handle:
        handle.write(f"// generated by {COMMAND} --case {name}: {note}\n{TONES:08x}\n")
    progress(f"{name}: tone count only")


# Sustained stream for the workload run
def rotated(pattern, cycles):
    return [pattern[(8 * cycles + n) % model.POINTS] for n in range(model.POINTS)]


def write_workload():
    average = 1
    guard = 2
    sets = 5
    mismatch = scenarios.draw_mismatch(10)
    tones = [(13, 1000), (29, 600)]
    generator = numpy.random.default_rng(100)
    pattern = model.make_snapshots(1, phased(tones, generator), *mismatch)[0]
    window = model.flat_window()
    blocks = 1 + (1 << average)

    # Words for every alignment of the run's first snapshot in the 64-cycle pattern
    step = 2376 % 64
    candidates = []
    for rotation in range(64):
        tical = model.Tical(tones=TONES, average=average, guard=guard, window=window)
        snapshots = [rotated(pattern, rotation + step * block) for block in range(blocks)]
        record = scenarios.solves(tical.process(snapshots))[0]
        assert listed(record["bins"]) == [13, 29], record["bins"]
        if rotation == 0:
            assert_estimates(record, mismatch, 13)
        candidates.append(record)

    # Bounds of each field from the injected mismatch and the tolerances
    offsets, gains, skews = mismatch
    expected_gain = (1 + gains) / numpy.mean(1 + gains) - 1
    expected_skew = skews - numpy.mean(skews)
    bounds = []
    for c in range(model.CHANNELS):
        centres = [offsets[c] * 256, expected_gain[c] * 2 ** 20, expected_skew[c] * 2 ** 16]
        margins = [OFFSET_TOLERANCE * 256, GAIN_TOLERANCE * 2 ** 20,
                   SKEW_TOLERANCE_BINS / tones[0][0] * 2 ** 16]
        for field, (centre, margin) in enumerate(zip(centres, margins)):
            low = math.floor(centre - margin)
            high = math.ceil(centre + margin)
            values = [record["results"][c][field] for record in candidates]
            assert low <= min(values) and max(values) <= high, (c, field, low, high, values)
            bounds += [low, high]

    folder = os.path.join(CASES, "workload")
    os.makedirs(folder, exist_ok=True)
    header = (f"// generated by {COMMAND} --case workload: tones at bins 13 and 29 repeating every"
              f" 64 cycles, flat window")
    files = {
        "setup.hex": [f"{value:08x}" for value in
                      (sets, blocks, step, 0, 0, 0, 0, 0, 3, average, guard, 16, 64, 16,
                       3, average, guard, 16, 64, 16, 8, 8)],
        "window.hex": [f"{word:04x}" for word in window],
        "stream.hex": [f"{bus_word(pattern, cycle):024x}" for cycle in range(64)],
        "candidates.hex": [f"{word:016x}" for record in candidates for word in record["words"]],
        "bounds.hex": [f"{model.to_unsigned(value, 32):08x}" for value in bounds],
        "tones.hex": [f"{TONES:08x}"],
    }
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(header + "\n" + "\n".join(lines) + "\n")
    distinct = len({tuple(record["words"]) for record in candidates})
    progress(f"workload: {distinct} distinct word sets over 64 alignments")


MAKERS = {
    "drift": case_drift,
    "rank": case_rank,
    "images": case_images,
    "guard": case_guard,
    "skip": case_skip,
    "offset": case_offset,
    "nodata": case_nodata,
    "gaps": case_gaps,
    "window": case_window,
}

# Cases outside the default set, written only when named
EXTRA_MAKERS = {
    "nyquist": case_nyquist,
    "twiddle": case_twiddle,
}

# Runs whose folder holds the tone count alone
REGISTER_RUNS = {
    "ring": "register ring, tone count only",
    "resets": "resets against the ring handshake, tone count only",
}


def main(arguments):
    global TONES, CASES, COMMAND
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--case", choices=sorted(MAKERS) + sorted(REGISTER_RUNS) + ["workload"]
                        + sorted(EXTRA_MAKERS), action="append")
    parser.add_argument("--tones", type=int, default=TONES, choices=range(8, 25), metavar="N",
                        help="tone count of the design, 8 to 24 (default %(default)s)")
    parser.add_argument("--out", metavar="DIR",
                        help="folder of the case folders (default tests/cases)")
    options = parser.parse_args(arguments)
    names = options.case or sorted(MAKERS) + sorted(REGISTER_RUNS) + ["workload"]

    # Set the tone count for every case
    TONES = options.tones
    if TONES != 16:
        COMMAND = f"{COMMAND} --tones {TONES}"
    progress(f"{TONES} tones")

    default = CASES
    for name in names:
        CASES = os.path.abspath(options.out or default)
        progress(f"case {name} in {CASES}")
        if name == "workload":
            write_workload()
        elif name in REGISTER_RUNS:
            write_tones_only(name, REGISTER_RUNS[name])
        elif name in EXTRA_MAKERS:
            EXTRA_MAKERS[name]().write()
        else:
            MAKERS[name]().write()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
