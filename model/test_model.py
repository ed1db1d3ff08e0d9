#!/usr/bin/env python3
import glob
import os
import random
import sys
import unittest

import gen_vectors
import rle_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# examples of the ORC specification, Run Length Encoding version 2 (unsigned)
SHORT_REPEAT_EXAMPLE = ([10000] * 5, "0a2710")
DIRECT_EXAMPLE = ([23713, 43806, 57005, 48879], "5e035ca1ab1edeadbeef")
PATCHED_BASE_EXAMPLE = ([2030, 2000, 2020, 1000000, 2040, 2050, 2060, 2070, 2080, 2090, 2100, 2110, 2120,
                         2130, 2140, 2150, 2160, 2170, 2180, 2190],
                        "8e132b2107d01e00147028323c46505a646e78828c96a0aab4befce8")
# written with aligned widths, so only the decoder is held to it
DELTA_EXAMPLE = ([2, 3, 5, 7, 11, 13, 17, 19, 23, 29], "c609020222424246")


def random_stripe(rng, signed):
    values = []
    count = rng.randint(1, 1400)
    while len(values) < count:
        kind = rng.randrange(5)
        size = rng.randint(1, 300)
        if kind == 0:
            values += [rng.getrandbits(rng.randint(1, 64))] * size
        elif kind == 1:
            start = rng.getrandbits(62)
            step = rng.randint(-1000, 1000)
            values += [(start + step * i) & model.MASK64 for i in range(size)]
        elif kind == 2:
            part = [rng.getrandbits(5) for _ in range(size)]
            for position in rng.sample(range(size), max(1, size // 30)):
                part[position] = rng.getrandbits(rng.randint(10, 64))
            values += part
        elif kind == 3:
            values += [rng.choice([0, 1, model.MASK64, 1 << 63]) for _ in range(size)]
        else:
            values += [rng.getrandbits(64) for _ in range(size)]
    return values[:count]


def case_length_errors(directory):
    """Stripes whose length from NAME.out.hex, as the testbench takes it, differs
    from the model's length of the stripe in NAME.in.hex."""
    errors = []
    names = sorted(glob.glob(os.path.join(directory, "*.in.hex")))
    if not names:
        errors.append(f"no case in {directory}")
    for path in names:
        base = path[:-len(".in.hex")]
        stripes = gen_vectors.stripes_of(gen_vectors.read_hex(path))
        lengths = gen_vectors.stripe_lengths(gen_vectors.read_hex(base + ".out.hex"))
        expected = [model.stripe_length(values, signed) for values, signed in stripes]
        if len(lengths) != len(expected):
            errors.append(f"{base}: {len(lengths)} stripe ends, {len(expected)} stripes")
            continue
        for index, (got, want) in enumerate(zip(lengths, expected)):
            if got != want:
                errors.append(f"{base} stripe {index}: {got} bytes in the output words, model {want}")
    return errors


class ModelTest(unittest.TestCase):
    def test_specification_examples_decode(self):
        for values, text in (SHORT_REPEAT_EXAMPLE, DIRECT_EXAMPLE, PATCHED_BASE_EXAMPLE, DELTA_EXAMPLE):
            self.assertEqual(model.decode(bytes.fromhex(text), False), values)

    def test_specification_examples_encode(self):
        for values, text in (SHORT_REPEAT_EXAMPLE, DIRECT_EXAMPLE, PATCHED_BASE_EXAMPLE):
            self.assertEqual(model.encode_stripe(values, False)[0].hex(), text)

    def test_round_trip(self):
        rng = random.Random(7)
        for trial in range(300):
            signed = trial % 2 == 0
            values = random_stripe(rng, signed)
            stream, runs = model.encode_stripe(values, signed)
            self.assertEqual(model.decode(stream, signed), values)
            self.assertEqual([(r.encoding, r.count, r.offset) for r in runs], model.decode_runs(stream, signed))
            self.assertTrue(all(1 <= r.count <= model.MAX_RUN for r in runs))

    def test_run_limits(self):
        values = list(range(1000, 1509)) + [5, 5, 5, 6]
        runs = model.encode_stripe(values, True)[1]
        self.assertEqual([(r.count, r.decide) for r in runs], [(509, 511), (3, 512), (1, -1)])
        runs = model.encode_stripe(list(range(1000, 1510)) + [5, 5, 5], True)[1]
        self.assertEqual([(r.count, r.decide) for r in runs], [(512, 511), (1, -1)])
        runs = model.encode_stripe([9] * 515, False)[1]
        self.assertEqual([(r.encoding, r.count) for r in runs], [(model.DELTA, 512), (model.SHORT_REPEAT, 3)])

    def test_unsigned_across_sign_bit(self):
        top = 1 << 63
        runs = model.encode_stripe([0, top, top + 1, top + 3], False)[1]
        self.assertEqual([r.encoding for r in runs], [model.DIRECT])

    def test_stripe_length(self):
        self.assertEqual(model.stripe_length([], True), 0)
        self.assertEqual(model.stripe_length(SHORT_REPEAT_EXAMPLE[0], False), 3)
        self.assertEqual(model.stripe_length(PATCHED_BASE_EXAMPLE[0], False), 28)

    def test_stripe_lengths_of_vectors(self):
        self.assertEqual(case_length_errors(CASES), [])

    def test_library(self):
        try:
            import check_library
        except ImportError as error:
            self.fail(f"check_library cannot be imported: {error}")
        if check_library.pa is None:
            self.fail("pyarrow is not importable, so the library comparison cannot run; "
                      "run this test with the model's venv (see model/README.rst)")
        result = check_library.run_checks(2024, False, False, limit=500)
        self.assertEqual(result["stripes"], 500)
        self.assertEqual(result["differences"], [])

    def test_library_sees_fault(self):
        import check_library
        if check_library.pa is None:
            self.fail("pyarrow is not importable, so the library comparison cannot run")
        result = check_library.run_checks(2024, True, False, limit=40)
        self.assertGreater(len(result["differences"]), 0)


if __name__ == "__main__":
    sys.exit(unittest.main())
