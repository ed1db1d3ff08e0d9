#!/usr/bin/env python3
import argparse
import os
import random
import sys

import rle_model as model

LANES = 4
INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1
TOP = 1 << 63


class Case:
    def __init__(self, name):
        self.name = name
        self.stripes = []

    def add(self, values, signed, beats=None, rng=None, zero_tlast=False):
        """Add one stripe. beats gives the lane count of every beat; without
        it beats are full, or random (1..4 lanes) when rng is given."""
        values = [v & model.MASK64 for v in values]
        if beats is None:
            beats = lane_counts(len(values), rng)
        if zero_tlast or not values:
            beats = list(beats) + [0]
        assert sum(beats) == len(values)
        assert all(1 <= b <= LANES for b in beats[:-1]) and 0 <= beats[-1] <= LANES
        self.stripes.append((values, signed, beats))


def lane_counts(count, rng=None):
    beats = []
    while count:
        lanes = min(count, rng.randint(1, LANES) if rng else LANES)
        beats.append(lanes)
        count -= lanes
    return beats


def no_triples(values):
    values = list(values)
    for i in range(2, len(values)):
        if values[i] == values[i - 1] == values[i - 2]:
            values[i] = (values[i] + 1) & model.MASK64
    return values


def rule_of(values, signed):
    return model.select_rule(model.analyze(values, signed))


def stripe_runs(values, signed):
    return model.encode_stripe(values, signed)[1]


def patch_headers(values, signed):
    """(data width, patch width, gap width, list length) of every patched run."""
    stream, runs = model.encode_stripe(values, signed)
    headers = []
    for run in runs:
        if run.encoding == model.PATCHED_BASE:
            head = stream[run.offset:run.offset + 4]
            headers.append((model.code_width((head[0] >> 1) & 0x1F), model.code_width(head[2] & 0x1F),
                            (head[3] >> 5) + 1, head[3] & 0x1F))
    return headers


def expect(condition, message):
    if not condition:
        raise RuntimeError(f"case intent not met: {message}")


# window makers for variable runs that need the reduction pass

