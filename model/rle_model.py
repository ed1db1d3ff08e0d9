from dataclasses import dataclass

MASK64 = (1 << 64) - 1
MAX_RUN = 512
MIN_REPEAT = 3
MAX_SHORT_REPEAT = 10
BASE_LIMIT = 1 << 56

SHORT_REPEAT = 0
DIRECT = 1
PATCHED_BASE = 2
DELTA = 3
ENCODING_NAMES = ("short_repeat", "direct", "patched_base", "delta")

FIXED_WIDTHS = (26, 28, 30, 32, 40, 48, 56, 64)


def to_signed(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def zigzag(value):
    value = to_signed(value)
    return ((value << 1) ^ (value >> 63)) & MASK64


def unzigzag(value):
    return ((value >> 1) ^ -(value & 1)) & MASK64


def closest_bits(length):
    if length == 0:
        return 1
    if length <= 24:
        return length
    for width in FIXED_WIDTHS:
        if length <= width:
            return width
    raise ValueError(f"bit length {length} over 64")


def width_code(width):
    if 1 <= width <= 24:
        return width - 1
    return 24 + FIXED_WIDTHS.index(width)


def code_width(code):
    if code < 24:
        return code + 1
    return FIXED_WIDTHS[code - 24]


def value_bits(value):
    return closest_bits((value & MASK64).bit_length())


def percentile_bits(values, per_len):
    histogram = [0] * 32
    for value in values:
        histogram[width_code(value_bits(value))] += 1
    for code in range(31, -1, -1):
        per_len -= histogram[code]
        if per_len < 0:
            return code_width(code)
    return 0


# bit and byte writers

class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.acc = 0
        self.nbits = 0

    def put(self, value, width):
        self.acc = (self.acc << width) | (value & ((1 << width) - 1))
        self.nbits += width
        while self.nbits >= 8:
            self.nbits -= 8
            self.out.append((self.acc >> self.nbits) & 0xFF)
        self.acc &= (1 << self.nbits) - 1

    def pad(self):
        if self.nbits:
            self.out.append((self.acc << (8 - self.nbits)) & 0xFF)
        self.acc = 0
        self.nbits = 0


def pack(values, width):
    writer = BitWriter()
    for value in values:
        writer.put(value, width)
    writer.pad()
    return bytes(writer.out)


def varint(value):
    value &= MASK64
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def signed_varint(value):
    return varint(zigzag(value))


# run splitting

@dataclass
class Split:
    repeat: bool
    start: int
    count: int
    decide: int


def split_runs(values):
    """Cut one stripe into runs. decide is the index of the value that closes
    the run, or -1 for a run that only the end of stripe closes."""
    runs = []
    start = 0
    length = 0
    repeat = False
    for index, value in enumerate(values):
        if repeat:
            if value == values[start]:
                length += 1
                if length == MAX_RUN:
                    runs.append(Split(True, start, length, index))
                    start = index + 1
                    length = 0
                    repeat = False
            else:
                runs.append(Split(True, start, length, index))
                start = index
                length = 1
                repeat = False
            continue

        length += 1
        if length >= 3 and value == values[index - 1] == values[index - 2]:
            if length > 3:
                runs.append(Split(False, start, length - 3, index))
                start = index - 2
                length = 3
            repeat = True
        elif length == MAX_RUN:
            runs.append(Split(False, start, length, index))
            start = index + 1
            length = 0

    if length:
        runs.append(Split(repeat, start, length, -1))
    return runs


# run encoders

def header2(encoding, code, count):
    return bytes([(encoding << 6) | (code << 1) | ((count - 1) >> 8), (count - 1) & 0xFF])


def encode_short_repeat(value, count, signed):
    stored = zigzag(value) if signed else value & MASK64
    size = max(1, (stored.bit_length() + 7) // 8)
    head = bytes([(SHORT_REPEAT << 6) | ((size - 1) << 3) | (count - MIN_REPEAT)])
    return head + stored.to_bytes(size, "big")


def encode_delta_fixed(first, delta, count, signed):
    base = signed_varint(first) if signed else varint(first)
    return header2(DELTA, 0, count) + base + signed_varint(delta)


def encode_repeat(value, count, signed):
    if count <= MAX_SHORT_REPEAT:
        return SHORT_REPEAT, encode_short_repeat(value, count, signed)
    return DELTA, encode_delta_fixed(value, 0, count, signed)


@dataclass
class Analysis:
    raw: list
    stored: list
    minimum: int
    maximum: int
    first_delta: int
    safe: bool
    increasing: bool
    decreasing: bool
    fixed_delta: bool
    zz_bits: int
    delta_bits: int


def analyze(values, signed):
    raw = [to_signed(v) for v in values]
    stored = [zigzag(v) if signed else v & MASK64 for v in raw]
    count = len(raw)
    minimum = min(raw)
    maximum = max(raw)
    first_delta = to_signed(raw[1] - raw[0]) if count >= 2 else 0
    deltas = [to_signed(raw[i] - raw[i - 1]) for i in range(1, count)]
    largest = max((abs(d) for d in deltas[1:]), default=0)
    or_all = 0
    for value in stored:
        or_all |= value
    return Analysis(
        raw=raw,
        stored=stored,
        minimum=minimum,
        maximum=maximum,
        first_delta=first_delta,
        safe=-(1 << 63) <= maximum - minimum < (1 << 63),
        increasing=all(raw[i - 1] <= raw[i] for i in range(1, count)),
        decreasing=all(raw[i - 1] >= raw[i] for i in range(1, count)),
        fixed_delta=all(d == first_delta for d in deltas),
        zz_bits=closest_bits(or_all.bit_length()),
        delta_bits=closest_bits(min(largest, MASK64).bit_length()),
    )


def encode_direct(stored, width):
    return header2(DIRECT, width_code(width), len(stored)) + pack(stored, width)


def encode_delta_variable(run, signed):
    count = len(run.raw)
    width = 2 if run.delta_bits == 1 else run.delta_bits
    base = signed_varint(run.raw[0]) if signed else varint(run.raw[0])
    deltas = [abs(run.raw[i] - run.raw[i - 1]) for i in range(2, count)]
    return (header2(DELTA, width_code(width), count) + base + signed_varint(run.first_delta)
            + pack(deltas, width))


def encode_patched_base(run):
    count = len(run.raw)
    reduced = [v - run.minimum for v in run.raw]
    br95 = percentile_bits(reduced, count // 20)
    br100 = percentile_bits(reduced, 0)
    patch_width = closest_bits(br100 - br95)
    if patch_width == 64:
        patch_width = 56
        br95 = 8
    mask = (1 << br95) - 1

    entries = []
    previous = 0
    for index, value in enumerate(reduced):
        if value > mask:
            entries.append((index - previous, value >> br95))
            previous = index
            reduced[index] = value & mask
    max_gap = max((gap for gap, _ in entries), default=0)
    gap_width = 1 if max_gap == 0 and entries else closest_bits(max_gap.bit_length())

    # gaps over 255 need 9 bits, so they are split with (255, 0) fillers
    patch_list = []
    if gap_width > 8:
        gap_width = 8
        for gap, patch in entries:
            while gap > 255:
                patch_list.append((255, 0))
                gap -= 255
            patch_list.append((gap, patch))
    else:
        patch_list = entries
    assert len(patch_list) <= 31

    magnitude = abs(run.minimum)
    base_width = closest_bits(magnitude.bit_length()) + 1
    base_bytes = (base_width + 7) // 8
    if run.minimum < 0:
        magnitude |= 1 << (base_bytes * 8 - 1)

    entry_width = closest_bits(gap_width + patch_width)
    head = header2(PATCHED_BASE, width_code(br95), count) + bytes([
        ((base_bytes - 1) << 5) | width_code(patch_width),
        ((gap_width - 1) << 5) | len(patch_list),
    ])
    return (head + magnitude.to_bytes(base_bytes, "big") + pack(reduced, br95)
            + pack([(gap << patch_width) | patch for gap, patch in patch_list], entry_width))


def select_rule(run):
    """Name the rule that picks the encoding of an analyzed variable run."""
    count = len(run.raw)
    if count <= 3:
        return "short"
    if not run.safe:
        return "unsafe"
    if run.fixed_delta:
        return "fixed_delta"
    if run.first_delta != 0 and (run.increasing or run.decreasing):
        return "monotonic"

    zz90 = percentile_bits(run.stored, (count - 1) // 10)
    if run.zz_bits - zz90 <= 1:
        return "narrow_spread"
    reduced = [v - run.minimum for v in run.raw]
    br95 = percentile_bits(reduced, count // 20)
    br100 = percentile_bits(reduced, 0)
    if br100 == br95:
        return "no_patch_gain"
    if abs(run.minimum) >= BASE_LIMIT:
        return "base_too_wide"
    return "patched"


# rules that need the reduction pass (percentile search)
REDUCTION_RULES = ("narrow_spread", "no_patch_gain", "base_too_wide", "patched")


def choose_variable(values, signed):
    run = analyze(values, signed)
    rule = select_rule(run)
    if rule == "fixed_delta":
        return DELTA, encode_delta_fixed(run.raw[0], run.first_delta, len(run.raw), signed)
    if rule == "monotonic":
        return DELTA, encode_delta_variable(run, signed)
    if rule == "patched":
        return PATCHED_BASE, encode_patched_base(run)
    return DIRECT, encode_direct(run.stored, run.zz_bits)


# stripe encoder

@dataclass
class Run:
    encoding: int
    count: int
    offset: int
    decide: int
    variable: bool
    start: int


def encode_stripe(values, signed):
    """Encode the values of one stripe. Returns the bytes and one Run per run,
    with offsets relative to the stripe's first byte."""
    values = [v & MASK64 for v in values]
    out = bytearray()
    runs = []
    for split in split_runs(values):
        chunk = values[split.start:split.start + split.count]
        if split.repeat:
            encoding, data = encode_repeat(chunk[0], split.count, signed)
        else:
            encoding, data = choose_variable(chunk, signed)
        runs.append(Run(encoding, split.count, len(out), split.decide, not split.repeat, split.start))
        out += data
    return bytes(out), runs


def stripe_length(values, signed):
    """Length of one stripe in bytes as the stripe length queue holds it: the sum
    of the stripe's encoded bytes modulo 2^32, 0 for an empty stripe."""
    return len(encode_stripe(values, signed)[0]) & 0xFFFFFFFF


# decoder

class BitReader:
    def __init__(self, data, position):
        self.data = data
        self.position = position

    def unpack(self, count, width):
        total_bits = count * width
        nbytes = (total_bits + 7) // 8
        chunk = self.data[self.position:self.position + nbytes]
        if len(chunk) < nbytes:
            raise ValueError("stream ends inside a bit-packed blob")
        self.position += nbytes
        number = int.from_bytes(chunk, "big") >> (nbytes * 8 - total_bits)
        mask = (1 << width) - 1
        return [(number >> (width * (count - 1 - i))) & mask for i in range(count)]


def read_varint(data, position):
    value = 0
    shift = 0
    while True:
        if position >= len(data):
            raise ValueError("stream ends inside a varint")
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            return value & MASK64, position


def decode_run(data, position, signed):
    """Decode the run at position. Returns (encoding, values, next position);
    values are 64-bit patterns."""
    first = data[position]
    encoding = first >> 6

    if encoding == SHORT_REPEAT:
        size = ((first >> 3) & 7) + 1
        count = (first & 7) + MIN_REPEAT
        stored = int.from_bytes(data[position + 1:position + 1 + size], "big")
        value = unzigzag(stored) if signed else stored
        return encoding, [value] * count, position + 1 + size

    code = (first >> 1) & 0x1F
    count = (((first & 1) << 8) | data[position + 1]) + 1
    position += 2

    if encoding == DIRECT:
        reader = BitReader(data, position)
        stored = reader.unpack(count, code_width(code))
        values = [unzigzag(v) if signed else v for v in stored]
        return encoding, values, reader.position

    if encoding == PATCHED_BASE:
        width = code_width(code)
        third = data[position]
        fourth = data[position + 1]
        base_bytes = (third >> 5) + 1
        patch_width = code_width(third & 0x1F)
        gap_width = (fourth >> 5) + 1
        patch_count = fourth & 0x1F
        position += 2
        base = int.from_bytes(data[position:position + base_bytes], "big")
        sign = 1 << (base_bytes * 8 - 1)
        if base & sign:
            base = -(base & ~sign)
        reader = BitReader(data, position + base_bytes)
        reduced = reader.unpack(count, width)
        entries = reader.unpack(patch_count, closest_bits(gap_width + patch_width))
        index = 0
        for entry in entries:
            index += entry >> patch_width
            patch = entry & ((1 << patch_width) - 1)
            if patch:
                reduced[index] |= patch << width
        return encoding, [(base + v) & MASK64 for v in reduced], reader.position

    base, position = read_varint(data, position)
    if signed:
        base = unzigzag(base)
    delta, position = read_varint(data, position)
    delta = to_signed(unzigzag(delta))
    values = [base]
    if code == 0:
        for _ in range(count - 1):
            values.append((values[-1] + delta) & MASK64)
        return encoding, values, position
    if count >= 2:
        values.append((base + delta) & MASK64)
    reader = BitReader(data, position)
    steps = reader.unpack(count - 2, code_width(code)) if count > 2 else []
    for step in steps:
        values.append((values[-1] + step if delta >= 0 else values[-1] - step) & MASK64)
    return encoding, values, reader.position


def decode(data, signed):
    """Decode a whole RLE v2 stream into 64-bit patterns."""
    values = []
    position = 0
    while position < len(data):
        _, run_values, position = decode_run(data, position, signed)
        values.extend(run_values)
    return values


def decode_runs(data, signed):
    runs = []
    position = 0
    while position < len(data):
        encoding, run_values, end = decode_run(data, position, signed)
        runs.append((encoding, len(run_values), position))
        position = end
    return runs
