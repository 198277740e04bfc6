# ----------------------------------------------------------------------------
# test_model_wide.py    Model tests of the 1024-pixel output row
# ----------------------------------------------------------------------------

import pathlib
import random

import pytest

from make_cases import expand
from model import (
    FORMAT_FP16,
    FORMAT_INT8,
    OUT_WIDTH_MAX,
    WIDE_WIDTH_MAX,
    Descriptor,
    Engine,
    descriptor_beats,
    descriptor_ok,
    frame_beats,
    parse_descriptor,
)
from test_model import reference_slots, slots_of

CASES = pathlib.Path(__file__).resolve().parent / "cases"
MASK64 = (1 << 64) - 1
IDENTITY = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
YCBCR = [[4211, 8258, 1606], [-2425, -4768, 7193], [7193, -6029, -1163]]
YCBCR_OFFSET = [4096, 32768, 32768]

OUT_WIDTH_BITS = 0x7FF << 32
BIT_42 = 1 << 42


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def send(descriptors, max_out_width=WIDE_WIDTH_MAX):
    beats = []
    for d in descriptors:
        words = descriptor_beats(d, max_out_width)
        beats += [(word, int(index == 7)) for index, word in enumerate(words)]
    return beats


def random_pixels(width, height, seed):
    generator = random.Random(seed)
    return [[tuple(generator.randrange(256) for _ in range(3)) for _ in range(width)]
            for _ in range(height)]


def wide(out_width, roi_width=None, frame_width=None, roi_x=0, step_x=None, fmt=FORMAT_INT8):
    roi_width = roi_width or out_width
    frame_width = frame_width or roi_x + roi_width
    step_x = step_x or (roi_width * 0x10000 + out_width // 2) // out_width
    return Descriptor(frame_width, 3, roi_x, 0, roi_width, 3, out_width, 2, step_x, 0x18000,
                      fmt, YCBCR, YCBCR_OFFSET)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


# ----------------------------------------------------------------------------
# Descriptor field
# ----------------------------------------------------------------------------

def test_out_width_takes_bit_42_in_wide_only():
    d = wide(1024)
    beats = descriptor_beats(d, WIDE_WIDTH_MAX)
    assert beats[1] & OUT_WIDTH_BITS == BIT_42
    assert parse_descriptor(beats, WIDE_WIDTH_MAX) == d
    assert parse_descriptor(beats).out_width == 0

    d = wide(512)
    assert descriptor_beats(d, WIDE_WIDTH_MAX) == descriptor_beats(d)


def test_grades_ignore_bit_42():
    beats = descriptor_beats(wide(8))
    beats[1] |= BIT_42
    assert parse_descriptor(beats) == wide(8)
    assert parse_descriptor(beats, WIDE_WIDTH_MAX).out_width == 1032


def test_reserved_bits_above_out_width_ignored():
    beats = descriptor_beats(wide(1000), WIDE_WIDTH_MAX)
    beats[1] |= 0x1F << 43
    assert parse_descriptor(beats, WIDE_WIDTH_MAX) == wide(1000)


def test_field_overflow_raises():
    with pytest.raises(ValueError):
        descriptor_beats(wide(1024))
    d = wide(1024)
    d.out_width = 2048
    with pytest.raises(ValueError):
        descriptor_beats(d, WIDE_WIDTH_MAX)


def test_only_two_widest_rows():
    assert Engine().max_out_width == OUT_WIDTH_MAX
    for value in (0, 768, 2048):
        with pytest.raises(ValueError):
            Engine(value)


@pytest.mark.parametrize("out_width, grade, derivative", [
    (1,    True,  True),
    (512,  True,  True),
    (513,  False, True),
    (1023, False, True),
    (1024, False, True),
    (1025, False, False),
    (2047, False, False),
    (0,    False, False),
])
def test_out_width_limit(out_width, grade, derivative):
    d = wide(64)
    d.out_width = out_width
    assert descriptor_ok(d) == grade
    assert descriptor_ok(d, WIDE_WIDTH_MAX) == derivative


# ----------------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("out_width, roi_width, step_x, fmt", [
    (1024, 1024, 0x10000, FORMAT_INT8),
    (1024, 128,  0x02000, FORMAT_FP16),
    (1021, 700,  None,    FORMAT_INT8),
    (1022, 1022, 0x10000, FORMAT_FP16),
    (515,  2000, None,    FORMAT_INT8),
])
def test_wide_row_matches_reference(out_width, roi_width, step_x, fmt):
    d = wide(out_width, roi_width, frame_width=roi_width + 21, roi_x=13, step_x=step_x, fmt=fmt)
    pixels = random_pixels(d.frame_width, d.frame_height, seed=out_width)
    result = Engine(WIDE_WIDTH_MAX).run(send([d]), frame_beats(pixels, d.frame_width, d.frame_height))

    assert result.completed == 1 and result.rejected == 0 and result.stream_errors == 0
    assert slots_of(result.out_beats) == reference_slots(d, pixels)
    assert len(result.out_beats) == (out_width * d.out_height + 1) // 2


