# ----------------------------------------------------------------------------
# test_model.py    Unit tests of the reference model
# ----------------------------------------------------------------------------

import math
import random
import time
from fractions import Fraction

import numpy as np
import pytest

from model import (
    FORMAT_FP16,
    FORMAT_INT8,
    Descriptor,
    Engine,
    coefficients,
    color_matrix,
    descriptor_beats,
    descriptor_ok,
    frame_beats,
    horizontal_pixel,
    horizontal_row,
    parse_descriptor,
    phase,
    positions,
    request_beats,
    taps,
    to_fp16,
    to_int8,
    vertical_pixel,
)

MASK64 = (1 << 64) - 1
IDENTITY = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def send(*descriptors):
    beats = []
    for d in descriptors:
        words = descriptor_beats(d)
        beats += [(word, int(index == 7)) for index, word in enumerate(words)]
    return beats


def slots_of(beats):
    slots = []
    for index, (tdata, tkeep, tlast) in enumerate(beats):
        assert tlast == int(index == len(beats) - 1)
        slots.append(tdata & MASK64)
        if tkeep == 0xFFFF:
            slots.append(tdata >> 64)
        else:
            assert tkeep == 0x00FF and index == len(beats) - 1 and tdata >> 64 == 0
    return slots


def fp16_value(bits):
    return float(np.array([bits], dtype=np.uint16).view(np.float16)[0])


def random_pixels(width, height, seed, limit=256):
    generator = random.Random(seed)
    return [[tuple(generator.randrange(limit) for _ in range(3)) for _ in range(width)]
            for _ in range(height)]


def reference_slots(d, pixels):
    frame = np.array(pixels, dtype=np.int64)
    roi = frame[d.roi_y:d.roi_y + d.roi_height, d.roi_x:d.roi_x + d.roi_width, :]
    table = np.array([coefficients(value) for value in range(64)], dtype=np.int64)

    def axis(step, count, size):
        position = (step - 65536) + 2 * np.arange(count, dtype=np.int64) * step
        tap = np.clip((position >> 17)[:, None] + np.arange(-1, 3), 0, size - 1)
        return tap, table[(position >> 11) & 63]

    x_taps, x_weights = axis(d.step_x, d.out_width, d.roi_width)
    y_taps, y_weights = axis(d.step_y, d.out_height, d.roi_height)
    horizontal = np.clip((np.einsum("rjkc,jk->rjc", roi[:, x_taps, :], x_weights) + 32) >> 6, 0, 1023)
    vertical = np.clip((np.einsum("ikjc,ik->ijc", horizontal[y_taps], y_weights) + 128) >> 8, 0, 1023)
    sums = np.einsum("ijk,ck->ijc", vertical, np.array(d.matrix)) + np.array(d.offset) * 256

    if d.format == FORMAT_INT8:
        value = np.clip(np.rint(sums / 65536.0), -128, 127).astype(np.int64) & 0xFF
        slot = value[..., 0] | value[..., 1] << 8 | value[..., 2] << 16
    else:
        value = (sums / 65536.0).astype(np.float16).view(np.uint16).astype(np.int64)
        slot = value[..., 0] | value[..., 1] << 16 | value[..., 2] << 32
    return [int(item) for item in slot.reshape(-1)]


def run_single(d, pixels):
    result = Engine().run(send(d), frame_beats(pixels, d.frame_width, d.frame_height))
    assert result.completed == 1 and result.rejected == 0 and result.stream_errors == 0
    return result.out_beats


# ----------------------------------------------------------------------------
# Coefficients and positions
# ----------------------------------------------------------------------------

def test_coefficients_sum_to_256():
    for value in range(64):
        weights = coefficients(value)
        assert sum(weights) == 256
        assert all(-512 <= weight < 512 for weight in weights)


@pytest.mark.parametrize("value, expected", [
    (0,  (0, 256, 0, 0)),
    (16, (-18, 222, 58, -6)),
    (32, (-16, 144, 144, -16)),
    (48, (-6, 58, 222, -18)),
])
def test_coefficients_hand_values(value, expected):
    assert coefficients(value) == expected


