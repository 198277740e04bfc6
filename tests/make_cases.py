#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py    Test vectors for the top-level testbench
# ----------------------------------------------------------------------------
"""Write the testbench vectors of tests/cases from the reference model.

Usage: python3 tests/make_cases.py [--out DIR] [--wide] [--roi-frames DIR]

--wide writes the wide derivative's vectors (wide_*) alone. --roi-frames
writes the sustained case with its ROI inside larger frames alone, each
variant as DIR/VARIANT/workload_*.hex.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.bufflehead_model import (  # noqa: E402
    OUT_WIDTH_MAX,
    WIDE_WIDTH_MAX,
    Descriptor,
    Engine,
    axis_plan,
    descriptor_beats,
    descriptor_ok,
    needed_rows,
)

# ----------------------------------------------------------------------------
# Formats shared with the testbench
# ----------------------------------------------------------------------------

MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1
ONE = 0x10000
STEP_MIN = 0x02000
STEP_MAX = 0x80000

RECORD_FRAME = 1
RECORD_BEAT = 2

# Memory depths of the testbench
DESCRIPTOR_DEPTH = 4096
STREAM_DEPTH = 16384
EXPECTED_DEPTH = 65536
SUMMARY_DEPTH = 1024
SUMMARY_REQUEST_BASE = 16
REQUEST_WORDS = 5
NO_INDEX = 0xFFFF_FFFF

# Cycles a request sent alone may take beyond the count of its busiest unit,
# the same allowance as between back-to-back requests
REQUEST_SLACK = 300

IDENTITY = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
NO_OFFSET = [0, 0, 0]

# Mean and deviation scaling of 8-bit RGB (means 0.485, 0.456, 0.406,
# deviations 0.229, 0.224, 0.225), the usual input of an image network.
NORMALIZE = [[281, 0, 0], [0, 287, 0], [0, 0, 286]]
NORMALIZE_OFFSET = [-542, -521, -462]

# BT.601 RGB to YCbCr with the chroma offset of 128
YCBCR = [[4211, 8258, 1606], [-2425, -4768, 7193], [7193, -6029, -1163]]
YCBCR_OFFSET = [4096, 32768, 32768]


# ----------------------------------------------------------------------------
# Source pixels
# ----------------------------------------------------------------------------

def pixel_word(seed, x, y):
    """32-bit pixel slot at column x, row y; the top byte is unused."""
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 13
    if seed & 0x8000:
        # Smooth picture with a little noise, for realistic switching activity
        c0 = (x + y + (h & 7)) & 0xFF
        c1 = (2 * x + ((h >> 8) & 7)) & 0xFF
        c2 = (3 * y + ((h >> 16) & 7)) & 0xFF
        h = (h & 0xFF00_0000) | (c2 << 16) | (c1 << 8) | c0
    return h


def beat_data(seed, row, beat):
    data = 0
    for slot in range(8):
        data |= pixel_word(seed, 8 * beat + slot, row) << (32 * slot)
    return data


# ----------------------------------------------------------------------------
# Stream records
# ----------------------------------------------------------------------------

def frame_record(width, height, seed):
    return (RECORD_FRAME << 60) | (seed << 32) | (height << 16) | width


def beat_record(seed, row, beat, tuser, tlast):
    return ((RECORD_BEAT << 60) | (int(tlast) << 49) | (int(tuser) << 48)
            | (seed << 32) | (row << 16) | beat)


def expand(record):
    kind = record >> 60
    low = record & 0x1FFF
    high = (record >> 16) & 0x1FFF
    seed = (record >> 32) & 0xFFFF
    if kind == RECORD_FRAME:
        beats_per_row = (low + 7) // 8
        for row in range(high):
            for beat in range(beats_per_row):
                yield (beat_data(seed, row, beat),
                       int(row == 0 and beat == 0),
                       int(beat == beats_per_row - 1))
    elif kind == RECORD_BEAT:
        yield (beat_data(seed, high, low),
               (record >> 48) & 1,
               (record >> 49) & 1)
    else:
        raise ValueError(f"unknown stream record {record:016x}")


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------

def step_for(roi, out):
    return (roi * ONE + out // 2) // out


def make(frame, roi, out, step=None, fmt=1, matrix=IDENTITY, offset=NO_OFFSET):
    frame_width, frame_height = frame
    roi_x, roi_y, roi_width, roi_height = roi
    out_width, out_height = out
    if step is None:
        step = (step_for(roi_width, out_width), step_for(roi_height, out_height))
    return Descriptor(
        frame_width=frame_width, frame_height=frame_height,
        roi_x=roi_x, roi_y=roi_y, roi_width=roi_width, roi_height=roi_height,
        out_width=out_width, out_height=out_height,
        step_x=step[0], step_y=step[1], format=fmt,
        matrix=[list(row) for row in matrix], offset=list(offset))


def whole(width, height, out, **options):
    return make((width, height), (0, 0, width, height), out, **options)


def work_cycles(d):
    """Rough cycle count of one request, to keep each run short."""
    beats = (d.frame_width + 7) // 8 * d.frame_height
    rows = min(d.roi_height, 4 * d.out_height)
    return max(beats, rows * ((d.out_width + 1) // 2)) + 200


def command_cycles(d):
    """Cycles of the busiest unit at one command a cycle, at two lanes."""
    pairs = (d.out_width + 1) // 2
    beats = (d.frame_width + 7) // 8 * d.frame_height
    return max(beats, len(needed_rows(d)) * pairs, d.out_height * pairs)


def cycle_limit(d):
    """Longest time of a request sent alone at full rate, from its first beat."""
    return command_cycles(d) + REQUEST_SLACK


def reserved_bits(max_out_width):
    """Bits of each descriptor beat that no field uses."""
    full = Descriptor(frame_width=0x1FFF, frame_height=0x1FFF, roi_x=0x1FFF, roi_y=0x1FFF,
                      roi_width=0x1FFF, roi_height=0x1FFF, out_width=2 * max_out_width - 1,
                      out_height=0x1FFF, step_x=0xFFFFF, step_y=0xFFFFF, format=1,
                      matrix=[[-1] * 3 for _ in range(3)], offset=[-1] * 3)
    return [~word & MASK64 for word in descriptor_beats(full, max_out_width)]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, max_out_width=OUT_WIDTH_MAX):
        self.name = name
        self.max_out_width = max_out_width
        self.descriptors = []
        self.records = []
        self.requests = []
        self.regular = True
        self.seed = 1

    def next_seed(self):
        self.seed = (self.seed * 75 + 74) % 0x7FF1 + 1
        return self.seed

    def request(self, d, seed=None, frame=None, timed=False, limit=0, length=8, reserved=False):
        """One descriptor and its well-formed frame (frame = sent size).

        A length below 8 ends the descriptor with desc_last on its beat
        length - 1, which queues it to be discarded. A frame of fewer rows
        than the descriptor's stays open until the next pix_tuser beat.
        reserved sets every bit that no field uses.
        """
        seed = self.next_seed() if seed is None else seed
        width, height = frame or (d.frame_width, d.frame_height)
        limit = cycle_limit(d) if timed else limit
        cut = length == 8 and descriptor_ok(d, self.max_out_width) and height < d.frame_height
        self.requests.append((len(self.descriptors), len(self.records), limit, length, cut))
        self.add_descriptor(d, length - 1, length, reserved)
        self.records.append(frame_record(width, height, seed))

    def descriptor(self, d, last_beat=7, length=8):
        """A descriptor whose frame the caller adds, framed as given."""
        self.regular = False
        self.add_descriptor(d, last_beat, length)

    def add_descriptor(self, d, last_beat=7, length=8, reserved=False):
        beats = descriptor_beats(d, self.max_out_width)
        if reserved:
            beats = [word | unused for word, unused in zip(beats, reserved_bits(self.max_out_width))]
        for index in range(length):
            self.descriptors.append((beats[index], int(index == last_beat)))

    def frame(self, width, height, seed=None):
        seed = self.next_seed() if seed is None else seed
        assert width > 0 and height > 0
        self.records.append(frame_record(width, height, seed))

    def beats(self, width, rows, seed=None, first_row=0, tuser_first=True,
              early_last=None, late_last=None, open_end=False):
        """A frame written beat by beat, with faults placed by row.

        open_end leaves pix_tlast off the final beat, so that the next
        frame's pix_tuser arrives while the rest of the row is dropped.
        """
        seed = self.next_seed() if seed is None else seed
        beats_per_row = (width + 7) // 8
        early_last = early_last or {}
        late_last = late_last or {}
        final_row = first_row + rows - 1
        for row in range(first_row, first_row + rows):
            count = early_last.get(row, beats_per_row - 1) + 1
            count += late_last.get(row, 0)
            for beat in range(count):
                tuser = tuser_first and row == first_row and beat == 0
                tlast = beat == count - 1 and not (open_end and row == final_row)
                self.records.append(beat_record(seed, row, beat, tuser, tlast))

    def stray(self, count, seed=None):
        seed = self.next_seed() if seed is None else seed
        for beat in range(count):
            self.records.append(beat_record(seed, 0, beat, 0, beat == count - 1))

    def write(self, out_dir, library=False):
        pixel_beats = [beat for record in self.records for beat in expand(record)]
        result = Engine(self.max_out_width).run(self.descriptors, pixel_beats)
        requests = [request_view(item) for item in result.requests]
        if library:
            check_library(self, requests)
        else:
            assert result.consumed_beats == len(pixel_beats)
            assert requests and not requests[-1][0]
        expected = [beat for _, beats in requests for beat in beats]

        assert len(self.descriptors) <= DESCRIPTOR_DEPTH
        assert len(self.records) <= STREAM_DEPTH
        assert len(expected) <= EXPECTED_DEPTH
        assert SUMMARY_REQUEST_BASE + REQUEST_WORDS * len(requests) <= SUMMARY_DEPTH
        assert result.out_beats == expected

        summary = [len(self.descriptors), len(self.records), len(expected),
                   len(requests), result.completed, result.rejected,
                   result.stream_errors, result.consumed_beats,
                   len(pixel_beats)]
        summary += [0] * (SUMMARY_REQUEST_BASE - len(summary))
        for index, (discarded, beats) in enumerate(requests):
            pixels = sum(2 if keep == 0xFFFF else 1 for _, keep, _ in beats)
            first_descriptor, first_record, limit, length, cut = NO_INDEX, NO_INDEX, 0, 8, False
            if self.regular and len(requests) == len(self.requests):
                first_descriptor, first_record, limit, length, cut = self.requests[index]
            assert len(beats) < 1 << 24
            summary += [pixels,
                        (int(discarded) << 31) | (int(cut) << 30) | ((8 - length) << 24) | len(beats),
                        first_descriptor, first_record, limit]

        write_hex(out_dir / f"{self.name}_descriptors.hex",
                  "descriptor beats, {desc_last, desc_data}",
                  [(last << 64) | data for data, last in self.descriptors], 17)
        write_hex(out_dir / f"{self.name}_stream.hex",
                  "source stream records", self.records, 16)
        write_hex(out_dir / f"{self.name}_expected.hex",
                  "output beats, {ten_tlast, ten_tkeep, ten_tdata}",
                  [(last << 144) | (keep << 128) | data
                   for data, keep, last in expected], 37)
        write_hex(out_dir / f"{self.name}_summary.hex",
                  "counts, then per request: pixels, beats, descriptor, record, cycle limit",
                  summary, 8)
        return result


def request_view(item):
    if isinstance(item, (tuple, list)):
        discarded, beats = item[0], item[1]
    else:
        discarded, beats = item.discarded, item.beats
    return bool(discarded), [tuple(beat) for beat in beats]


def check_library(case, requests):
    """Requests used one at a time by the testbench must not depend on order."""
    assert len(requests) == len(case.requests)
    engine = Engine(case.max_out_width)
    for index, (descriptor_index, record_index, _, length, _) in enumerate(case.requests):
        alone = engine.run(case.descriptors[descriptor_index:descriptor_index + length],
                           list(expand(case.records[record_index])))
        assert [request_view(item) for item in alone.requests] == [requests[index]]


def write_hex(path, title, words, digits):
    lines = [f"// {path.name}: {title}",
             "// Generated by tests/make_cases.py from the reference model. Do not edit."]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Sustained load
# ----------------------------------------------------------------------------

def case_workload(frame=(256, 256), origin=(0, 0)):
    case = Case("workload")
    d = make(frame, (*origin, 256, 256), (128, 128), fmt=0, matrix=NORMALIZE,
             offset=NORMALIZE_OFFSET)
    for _ in range(3):
        case.request(d, seed=0x8001)

    # Rows below the ROI still pass the port after the last output beat, and
    # the run counts the beats taken 200 cycles after that beat. A small
    # request at the end takes its output past them.
    if origin[1] + 256 < frame[1]:
        case.request(whole(16, 4, (8, 2)))
    return case


# The sustained case's ROI inside larger frames, written by --roi-frames: the
# folder name, frame size and ROI origin of each. The workload run enforces no
# request cycle limit, so the requests stay untimed like the sustained case.
ROI_FRAMES = [
    ("256x256",      (256, 256), (0, 0)),
    ("384x256_x0",   (384, 256), (0, 0)),
    ("384x256_x128", (384, 256), (128, 0)),
    ("416x256_x0",   (416, 256), (0, 0)),
    ("448x256_x0",   (448, 256), (0, 0)),
    ("512x256_x0",   (512, 256), (0, 0)),
    ("512x256_x256", (512, 256), (256, 0)),
    ("256x288_y0",   (256, 288), (0, 0)),
    ("256x288_y32",  (256, 288), (0, 32)),
]


def case_large():
    case = Case("large")
    case.request(whole(640, 480, (224, 224), fmt=0, matrix=NORMALIZE, offset=NORMALIZE_OFFSET),
                 seed=0x8002, timed=True)

    # Sixteen columns of a 256-pixel ROI, so most beats of a row are freed at its end
    case.request(whole(256, 128, (16, 32), step=(ONE, 4 * ONE)), timed=True)

    # Eight beats and eight pairs a row: the row fills the window as its last
    # pair issues, and the pixel port and the filter are equally loaded.
    case.request(whole(64, 1024, (16, 256), step=(ONE, 4 * ONE), matrix=YCBCR,
                       offset=YCBCR_OFFSET), timed=True)

    # Step 1/8 into the left 64 columns of a 2048-pixel ROI. It is not timed,
    # because every beat of the ROI passes the filter window.
    case.request(whole(2048, 16, (512, 4), step=(STEP_MIN, 4 * ONE), fmt=0,
                       matrix=YCBCR, offset=YCBCR_OFFSET))

    # The widest positions: 8191 rows and 512 columns at step 8 from small ROIs
    case.request(make((16, 8), (5, 2, 9, 5), (1, 8191), step=(ONE, STEP_MAX)))
    case.request(make((40, 3), (17, 0, 20, 3), (512, 3), step=(STEP_MAX, ONE), fmt=0))
    return case


def case_limits():
    """Requests held back by a known limit, each with its command cycles.

    The summary's cycle limit word carries the command cycles here, which the
    limits run prints beside the measured time and does not enforce.
    """
    case = Case("limits")

    # A 2x upscale reads each output pair once and is held to 16 reads in 22
    # cycles by the output credits.
    d = whole(128, 64, (256, 128), step=(ONE // 2, ONE // 2), fmt=0, matrix=NORMALIZE,
              offset=NORMALIZE_OFFSET)
    case.request(d, seed=0x8003, limit=command_cycles(d))

    # Step 1/8 into the left 64 columns of a 2048-pixel ROI, where every beat
    # of each row passes the filter window.
    d = whole(2048, 16, (512, 4), step=(STEP_MIN, 4 * ONE), fmt=0, matrix=YCBCR,
              offset=YCBCR_OFFSET)
    case.request(d, seed=0x8004, limit=command_cycles(d))
    return case


def case_idle():
    case = Case("idle")
    case.request(make((24, 10), (3, 2, 17, 7), (9, 5), matrix=YCBCR, offset=YCBCR_OFFSET))
    return case


# ----------------------------------------------------------------------------
# Random mixes
# ----------------------------------------------------------------------------

def random_matrix(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return IDENTITY, NO_OFFSET
    if choice == 1:
        return YCBCR, YCBCR_OFFSET
    if choice == 2:
        return NORMALIZE, NORMALIZE_OFFSET
    matrix = [[rng.randrange(-32768, 32768) for _ in range(3)] for _ in range(3)]
    offset = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(3)]
    return matrix, offset


def random_step(rng):
    if rng.randrange(6) == 0:
        return rng.choice([STEP_MIN, STEP_MAX, ONE])
    exponent = rng.uniform(-3.0, 3.0)
    return min(STEP_MAX, max(STEP_MIN, int(ONE * 2.0 ** exponent) | rng.randrange(2)))


def random_descriptor(rng):
    frame_width = rng.choice([rng.randrange(1, 65), rng.randrange(1, 257), rng.randrange(1, 700)])
    frame_height = rng.randrange(1, 49)
    roi_width = rng.randrange(1, frame_width + 1)
    roi_height = rng.randrange(1, frame_height + 1)
    roi_x = rng.randrange(0, frame_width - roi_width + 1)
    roi_y = rng.randrange(0, frame_height - roi_height + 1)
    step_x, step_y = random_step(rng), random_step(rng)
    out_width = roi_width * ONE // step_x + rng.randrange(-2, 3)
    out_height = roi_height * ONE // step_y + rng.randrange(-2, 3)
    out_width = min(512, max(1, out_width))
    out_height = min(64, max(1, out_height))
    matrix, offset = random_matrix(rng)
    return make((frame_width, frame_height), (roi_x, roi_y, roi_width, roi_height),
                (out_width, out_height), step=(step_x, step_y),
                fmt=rng.randrange(2), matrix=matrix, offset=offset)


def break_descriptor(rng, d):
    field = rng.choice(["out_width", "roi_x", "roi_y", "step_x", "step_y", "out_height"])
    if field == "out_width":
        d.out_width = rng.choice([0, 513 + rng.randrange(400)])
    elif field == "out_height":
        d.out_height = 0
    elif field == "roi_x":
        d.roi_x = d.frame_width - d.roi_width + 1
    elif field == "roi_y":
        d.roi_y = d.frame_height - d.roi_height + 1
    else:
        setattr(d, field, rng.choice([STEP_MIN - 1, STEP_MAX + 1, 0]))
    return d


def case_random(seed):
    rng = random.Random(seed)
    case = Case(f"random_{seed}")
    case.seed = seed
    budget = 18000
    last_ok = False
    while budget > 0:
        d = random_descriptor(rng)
        if rng.randrange(10) == 0:
            d = break_descriptor(rng, d)
            assert not descriptor_ok(d)
        cost = work_cycles(d)
        if cost > budget and case.requests:
            break
        budget -= cost
        case.request(d)
        last_ok = descriptor_ok(d)

    # A discarded frame ends at the next pix_tuser, so the last request is good
    if not last_ok:
        case.request(whole(20, 6, (10, 3)))
    return case


# ----------------------------------------------------------------------------
# Edges of the operating range
# ----------------------------------------------------------------------------

def case_edges():
    case = Case("edges")

    # ROIs on every frame edge at steps 1/8 and 1/2
    for roi in [(0, 0, 10, 8), (30, 0, 10, 8), (0, 22, 10, 8), (30, 22, 10, 8)]:
        for step in [0x2000, 0x8000]:
            out = (roi[2] * ONE // step, roi[3] * ONE // step)
            case.request(make((40, 30), roi, out, step=(step, step), fmt=0))
    case.request(make((40, 30), (0, 0, 40, 30), (20, 15), step=(0x20000, 0x20000)))

    # Widths of 1 and 512
    case.request(whole(1, 16, (1, 16)))
    case.request(whole(1, 3, (8, 24), step=(STEP_MIN, STEP_MIN)))
    case.request(make((9, 4), (8, 0, 1, 4), (1, 2), step=(ONE, 0x20000)))
    case.request(whole(64, 4, (512, 4), step=(STEP_MIN, ONE), fmt=0))
    case.request(whole(512, 2, (512, 2), step=(ONE, ONE)))
    case.request(whole(1024, 4, (512, 2), step=(0x20000, 0x20000), fmt=0))
    case.request(make((8191, 2), (8175, 0, 16, 2), (4, 2), step=(0x40000, ONE)))

    # Odd sizes and widths that are not a multiple of 8
    case.request(whole(13, 7, (5, 3), matrix=YCBCR, offset=YCBCR_OFFSET))
    case.request(make((37, 11), (5, 3, 29, 7), (11, 5), fmt=0))
    case.request(whole(255, 3, (85, 1)))
    case.request(make((100, 9), (1, 1, 97, 7), (33, 3), step=(0x10001, 0x1FFFF)))

    # Upscale 2x and 8x from ROI (0,0)
    case.request(make((32, 24), (0, 0, 16, 12), (32, 24), step=(0x8000, 0x8000)))
    case.request(make((32, 24), (0, 0, 6, 5), (48, 40), step=(STEP_MIN, STEP_MIN), fmt=0))
    case.request(make((16, 16), (0, 0, 1, 1), (8, 8), step=(STEP_MIN, STEP_MIN)))

    # Downscale 1/8, both limits of the step, and the 640-to-224 step
    case.request(whole(256, 64, (32, 8), step=(STEP_MAX, STEP_MAX), fmt=0,
                       matrix=NORMALIZE, offset=NORMALIZE_OFFSET))
    case.request(whole(64, 8, (64, 64), step=(STEP_MAX, STEP_MIN)))
    case.request(whole(640, 8, (224, 3), step=(0x2DB6E, 0x2DB6E), fmt=0))
    case.request(whole(16, 640, (6, 224), step=(0x2DB6E, 0x2DB6E)))

    # Saturation and rounding extremes
    case.request(whole(24, 6, (24, 6), matrix=[[32767, 32767, 32767]] * 3,
                       offset=[(1 << 17) - 1] * 3))
    case.request(whole(24, 6, (24, 6), fmt=0, matrix=[[-32768, 0, 0]] * 3,
                       offset=[-(1 << 17)] * 3))
    case.request(whole(20, 5, (10, 5), matrix=[[1, -1, 8192]] * 3, offset=[128, -128, 0]))
    case.request(whole(20, 5, (10, 5), fmt=0, matrix=[[1, 0, 0], [0, 3, 0], [0, 0, -5]],
                       offset=[0, 1, -1]))
    return case


# ----------------------------------------------------------------------------
# Descriptor and stream errors
# ----------------------------------------------------------------------------

def good(index):
    sizes = [((16, 4), (8, 2)), ((24, 6), (9, 5)), ((11, 5), (7, 3))]
    frame, out = sizes[index % 3]
    return whole(*frame, out, fmt=index & 1, matrix=YCBCR, offset=YCBCR_OFFSET)


def case_errors(name="errors", max_out_width=OUT_WIDTH_MAX):
    case = Case(name, max_out_width)
    count = 0

    def goods(number):
        nonlocal count
        for _ in range(number):
            case.request(good(count))
            count += 1

    goods(1)

    # Value checks, each failing alone
    base = whole(16, 4, (8, 2))
    failures = [("frame_width", 0), ("frame_height", 0), ("roi_width", 0),
                ("roi_height", 0), ("out_width", 0), ("out_height", 0),
                ("out_width", max_out_width + 1), ("roi_x", 1), ("roi_y", 1),
                ("step_x", STEP_MIN - 1), ("step_x", STEP_MAX + 1),
                ("step_y", STEP_MIN - 1), ("step_y", STEP_MAX + 1)]
    for field, value in failures:
        d = whole(16, 4, (8, 2))
        setattr(d, field, value)
        assert not descriptor_ok(d)
        case.descriptor(d)
        case.frame(16, 4)
        goods(1)
    assert descriptor_ok(base)

    # ROI ends past 8191, which a 13-bit sum would wrap inside the frame
    for roi in [(8000, 0, 500, 4), (0, 8000, 16, 500)]:
        d = make((8191, 8191), roi, (8, 2), step=(ONE, ONE))
        assert not descriptor_ok(d)
        case.descriptor(d)
        case.frame(16, 4)
        goods(1)

    # desc_last early and missing
    case.descriptor(whole(16, 4, (8, 2)), last_beat=5, length=6)
    case.frame(16, 4)
    goods(3)
    case.descriptor(whole(16, 4, (8, 2)), last_beat=None)
    case.frame(16, 4)
    goods(3)

    # Source stream faults, each followed by three good requests
    case.request(whole(24, 4, (12, 2)), frame=(24, 5))
    goods(3)
    case.request(whole(24, 4, (12, 2)), frame=(24, 3))
    goods(3)
    case.request(whole(24, 8, (12, 4)), frame=(24, 3))
    goods(3)
    # Frames cut above the ROI, and across rows that no output row needs
    case.request(make((24, 8), (0, 4, 24, 4), (12, 2)), frame=(24, 2))
    goods(3)
    case.request(whole(24, 16, (12, 2), step=(2 * ONE, 8 * ONE)), frame=(24, 3))
    goods(3)
    case.descriptor(whole(32, 4, (16, 2)))
    case.beats(32, 4, early_last={2: 1})
    goods(3)
    case.descriptor(whole(32, 4, (16, 2)))
    case.beats(32, 4, late_last={1: 2})
    goods(3)
    case.descriptor(whole(32, 4, (16, 2)))
    case.beats(32, 4, late_last={1: 4})
    goods(3)
    # pix_tuser while a row tail is dropped, so rows 3 to 5 read as zero
    case.descriptor(whole(32, 6, (16, 3)))
    case.beats(32, 3, late_last={2: 3}, open_end=True)
    goods(3)
    case.descriptor(whole(16, 4, (8, 2)))
    case.beats(16, 4, tuser_first=False)
    case.frame(16, 4)
    goods(3)
    case.stray(3)
    goods(3)

    # Early pix_tlast after output has begun
    case.descriptor(whole(64, 40, (32, 20), fmt=0))
    case.beats(64, 40, early_last={34: 3})
    goods(3)

    # desc_last before beat 4, so the second half alone is written
    case.descriptor(whole(8, 1, (1, 1)), last_beat=2, length=3)
    case.frame(8, 1)
    goods(3)
    return case


# ----------------------------------------------------------------------------
# Registers and queue
# ----------------------------------------------------------------------------

def case_apb():
    case = Case("apb")
    for index in range(70):
        width = 1 + index % 9
        out = (1 + index % 2, 1)
        case.request(whole(width, 1, out, step=(STEP_MIN if width == 1 else ONE, ONE)))
    d = whole(8, 1, (1, 1))
    d.out_width = 0
    case.stray(2)
    case.request(d)
    case.request(whole(8, 2, (2, 2)))
    return case


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def case_resets():
    case = Case("resets")
    case.request(whole(8, 1, (1, 1)))
    rejected = whole(8, 1, (1, 1))
    rejected.out_width = 0
    case.request(rejected)
    sizes = [((16, 8), (8, 4)), ((24, 12), (12, 6)), ((33, 9), (11, 3)),
             ((40, 6), (20, 6)), ((12, 12), (24, 24)), ((48, 4), (16, 2)),
             ((20, 10), (7, 5)), ((64, 8), (32, 4)), ((9, 9), (9, 9))]
    for index, (frame, out) in enumerate(sizes):
        case.request(whole(*frame, out, fmt=index & 1, matrix=YCBCR, offset=YCBCR_OFFSET))
    case.request(whole(64, 48, (64, 48), fmt=0))
    case.stray(1)
    return case


def case_shift_entry():
    """Requests that shift mode meets in flight, with stream faults among them."""
    case = Case("shift_entry")
    case.request(whole(64, 24, (20, 12), matrix=YCBCR, offset=YCBCR_OFFSET))
    case.descriptor(whole(48, 20, (24, 10)))
    case.beats(48, 20, early_last={6: 2})
    case.request(whole(72, 30, (18, 15), fmt=0, matrix=NORMALIZE, offset=NORMALIZE_OFFSET))
    case.request(whole(40, 28, (20, 14)), frame=(40, 12))
    case.descriptor(whole(32, 16, (16, 8)))
    case.beats(32, 16, late_last={3: 2})
    case.request(whole(96, 40, (24, 12), fmt=0))
    return case


# ----------------------------------------------------------------------------
# Gaps between requests
# ----------------------------------------------------------------------------

def case_short_descriptor():
    """Descriptors cut short by desc_last, each sent alone by the testbench."""
    case = Case("short_descriptor")

    # 64 copies of request 0 leave a valid entry at every queue address
    case.request(whole(8, 1, (1, 1)))
    for length in (1, 2, 4, 7):
        case.request(whole(16, 4, (8, 2)), length=length)
    for index in range(3):
        case.request(good(index))
    return case


def case_late_descriptor():
    case = Case("late_descriptor")
    case.request(whole(8, 1, (2, 1)))
    case.request(whole(16, 4, (8, 2), matrix=YCBCR, offset=YCBCR_OFFSET))
    case.request(whole(16, 4, (8, 2)), length=1)
    return case


def case_discard_idle():
    """Discarded requests, each followed by a quiet source."""
    case = Case("discard_idle")
    case.request(whole(16, 4, (8, 2), matrix=YCBCR, offset=YCBCR_OFFSET))
    rejected = whole(16, 4, (8, 2))
    rejected.out_width = 0
    case.request(rejected)
    case.request(whole(16, 4, (8, 2)), length=1)
    single = whole(8, 1, (1, 1))
    single.frame_width = 0
    case.request(single, frame=(8, 1))
    return case


def case_held_beat():
    """Frames that reach the port before their request can load.

    The testbench sends these requests one at a time and in another order,
    which gives the same output, so the case is checked whole. The frame cut
    to 3 of its 8 rows is ended by the next pix_tuser beat.
    """
    case = Case("held_beat")
    case.request(whole(16, 8, (8, 4)), frame=(16, 3))
    rejected = whole(16, 4, (8, 2))
    rejected.out_width = 0
    case.request(rejected)
    discarded = whole(8, 1, (1, 1))
    discarded.frame_width = 0
    case.request(discarded, frame=(64, 40))
    case.request(whole(16, 4, (8, 2), matrix=YCBCR, offset=YCBCR_OFFSET))
    return case


def case_load_meet():
    case = Case("load_meet")
    case.request(whole(64, 16, (64, 16), fmt=0, matrix=NORMALIZE, offset=NORMALIZE_OFFSET))
    case.request(whole(8, 2, (2, 1)))
    case.request(whole(16, 4, (8, 2), matrix=YCBCR, offset=YCBCR_OFFSET))
    return case


# ----------------------------------------------------------------------------
# Wide derivative
# ----------------------------------------------------------------------------

def sequence_cycles(requests):
    """Cycles of requests sent back to back at two lanes, the source valid and the sink ready.

    The horizontal side takes each request's input beats and pair commands in
    turn. A request's reads start once the rows of its first output row are
    written and the reads before it are done, and they run at the credit rate
    of 16 in 22 cycles. Its last output row is read only after its last row is
    written, so a request alone takes the reads of one output row beyond its
    horizontal work.
    """
    horizontal = reads = 0
    for d in requests:
        pairs = (d.out_width + 1) // 2
        beats = (d.frame_width + 7) // 8
        rows = needed_rows(d)
        first = [row for row in rows if row <= axis_plan(d.step_y, 1, d.roi_height)[0][3]]
        row_reads = -(-pairs * 22 // 16)
        start = horizontal + max((d.roi_y + first[-1] + 1) * beats, len(first) * pairs)
        horizontal += max(d.frame_height * beats, len(rows) * pairs)
        reads = max(max(reads, start) + d.out_height * row_reads, horizontal + row_reads)
    return reads


# Request numbers of the pair sent back to back in the wide_large vectors
WIDE_PAIR = 3


def case_wide_large():
    """Requests sent alone at full rate and timed, then two sent back to back.

    The pair's limit word holds the limit of both together, from the first
    beat of the first frame to the last output beat of the second.
    """
    case = Case("wide_large", WIDE_WIDTH_MAX)

    # The sustained case's shape at 1024 pixels, with its 16,384 pair commands
    d = whole(2048, 32, (1024, 16), fmt=0, matrix=NORMALIZE, offset=NORMALIZE_OFFSET)
    case.request(d, seed=0x8005, limit=sequence_cycles([d]) + REQUEST_SLACK)

    d = make((200, 10), (40, 1, 128, 8), (1024, 8), step=(STEP_MIN, ONE), matrix=YCBCR,
             offset=YCBCR_OFFSET)
    case.request(d, limit=sequence_cycles([d]) + REQUEST_SLACK)

    # Step 8 across the widest frame, whose width field has 13 bits
    d = whole(8191, 3, (1024, 1), step=(STEP_MAX, 2 * ONE), fmt=0)
    case.request(d, limit=sequence_cycles([d]) + REQUEST_SLACK)

    assert len(case.requests) == WIDE_PAIR
    first = whole(1024, 8, (1024, 4), step=(ONE, 2 * ONE), fmt=0, matrix=NORMALIZE,
                  offset=NORMALIZE_OFFSET)
    second = whole(256, 8, (128, 4), matrix=YCBCR, offset=YCBCR_OFFSET)
    case.request(first, limit=sequence_cycles([first]) + REQUEST_SLACK)
    case.request(second, limit=sequence_cycles([first, second]) + REQUEST_SLACK)
    return case


def case_wide_edges():
    case = Case("wide_edges", WIDE_WIDTH_MAX)
    narrow = iter([(1, 1), (2, 3), (3, 2), (4, 5), (5, 4), (7, 3), (128, 2), (257, 3), (511, 2),
                   (512, 2), (6, 2), (9, 1)])

    def narrow_request():
        width, height = next(narrow)
        case.request(whole(width + 3, height + 1, (width, height), fmt=width & 1, matrix=YCBCR,
                           offset=YCBCR_OFFSET))

    # Rows that end one, two and three pixels into a word and on a word end
    for width in (513, 514, 515, 516, 1021, 1022, 1023, 1024):
        case.request(whole(width, 3, (width, 2), step=(ONE, 0x18000), fmt=width & 1))
        narrow_request()

    # Widths across the range, upscaled and downscaled
    for roi_width, out_width, fmt in ((100, 600, 0), (1400, 640, 1), (350, 700, 0), (767, 767, 1),
                                      (2000, 768, 0), (801, 801, 1), (225, 900, 0), (1920, 960, 1),
                                      (4000, 1000, 0)):
        case.request(make((roi_width + 11, 5), (7, 1, roi_width, 3), (out_width, 2), fmt=fmt,
                          matrix=NORMALIZE, offset=NORMALIZE_OFFSET))
    narrow_request()

    # ROIs against the right edge of wide frames, the widest among them
    case.request(make((3000, 5), (1500, 1, 1500, 3), (1000, 2)))
    case.request(make((8191, 2), (7161, 0, 1030, 2), (1024, 1), fmt=0))
    case.request(make((2000, 3), (1900, 0, 100, 3), (800, 2), step=(STEP_MIN, 0x18000)))
    narrow_request()

    # Reads outnumber pair commands in a vertical upscale of a full row
    case.request(whole(1024, 2, (1024, 4), step=(ONE, 0x8000), fmt=0, matrix=YCBCR,
                       offset=YCBCR_OFFSET))
    narrow_request()

    # Reserved bits set, bits 47:43 of beat 1 above the wide field and bit 63
    # of beat 7 among them
    case.request(whole(1030, 3, (1023, 2), fmt=0), reserved=True)
    case.request(whole(20, 3, (12, 2)), reserved=True)
    return case


def case_wide_errors():
    case = case_errors("wide_errors", WIDE_WIDTH_MAX)

    def wide_good(seed):
        case.request(whole(1024, 3, (1024, 2), step=(ONE, 0x18000), fmt=seed & 1))

    # out_width above 1024, all eleven bits of it, and 0, each with a frame
    # that a good request of its sizes would take
    for out_width, frame in ((1025, (1100, 3)), (2047, (2100, 2)), (0, (1024, 2))):
        d = whole(*frame, (1024, 2))
        d.out_width = out_width
        assert not descriptor_ok(d, WIDE_WIDTH_MAX)
        case.request(d)
        wide_good(out_width)

    # Stream faults in wide rows
    case.descriptor(whole(1024, 4, (1024, 2), fmt=0))
    case.beats(1024, 4, early_last={1: 70})
    wide_good(1)
    case.request(whole(1024, 6, (1024, 3)), frame=(1024, 3))
    wide_good(2)
    return case


def random_wide_descriptor(rng):
    # Two in three requests are wider than the grades allow
    if rng.randrange(3):
        out_width = rng.randrange(OUT_WIDTH_MAX + 1, WIDE_WIDTH_MAX + 1)
    else:
        out_width = rng.randrange(1, OUT_WIDTH_MAX + 1)
    roi_width = min(8191, max(1, int(out_width * 2.0 ** rng.uniform(-3.0, 3.0))))
    frame_width = min(8191, roi_width + rng.randrange(64))
    frame_height = rng.randrange(1, 13)
    roi_height = rng.randrange(1, frame_height + 1)
    roi_x = rng.randrange(0, frame_width - roi_width + 1)
    roi_y = rng.randrange(0, frame_height - roi_height + 1)
    step_x = min(STEP_MAX, max(STEP_MIN, step_for(roi_width, out_width) + rng.randrange(-2, 3)))
    step_y = random_step(rng)
    out_height = min(12, max(1, roi_height * ONE // step_y + rng.randrange(-2, 3)))
    matrix, offset = random_matrix(rng)
    return make((frame_width, frame_height), (roi_x, roi_y, roi_width, roi_height),
                (out_width, out_height), step=(step_x, step_y),
                fmt=rng.randrange(2), matrix=matrix, offset=offset)


def case_wide_random(seed):
    rng = random.Random(0x57 * 1000 + seed)
    case = Case(f"wide_random_{seed}", WIDE_WIDTH_MAX)
    case.seed = seed
    budget = 20000
    last_ok = False
    while budget > 0:
        d = random_wide_descriptor(rng)
        if rng.randrange(10) == 0:
            if rng.randrange(2):
                d.out_width = rng.choice([0, WIDE_WIDTH_MAX + 1 + rng.randrange(WIDE_WIDTH_MAX)])
            else:
                d = break_descriptor(rng, d)
                d.out_width = min(d.out_width, WIDE_WIDTH_MAX)
        cost = work_cycles(d)
        if cost > budget and case.requests:
            break
        budget -= cost
        case.request(d)
        last_ok = descriptor_ok(d, WIDE_WIDTH_MAX)

    if not last_ok:
        case.request(whole(20, 6, (10, 3)))
    return case


CASES = [
    (case_workload, True), (case_large, True), (case_limits, True), (case_idle, True), (lambda: case_random(1), False),
    (lambda: case_random(2), False), (lambda: case_random(3), False),
    (case_edges, False), (case_errors, False), (case_apb, True), (case_resets, True),
    (case_shift_entry, False),
    (case_short_descriptor, True), (case_late_descriptor, True), (case_discard_idle, True),
    (case_load_meet, True), (case_held_beat, False),
]

WIDE_CASES = [
    (case_wide_large, True), (case_wide_edges, False), (case_wide_errors, False),
    (lambda: case_wide_random(1), False), (lambda: case_wide_random(2), False),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--wide", action="store_true", help="the wide derivative's vectors alone")
    parser.add_argument("--roi-frames", type=pathlib.Path, metavar="DIR",
                        help="the sustained case inside larger frames alone, a folder each")
    args = parser.parse_args()
    if args.roi_frames:
        for variant, frame, origin in ROI_FRAMES:
            folder = args.roi_frames / variant
            folder.mkdir(parents=True, exist_ok=True)
            result = case_workload(frame, origin).write(folder)
            print(f"{variant:16s} requests {len(result.requests):3d}  "
                  f"beats {len(result.out_beats):6d}  consumed {result.consumed_beats:6d}")
        return
    args.out.mkdir(parents=True, exist_ok=True)
    for build, library in WIDE_CASES if args.wide else CASES + WIDE_CASES:
        case = build()
        result = case.write(args.out, library=library)
        print(f"{case.name:16s} requests {len(result.requests):3d}  "
              f"beats {len(result.out_beats):6d}  completed {result.completed:3d}  "
              f"rejected {result.rejected:2d}  stream errors {result.stream_errors:3d}")


if __name__ == "__main__":
    main()
