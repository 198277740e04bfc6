# ----------------------------------------------------------------------------
# bufflehead_model.py    Bit-exact reference model of Bufflehead-RSZ
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

FORMAT_FP16      = 0
FORMAT_INT8      = 1

STEP_ONE         = 0x10000
STEP_MIN         = 0x02000
STEP_MAX         = 0x80000
OUT_WIDTH_MAX    = 512
WIDE_WIDTH_MAX   = 1024
MATRIX_ONE       = 1 << 14

DESCRIPTOR_BEATS = 8
PIXELS_PER_BEAT  = 8
SAMPLE_MAX       = 1023
COUNTER_MASK     = 0xFFFF

KEEP_TWO_PIXELS  = 0xFFFF
KEEP_ONE_PIXEL   = 0x00FF

# name, beat, lsb, width
DESCRIPTOR_FIELDS = (
    ("frame_width",  0,  0, 13),
    ("frame_height", 0, 16, 13),
    ("roi_x",        0, 32, 13),
    ("roi_y",        0, 48, 13),
    ("roi_width",    1,  0, 13),
    ("roi_height",   1, 16, 13),
    ("out_width",    1, 32, 10),
    ("out_height",   1, 48, 13),
    ("step_x",       2,  0, 20),
    ("step_y",       2, 32, 20),
    ("format",       3,  0,  1),
)

MATRIX_BEAT      = 4
MATRIX_WIDTH     = 16
OFFSET_BEAT      = 7
OFFSET_PITCH     = 20
OFFSET_WIDTH     = 18


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

def _identity_matrix():
    return [[MATRIX_ONE if row == column else 0 for column in range(3)] for row in range(3)]


@dataclass
class Descriptor:
    frame_width: int
    frame_height: int
    roi_x: int
    roi_y: int
    roi_width: int
    roi_height: int
    out_width: int
    out_height: int
    step_x: int
    step_y: int
    format: int = FORMAT_FP16
    matrix: list = field(default_factory=_identity_matrix)
    offset: list = field(default_factory=lambda: [0, 0, 0])


def _to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def _check_unsigned(name, value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} = {value} does not fit {width} bits")


def _check_signed(name, value, width):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise ValueError(f"{name} = {value} does not fit {width} signed bits")


def descriptor_fields(max_out_width=OUT_WIDTH_MAX):
    # out_width takes the bits that hold the widest row: [41:32] in the
    # grades, where bit 42 is reserved, and [42:32] in the wide derivative.
    if max_out_width not in (OUT_WIDTH_MAX, WIDE_WIDTH_MAX):
        raise ValueError(f"widest output row {max_out_width} is neither "
                         f"{OUT_WIDTH_MAX} nor {WIDE_WIDTH_MAX}")
    width = max_out_width.bit_length()
    return tuple((name, beat, lsb, width if name == "out_width" else size)
                 for name, beat, lsb, size in DESCRIPTOR_FIELDS)


def descriptor_beats(d, max_out_width=OUT_WIDTH_MAX):
    beats = [0] * DESCRIPTOR_BEATS

    for name, beat, lsb, width in descriptor_fields(max_out_width):
        value = getattr(d, name)
        _check_unsigned(name, value, width)
        beats[beat] |= value << lsb

    for row in range(3):
        for column in range(3):
            value = d.matrix[row][column]
            _check_signed(f"m{row}{column}", value, MATRIX_WIDTH)
            beats[MATRIX_BEAT + row] |= (value & 0xFFFF) << (MATRIX_WIDTH * column)

    for channel in range(3):
        value = d.offset[channel]
        _check_signed(f"off{channel}", value, OFFSET_WIDTH)
        beats[OFFSET_BEAT] |= (value & 0x3FFFF) << (OFFSET_PITCH * channel)

    return beats


def parse_descriptor(beats, max_out_width=OUT_WIDTH_MAX):
    values = {}
    for name, beat, lsb, width in descriptor_fields(max_out_width):
        values[name] = (beats[beat] >> lsb) & ((1 << width) - 1)

    matrix = [[_to_signed(beats[MATRIX_BEAT + row] >> (MATRIX_WIDTH * column), MATRIX_WIDTH)
               for column in range(3)]
              for row in range(3)]
    offset = [_to_signed(beats[OFFSET_BEAT] >> (OFFSET_PITCH * channel), OFFSET_WIDTH)
              for channel in range(3)]

    return Descriptor(matrix=matrix, offset=offset, **values)