def test_coefficients_follow_keys_kernel():
    for value in range(64):
        t = Fraction(value, 64)
        kernel = (-t**3 / 2 + t**2 - t / 2,
                  3 * t**3 / 2 - 5 * t**2 / 2 + 1,
                  -3 * t**3 / 2 + 2 * t**2 + t / 2,
                  t**3 / 2 - t**2 / 2)
        rounded = [math.floor(256 * weight + Fraction(1, 2)) for weight in kernel]
        c0, c1, c2, c3 = coefficients(value)
        assert (c0, c2, c3) == (rounded[0], rounded[2], rounded[3])
        assert abs(c1 - 256 * kernel[1]) <= 2


def test_positions_from_negative_start():
    assert positions(0x8000, 3) == [-0x8000, 0x8000, 0x18000]
    assert taps(-0x8000, 8) == (0, 0, 0, 1)
    assert phase(-0x8000) == 48
    assert phase(-0xE000) == 36
    assert taps(0x1FFFF, 1) == (0, 0, 0, 0)


def test_positions_640_to_224():
    step = 640 * 65536 // 224
    p = positions(step, 224)
    assert step == 187245
    assert p[0] == 121709 and phase(p[0]) == 59 and taps(p[0], 640) == (0, 0, 1, 2)
    assert p[-1] == 83632979 and phase(p[-1]) == 4 and taps(p[-1], 640) == (637, 638, 639, 639)


# ----------------------------------------------------------------------------
# Conversion
# ----------------------------------------------------------------------------

def fp16_cases():
    generator = random.Random(16)
    cases = [0, 1, 2, 3, 4, 5, 2047, 2048, 2049, 4095, 4096, 4097, (1 << 27) - 1]
    for shift in range(1, 17):
        for _ in range(40):
            tie = (generator.randrange(1024, 2048) << shift) | (1 << (shift - 1))
            cases += [tie - 1, tie, tie + 1]
    cases += [generator.randrange(1 << 27) for _ in range(20000)]
    cases += [generator.randrange(1 << 12) for _ in range(2000)]
    return cases + [-value for value in cases]


def test_fp16_matches_numpy():
    cases = fp16_cases()
    expected = (np.array(cases, dtype=np.float64) / 65536.0).astype(np.float16).view(np.uint16)
    got = [to_fp16(value) for value in cases]
    mismatches = [(value, hex(bits), hex(int(reference)))
                  for value, bits, reference in zip(cases, got, expected) if bits != reference]
    assert not mismatches[:10]


def test_fp16_edges():
    assert to_fp16(0) == 0x0000
    assert to_fp16(1) == 0x0100
    assert to_fp16(-3) == 0x8300
    assert to_fp16(4) == 0x0400
    assert to_fp16(65536) == 0x3C00
    assert to_fp16(-65536) == 0xBC00


@pytest.mark.parametrize("value, expected", [
    (0,                   0),
    (0x8000,              0),
    (0x18000,             2),
    (0x28000,             2),
    (0x28001,             3),
    (-0x8000,             0),
    (-0x18000,            -2),
    (-0x17FFF,            -1),
    (127 * 65536 + 0x7FFF, 127),
    (127 * 65536 + 0x8000, 127),
    (300 * 65536,         127),
    (-128 * 65536 - 0x8000, -128),
    (-128 * 65536 - 0x8001, -128),
    (-(1 << 27),          -128),
])
def test_int8_ties_and_saturation(value, expected):
    assert to_int8(value) == expected & 0xFF


def test_unit_helpers():
    assert horizontal_pixel((10, 20, 30, 40), 0) == 80
    assert horizontal_pixel((255, 255, 0, 0), 48) == 207
    assert horizontal_pixel((0, 255, 255, 0), 32) == 1023
    assert vertical_pixel((40, 80, 120, 160), 0) == 80
    assert vertical_pixel((1023, 0, 0, 1023), 32) == 0
    assert horizontal_row([7, 9, 11], 0x10000, 3) == [28, 36, 44]
    assert color_matrix((4, 8, 12), IDENTITY, [1, -1, 0]) == (65792, 130816, 196608)


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

