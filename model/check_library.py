#!/usr/bin/env python3
import argparse
import os
import random
import sys
import tempfile

import rle_model as model

try:
    import pyarrow as pa
    import pyarrow.orc as orc
except ImportError as error:
    pa = None
    IMPORT_ERROR = error

INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1

# string lengths that stand for unsigned values
UNSIGNED_LIMIT = 1 << 24
UNSIGNED_TOTAL = 1 << 28

# orc stream kinds and column encodings
STREAM_DATA = 1
STREAM_LENGTH = 2
ENCODING_DIRECT_V2 = 2
TYPE_LONG = 4
TYPE_BINARY = 8
TYPE_STRING = 7


# protobuf wire format

def read_varint(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            return value, position


def parse_message(data):
    fields = {}
    position = 0
    while position < len(data):
        key, position = read_varint(data, position)
        number = key >> 3
        wire_type = key & 7
        if wire_type == 0:
            value, position = read_varint(data, position)
        elif wire_type == 1:
            value = data[position:position + 8]
            position += 8
        elif wire_type == 2:
            size, position = read_varint(data, position)
            value = data[position:position + size]
            position += size
        elif wire_type == 5:
            value = data[position:position + 4]
            position += 4
        else:
            raise ValueError(f"unsupported wire type {wire_type}")
        fields.setdefault(number, []).append(value)
    if position != len(data):
        raise ValueError("protobuf message overruns its buffer")
    return fields


def field(fields, number, default=None):
    values = fields.get(number)
    return values[0] if values else default


# orc file layout

def read_stripes(path):
    """Return, for every stripe, a dict (column, stream kind) -> bytes, the
    column encodings and the column type kinds."""
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:3] != b"ORC":
        raise ValueError(f"{path}: no ORC magic")
    postscript_length = data[-1]
    postscript = parse_message(data[-1 - postscript_length:-1])
    if field(postscript, 8000) != b"ORC":
        raise ValueError(f"{path}: postscript magic missing")
    if field(postscript, 2, 0) != 0:
        raise ValueError(f"{path}: file is compressed")
    footer_length = field(postscript, 1)
    footer_end = len(data) - 1 - postscript_length
    footer = parse_message(data[footer_end - footer_length:footer_end])

    type_kinds = [field(parse_message(t), 1, 0) for t in footer.get(4, [])]
    stripes = []
    for raw_stripe in footer.get(3, []):
        stripe = parse_message(raw_stripe)
        offset = field(stripe, 1)
        index_length = field(stripe, 2, 0)
        data_length = field(stripe, 3, 0)
        stripe_footer_length = field(stripe, 4)
        start = offset + index_length + data_length
        stripe_footer = parse_message(data[start:start + stripe_footer_length])

        streams = {}
        position = offset
        for raw_stream in stripe_footer.get(1, []):
            stream = parse_message(raw_stream)
            kind = field(stream, 1, 0)
            column = field(stream, 2, 0)
            length = field(stream, 3, 0)
            streams[(column, kind)] = data[position:position + length]
            position += length
        if position != start:
            raise ValueError(f"{path}: stream lengths do not add up to the stripe")
        encodings = [field(parse_message(c), 1, 0) for c in stripe_footer.get(2, [])]
        stripes.append((streams, encodings, field(stripe, 5, 0)))
    return stripes, type_kinds


def library_stream(values, signed, directory):
    """Write values through the ORC writer and return the stripe's integer
    stream: int64 DATA (signed) or binary LENGTH (unsigned)."""
    path = os.path.join(directory, "check.orc")
    if signed:
        array = pa.array([model.to_signed(v) for v in values], type=pa.int64())
        expected_type = TYPE_LONG
        kind = STREAM_DATA
    else:
        offsets = [0]
        for length in values:
            offsets.append(offsets[-1] + length)
        array = pa.Array.from_buffers(
            pa.large_binary(), len(values),
            [None, pa.py_buffer(pa.array(offsets, pa.int64()).buffers()[1]),
             pa.py_buffer(bytes(offsets[-1]))])
        expected_type = TYPE_BINARY
        kind = STREAM_LENGTH
    table = pa.table({"v": array})
    orc.write_table(table, path, file_version="0.12", compression="uncompressed",
                    compression_strategy="compression", dictionary_key_size_threshold=0.0,
                    stripe_size=1 << 30)

    stripes, type_kinds = read_stripes(path)
    if len(stripes) != 1:
        raise ValueError(f"expected one stripe, found {len(stripes)}")
    streams, encodings, rows = stripes[0]
    if rows != len(values):
        raise ValueError(f"stripe holds {rows} rows, wrote {len(values)}")
    if type_kinds[1] != expected_type:
        raise ValueError(f"column type kind {type_kinds[1]}, expected {expected_type}")
    if encodings[1] != ENCODING_DIRECT_V2:
        raise ValueError(f"column encoding {encodings[1]} is not DIRECT_V2")
    if (1, kind) not in streams:
        raise ValueError(f"stream kind {kind} of column 1 missing")
    return streams[(1, kind)]