def descriptor_ok(d, max_out_width=OUT_WIDTH_MAX):
    sizes = (d.frame_width, d.frame_height, d.roi_width, d.roi_height, d.out_width, d.out_height)
    if min(sizes) == 0:
        return False
    if d.out_width > max_out_width:
        return False
    if d.roi_x + d.roi_width > d.frame_width:
        return False
    if d.roi_y + d.roi_height > d.frame_height:
        return False
    return STEP_MIN <= d.step_x <= STEP_MAX and STEP_MIN <= d.step_y <= STEP_MAX


# ----------------------------------------------------------------------------
# Positions and coefficients
# ----------------------------------------------------------------------------

def coefficients(phase):
    if not 0 <= phase < 64:
        raise ValueError(f"phase {phase} is outside 0..63")
    cube = phase ** 3
    square = phase ** 2
    c0 = (-cube + 128 * square - 4096 * phase + 1024) // 2048
    c2 = (-3 * cube + 256 * square + 4096 * phase + 1024) // 2048
    c3 = (cube - 64 * square + 1024) // 2048
    c1 = 256 - c0 - c2 - c3
    return (c0, c1, c2, c3)


COEFFICIENT_TABLE = tuple(coefficients(phase) for phase in range(64))


def positions(step, count):
    return [(step - STEP_ONE) + 2 * index * step for index in range(count)]


def phase(position):
    return (position >> 11) & 63


def taps(position, size):
    base = (position >> 17) - 1
    return tuple(min(max(base + k, 0), size - 1) for k in range(4))


def axis_plan(step, count, size):
    # Each entry holds the four clamped taps then their four coefficients.
    return [taps(position, size) + COEFFICIENT_TABLE[phase(position)]
            for position in positions(step, count)]


# ----------------------------------------------------------------------------
# Filters
# ----------------------------------------------------------------------------

def _saturate(value):
    return 0 if value < 0 else SAMPLE_MAX if value > SAMPLE_MAX else value


def horizontal_pixel(samples, phase_value):
    c0, c1, c2, c3 = COEFFICIENT_TABLE[phase_value]
    s0, s1, s2, s3 = samples
    return _saturate((c0 * s0 + c1 * s1 + c2 * s2 + c3 * s3 + 32) >> 6)


def vertical_pixel(samples, phase_value):
    c0, c1, c2, c3 = COEFFICIENT_TABLE[phase_value]
    v0, v1, v2, v3 = samples
    return _saturate((c0 * v0 + c1 * v1 + c2 * v2 + c3 * v3 + 128) >> 8)


def _filter_row(samples, plan):
    result = []
    for t0, t1, t2, t3, c0, c1, c2, c3 in plan:
        value = (c0 * samples[t0] + c1 * samples[t1] + c2 * samples[t2] + c3 * samples[t3] + 32) >> 6
        result.append(0 if value < 0 else SAMPLE_MAX if value > SAMPLE_MAX else value)
    return result


def _filter_column(rows, weights):
    c0, c1, c2, c3 = weights
    result = []
    for v0, v1, v2, v3 in zip(*rows):
        value = (c0 * v0 + c1 * v1 + c2 * v2 + c3 * v3 + 128) >> 8
        result.append(0 if value < 0 else SAMPLE_MAX if value > SAMPLE_MAX else value)
    return result


def horizontal_row(samples, step, out_width):
    return _filter_row(samples, axis_plan(step, out_width, len(samples)))


# ----------------------------------------------------------------------------
# Color matrix and conversion
# ----------------------------------------------------------------------------

def color_matrix(pixel, matrix, offset):
    x0, x1, x2 = pixel
    return tuple(row[0] * x0 + row[1] * x1 + row[2] * x2 + offset_value * 256
                 for row, offset_value in zip(matrix, offset))


def to_fp16(value):
    sign = 0x8000 if value < 0 else 0
    magnitude = -value if value < 0 else value

    # Below 2^-14 (S < 4) the result is subnormal and always exact.
    if magnitude < 4:
        return sign | (magnitude << 8)

    length = magnitude.bit_length()
    exponent = length - 2
    if length <= 11:
        mantissa = magnitude << (11 - length)
    else:
        shift = length - 11
        mantissa = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1

    # A mantissa that rounds up to 2^11 carries into the exponent here.
    return sign | ((exponent << 10) + mantissa - 1024)


