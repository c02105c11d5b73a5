"""Self-checks of the reference model; exits non-zero when any check fails."""

import random
import sys
from pathlib import Path

from nlc_model import (CoefficientSet, CompensationFilter, Estimator, Saturation, all_enables,
                       rnd)

ROOT = Path(__file__).resolve().parent.parent
TAPS = 4


def single(x, c2=0, c3=0, enables=None):
    coefficients = CoefficientSet(TAPS, [c2, 0, 0, 0], [c3, 0, 0, 0], enables)
    return CompensationFilter(TAPS).sample(x, coefficients)


def random_set(rng, enables=None):
    return CoefficientSet(TAPS, [rng.randrange(-2000, 2000) for _ in range(TAPS)],
                          [rng.randrange(-4000, 4000) for _ in range(TAPS)], enables)


def random_stream(rng, length=500):
    return [rng.randrange(-2048, 2048) for _ in range(length)]


# filter

def check_tie_rounds_up_to_even():
    assert single(64, c2=4096) == 64, single(64, c2=4096)


def check_tie_rounds_down_to_even():
    assert single(-64, c2=4096) == -64, single(-64, c2=4096)


def check_tie_rounds_to_even_not_up():
    # the two ties above also round half up, so an odd integer part is needed to tell them apart
    coefficients = CoefficientSet(TAPS, [0, 4096, 0, 0], [0] * TAPS)
    for x, expected in ((63, 62), (-63, -64)):
        compensation = CompensationFilter(TAPS)
        compensation.sample(64, coefficients)
        result = compensation.sample(x, coefficients)
        assert result == expected, (x, result)


def check_output_saturates():
    assert single(2047, c2=-32768) == 2047, single(2047, c2=-32768)
    assert single(-2048, c3=-32768) == -2048, single(-2048, c3=-32768)


def check_disabled_terms_are_zero():
    rng = random.Random(1)
    samples = random_stream(rng)
    coefficients = random_set(rng)

    everything_off = CoefficientSet(TAPS, coefficients.c2, coefficients.c3, 0)
    assert CompensationFilter(TAPS).run(samples, everything_off) == samples

    zero = [0] * TAPS
    for order_bit, zeroed in ((0, CoefficientSet(TAPS, zero, coefficients.c3)),
                              (1, CoefficientSet(TAPS, coefficients.c2, zero))):
        off = CoefficientSet(TAPS, coefficients.c2, coefficients.c3,
                             all_enables(TAPS) & ~(1 << order_bit))
        assert CompensationFilter(TAPS).run(samples, off) == \
            CompensationFilter(TAPS).run(samples, zeroed), f"order bit {order_bit}"

    for tap in range(TAPS):
        off = CoefficientSet(TAPS, coefficients.c2, coefficients.c3,
                             all_enables(TAPS) & ~(1 << (8 + tap)))
        c2, c3 = list(coefficients.c2), list(coefficients.c3)
        c2[tap] = c3[tap] = 0
        assert CompensationFilter(TAPS).run(samples, off) == \
            CompensationFilter(TAPS).run(samples, CoefficientSet(TAPS, c2, c3)), f"tap {tap}"


def check_cube_history_is_zero_while_order_3_is_off():
    # Samples corrected with order 3 off keep p3 = 0, so c3 at tap 1 sees zero for the sample before the swap.
    c3 = [0] * TAPS
    c3[1] = -16384
    on = CoefficientSet(TAPS, [0] * TAPS, c3)
    off = CoefficientSet(TAPS, [0] * TAPS, c3, all_enables(TAPS) & ~0b10)
    compensation = CompensationFilter(TAPS)
    compensation.sample(1024, off)
    assert compensation.sample(0, on) == 0
    compensation = CompensationFilter(TAPS)
    compensation.sample(1024, on)
    assert compensation.sample(0, on) == 256


def check_history_is_zero_after_reset():
    coefficients = CoefficientSet(TAPS, [0, 8192, 8192, 8192], [0, 8192, 8192, 8192])
    compensation = CompensationFilter(TAPS)
    compensation.run([2047] * 10, coefficients)
    compensation.reset()
    assert compensation.sample(100, coefficients) == 100