LAYOUT = Descriptor(
    frame_width=0x1ABC, frame_height=0x0123, roi_x=0x0456, roi_y=0x0789,
    roi_width=0x0AAA, roi_height=0x0BBB, out_width=0x3FF, out_height=0x1CCC,
    step_x=0xFEDCB, step_y=0x12345, format=FORMAT_INT8,
    matrix=[[-1, 2, -32768], [32767, 0, 1], [-2, 3, 4]],
    offset=[-1, 0x1FFFF, -0x20000],
)

LAYOUT_BEATS = [
    0x0789_0456_0123_1ABC,
    0x1CCC_03FF_0BBB_0AAA,
    0x0001_2345_000F_EDCB,
    0x0000_0000_0000_0001,
    0x0000_8000_0002_FFFF,
    0x0000_0001_0000_7FFF,
    0x0000_0004_0003_FFFE,
    0x0200_001F_FFF3_FFFF,
]


def test_descriptor_layout():
    assert descriptor_beats(LAYOUT) == LAYOUT_BEATS
    assert parse_descriptor(LAYOUT_BEATS) == LAYOUT


def test_descriptor_reserved_bits_ignored():
    used = descriptor_beats(Descriptor(
        frame_width=0x1FFF, frame_height=0x1FFF, roi_x=0x1FFF, roi_y=0x1FFF,
        roi_width=0x1FFF, roi_height=0x1FFF, out_width=0x3FF, out_height=0x1FFF,
        step_x=0xFFFFF, step_y=0xFFFFF, format=1,
        matrix=[[-1] * 3 for _ in range(3)], offset=[-1] * 3))
    noisy = [word | (~mask & MASK64) for word, mask in zip(LAYOUT_BEATS, used)]
    assert noisy != LAYOUT_BEATS
    assert parse_descriptor(noisy) == LAYOUT


def test_descriptor_field_overflow_raises():
    with pytest.raises(ValueError):
        descriptor_beats(Descriptor(8192, 8, 0, 0, 8, 8, 8, 8, 0x10000, 0x10000))
    with pytest.raises(ValueError):
        descriptor_beats(Descriptor(8, 8, 0, 0, 8, 8, 8, 8, 0x10000, 0x10000, offset=[0x20000, 0, 0]))


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width, height", [(24, 10), (5, 3), (9, 1)])
def test_identity_reproduces_source(width, height):
    pixels = random_pixels(width, height, seed=width, limit=128)
    d = Descriptor(width, height, 0, 0, width, height, width, height, 0x10000, 0x10000,
                   FORMAT_INT8, IDENTITY, [0, 0, 0])
    beats = run_single(d, pixels)
    expected = [c0 | c1 << 8 | c2 << 16 for row in pixels for c0, c1, c2 in row]

    assert len(beats) == (width * height + 1) // 2
    assert slots_of(beats) == expected


def test_int8_saturates_bright_source():
    pixels = [[(255, 128, 127)]]
    d = Descriptor(1, 1, 0, 0, 1, 1, 1, 1, 0x10000, 0x10000, FORMAT_INT8, IDENTITY, [0, 0, 0])
    assert slots_of(run_single(d, pixels)) == [0x7F7F7F]


UPSCALE_CASES = {
    "2x": dict(
        step=0x8000, scale=2,
        source_x=[255, 0, 180, 40, 90, 250, 0, 255],
        source_y=[10, 240, 60, 200, 120, 30],
        first=[(274, -18, 0, 0), (204, 58, -6, 0), (52, 222, -18, 0), (-18, 222, 58, -6)],
        last=[(-6, 58, 222, -18), (0, -18, 222, 52), (0, -6, 58, 204), (0, 0, -18, 274)],
    ),
    "8x": dict(
        step=0x2000, scale=8,
        source_x=[30, 200, 90, 40, 250, 10],
        source_y=[220, 15, 90, 180],
        first=[(274, -18, 0, 0), (275, -19, 0, 0), (272, -16, 0, 0), (263, -7, 0, 0)],
        last=[(0, 0, -7, 263), (0, 0, -16, 272), (0, 0, -19, 275), (0, 0, -18, 274)],
    ),
}