def to_int8(value):
    quotient = value >> 16
    remainder = value & 0xFFFF
    if remainder > 0x8000 or (remainder == 0x8000 and quotient & 1):
        quotient += 1
    quotient = -128 if quotient < -128 else 127 if quotient > 127 else quotient
    return quotient & 0xFF


def output_slot(sums, format_value):
    if format_value == FORMAT_INT8:
        c0, c1, c2 = (to_int8(value) for value in sums)
        return c0 | c1 << 8 | c2 << 16
    c0, c1, c2 = (to_fp16(value) for value in sums)
    return c0 | c1 << 16 | c2 << 32


def pack_beats(slots):
    beats = []
    for index in range(0, len(slots) - 1, 2):
        beats.append((slots[index] | slots[index + 1] << 64, KEEP_TWO_PIXELS, 0))
    if len(slots) % 2:
        beats.append((slots[-1], KEEP_ONE_PIXEL, 0))
    if beats:
        tdata, tkeep, _ = beats[-1]
        beats[-1] = (tdata, tkeep, 1)
    return beats


# ----------------------------------------------------------------------------
# Request datapath
# ----------------------------------------------------------------------------

def needed_rows(d):
    return sorted({row for entry in axis_plan(d.step_y, d.out_height, d.roi_height) for row in entry[:4]})


def _resize(d, source_row):
    x_plan = axis_plan(d.step_x, d.out_width, d.roi_width)
    y_plan = axis_plan(d.step_y, d.out_height, d.roi_height)

    # Horizontal pass on needed ROI rows
    filtered = {row: [_filter_row(channel, x_plan) for channel in source_row(row)]
                for row in needed_rows(d)}

    # Vertical pass, matrix and conversion
    (m00, m01, m02), (m10, m11, m12), (m20, m21, m22) = d.matrix
    o0, o1, o2 = (value * 256 for value in d.offset)
    convert = to_int8 if d.format == FORMAT_INT8 else to_fp16
    code_bits = 8 if d.format == FORMAT_INT8 else 16

    slots = []
    for t0, t1, t2, t3, c0, c1, c2, c3 in y_plan:
        planes = [_filter_column([filtered[tap][channel] for tap in (t0, t1, t2, t3)], (c0, c1, c2, c3))
                  for channel in range(3)]
        for x0, x1, x2 in zip(*planes):
            code0 = convert(m00 * x0 + m01 * x1 + m02 * x2 + o0)
            code1 = convert(m10 * x0 + m11 * x1 + m12 * x2 + o1)
            code2 = convert(m20 * x0 + m21 * x1 + m22 * x2 + o2)
            slots.append(code0 | code1 << code_bits | code2 << (2 * code_bits))

    return pack_beats(slots)


def request_beats(d, pixels):
    def source_row(row):
        line = pixels[d.roi_y + row][d.roi_x:d.roi_x + d.roi_width]
        return tuple([pixel[channel] for pixel in line] for channel in range(3))

    return _resize(d, source_row)


# ----------------------------------------------------------------------------
# Source stream
# ----------------------------------------------------------------------------