@pytest.mark.parametrize("out_width", [0, 1025, 2047])
def test_rejected_wide_descriptor_consumes_frame(out_width):
    bad = wide(64)
    bad.out_width = out_width
    good = wide(1024)
    frames = [random_pixels(good.frame_width, 3, seed) for seed in (1, 2)]
    stream = [beat for pixels in frames for beat in frame_beats(pixels, good.frame_width, 3)]
    result = Engine(WIDE_WIDTH_MAX).run(send([bad, good]), stream)

    assert result.rejected == 1 and result.completed == 1 and result.stream_errors == 0
    assert result.requests[0].discarded and result.requests[0].beats == []
    assert slots_of(result.requests[1].beats) == reference_slots(good, frames[1])
    assert result.consumed_beats == len(stream)


def test_grade_rejects_what_wide_accepts():
    d = wide(513)
    pixels = random_pixels(d.frame_width, 3, seed=5)
    stream = frame_beats(pixels, d.frame_width, 3)
    beats = send([d], OUT_WIDTH_MAX)

    grade = Engine().run(beats, stream)
    derivative = Engine(WIDE_WIDTH_MAX).run(beats, stream)
    assert grade.rejected == 1 and grade.out_beats == []
    assert derivative.rejected == 0 and slots_of(derivative.out_beats) == reference_slots(d, pixels)
    assert grade.consumed_beats == derivative.consumed_beats == len(stream)


# ----------------------------------------------------------------------------
# Grade vectors
# ----------------------------------------------------------------------------

# Only the errors case holds a descriptor of more than 512 pixels, which the
# derivative accepts, and no grade descriptor sets bit 42.
CHANGED_IN_WIDE = {"errors"}


@pytest.mark.parametrize("name", sorted(path.name[:-len("_descriptors.hex")]
                                        for path in CASES.glob("*_descriptors.hex")
                                        if not path.name.startswith("wide_")))
def test_grade_vectors_under_wide_model(name):
    words = read_hex(CASES / f"{name}_descriptors.hex")
    descriptors = [(word & MASK64, word >> 64) for word in words]
    pixels = [beat for record in read_hex(CASES / f"{name}_stream.hex") for beat in expand(record)]

    index = 0
    for data, last in descriptors:
        assert index != 1 or not data & BIT_42
        index = 0 if last or index == 7 else index + 1

    grade = Engine().run(descriptors, pixels)
    derivative = Engine(WIDE_WIDTH_MAX).run(descriptors, pixels)
    figures = ("out_beats", "completed", "rejected", "stream_errors", "consumed_beats")
    same = all(getattr(grade, figure) == getattr(derivative, figure) for figure in figures)
    assert same == (name not in CHANGED_IN_WIDE)