@pytest.mark.parametrize("name", sorted(UPSCALE_CASES))
def test_upscale_from_origin(name):
    case = UPSCALE_CASES[name]
    source_x, source_y, scale = case["source_x"], case["source_y"], case["scale"]
    roi_width, roi_height = len(source_x), len(source_y)
    out_width, out_height = roi_width * scale, roi_height * scale

    # Outside the ROI every channel is 255, so a tap that escapes the clamp shows.
    frame_width, frame_height = roi_width + 5, roi_height + 3
    pixels = [[(255, 255, 255)] * frame_width for _ in range(frame_height)]
    for y in range(roi_height):
        for x in range(roi_width):
            pixels[y][x] = (source_x[x], source_y[y], 77)

    d = Descriptor(frame_width, frame_height, 0, 0, roi_width, roi_height, out_width, out_height,
                   case["step"], case["step"], FORMAT_FP16, IDENTITY, [0, 0, 0])
    slots = slots_of(run_single(d, pixels))
    assert len(slots) == out_width * out_height

    def sample(row, column, channel):
        return int(fp16_value((slots[row * out_width + column] >> (16 * channel)) & 0xFFFF) * 4)

    def weighted(weights, values):
        return sum(weight * value for weight, value in zip(weights, values))

    def horizontal(acc):
        return min(max((acc + 32) >> 6, 0), 1023)

    def vertical(acc):
        return min(max((acc + 128) >> 8, 0), 1023)

    columns = list(range(4)) + list(range(out_width - 4, out_width))
    rows = list(range(4)) + list(range(out_height - 4, out_height))
    weights = case["first"] + case["last"]

    expected_x = [horizontal(weighted(w, source_x[:4] if i < 4 else source_x[-4:]))
                  for i, w in enumerate(weights)]
    expected_y = [vertical(weighted(w, [4 * v for v in (source_y[:4] if i < 4 else source_y[-4:])]))
                  for i, w in enumerate(weights)]

    for row in (0, out_height // 2, out_height - 1):
        assert [sample(row, column, 0) for column in columns] == expected_x
    for column in (0, out_width // 2, out_width - 1):
        assert [sample(row, column, 1) for row in rows] == expected_y
    assert all(sample(row, column, 2) == 4 * 77 for row in rows for column in columns)


EDGE_FRAME = (37, 29)
EDGE_ROIS = {
    "left":         (0, 9, 11, 7),
    "right":        (26, 5, 11, 7),
    "top":          (13, 0, 11, 7),
    "bottom":       (8, 22, 11, 7),
    "bottom_right": (26, 22, 11, 7),
    "whole":        (0, 0, 37, 29),
}


@pytest.mark.parametrize("step", [0x2000, 0x8000])
@pytest.mark.parametrize("edge", sorted(EDGE_ROIS))
def test_roi_touching_frame_edges(edge, step):
    frame_width, frame_height = EDGE_FRAME
    roi_x, roi_y, roi_width, roi_height = EDGE_ROIS[edge]
    scale = 0x10000 // step
    out_width = min(roi_width * scale, 512)
    out_height = min(roi_height * scale, 64)
    generator = random.Random(step + roi_x)
    matrix = [[generator.randrange(-20000, 20000) for _ in range(3)] for _ in range(3)]
    offset = [generator.randrange(-30000, 30000) for _ in range(3)]

    d = Descriptor(frame_width, frame_height, roi_x, roi_y, roi_width, roi_height,
                   out_width, out_height, step, step, FORMAT_FP16, matrix, offset)
    pixels = random_pixels(frame_width, frame_height, seed=roi_x * 31 + roi_y)
    beats = run_single(d, pixels)
    assert slots_of(beats) == reference_slots(d, pixels)

    changed = [[pixel if roi_x <= x < roi_x + roi_width and roi_y <= y < roi_y + roi_height
                else tuple(255 - value for value in pixel)
                for x, pixel in enumerate(row)] for y, row in enumerate(pixels)]
    assert run_single(d, changed) == beats


def test_640_to_224_matches_reference():
    frame_width, frame_height = 640, 480
    pixels = random_pixels(frame_width, frame_height, seed=640)
    d = Descriptor(frame_width, frame_height, 0, 0, frame_width, frame_height, 224, 224,
                   640 * 65536 // 224, 480 * 65536 // 224, FORMAT_INT8,
                   [[4915, 9634, 1835], [-2753, -5421, 8174], [8192, -6860, -1332]], [-2, 128, 128])
    beats = run_single(d, pixels)
    assert len(beats) == 224 * 224 // 2
    assert slots_of(beats) == reference_slots(d, pixels)


def test_256_to_128_runs_quickly():
    pixels = random_pixels(256, 256, seed=256)
    d = Descriptor(256, 256, 0, 0, 256, 256, 128, 128, 0x20000, 0x20000, FORMAT_FP16,
                   [[4915, 9634, 1835], [-2753, -5421, 8174], [8192, -6860, -1332]], [-512, 0, 256])
    pix_beats = frame_beats(pixels, 256, 256)
    start = time.perf_counter()
    result = Engine().run(send(d), pix_beats)
    elapsed = time.perf_counter() - start

    assert elapsed < 5.0
    assert result.consumed_beats == 8192
    assert slots_of(result.out_beats) == reference_slots(d, pixels)


# ----------------------------------------------------------------------------
# Source stream rules
# ----------------------------------------------------------------------------

WIDTH, HEIGHT, ROW_BEATS = 20, 6, 3
GOOD = Descriptor(WIDTH, HEIGHT, 0, 0, WIDTH, HEIGHT, 10, 5, 0x20000, 0x13333, FORMAT_FP16,
                  [[9000, 4000, 3384], [-3000, 12000, 5000], [100, -200, 16000]], [-300, 120, 0])
FRAMES = [random_pixels(WIDTH, HEIGHT, seed=100 + index) for index in range(4)]


def stream_of(pixels):
    return frame_beats(pixels, WIDTH, HEIGHT)


def expected(pixels):
    return request_beats(GOOD, pixels)


def with_rows(pixels, rows):
    blank = [(0, 0, 0)] * WIDTH
    return [list(pixels[row]) if row is not None else list(blank) for row in rows]


def zero_from(pixels, row, column):
    result = [list(line) for line in pixels]
    for y in range(row, HEIGHT):
        for x in range(column if y == row else 0, WIDTH):
            result[y][x] = (0, 0, 0)
    return result


def case_long_frame(a, b, c):
    extra = stream_of(a)[:ROW_BEATS]
    extra[0] = (extra[0][0], 0, 0)
    return stream_of(a) + extra + stream_of(b) + stream_of(c), [a, b, c], ROW_BEATS


def case_short_frame(a, b, c):
    stream = stream_of(a)[:-ROW_BEATS] + stream_of(b) + stream_of(c)
    return stream, [with_rows(a, [0, 1, 2, 3, 4, None]), b, c], 1


def case_early_tlast(a, b, c):
    stream = stream_of(a)
    row2 = 2 * ROW_BEATS
    stream[row2] = (stream[row2][0], 0, 1)
    del stream[row2 + 1:row2 + ROW_BEATS]
    damaged = [list(line) for line in a]
    damaged[2][8:] = [(0, 0, 0)] * (WIDTH - 8)
    return stream + stream_of(b) + stream_of(c), [damaged, b, c], 1


def case_missing_tlast(a, b, c):
    stream = stream_of(a)
    end = 3 * ROW_BEATS - 1
    stream[end] = (stream[end][0], 0, 0)
    stream[end + 1:end + 1] = [(0x1234, 0, 0), (0x5678, 0, 1)]
    return stream + stream_of(b) + stream_of(c), [a, b, c], 1


def case_missing_tlast_swallows_row(a, b, c):
    stream = stream_of(a)
    end = 3 * ROW_BEATS - 1
    stream[end] = (stream[end][0], 0, 0)
    return stream + stream_of(b) + stream_of(c), [with_rows(a, [0, 1, 2, 4, 5, None]), b, c], 1


def case_tuser_mid_row(a, b, c):
    stream = stream_of(a)[:3 * ROW_BEATS + 1]
    return stream + stream_of(b) + stream_of(c), [zero_from(a, 3, 8), b, c], 1


def case_missing_tuser(a, b, c):
    stream = stream_of(a)
    stream[0] = (stream[0][0], 0, stream[0][2])
    return stream + stream_of(b) + stream_of(c), [b, c, None], HEIGHT * ROW_BEATS


def case_stray_beats(a, b, c):
    stray = [(0xDEAD, 0, 0), (0xBEEF, 0, 1)]
    return stray + stream_of(a) + stray + stream_of(b) + stream_of(c), [a, b, c], 4


STREAM_CASES = {
    "long_frame": case_long_frame,
    "short_frame": case_short_frame,
    "early_tlast": case_early_tlast,
    "missing_tlast": case_missing_tlast,
    "missing_tlast_swallows_row": case_missing_tlast_swallows_row,
    "tuser_mid_row": case_tuser_mid_row,
    "missing_tuser": case_missing_tuser,
    "stray_beats": case_stray_beats,
}


@pytest.mark.parametrize("name", sorted(STREAM_CASES))
def test_stream_error_then_good_requests(name):
    stream, outputs, errors = STREAM_CASES[name](*FRAMES[:3])
    result = Engine().run(send(GOOD, GOOD, GOOD), stream)

    assert result.stream_errors == errors
    assert result.rejected == 0
    assert result.consumed_beats == len(stream)
    assert result.completed == sum(1 for pixels in outputs if pixels is not None)

    for request, pixels in zip(result.requests, outputs):
        if pixels is None:
            assert not request.finished and request.beats == []
            continue
        assert request.finished
        assert len(slots_of(request.beats)) == GOOD.out_width * GOOD.out_height
        assert request.beats == expected(pixels)
    assert result.out_beats == [beat for request in result.requests for beat in request.beats]


def test_frame_error_counted_once():
    a, b = FRAMES[:2]
    stream = stream_of(a)[:-ROW_BEATS]
    end = 4 * ROW_BEATS - 1
    stream[end] = (stream[end][0], 0, 0)
    stream[end + 1:end + 1] = [(0x99, 0, 1)]
    stream[ROW_BEATS] = (stream[ROW_BEATS][0], 0, 1)
    del stream[ROW_BEATS + 1:2 * ROW_BEATS]
    result = Engine().run(send(GOOD, GOOD), stream + stream_of(b))

    assert result.requests[0].frame_error
    assert result.stream_errors == 1
    assert result.requests[1].beats == expected(b)


def test_beats_after_last_frame_wait():
    a, b = FRAMES[:2]
    stream = stream_of(a) + [(0xAB, 0, 0)] + stream_of(b)
    result = Engine().run(send(GOOD), stream)

    assert result.consumed_beats == HEIGHT * ROW_BEATS
    assert result.stream_errors == 0
    assert result.requests[0].beats == expected(a)


def test_no_descriptor_takes_no_beat():
    result = Engine().run([], stream_of(FRAMES[0]))
    assert result.consumed_beats == 0 and result.out_beats == []


def test_truncated_frame_outputs_once_rows_are_final():
    a = FRAMES[0]
    top = Descriptor(WIDTH, HEIGHT, 0, 0, WIDTH, 2, 10, 2, 0x20000, 0x10000)
    result = Engine().run(send(top, GOOD), stream_of(a)[:3 * ROW_BEATS + 1])

    assert result.requests[0].finished
    assert result.requests[0].beats == request_beats(top, a)
    assert not result.requests[1].finished
    assert result.consumed_beats == 3 * ROW_BEATS + 1

    result = Engine().run(send(GOOD), stream_of(a)[:-1])
    assert not result.requests[0].finished and result.completed == 0


# ----------------------------------------------------------------------------
# Malformed and rejected descriptors
# ----------------------------------------------------------------------------

def framed(words, last_index):
    return [(word, int(index == last_index)) for index, word in enumerate(words)]


MALFORMED_CASES = {
    "last_on_beat_7": (framed(descriptor_beats(GOOD)[:7], 6), 1),
    "last_missing": (framed(descriptor_beats(GOOD), None), 1),
    "last_on_beat_9": (framed(descriptor_beats(GOOD) + [0], 8), 2),
    "last_on_beat_1": (framed([0], 0), 1),
}


@pytest.mark.parametrize("name", sorted(MALFORMED_CASES))
def test_malformed_descriptor_consumes_frame(name):
    bad, count = MALFORMED_CASES[name]
    stream = [beat for pixels in FRAMES for beat in stream_of(pixels)]
    result = Engine().run(bad + send(GOOD, GOOD), stream)

    assert result.rejected == count
    assert result.completed == 2
    assert all(request.discarded and request.descriptor is None for request in result.requests[:count])
    assert result.requests[count].beats == expected(FRAMES[count])
    assert result.requests[count + 1].beats == expected(FRAMES[count + 1])
    assert result.stream_errors == 0


def test_partial_descriptor_at_end_not_queued():
    result = Engine().run(send(GOOD) + framed(descriptor_beats(GOOD)[:5], None), stream_of(FRAMES[0]))
    assert len(result.requests) == 1 and result.rejected == 0


REJECTED_CASES = {
    "frame_width_zero":    dict(frame_width=0, roi_width=0),
    "frame_height_zero":   dict(frame_height=0, roi_height=0),
    "roi_width_zero":      dict(roi_width=0),
    "roi_height_zero":     dict(roi_height=0),
    "out_width_zero":      dict(out_width=0),
    "out_height_zero":     dict(out_height=0),
    "out_width_513":       dict(out_width=513),
    "roi_past_right":      dict(roi_x=1),
    "roi_past_bottom":     dict(roi_y=1),
    "step_x_small":        dict(step_x=0x1FFF),
    "step_x_large":        dict(step_x=0x80001),
    "step_y_small":        dict(step_y=0x1FFF),
    "step_y_large":        dict(step_y=0x80001),
}

ACCEPTED_CASES = {
    "out_width_512":       dict(out_width=512),
    "step_x_min":          dict(step_x=0x2000),
    "step_x_max":          dict(step_x=0x80000),
    "step_y_min":          dict(step_y=0x2000),
    "step_y_max":          dict(step_y=0x80000),
    "roi_corner":          dict(roi_x=WIDTH - 1, roi_y=HEIGHT - 1, roi_width=1, roi_height=1),
}


def variant(changes):
    values = dict(vars(GOOD))
    values.update(changes)
    return Descriptor(**values)


@pytest.mark.parametrize("name", sorted(ACCEPTED_CASES))
def test_descriptor_limits_accepted(name):
    assert descriptor_ok(variant(ACCEPTED_CASES[name]))


@pytest.mark.parametrize("name", sorted(REJECTED_CASES))
def test_rejected_descriptor_consumes_frame(name):
    bad = variant(REJECTED_CASES[name])
    assert not descriptor_ok(bad)

    stream = [beat for pixels in FRAMES[:2] for beat in stream_of(pixels)]
    result = Engine().run(send(bad, GOOD), stream)

    assert result.rejected == 1 and result.completed == 1
    assert result.requests[0].discarded and result.requests[0].descriptor == bad
    assert result.requests[0].beats == []
    assert result.requests[1].beats == expected(FRAMES[1])
    assert result.stream_errors == 0
    assert result.consumed_beats == len(stream)


def test_discarded_frame_runs_to_next_tuser():
    odd = frame_beats(random_pixels(13, 9, seed=9), 13, 9)
    stray = [(0x77, 0, 0)]
    bad = variant(REJECTED_CASES["out_width_513"])
    result = Engine().run(send(bad, GOOD), stray + odd + stream_of(FRAMES[1]))

    assert result.stream_errors == 1
    assert result.requests[1].beats == expected(FRAMES[1])


def test_counter_registers_wrap():
    result = Engine().run([], [])
    result.completed, result.rejected, result.stream_errors = 0x10003, 0xFFFF, 0x20000
    assert result.counter_registers() == {
        "REQUESTS_COMPLETED":   3,
        "DESCRIPTORS_REJECTED": 0xFFFF,
        "STREAM_ERRORS":        0,
    }