def patched_window(rng, signed, count=512):
    for _ in range(1000):
        low = rng.randint(2, 20)
        high = rng.randint(low + 3, 60)
        base = rng.randrange(-(1 << 30), 1 << 30) if rng.random() < 0.3 else 0
        values = [base + rng.getrandbits(low) for _ in range(count)]
        for position in rng.sample(range(count), rng.randint(1, count // 20)):
            values[position] = base + rng.getrandbits(high)
        if signed and rng.random() < 0.3:
            values = [-v for v in values]
        values = no_triples(values)
        if rule_of(values, signed) == "patched":
            return values
    raise RuntimeError("no patched window found")


def direct_window(rng, signed, count=512):
    for _ in range(1000):
        choice = rng.randrange(3)
        if choice == 0:
            bits = rng.randint(4, 64)
            values = [rng.getrandbits(bits) for _ in range(count)]
        elif choice == 1:
            # wide outliers on a wide base: patching gains nothing
            values = [(1 << 57) + rng.getrandbits(8) for _ in range(count)]
            for position in rng.sample(range(count), count // 30):
                values[position] = rng.getrandbits(62)
        else:
            values = [rng.getrandbits(12) for _ in range(count)]
            for position in rng.sample(range(count), count // 12):
                values[position] = rng.getrandbits(30)
        values = no_triples(values)
        if rule_of(values, signed) in ("narrow_spread", "no_patch_gain", "base_too_wide"):
            return values
    raise RuntimeError("no direct window found")


def mixed_values(rng, count, signed):
    values = []
    while len(values) < count:
        kind = rng.randrange(9)
        size = rng.randint(1, 120)
        if kind == 0:
            values += [rng.getrandbits(rng.randint(1, 64))] * rng.randint(3, 10)
        elif kind == 1:
            values += [rng.getrandbits(rng.randint(1, 40))] * rng.randint(11, 300)
        elif kind == 2:
            start = rng.randrange(-(1 << 30), 1 << 30)
            step = rng.randint(-500, 500) or 1
            values += [start + step * i for i in range(size)]
        elif kind == 3:
            value = rng.randrange(1 << 20)
            for _ in range(size):
                value += rng.randint(0, 9)
                values.append(value)
        elif kind == 4:
            part = [rng.getrandbits(6) for _ in range(max(size, 30))]
            for position in rng.sample(range(len(part)), max(1, len(part) // 25)):
                part[position] = rng.getrandbits(rng.randint(20, 50))
            values += part
        elif kind == 5:
            values += [rng.randrange(-200, 200) for _ in range(size)]
        elif kind == 6:
            values += [rng.getrandbits(64) for _ in range(min(size, 20))]
        elif kind == 7:
            values += [rng.choice([0, 1, 2]) for _ in range(size)]
        else:
            values += [rng.getrandbits(rng.randint(1, 30)) for _ in range(size)]
    return values[:count]


# runs on the edge of a decision

def overflow_runs(bit, falling):
    """Runs of 8 values whose max - min is 2^63 - 1 or 2^63, with the given bit of the extreme that is kept
    longest (the maximum of a falling run, the minimum of a rising one) both set and clear."""
    if falling:
        # a negative maximum keeps the spread under 2^63
        extremes = [-1 if bit == 63 else 1 << bit, INT64_MAX & ~(1 << bit)]
    else:
        extremes = [INT64_MIN | (1 << bit) if bit < 63 else None, INT64_MIN | (((1 << 62) - 1) & ~(1 << bit))]
    runs = []
    for extreme in extremes:
        for spread in (INT64_MAX, TOP):
            if extreme is None:
                continue
            high, low = (extreme, extreme - spread) if falling else (extreme + spread, extreme)
            if not INT64_MIN <= low <= high <= INT64_MAX:
                continue
            values = [high - i for i in range(4)] + [low + 3 - i for i in range(4)]
            runs.append(values if falling else values[::-1])
    return runs


def joined(runs, separator):
    """Runs of one stripe, kept apart by a repeat of three."""
    values = []
    for run in runs:
        expect(separator not in (run[0], run[-1]), "separator differs from the runs around it")
        if values:
            values += [separator] * 3
        values += run
    return values


def patched_with(values, signed, zz90_width):
    """Whether a run would be patched if its 90th-percentile width were zz90_width."""
    run = model.analyze(values, signed)
    if rule_of(values, signed) not in model.REDUCTION_RULES:
        return False
    reduced = [v - run.minimum for v in run.raw]
    br95 = model.percentile_bits(reduced, len(values) // 20)
    br100 = model.percentile_bits(reduced, 0)
    return run.zz_bits - zz90_width > 1 and br100 != br95 and abs(run.minimum) < model.BASE_LIMIT


def percentile_edge(rng, code, other, count=40):
    """A run whose 90th-percentile width code is code and whose encoding changes if it were other."""
    width = model.code_width(code)
    other_width = model.code_width(other)
    widths = [model.code_width(c) for c in range(32)]
    for _ in range(3000):
        signed = rng.random() < 0.4
        if rng.random() < 0.5:
            # stored values below, at and above the width
            wide = rng.choice([w for w in widths if w > width] or [width])
            stored = [rng.getrandbits(rng.randint(1, max(1, width - 1))) for _ in range(count)]
            places = rng.sample(range(count), rng.randint(4, 8))
            for place in places[:rng.randint(1, 3)]:
                stored[place] = rng.getrandbits(wide) | (1 << (wide - 1))
            for place in places[3:]:
                stored[place] = rng.getrandbits(width) | (1 << (width - 1))
        else:
            # every stored value at the width from its lowest value up, a few reduced values wide
            base = 1 << model.code_width(code - 1) if code else 0
            spread = rng.randint(0, max(0, width - 2))
            stored = [base + rng.getrandbits(rng.randint(0, 3)) for _ in range(count)]
            for place in rng.sample(range(count), rng.randint(1, 3)):
                stored[place] = base + rng.getrandbits(spread)
            if rng.random() < 0.3 and width < 64:
                stored[rng.randrange(count)] = rng.getrandbits(width + 1) | (1 << width)
            # one value just below keeps the base under 2^56 when every other value is at 2^56 or more
            if rng.random() < 0.5 and base:
                stored[rng.randrange(count)] = base - 1
        values = no_triples([model.unzigzag(v) if signed else v for v in stored])
        run = model.analyze(values, signed)
        if model.percentile_bits(run.stored, (count - 1) // 10) != width:
            continue
        if patched_with(values, signed, width) != patched_with(values, signed, other_width):
            return values, signed
    return None


# cases

def case_basic():
    rng = random.Random(101)
    case = Case("basic")
    for index in range(40):
        signed = index % 3 != 2
        count = rng.choice([1, 2, 3, 5, 17, 64, 200, 511, 512, 513, 700]) if index % 4 == 0 else rng.randint(1, 800)
        case.add(mixed_values(rng, count, signed), signed, rng=rng, zero_tlast=rng.random() < 0.2)
    encodings = {run.encoding for values, signed, _ in case.stripes for run in stripe_runs(values, signed)}
    expect(encodings == {0, 1, 2, 3}, "basic covers every encoding")
    return case


def case_workload():
    rng = random.Random(202)
    case = Case("workload")
    for stripe in range(4):
        values = []
        for window in range(10):
            if window % 4 == 3:
                values += direct_window(rng, True)
            else:
                values += patched_window(rng, True)
        for run in stripe_runs(values, True):
            expect(run.variable and run.count == 512, "workload windows are full variable runs")
        for window in range(0, len(values), 512):
            expect(rule_of(values[window:window + 512], True) in model.REDUCTION_RULES,
                   "workload windows need the reduction pass")
        case.add(values, True)
    return case


def case_latency():
    rng = random.Random(303)
    case = Case("latency")
    for index in range(12):
        signed = index % 4 != 3
        window = direct_window(rng, signed) if index % 3 == 2 else patched_window(rng, signed)
        runs = stripe_runs(window, signed)
        expect(len(runs) == 1 and runs[0].count == 512, "latency stripes are one full window")
        case.add(window, signed)
    case.add([9] * 7, True)
    case.add([rng.getrandbits(16) for _ in range(10)], True)
    case.add([1000 + 3 * i for i in range(200)], True)
    case.add([5000 + i + i // 5 for i in range(300)], False)
    case.add(patched_window(rng, True, 300), True)
    case.add([rng.getrandbits(20) for _ in range(512)], False)
    case.add([4] * 512, True)
    for values, signed, _ in case.stripes[12:]:
        expect(len(stripe_runs(values, signed)) == 1, "single-run latency stripes")
    expect({stripe_runs(v, s)[0].encoding for v, s, _ in case.stripes} == {0, 1, 2, 3},
           "latency covers every encoding")
    return case


def case_edges():
    rng = random.Random(404)
    case = Case("edges")

    # short beats around a repeat
    case.add([50, 60, 70, 5, 5, 5, 80, 81, 82], True, beats=[4, 1, 4])
    case.add([40, 50, 60, 70, 5, 5, 5, 80, 81, 82], True, beats=[1, 4, 1, 4])
    case.add([50, 60, 70, 5, 5, 5, 5, 80, 3, 3, 3], True, beats=[4, 1, 2, 1, 3])
    case.add([7, 7, 8, 7, 7, 7, 7, 8, 8, 9, 9, 9], True, beats=[2, 1, 1, 1, 1, 2, 1, 3])

    # triples around the 512-value limit
    for position in range(506, 515):
        for signed in (True, False):
            values = no_triples([rng.getrandbits(24) for _ in range(530)])
            for index in range(position, position + 3):
                values[index] = 123456
            values = no_triples(values[:position]) + values[position:]
            if values[position - 1] == 123456:
                values[position - 1] += 1
            if values[position + 3] == 123456:
                values[position + 3] += 1
            case.add(values, signed, rng=rng if position % 2 else None)

    # empty stripes
    case.add([], True)
    case.add([], False)
    case.add([1, 2, 3], True)
    case.add([], True)

    # 512-value run closing at the last value, then a zero-count tlast beat
    case.add(no_triples([rng.getrandbits(30) for _ in range(512)]), True, zero_tlast=True)
    case.add([77] * 512, True, zero_tlast=True)
    case.add(no_triples([rng.getrandbits(30) for _ in range(1024)]), False, zero_tlast=True)
    case.add(no_triples([rng.getrandbits(30) for _ in range(510)]) + [6, 6], True, zero_tlast=True)

    # stripe ends at every lane, stripe lengths 1 to 20
    for length in range(1, 21):
        for signed in (True, False):
            values = mixed_values(rng, length, signed)
            case.add(values, signed, rng=rng)
            case.add(values, signed)
    for last_lanes in range(1, 5):
        for zero in (False, True):
            beats = [rng.randint(1, 4) for _ in range(rng.randint(0, 6))] + [last_lanes]
            values = mixed_values(rng, sum(beats), True)
            case.add(values, True, beats=beats, zero_tlast=zero)

    # unsigned values across 2^63
    case.add([0, TOP, TOP + 1, TOP + 3], False)
    expect([r.encoding for r in stripe_runs([0, TOP, TOP + 1, TOP + 3], False)] == [model.DIRECT],
           "values across 2^63 are direct")
    case.add([TOP - 2, TOP - 1, TOP, TOP + 1, TOP + 2, TOP + 3], False)
    case.add([TOP + i for i in range(40)], False)
    case.add([TOP - 1 - i for i in range(40)], False)
    case.add([TOP + rng.getrandbits(8) for _ in range(100)], False)
    case.add([rng.getrandbits(8) for _ in range(60)] + [TOP + 5], False)
    case.add([model.MASK64] * 12 + [model.MASK64 - 1] * 3, False)
    case.add([(1 << 64) - 1 - rng.getrandbits(4) for _ in range(50)], False)

    # extreme values
    edge = [INT64_MIN, INT64_MIN + 1, -1, 0, 1, INT64_MAX - 1, INT64_MAX]
    case.add(edge, True)
    case.add([INT64_MIN] * 20 + [INT64_MAX] * 5 + [INT64_MIN] * 3, True)
    case.add([INT64_MIN, INT64_MAX] * 30, True)
    case.add([INT64_MAX - 3, INT64_MAX - 2, INT64_MAX - 1, INT64_MAX, INT64_MIN], True)
    case.add([INT64_MIN + 5 * i for i in range(40)], True)
    case.add([INT64_MIN + rng.getrandbits(5) for _ in range(100)] + [-1], True)
    case.add([-(1 << 56) + 1 + rng.getrandbits(3) for _ in range(100)] + [1 << 40], True)
    case.add([-(1 << 56) + rng.getrandbits(3) for _ in range(100)] + [1 << 40], True)
    case.add([rng.choice(edge) + rng.randint(-2, 2) for _ in range(200)], True, rng=rng)
    case.add([rng.choice(edge) + rng.randint(-2, 2) for _ in range(200)], False, rng=rng)

    # max - min of 2^63 - 1 and 2^63, each bit of the maximum and of the minimum set and clear
    for falling in (True, False):
        runs = [run for bit in range(64) for run in overflow_runs(bit, falling)]
        for index, start in enumerate(range(0, len(runs), 16)):
            part = runs[start:start + 16]
            values = joined(part, 0x5A5A)
            expected = [model.DIRECT if max(run) - min(run) > INT64_MAX else model.DELTA for run in part]
            expect([r.encoding for r in stripe_runs(values, True) if r.variable] == expected,
                   "runs past 2^63 - 1 are direct and the others delta")
            case.add(values, index % 2 == 0, rng=rng if index % 4 == 1 else None)
    return case


def case_patched():
    rng = random.Random(505)
    case = Case("patched")

    def outliers(positions, low=5, high=40, count=512):
        values = [rng.getrandbits(low) for _ in range(count)]
        for position in positions:
            values[position] = rng.getrandbits(high) | (1 << (high - 1))
        return no_triples(values)

    expect(patch_headers(outliers(range(25)), True)[0][3] == 25, "25 patches")
    case.add(outliers(range(25)), True)
    case.add(outliers(rng.sample(range(28), 25)), True)
    case.add(outliers(range(487, 512)), True)
    case.add(outliers(rng.sample(range(484, 512), 25)), False)
    case.add(outliers([0, 300]), True)
    case.add(outliers([5, 400]), True)
    case.add(outliers([0, 511]), True)
    case.add(outliers([511]), True)
    case.add(outliers([256]), False)
    case.add(outliers([255]), True)
    case.add(outliers([0]), True)
    case.add(outliers([0], count=40), True)
    case.add(outliers([39], count=40), True)
    case.add(outliers([3, 259, 511]), True)

    # patch width 64 becomes 56
    values = [rng.getrandbits(3) for _ in range(512)]
    for position in rng.sample(range(512), 10):
        values[position] = rng.randrange(1 << 57, 1 << 62)
    for position in rng.sample(range(512), 15):
        values[position] = rng.randrange(256, 4096)
    expect(patch_headers(no_triples(values), True)[0][:2] == (8, 56), "patch width 64 becomes 56")
    case.add(no_triples(values), True)
    values = [rng.getrandbits(2) for _ in range(100)]
    values[50] = (1 << 61) + 5
    case.add(no_triples(values), True)

    # every reachable patch width
    widths = {}
    for _ in range(4000):
        count = rng.choice([20, 64, 200, 512])
        signed = rng.random() < 0.7
        low = rng.randint(1, 30)
        high = rng.randint(low + 2, 63)
        values = [rng.getrandbits(low) for _ in range(count)]
        for position in rng.sample(range(count), rng.randint(1, count // 20)):
            values[position] = rng.getrandbits(high) | (1 << (high - 1))
        values = no_triples(values)
        headers = patch_headers(values, signed)
        if len(headers) != 1 or rule_of(values, signed) != "patched":
            continue
        patch_width = headers[0][1]
        if patch_width not in widths:
            widths[patch_width] = (values, signed)
    for patch_width in sorted(widths):
        values, signed = widths[patch_width]
        case.add(values, signed, rng=rng)

    # patches at the start of a run, the largest gap inside the first read
    values = outliers([0, 1], count=40)
    expect(patch_headers(values, True)[0][2:] == (1, 2), "gaps of 0 and 1 take one bit")
    case.add(values, True)
    case.add(outliers([0, 1]), False)
    case.add(outliers([1], count=40), True)
    case.add(outliers([0, 1, 2, 3], count=80), True)

    for values, signed, _ in case.stripes:
        expect(patch_headers(values, signed), "every patched stripe holds a patched run")

    # 90th-percentile width code next to every code that differs in one bit, where the choice between
    # patched base and direct turns on it
    edge_runs = {True: [], False: []}
    for code in range(32):
        for bit in range(5):
            found = percentile_edge(rng, code, code ^ (1 << bit))
            if found:
                edge_runs[found[1]].append(found[0])
            else:
                expect((code, bit) in ((22, 0), (23, 0)), f"percentile edge for code {code}, bit {bit}")
    for signed, runs in edge_runs.items():
        for start in range(0, len(runs), 8):
            part = runs[start:start + 8]
            values = joined(part, 0x3C3C3)
            expect([r.count for r in stripe_runs(values, signed) if r.variable] == [40] * len(part),
                   "percentile runs stay whole")
            case.add(values, signed, rng=rng if start % 16 else None)
    return case


def case_repeats():
    rng = random.Random(606)
    case = Case("repeats")

    def repeat_value(length, signed):
        size = length % 8 + 1
        value = rng.getrandbits(size * 8) | (1 << (size * 8 - 1))
        if signed:
            value = model.unzigzag(value)
        return value

    # every length once, modes alternating in blocks of eight lengths
    lengths = list(range(3, 521))
    for block in range(0, len(lengths), 8):
        signed = (block // 8) % 2 == 0
        values = []
        for length in lengths[block:block + 8]:
            value = repeat_value(length, signed)
            while values and value == values[-1]:
                value = repeat_value(length + 1, signed)
            values += [value] * length
        case.add(values, signed, rng=rng if block % 16 else None)

    # the other mode for the lengths near both limits
    for length in list(range(3, 13)) + list(range(505, 521)):
        signed = ((length - 3) // 8) % 2 == 1
        value = repeat_value(length, signed)
        case.add([value] * length + [value ^ 1], signed, rng=rng)
    for size in range(1, 9):
        for signed in (True, False):
            value = repeat_value(size - 1, signed)
            case.add([value] * 5 + [value ^ 2] * 11, signed)
    return case


def case_queue():
    rng = random.Random(707)
    case = Case("queue")
    for _ in range(100):
        values = no_triples([rng.getrandbits(20) for _ in range(512)])
        if rule_of(values, True) == "narrow_spread":
            break
    value = 1000
    for index in range(300):
        value += rng.randint(1, 50)
        values += [value] * 4
    runs = stripe_runs(values, True)
    expect(runs[0].count == 512 and runs[0].encoding == model.DIRECT and len(runs) == 301,
           "queue starts with a full direct run and 300 short repeats")
    case.add(values, True)
    case.add([3] * 4 + [rng.getrandbits(8) for _ in range(20)], True)
    return case


def case_modes():
    rng = random.Random(808)
    case = Case("modes")
    for index in range(24):
        signed = index % 2 == 0
        count = rng.randint(1, 300)
        values = mixed_values(rng, count, signed)
        if index % 3 == 0:
            values = [-(v & 0xFFFF) for v in values]
        case.add(values, signed, rng=rng)
    base = [-5, -4, -3, -2, -1, 0, 1, 2, -7, 100]
    case.add(base, True)
    case.add(base, False)
    case.add([-1] * 12, True)
    case.add([-1] * 12, False)
    return case


def case_protocol():
    rng = random.Random(909)
    case = Case("protocol")
    for index in range(6):
        case.add(mixed_values(rng, rng.randint(5, 40), index % 2 == 0), index % 2 == 0, rng=rng)
    return case


CASES = [case_basic, case_workload, case_latency, case_edges, case_patched,
         case_repeats, case_queue, case_modes, case_protocol]


# output

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def build(case):
    in_words = []
    out_words = []
    run_words = []
    totals = [0] * 7
    stream_offset = 0

    for values, signed, beats in case.stripes:
        first_beat = len(in_words)
        beat_of_value = []
        position = 0
        for index, lanes in enumerate(beats):
            data = 0
            for lane in range(lanes):
                data |= values[position + lane] << (64 * lane)
                beat_of_value.append(first_beat + index)
            position += lanes
            tlast = index == len(beats) - 1
            in_words.append(data | (lanes << 256) | (int(tlast) << 259) | (int(signed) << 260))
        tlast_beat = len(in_words) - 1

        stream, runs = model.encode_stripe(values, signed)
        if model.decode(stream, signed) != values:
            raise RuntimeError(f"{case.name}: stripe at beat {first_beat} does not round-trip")
        decoded = model.decode_runs(stream, signed)
        if [(r.encoding, r.count, r.offset) for r in runs] != decoded:
            raise RuntimeError(f"{case.name}: run records disagree with the decoder")

        for run in runs:
            decide = tlast_beat if run.decide < 0 else beat_of_value[run.decide]
            run_words.append(decide | ((stream_offset + run.offset) << 32) | (run.count << 64)
                             | (run.encoding << 74) | (int(run.variable) << 76))
            totals[run.encoding] += 1

        chunks = [stream[i:i + 32] for i in range(0, len(stream), 32)] or [b""]
        for index, chunk in enumerate(chunks):
            stripe_end = index == len(chunks) - 1
            out_words.append(int.from_bytes(chunk, "little") | (len(chunk) << 256) | (int(stripe_end) << 262))

        if sum(len(chunk) for chunk in chunks) != model.stripe_length(values, signed):
            raise RuntimeError(f"{case.name}: stripe at beat {first_beat} has output words of another length")

        stream_offset += len(stream)
        totals[4] += len(values)
        totals[5] += len(stream)
        totals[6] += 1

    return in_words, out_words, run_words, totals


def read_hex(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    assert words[0] == len(words) - 1, f"{path}: word count"
    return words[1:]


def stripes_of(in_words):
    """(values, signed) of every stripe of a case's input words."""
    stripes = []
    values = []
    for word in in_words:
        lanes = (word >> 256) & 7
        values += [(word >> (64 * lane)) & model.MASK64 for lane in range(lanes)]
        if (word >> 259) & 1:
            stripes.append((values, bool((word >> 260) & 1)))
            values = []
    return stripes


def stripe_lengths(out_words):
    """Length of every stripe of a case's output words: the sum of the byte counts
    up to and including its stripe end, as the testbench takes it."""
    lengths = []
    total = 0
    for word in out_words:
        total += (word >> 256) & 0x3F
        if (word >> 262) & 1:
            lengths.append(total)
            total = 0
    return lengths


def main():
    parser = argparse.ArgumentParser(description="write the testbench vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    grand_total = 0
    for make in CASES:
        case = make()
        in_words, out_words, run_words, totals = build(case)
        base = os.path.join(args.out, case.name)
        write_hex(base + ".in.hex", in_words, 68)
        write_hex(base + ".out.hex", out_words, 66)
        write_hex(base + ".runs.hex", run_words, 32)
        write_hex(base + ".stats.hex", totals, 8)
        grand_total += totals[4]
        print(f"{case.name:10s} stripes {totals[6]:5d} beats {len(in_words):6d} values {totals[4]:7d} "
              f"bytes {totals[5]:7d} runs sr {totals[0]} direct {totals[1]} pb {totals[2]} delta {totals[3]}")
    print(f"total values {grand_total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
