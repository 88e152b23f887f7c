"""Argonaut-VDEC reference model"""

from collections import namedtuple
from dataclasses import dataclass
from fractions import Fraction

MASK32 = 0xFFFFFFFF
MASK256 = (1 << 256) - 1
BEAT_ADDRESS_MASK = (1 << 27) - 1

QNAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

ERROR_DESCRIPTOR = 1
ERROR_HEADER = 2
ERROR_AXI = 4
ERROR_RLAST = 8
ERROR_BITS = 0xF

MAX_LENGTH = 34
DEFAULT_WIDTHS = (0, 8, 16, 32)

Beat = namedtuple("Beat", "data keep last stream")


# Zigzag

def zigzag_decode(z):
    z &= MASK32
    return ((z >> 1) ^ (-(z & 1))) & MASK32


def zigzag_encode(d):
    d &= MASK32
    signed = d - (1 << 32) if d & 0x80000000 else d
    return ((signed << 1) ^ (signed >> 31)) & MASK32


def to_signed(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


# FP32 fused multiply-add

def fma(x, scale, bias):
    """Return round(x * scale + bias) as an FP32 word, x a 32-bit integer."""
    x = to_signed(x)
    scale_sign = scale >> 31 & 1
    scale_exp = scale >> 23 & 0xFF
    scale_frac = scale & 0x7FFFFF
    bias_sign = bias >> 31 & 1
    bias_exp = bias >> 23 & 0xFF
    bias_frac = bias & 0x7FFFFF

    # NaN and infinity operands
    if (scale_exp == 0xFF and scale_frac) or (bias_exp == 0xFF and bias_frac):
        return QNAN
    if scale_exp == 0xFF:
        if x == 0:
            return QNAN
        product_sign = scale_sign ^ (x < 0)
        if bias_exp == 0xFF and bias_sign != product_sign:
            return QNAN
        return product_sign << 31 | POSITIVE_INFINITY
    if bias_exp == 0xFF:
        return bias & MASK32

    # Exact product and bias, subnormals flushed
    if scale_exp == 0 or x == 0:
        product = 0
    else:
        product = x * (scale_frac | 0x800000)
        if scale_sign:
            product = -product
    product_exp = scale_exp - 150
    if bias_exp == 0:
        addend = 0
    else:
        addend = bias_frac | 0x800000
        if bias_sign:
            addend = -addend
    addend_exp = bias_exp - 150

    # Exact sum
    if product == 0:
        total = addend
        exponent = addend_exp
    elif addend == 0:
        total = product
        exponent = product_exp
    elif product_exp <= addend_exp:
        total = product + (addend << (addend_exp - product_exp))
        exponent = product_exp
    else:
        total = (product << (product_exp - addend_exp)) + addend
        exponent = addend_exp
    if total == 0:
        return 0

    # Round to 24 significant bits, nearest even
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total
    size = magnitude.bit_length()
    if size > 24:
        shift = size - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                shift += 1
        exponent += shift
    else:
        significand = magnitude << (24 - size)
        exponent -= 24 - size

    # Pack, with overflow to infinity and flush below 2^-126
    biased = exponent + 150
    if biased >= 0xFF:
        return sign << 31 | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | (significand & 0x7FFFFF)


def fp32_fraction(word):
    """Exact value of a finite FP32 word, with subnormals flushed to zero."""
    exp = word >> 23 & 0xFF
    if exp == 0:
        return Fraction(0)
    magnitude = Fraction(0x800000 + (word & 0x7FFFFF)) * Fraction(2) ** (exp - 150)
    return -magnitude if word >> 31 & 1 else magnitude


def fma_exact(x, scale, bias):
    """Same function as fma, computed on rationals."""
    x = to_signed(x)
    scale_nan = (scale >> 23 & 0xFF) == 0xFF and scale & 0x7FFFFF
    bias_nan = (bias >> 23 & 0xFF) == 0xFF and bias & 0x7FFFFF
    scale_inf = (scale & 0x7FFFFFFF) == 0x7F800000
    bias_inf = (bias & 0x7FFFFFFF) == 0x7F800000
    if scale_nan or bias_nan:
        return QNAN
    if scale_inf and x == 0:
        return QNAN
    if scale_inf:
        negative = (scale >> 31 == 1) != (x < 0)
        if bias_inf and (bias >> 31 == 1) != negative:
            return QNAN
        return 0xFF800000 if negative else 0x7F800000
    if bias_inf:
        return bias

    value = x * fp32_fraction(scale) + fp32_fraction(bias)
    if value == 0:
        return 0
    negative = value < 0
    value = abs(value)

    # Scale into [2^23, 2^24) and round half to even
    power = 0
    while value >= 2 ** (24 + power):
        power += 1
    while value < 2 ** (23 + power):
        power -= 1
    scaled = value / Fraction(2) ** power
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * Fraction(2) ** power

    sign = 0x80000000 if negative else 0
    if rounded >= Fraction(2) ** 128:
        return sign | 0x7F800000
    if rounded < Fraction(2) ** -126:
        return sign
    exponent = 0
    while rounded >= 2 ** (exponent + 1):
        exponent += 1
    while rounded < 2 ** exponent:
        exponent -= 1
    mantissa = (rounded / Fraction(2) ** exponent - 1) * 2 ** 23
    assert mantissa.denominator == 1
    return sign | (exponent + 127) << 23 | int(mantissa)


# Descriptor

@dataclass
class Descriptor:
    header_table: int
    body_base: int
    block_count: int
    lanes: int
    start: int


def pack_descriptor(header_table, body_base, block_count, lanes, start=0):
    fields = ((header_table, 0, 27), (body_base, 32, 27), (block_count, 64, 16), (lanes, 80, 4), (start, 84, 3))
    word = 0
    for value, position, size in fields:
        if not 0 <= value < 1 << size:
            raise ValueError(f"descriptor field at bit {position} does not fit: {value}")
        word |= value << position
    return word


def parse_descriptor(word, n_slice=8):
    """Return the corrected descriptor and whether a correction was made."""
    lanes = word >> 80 & 0xF
    start = word >> 84 & 0x7
    block_count = word >> 64 & 0xFFFF
    error = False
    if lanes == 0:
        lanes = 1
        error = True
    elif lanes > n_slice:
        lanes = n_slice
        error = True
    if start >= lanes:
        start = 0
        error = True
    if block_count == 0:
        error = True
    descriptor = Descriptor(word & BEAT_ADDRESS_MASK, word >> 32 & BEAT_ADDRESS_MASK, block_count, lanes, start)
    return descriptor, error


# Header

@dataclass
class Header:
    stream: int
    components: int
    first: int
    fields: int
    predictor: int
    seed: int
    widths: tuple
    length: int
    offset: int


HEADER_LAYOUT = (
    ("stream", 0, 4),
    ("components", 4, 4),
    ("first", 8, 3),
    ("fields", 12, 8),
    ("predictor", 20, 2),
    ("seed", 22, 1),
    ("length", 48, 6),
    ("offset", 56, 24),
)


def pack_header(stream, components, first, fields, predictor, seed, widths, length, offset=0):
    """Pack raw header fields; fields is the field count (1 to 256)."""
    values = dict(stream=stream, components=components, first=first, fields=fields - 1,
                  predictor=predictor, seed=seed, length=length, offset=offset)
    word = 0
    for name, position, size in HEADER_LAYOUT:
        value = values[name]
        if not 0 <= value < 1 << size:
            raise ValueError(f"header field {name} does not fit: {value}")
        word |= value << position
    if len(widths) != 4:
        raise ValueError("four widths are needed")
    for q, width in enumerate(widths):
        if not 0 <= width < 64:
            raise ValueError(f"width {q} does not fit: {width}")
        word |= width << (24 + 6 * q)
    return word


def parse_header(word):
    """Return the corrected header and whether a correction was made."""
    raw = {name: word >> position & ((1 << size) - 1) for name, position, size in HEADER_LAYOUT}
    error = False
    components = raw["components"]
    if components == 0:
        components = 1
        error = True
    elif components > 8:
        components = 8
        error = True
    first = raw["first"]
    if first >= components:
        first = 0
        error = True
    predictor = raw["predictor"]
    if predictor == 3:
        predictor = 2
        error = True
    widths = []
    for q in range(4):
        width = word >> (24 + 6 * q) & 0x3F
        if width > 32:
            width = 32
            error = True
        widths.append(width)
    length = raw["length"]
    if length > MAX_LENGTH:
        length = MAX_LENGTH
        error = True
    header = Header(raw["stream"], components, first, raw["fields"] + 1, predictor, raw["seed"],
                    tuple(widths), length, raw["offset"])
    return header, error


# Field extraction

def extract_fields(body, widths, count):
    """Return the zigzag deltas of count fields and the bits they take."""
    deltas = []
    position = 0
    window = body
    for _ in range(count):
        if not window:
            break
        width = widths[window & 3]
        deltas.append(window >> 2 & ((1 << width) - 1))
        window >>= 2 + width
        position += 2 + width
    if len(deltas) < count:
        for _ in range(count - len(deltas)):
            position += 2 + widths[0]
        deltas.extend([0] * (count - len(deltas)))
    return deltas, position


def join_beats(beats):
    body = 0
    for index, beat in enumerate(beats):
        body |= (beat & MASK256) << (256 * index)
    return body


def split_beats(body, length):
    return [body >> (256 * index) & MASK256 for index in range(length)]


# Predictor history

class SliceHistory:
    """Per-slice saved history: (p1, p2) and a valid bit for each stream and component."""

    def __init__(self):
        self.p1 = [0] * 128
        self.p2 = [0] * 128
        self.valid = [False] * 128

    def reset(self):
        self.valid = [False] * 128

    def clear_stream(self, stream):
        for component in range(8):
            self.valid[stream * 8 + component] = False

    def get(self, stream, component):
        entry = stream * 8 + component
        if self.valid[entry]:
            return self.p1[entry], self.p2[entry]
        return 0, 0

    def copy(self):
        other = SliceHistory()
        other.p1 = list(self.p1)
        other.p2 = list(self.p2)
        other.valid = list(self.valid)
        return other

    def __eq__(self, other):
        if not isinstance(other, SliceHistory):
            return NotImplemented
        for entry in range(128):
            if self.valid[entry] != other.valid[entry]:
                return False
            if self.valid[entry] and (self.p1[entry], self.p2[entry]) != (other.p1[entry], other.p2[entry]):
                return False
        return True


def predict(predictor, p1, p2):
    if predictor == 0:
        return 0
    if predictor == 1:
        return p1
    return (2 * p1 - p2) & MASK32


def restore(header, deltas, history):
    """Apply the seed rule and the predictor; update history and return the values."""
    if header.seed == 0:
        history.clear_stream(header.stream)
    base = header.stream * 8
    p1s = history.p1
    p2s = history.p2
    valid = history.valid
    predictor = header.predictor
    components = header.components
    component = header.first
    values = []
    for z in deltas:
        entry = base + component
        if valid[entry]:
            p1 = p1s[entry]
            p2 = p2s[entry]
        else:
            p1 = 0
            p2 = 0
        d = (z >> 1) ^ (-(z & 1))
        if predictor == 0:
            x = d & MASK32
        elif predictor == 1:
            x = (p1 + d) & MASK32
        else:
            x = (2 * p1 - p2 + d) & MASK32
        p2s[entry] = p1
        p1s[entry] = x
        valid[entry] = True
        values.append(x)
        component += 1
        if component == components:
            component = 0
    return values


# Block decode

@dataclass
class BlockRecord:
    descriptor: int
    block: int
    slice: int
    header: Header
    header_word: int
    values: list
    words: list
    errors: int


def pack_rows(words, stream):
    beats = []
    count = len(words)
    for row in range(0, count, 8):
        lanes = words[row:row + 8]
        data = 0
        for lane, word in enumerate(lanes):
            data |= word << (32 * lane)
        beats.append(Beat(data, (1 << len(lanes)) - 1, row + 8 >= count, stream))
    return beats


class Memory(dict):
    """Beat address (byte address / 32) to 256-bit data; beats in errors answer SLVERR."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.errors = set()

    def write(self, address, beats):
        for index, beat in enumerate(beats):
            self[(address + index) & BEAT_ADDRESS_MASK] = beat & MASK256

    def mark_error(self, address):
        self.errors.add(address & BEAT_ADDRESS_MASK)


class Vdec:
    """Block-level model: slices' history, table, ERROR and ERROR_MASK registers and block counter."""

    def __init__(self, table=None, n_slice=8):
        self.n_slice = n_slice
        self.table = list(table) if table is not None else [(0, 0)] * 128
        if len(self.table) != 128:
            raise ValueError("the table has 128 entries")
        self.history = [SliceHistory() for _ in range(n_slice)]
        self.error = 0
        self.error_mask = ERROR_BITS
        self.blocks_completed = 0
        self.trace = []

    def reset(self):
        """Core reset: clear valid bits, ERROR and STATUS, enable every ERROR bit; the table is kept."""
        for history in self.history:
            history.reset()
        self.error = 0
        self.error_mask = ERROR_BITS
        self.blocks_completed = 0

    def write_table(self, entry, scale, bias):
        self.table[entry] = (scale & MASK32, bias & MASK32)

    def clear_error(self, mask):
        self.error &= ~mask

    def write_error_mask(self, value):
        self.error_mask = value & ERROR_BITS

    @property
    def status_error(self):
        return int(self.error & self.error_mask != 0)

    def run(self, descriptors, memory, error_beats=()):
        """Decode descriptors in order; return the attribute beats and the ERROR bits this call set."""
        errors_marked = set(getattr(memory, "errors", ())) | {a & BEAT_ADDRESS_MASK for a in error_beats}
        beats = []
        errors = 0
        table = self.table
        self.trace = []

        def read(address):
            nonlocal errors
            address &= BEAT_ADDRESS_MASK
            if address in errors_marked:
                errors |= ERROR_AXI
                return 0
            return memory.get(address, 0) & MASK256

        for index, word in enumerate(descriptors):
            descriptor, bad = parse_descriptor(word, self.n_slice)
            if bad:
                errors |= ERROR_DESCRIPTOR
            for block in range(descriptor.block_count):
                slice_index = (descriptor.start + block) % descriptor.lanes
                errors_before = errors
                header_word = read(descriptor.header_table + block)
                header, bad = parse_header(header_word)
                if bad:
                    errors |= ERROR_HEADER
                first_beat = descriptor.body_base + header.offset
                body = join_beats([read(first_beat + b) for b in range(header.length)])
                deltas, _ = extract_fields(body, header.widths, header.fields)
                values = restore(header, deltas, self.history[slice_index])
                base = header.stream * 8
                components = header.components
                words = []
                for i, x in enumerate(values):
                    scale, bias = table[base + (header.first + i) % components]
                    words.append(fma(x, scale, bias))
                beats.extend(pack_rows(words, header.stream))
                self.blocks_completed = (self.blocks_completed + 1) & 0xFF
                self.trace.append(BlockRecord(index, block, slice_index, header, header_word, values, words,
                                              errors & ~errors_before))
        self.error |= errors
        return beats, errors


def run(descriptors, memory, table, n_slice=8, error_beats=()):
    """Decode on a freshly reset block; return (beats, ERROR bits)."""
    return Vdec(table, n_slice).run(descriptors, memory, error_beats)


# Encoder

@dataclass
class EncodedBlock:
    stream: int
    components: int
    first: int
    predictor: int
    seed: int
    widths: tuple
    length: int
    offset: object
    body: list
    values: list
    bits: int
    truncated: bool = False
    slice: object = None

    @property
    def fields(self):
        return len(self.values)

    @property
    def header(self):
        return pack_header(self.stream, self.components, self.first, self.fields, self.predictor, self.seed,
                           self.widths, self.length, self.offset or 0)


def encode_block(stream, components, first, predictor, seed, widths=DEFAULT_WIDTHS, values=None, deltas=None,
                 history=None, force_class=None, length=None, trim=False, offset=None):
    """Encode one block whose decoded values are values (or whose deltas are deltas).

    The header fields are written as given, so out-of-range ones make a malformed header; the body is
    encoded for the corrected header. history (a SliceHistory) is the decoding slice's history before
    the block and is updated as the decoder will update it.
    """
    if (values is None) == (deltas is None):
        raise ValueError("give exactly one of values and deltas")
    count = len(values if values is not None else deltas)
    if not 1 <= count <= 256:
        raise ValueError(f"a block holds 1 to 256 fields, not {count}")
    raw_length = length if length is not None else 0
    header, _ = parse_header(pack_header(stream, components, first, count, predictor, seed, widths, raw_length))
    if history is None:
        history = SliceHistory()
    start_history = history.copy()

    # Deltas from the predictor
    if values is not None:
        values = [v & MASK32 for v in values]
        work = start_history.copy()
        if header.seed == 0:
            work.clear_stream(header.stream)
        zs = []
        component = header.first
        for x in values:
            p1, p2 = work.get(header.stream, component)
            zs.append(zigzag_encode(x - predict(header.predictor, p1, p2)))
            entry = header.stream * 8 + component
            work.p2[entry] = p1
            work.p1[entry] = x
            work.valid[entry] = True
            component = (component + 1) % header.components
    else:
        zs = [zigzag_encode(d) for d in deltas]

    # Pack fields, smallest class that holds the delta
    by_width = sorted(range(4), key=lambda q: (header.widths[q], q))
    body = 0
    position = 0
    for z in zs:
        size = z.bit_length()
        if force_class is not None:
            q = force_class
            if header.widths[q] < size:
                raise ValueError(f"delta {z:#x} does not fit class {q} of {header.widths[q]} bits")
        else:
            q = next((q for q in by_width if header.widths[q] >= size), None)
            if q is None:
                raise ValueError(f"delta {z:#x} fits no class of widths {header.widths}")
        body |= (q | z << 2) << position
        position += 2 + header.widths[q]

    # Body length and truncation
    used = body.bit_length() if trim else position
    needed = (used + 255) // 256
    if length is None:
        length = needed
    effective = min(length, MAX_LENGTH)
    truncated = effective * 256 < body.bit_length()
    body &= (1 << (256 * effective)) - 1

    # Values as decoded, which also gives the history after the block
    decoded, _ = extract_fields(body, header.widths, count)
    result_history = start_history.copy()
    decoded_values = restore(header, decoded, result_history)
    if not truncated and values is not None and decoded_values != values:
        raise AssertionError("encoder does not round trip")
    history.p1, history.p2, history.valid = result_history.p1, result_history.p2, result_history.valid
    beats = split_beats(body, length)
    return EncodedBlock(stream, components, first, predictor, seed, tuple(widths), length, offset, beats,
                        decoded_values, position, truncated)


class Encoder:
    """Encodes descriptors' blocks against a mirror of every slice's history."""

    def __init__(self, n_slice=8):
        self.n_slice = n_slice
        self.history = [SliceHistory() for _ in range(n_slice)]

    def reset(self):
        for history in self.history:
            history.reset()

    def encode(self, specs, lanes, start=0):
        """Encode a list of encode_block keyword dicts dealt as one descriptor of lanes and start."""
        descriptor, _ = parse_descriptor(pack_descriptor(0, 0, max(len(specs), 1), lanes, start), self.n_slice)
        blocks = []
        for j, spec in enumerate(specs):
            slice_index = (descriptor.start + j) % descriptor.lanes
            block = encode_block(history=self.history[slice_index], **spec)
            block.slice = slice_index
            blocks.append(block)
        return blocks


def place_descriptor(memory, blocks, header_table, body_base, lanes, start=0, block_count=None, gap=0):
    """Write headers and bodies to memory and return the descriptor word.

    Blocks without an offset get consecutive bodies from body_base, gap beats apart.
    """
    next_offset = 0
    for j, block in enumerate(blocks):
        if block.offset is None:
            block.offset = next_offset
        next_offset = max(next_offset, block.offset + len(block.body) + gap)
        memory[(header_table + j) & BEAT_ADDRESS_MASK] = block.header
        for b, beat in enumerate(block.body):
            memory[(body_base + block.offset + b) & BEAT_ADDRESS_MASK] = beat
    if block_count is None:
        block_count = len(blocks)
    return pack_descriptor(header_table & BEAT_ADDRESS_MASK, body_base & BEAT_ADDRESS_MASK, block_count, lanes,
                           start)