# generated data

def repeat_sizes(rng, signed):
    for count in range(1, 521):
        value = rng.getrandbits(rng.randint(1, 62)) if signed else rng.randint(0, 4000)
        if signed and rng.random() < 0.5:
            value = -value
        before = [value + 1] * rng.randint(0, 2)
        yield f"repeat_{count}", before + [value] * count + [value + 2]


def limit_triples(rng, signed):
    top = 1 << 40 if signed else 4000
    for position in range(505, 518):
        values = [rng.randrange(top) for _ in range(600)]
        for i in range(1, len(values)):
            if values[i] == values[i - 1]:
                values[i] += 1
        for index in range(position, position + 3):
            values[index] = 77
        yield f"triple_at_{position}", values


def short_runs(rng, signed):
    for trial in range(40):
        values = []
        while len(values) < rng.randint(20, 1500):
            value = rng.randrange(-300, 300) if signed else rng.randrange(0, 300)
            values += [value] * rng.choice([1, 1, 2, 3, 4, 5, 10, 11, 12])
        yield f"short_runs_{trial}", values


def random_data(rng, signed):
    for trial in range(60):
        count = rng.randint(1, 2000)
        bits = rng.choice([1, 2, 7, 8, 13, 24, 25, 31, 33, 47, 55, 62, 63, 64]) if signed else rng.randint(1, 16)
        values = []
        for _ in range(count):
            if signed:
                value = model.to_signed(rng.getrandbits(bits))
            else:
                value = rng.getrandbits(bits)
            values.append(value)
        yield f"random_{trial}", values


def delta_runs(rng, signed):
    for trial in range(60):
        count = rng.randint(4, 1100)
        start = rng.randrange(-(1 << 40), 1 << 40) if signed else rng.randrange(0, 2000)
        kind = trial % 4
        values = []
        value = start
        step = rng.randint(-(1 << 20), 1 << 20) if signed else rng.randint(0, 3)
        for index in range(count):
            values.append(value)
            if kind == 0:
                value += step
            elif kind == 1:
                value += rng.randint(0, 1)
            elif kind == 2 and signed:
                value -= rng.randint(0, 1 << rng.randint(0, 30))
            elif kind == 2:
                value += rng.randint(0, 2)
            else:
                value += rng.randint(1, 3)
        yield f"delta_{trial}", values