def frame_beats(pixels, width, height):
    beats_per_row = -(-width // PIXELS_PER_BEAT)
    beats = []
    for y in range(height):
        row = pixels[y]
        for beat in range(beats_per_row):
            tdata = 0
            for slot in range(PIXELS_PER_BEAT):
                x = beat * PIXELS_PER_BEAT + slot
                if x >= width:
                    break
                c0, c1, c2 = row[x]
                if not (0 <= c0 < 256 and 0 <= c1 < 256 and 0 <= c2 < 256):
                    raise ValueError(f"pixel ({x}, {y}) = {row[x]} is not 8-bit")
                tdata |= (c0 | c1 << 8 | c2 << 16) << (32 * slot)
            first = int(y == 0 and beat == 0)
            last = int(beat == beats_per_row - 1)
            beats.append((tdata, first, last))
    return beats


@dataclass
class Frame:
    rows: list
    error: bool = False
    closed: bool = False
    row: int = 0
    received: int = 0
    dropping: bool = False

    def final_through(self, row, beat):
        if self.closed or row < self.row:
            return True
        return row == self.row and (self.dropping or self.received > beat)


class PixelStream:
    def __init__(self, beats):
        self.beats = beats
        self.position = 0
        self.errors = 0

    def open_frame(self):
        while self.position < len(self.beats):
            if self.beats[self.position][1]:
                return True
            self.errors += 1
            self.position += 1
        return False

    def skip_frame(self):
        # A discarded frame runs to the next pix_tuser because its sizes may be stale or zero.
        if not self.open_frame():
            return False
        self.position += 1
        while self.position < len(self.beats):
            if self.beats[self.position][1]:
                return True
            self.position += 1
        return False

    def read_frame(self, width, height):
        if not self.open_frame():
            return None

        beats_per_row = -(-width // PIXELS_PER_BEAT)
        frame = Frame(rows=[[0] * beats_per_row for _ in range(height)])
        first = True

        while frame.row < height:
            if self.position == len(self.beats):
                break
            tdata, tuser, tlast = self.beats[self.position]

            # A pix_tuser inside the frame ends it and is left for the next request.
            if tuser and not first:
                frame.error = True
                frame.closed = True
                break
            first = False
            self.position += 1

            if frame.dropping:
                if tlast:
                    frame.row += 1
                    frame.received = 0
                    frame.dropping = False
                continue

            frame.rows[frame.row][frame.received] = tdata
            frame.received += 1
            if tlast:
                if frame.received < beats_per_row:
                    frame.error = True
                frame.row += 1
                frame.received = 0
            elif frame.received == beats_per_row:
                frame.error = True
                frame.dropping = True

        if frame.row == height:
            frame.closed = True
        if frame.error:
            self.errors += 1
        return frame


# ----------------------------------------------------------------------------
# Descriptor queue
# ----------------------------------------------------------------------------

@dataclass
class Request:
    descriptor: Descriptor | None
    discarded: bool
    beats: list = field(default_factory=list)
    frame_error: bool = False
    finished: bool = False


def queue_descriptors(desc_beats, max_out_width=OUT_WIDTH_MAX):
    requests = []
    pending = []
    for data, last in desc_beats:
        pending.append(data & ((1 << 64) - 1))
        if not last and len(pending) < DESCRIPTOR_BEATS:
            continue
        if last and len(pending) == DESCRIPTOR_BEATS:
            d = parse_descriptor(pending, max_out_width)
            requests.append(Request(descriptor=d, discarded=not descriptor_ok(d, max_out_width)))
        else:
            requests.append(Request(descriptor=None, discarded=True))
        pending = []
    return requests


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

@dataclass
class Result:
    out_beats: list
    requests: list
    completed: int
    rejected: int
    stream_errors: int
    consumed_beats: int

    def counter_registers(self):
        return {
            "REQUESTS_COMPLETED":   self.completed & COUNTER_MASK,
            "DESCRIPTORS_REJECTED": self.rejected & COUNTER_MASK,
            "STREAM_ERRORS":        self.stream_errors & COUNTER_MASK,
        }


def _frame_source(d, frame):
    columns = [(x >> 3, 32 * (x & 7)) for x in range(d.roi_x, d.roi_x + d.roi_width)]

    def source_row(row):
        words = frame.rows[d.roi_y + row]
        pixels = [words[beat] >> shift for beat, shift in columns]
        return ([pixel & 0xFF for pixel in pixels],
                [(pixel >> 8) & 0xFF for pixel in pixels],
                [(pixel >> 16) & 0xFF for pixel in pixels])

    return source_row


class Engine:
    def __init__(self, max_out_width=OUT_WIDTH_MAX):
        descriptor_fields(max_out_width)
        self.max_out_width = max_out_width

    def run(self, desc_beats, pix_beats):
        requests = queue_descriptors(desc_beats, self.max_out_width)
        stream = PixelStream(pix_beats)

        for request in requests:
            if request.discarded:
                request.finished = stream.skip_frame()
                if not request.finished:
                    break
                continue

            d = request.descriptor
            frame = stream.read_frame(d.frame_width, d.frame_height)
            if frame is None:
                break
            request.frame_error = frame.error

            # Output completes once the last needed row can no longer change.
            last_row = d.roi_y + needed_rows(d)[-1]
            last_beat = (d.roi_x + d.roi_width - 1) >> 3
            if frame.final_through(last_row, last_beat):
                request.beats = _resize(d, _frame_source(d, frame))
                request.finished = True
            if not frame.closed:
                break

        out_beats = [beat for request in requests for beat in request.beats]
        return Result(
            out_beats=out_beats,
            requests=requests,
            completed=sum(1 for request in requests if request.beats),
            rejected=sum(1 for request in requests if request.discarded),
            stream_errors=stream.errors,
            consumed_beats=stream.position,
        )