# estimator

def check_rnd_ties_toward_plus_infinity():
    assert [rnd(v, 1) for v in (-3, -1, 1, 3)] == [-1, 0, 1, 2]
    assert rnd(-(1 << 29), 30) == 0 and rnd(1 << 29, 30) == 1


def check_inverse_lambda():
    for lam in (0x3E000000, 0x3FBE76C9, 0x3FFFFFFF):
        estimator = Estimator(TAPS, lam=lam)
        exact = (1 << 60) / lam
        assert abs(estimator.inverse_lambda - exact) <= 0.5, hex(lam)


def check_dark_window_skips_every_update():
    rng = random.Random(2)
    estimator = Estimator(TAPS)
    reference = [rng.randrange(-16384, 16384) for _ in range(256)]
    samples = [rng.choice((-1, 0, 1)) for _ in range(256)]
    result = estimator.window(samples, reference)
    assert result.updates == 0 and result.skipped == 256 - TAPS + 1, vars(result)
    assert result.published is None and result.saturation is None
    assert estimator.w == [0] * 2 * TAPS
    assert estimator.p == Estimator(TAPS).p


def check_disabled_terms_untouched():
    rng = random.Random(3)
    enables = all_enables(TAPS) & ~0b10 & ~(1 << 9)
    estimator = Estimator(TAPS, enables=enables)
    reference = [rng.randrange(-16384, 16384) for _ in range(256)]
    samples = [rng.randrange(-1024, 1024) for _ in range(256)]
    result = estimator.window(samples, reference)
    assert result.published is not None
    assert result.published.c3 == [0] * TAPS and result.published.c2[1] == 0
    assert any(result.published.c2)

    fresh = Estimator(TAPS).p
    for j in [1] + list(range(TAPS, 2 * TAPS)):
        assert estimator.w[j] == 0
        assert estimator.p[j] == fresh[j], f"row {j}"
        assert [row[j] for row in estimator.p] == [row[j] for row in fresh], f"column {j}"


def check_saturation_discards_and_restarts():
    rng = random.Random(4)
    estimator = Estimator(TAPS, delta_inv=0x40000000)
    reference = [rng.randrange(-16384, 16384) for _ in range(16)]
    samples = [rng.choice((-2048, 2047)) for _ in range(16)]
    result = estimator.window(samples, reference)
    assert result.saturation is not None and result.published is None
    assert estimator.p == Estimator(TAPS, delta_inv=0x40000000).p
    assert estimator.w == [0] * 2 * TAPS


def check_update_raises_saturation():
    estimator = Estimator(TAPS, delta_inv=0x40000000)
    try:
        estimator.update([-2048] * TAPS, 0)
    except Saturation:
        return
    raise AssertionError("no saturation event")


# case files

def read_words(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py"), path.name
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_case_files_replay():
    paths = sorted((ROOT / "tests" / "cases").glob("est_*.mem"))
    assert paths, "no case files"
    for path in paths:
        words = iter(read_words(path))
        assert next(words) == 0x4E4C4301, path.name
        taps, lam, delta_inv, floor, enables, count = (next(words) for _ in range(6))

        reference = []
        for _ in range(1024):
            word = next(words)
            reference += [signed(word, 16), signed(word >> 16, 16)]

        estimator = Estimator(taps, lam, delta_inv, floor, enables)
        pending = CoefficientSet(taps, enables=enables).words()
        for index in range(count):
            length = next(words)
            samples = []
            for _ in range(length // 2):
                word = next(words)
                samples += [signed(word, 12), signed(word >> 12, 12)]
            flags = next(words)
            expected = [next(words) for _ in range(taps)]

            result = estimator.window(samples, reference)
            if result.published is not None:
                pending = result.published.words()
            assert flags == result.flags(), f"{path.name} window {index} flags"
            assert expected == pending, f"{path.name} window {index} pending set"

        assert next(words) == 0x4E4C43FF, path.name
        assert next(words, None) is None, path.name


def main():
    checks = [(name, function) for name, function in globals().items()
              if name.startswith("check_") and callable(function)]
    failed = 0
    for name, function in checks:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