def patched_runs(rng, signed):
    for trial in range(120):
        count = rng.choice([20, 21, 40, 100, 200, 255, 256, 300, 400, 511, 512, 600, 1024])
        low = rng.choice([1, 2, 3, 5, 8, 12, 16])
        high = rng.choice([20, 24, 28, 32, 40, 48, 56, 60, 62]) if signed else rng.randint(12, 20)
        base = rng.randrange(-(1 << 20), 1 << 20) if signed and trial % 3 == 0 else 0
        values = [base + rng.getrandbits(low) for _ in range(count)]
        outliers = rng.randint(1, max(1, count // 20))
        positions = rng.sample(range(count), outliers)
        if trial % 5 == 0:
            positions = [min(count - 1, 511)] if count >= 512 else [count - 1]
        if trial % 7 == 0:
            positions = [0, min(count - 1, 511)]
        if trial % 11 == 0:
            positions = [300 % count]
        for position in positions:
            values[position] = base + (rng.getrandbits(high) | (1 << (high - 1)))
        if signed and trial % 4 == 1:
            values = [-v for v in values]
        yield f"patched_{trial}", values


def gap_cases(rng, signed):
    low = 4
    high = 50 if signed else 18
    for gap in (254, 255, 256, 257, 300, 509, 510, 511):
        for first in (0, 1, 5):
            values = [rng.getrandbits(low) for _ in range(512)]
            if first + gap >= 512:
                continue
            values[first] = 1 << (high - 1)
            values[first + gap] = (1 << (high - 1)) | 3
            if first:
                values[0] = 1 << (high - 2)
            yield f"gap_{gap}_from_{first}", values
    values = [rng.getrandbits(low) for _ in range(512)]
    values[511] = 1 << (high - 1)
    yield "gap_511_only", values


def wide_patch(rng, signed):
    if not signed:
        return
    for trial in range(12):
        count = rng.choice([40, 200, 512])
        low = rng.randint(1, 7)
        values = [rng.getrandbits(low) for _ in range(count)]
        for position in rng.sample(range(count), rng.randint(1, count // 20)):
            values[position] = rng.randrange(1 << 56, 1 << 62)
        if trial % 3 == 0:
            for position in rng.sample(range(count), count // 25):
                values[position] = rng.randrange(128, 4096)
        yield f"patch_width_64_{trial}", values


def extremes(rng, signed):
    if not signed:
        return
    edge = [INT64_MIN, INT64_MIN + 1, -1, 0, 1, INT64_MAX - 1, INT64_MAX]
    yield "extremes_all", edge
    yield "extremes_repeat_min", [INT64_MIN] * 20 + [INT64_MAX] * 5 + [INT64_MIN] * 3
    yield "extremes_alternating", [INT64_MIN, INT64_MAX] * 30
    yield "extremes_delta_overflow", [INT64_MAX - 3, INT64_MAX - 2, INT64_MAX - 1, INT64_MAX, INT64_MIN]
    yield "extremes_fixed_wrap", [INT64_MIN + 5 * i for i in range(40)]
    yield "extremes_monotonic", [INT64_MIN + (1 << 62) * (i // 3) + i for i in range(12)]
    yield "extremes_negative_base", [INT64_MIN + rng.getrandbits(5) for _ in range(100)] + [-1]
    yield "extremes_patch_near_limit", [-(1 << 56) + 1 + rng.getrandbits(3) for _ in range(100)] + [1 << 40]
    yield "extremes_patch_at_limit", [-(1 << 56) + rng.getrandbits(3) for _ in range(100)] + [1 << 40]
    for trial in range(20):
        yield f"extremes_random_{trial}", [rng.choice(edge) + rng.randint(-2, 2) for _ in range(rng.randint(1, 300))]


def vector_stripes(rng, signed):
    """The stripes of the committed test vectors."""
    import gen_vectors
    for make in gen_vectors.CASES:
        case = make()
        for index, (values, stripe_signed, _) in enumerate(case.stripes):
            if stripe_signed != signed or not values:
                continue
            yield f"vectors_{case.name}_{index}", values


def generators():
    return [repeat_sizes, limit_triples, short_runs, random_data, delta_runs,
            patched_runs, gap_cases, wide_patch, extremes, vector_stripes]


def library_values(values, signed):
    """Values as the library takes them, or None when it cannot write them."""
    if signed:
        return [model.to_signed(v) for v in values]
    values = [v & model.MASK64 for v in values]
    if max(values) >= UNSIGNED_LIMIT or sum(values) >= UNSIGNED_TOTAL:
        return None
    return values


# features that the library's streams must show

def run_features(stream, signed):
    features = set()
    position = 0
    while position < len(stream):
        first = stream[position]
        encoding, values, end = model.decode_run(stream, position, signed)
        count = len(values)
        name = model.ENCODING_NAMES[encoding]
        features.add(name)
        if count == model.MAX_RUN:
            features.add(f"{name}_512")
        if encoding == model.SHORT_REPEAT:
            features.add(f"short_repeat_{((first >> 3) & 7) + 1}_bytes")
        elif encoding == model.DIRECT and count > 3:
            features.add(f"direct_width_{model.code_width((first >> 1) & 0x1F)}")
        elif encoding == model.DELTA:
            code = (first >> 1) & 0x1F
            if code == 0:
                features.add("delta_fixed_zero" if len(set(values)) == 1 else "delta_fixed_step")
            else:
                features.add(f"delta_width_{model.code_width(code)}")
        elif encoding == model.PATCHED_BASE:
            width = model.code_width((first >> 1) & 0x1F)
            third = stream[position + 2]
            fourth = stream[position + 3]
            patch_width = model.code_width(third & 0x1F)
            gap_width = (fourth >> 5) + 1
            entries = fourth & 0x1F
            features.add(f"patch_width_{patch_width}")
            if (width, patch_width) == (8, 56):
                features.add("patch_width_64_to_56")
            if stream[position + 4] & 0x80:
                features.add("patched_negative_base")
            if entries >= 25:
                features.add("patched_25_entries")
            if gap_width == 8:
                entry_width = model.closest_bits(gap_width + patch_width)
                base_bytes = (third >> 5) + 1
                reader = model.BitReader(stream, position + 4 + base_bytes)
                reader.unpack(count, width)
                fillers = sum(1 for e in reader.unpack(entries, entry_width)
                              if e >> patch_width == 255 and not e & ((1 << patch_width) - 1))
                if fillers == 1:
                    features.add("patch_gap_filler")
                if fillers >= 2:
                    features.add("patch_gap_511")
        position = end
    return features


REQUIRED_BOTH = {"short_repeat", "direct", "patched_base", "delta", "direct_512", "patched_base_512",
                 "delta_512", "delta_fixed_zero", "delta_fixed_step", "delta_width_2",
                 "patch_gap_filler", "patch_gap_511", "patched_25_entries"}
REQUIRED_SIGNED = {f"short_repeat_{size}_bytes" for size in range(1, 9)} | {
    "patch_width_64_to_56", "patched_negative_base", "direct_width_64"} | {
    f"patch_width_{width}" for width in (2, 8, 16, 24, 32, 40, 48, 56)}


def model_stream(values, signed, inject_fault):
    data, runs = model.encode_stripe(values, signed)
    if inject_fault:
        for run in runs:
            if run.encoding == model.DIRECT:
                data = bytearray(data)
                data[run.offset] ^= 0x02
                return bytes(data)
    return data


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return min(len(left), len(right))


def shrink(values, signed, directory, inject_fault):
    """Remove chunks of values while the streams still differ."""
    def differs(candidate):
        return library_stream(candidate, signed, directory) != model_stream(candidate, signed, inject_fault)

    chunk = max(1, len(values) // 2)
    while chunk >= 1:
        index = 0
        while index < len(values):
            candidate = values[:index] + values[index + chunk:]
            if candidate and differs(candidate):
                values = candidate
            else:
                index += chunk
        chunk //= 2
    return values


def run_checks(seed, inject_fault, verbose, limit=None):
    if pa is None:
        raise RuntimeError(f"pyarrow is not importable ({IMPORT_ERROR}); the library comparison cannot run")
    rng = random.Random(seed)
    result = {"stripes": 0, "values": 0, "skipped": 0, "vector_stripes": 0, "vector_values": 0,
              "encodings": [0, 0, 0, 0],
              "differences": [], "missing": {}}
    features = {True: set(), False: set()}
    with tempfile.TemporaryDirectory(prefix="rle_check_") as directory:
        for signed in (True, False):
            for generator in generators():
                for name, values in generator(rng, signed):
                    values = library_values(values, signed)
                    if values is None:
                        result["skipped"] += 1
                        continue
                    expected = library_stream(values, signed, directory)
                    actual = model_stream(values, signed, inject_fault)
                    result["stripes"] += 1
                    result["values"] += len(values)
                    if name.startswith("vectors_"):
                        result["vector_stripes"] += 1
                        result["vector_values"] += len(values)
                    for encoding, _, _ in model.decode_runs(expected, signed):
                        result["encodings"][encoding] += 1
                    features[signed] |= run_features(expected, signed)
                    if expected != actual:
                        smallest = shrink(values, signed, directory, inject_fault)
                        result["differences"].append((name, signed, smallest))
                        if verbose:
                            mode = "signed" if signed else "unsigned"
                            print(f"DIFF {mode} {name}: {len(values)} values, smallest case {smallest}")
                    if limit and result["stripes"] >= limit:
                        return result
    for signed, required in ((True, REQUIRED_BOTH | REQUIRED_SIGNED), (False, REQUIRED_BOTH)):
        missing = required - features[signed]
        if missing:
            result["missing"]["signed" if signed else "unsigned"] = sorted(missing)
    return result


def main():
    parser = argparse.ArgumentParser(description="compare the model's bytes with the ORC writer library")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--inject-fault", action="store_true",
                        help="flip a width-code bit in the model's first direct run")
    parser.add_argument("--limit", type=int, default=None, help="stop after this many stripes")
    args = parser.parse_args()

    try:
        result = run_checks(args.seed, args.inject_fault, True, args.limit)
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        return 2
    counts = result["encodings"]
    names = ", ".join(f"{model.ENCODING_NAMES[i]} {counts[i]}" for i in range(4))
    print(f"compared {result['stripes']} stripes, {result['values']} values (library runs: {names})")
    print(f"of these, test vector stripes: {result['vector_stripes']}, values: {result['vector_values']}")
    print(f"not comparable: {result['skipped']} unsigned vector stripes with values of 2^24 or more")
    status = 0
    for mode, missing in result["missing"].items():
        if not args.limit:
            print(f"FAIL {mode} streams never showed: {', '.join(missing)}")
            status = 1
    if result["differences"]:
        print(f"FAIL {len(result['differences'])} stripes differ")
        status = 1
    if status == 0:
        print("PASS model bytes equal the library's")
    return status


if __name__ == "__main__":
    sys.exit(main())
