"""Writes the estimator cases tests/cases/est_*.mem for the TAPS set in rtl/nlc_pkg.sv.

A case file is read by $readmemh. It holds one 32-bit hex word per line, without 0x, and lines
starting with // are comments. The first comment line says that the file is generated.

    word          content
    0             4E4C4301, magic and version 1
    1             TAPS the case was generated for
    2             lambda, Q1.30 (WRITE_LAMBDA payload)
    3             delta_inv, Q8.23 (WRITE_DELTA_INV payload)
    4             floor, Q8.23 (WRITE_FLOOR payload)
    5             enables (WRITE_ENABLES payload, bit 0 order 2, bit 1 order 3, bit 8 + m tap m)
    6             W, the number of pilot windows that follow
    7 to 1030     the 1024 WRITE_REF payload words, sample 2i in bits 15:0 and 2i + 1 in 31:16, Q0.15

    then for each window, in order:
    L             number of samples in the window, even, 2 to 2048
    L/2 words     the window's pairs as in_data, sample 2k in bits 11:0 (lane 0), 2k + 1 in 23:12 (lane 1)
    flags         bit 0 a set is published after the window, bit 1 a saturation discard happens in it,
                  bits 31:16 the updates skipped under the floor in it (mod 2^16)
    TAPS words    the pending set expected in READ_COEFF after the window, word m = {c3[m], c2[m]}
                  (unchanged when nothing is published, all zero before the first publication)

    last          4E4C43FF

The testbench plays each case the same way. With both resets released it sends WRITE_LAMBDA,
WRITE_DELTA_INV, WRITE_FLOOR, WRITE_ENABLES (which restarts the estimator with P = delta_inv * I and
w = 0), WRITE_EVERY 1 and WRITE_REF, then an out-of-range WRITE_LAMBDA, WRITE_DELTA_INV and
WRITE_FLOOR, which must be refused and leave the case's values in use, and a RESTART. Each window is
then sent on its own, as a few valid pairs with
in_pilot low and random content, the window's pairs with in_pilot high, and more valid pairs with
in_pilot low. The bench waits until the estimator is idle and both banks are free (READ_STATUS state
word), reads READ_COEFF, and compares the pending words with the file and the published, discarded and
skipped counters with the flags. Windows go one at a time, so none is dropped, and P and w carry over
from one window to the next.
"""

import random
import re
import sys
from pathlib import Path

from nlc_model import (DELTA_INV_RESET, FLOOR_RESET, LAMBDA_RESET, SAMPLE_MAX, SAMPLE_MIN,
                       CoefficientSet, Estimator, all_enables, clip, rnd)

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"

MAGIC = 0x4E4C4301
END = 0x4E4C43FF
REFERENCE_LENGTH = 2048

# planted distortion, Q1.14, for up to 5 taps
PLANTED_C2 = [1311, -492, 246, -98, 49]
PLANTED_C3 = [2458, 819, -410, 164, -66]


def package_taps(path=ROOT / "rtl" / "nlc_pkg.sv"):
    match = re.search(r"^\s*parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", path.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"no TAPS parameter in {path}")
    return int(match.group(1))


def planted_set(taps):
    return CoefficientSet(taps, PLANTED_C2[:taps], PLANTED_C3[:taps])


def pilot(rng, length=REFERENCE_LENGTH, peak=1 << 14):
    """Uniform noise in Q0.15 with its peak at -6 dBFS."""
    return [rng.randrange(-peak, peak) for _ in range(length)]


def received(reference, planted, rng, noise=8):
    """Captured 12-bit samples that the planted set maps back onto the reference.

    Each sample is the integer whose exact filter sum lies nearest to the reference plus a little
    triangular noise (in Q0.15 LSBs), so the estimator can learn the planted set itself.
    """
    taps = planted.taps
    history = [0] * taps
    samples = []
    for s in reference:
        target = (s + rng.randint(-noise, noise) + rng.randint(-noise, noise)) << 32
        older = sum((planted.c2[m] * history[m - 1] ** 2 << 11) + planted.c3[m] * history[m - 1] ** 3
                    for m in range(1, taps))

        def excess(v):
            return (v << 36) - (planted.c2[0] * v * v << 11) - planted.c3[0] * v ** 3 - older - target

        v = clip(rnd(target + older, 36), SAMPLE_MIN, SAMPLE_MAX)
        for _ in range(16):
            step = rnd(excess(v), 36)
            if step == 0:
                break
            v = clip(v - step, SAMPLE_MIN, SAMPLE_MAX)
        for direction in (-1, 1):
            while (SAMPLE_MIN <= v + direction <= SAMPLE_MAX
                   and abs(excess(v + direction)) < abs(excess(v))):
                v += direction

        samples.append(v)
        history = [v] + history[:-1]
    return samples


def dark(rng, length):
    return [rng.choice((-1, 0, 1)) for _ in range(length)]


def full_scale(rng, length):
    return [rng.choice((SAMPLE_MIN, SAMPLE_MAX)) for _ in range(length)]


class Case:
    def __init__(self, name, taps, reference, windows, outcomes, lam=LAMBDA_RESET,
                 delta_inv=DELTA_INV_RESET, floor=FLOOR_RESET, enables=None):
        self.name = name
        self.taps = taps
        self.reference = reference
        self.windows = windows
        self.outcomes = outcomes
        self.lam = lam
        self.delta_inv = delta_inv
        self.floor = floor
        self.enables = all_enables(taps) if enables is None else enables


# cases

def est_planted(taps):
    rng = random.Random(101)
    reference = pilot(rng)
    windows = [received(reference[:320], planted_set(taps), rng) for _ in range(4)]
    return Case("est_planted", taps, reference, windows, ["published"] * 4)


def est_dark(taps):
    rng = random.Random(202)
    reference = pilot(rng)
    planted = planted_set(taps)
    windows = [received(reference[:256], planted, rng), dark(rng, 256),
               received(reference[:256], planted, rng)]
    return Case("est_dark", taps, reference, windows, ["published", "dark", "published"])


def est_saturate(taps):
    # A constant input excites one direction of P only, so the others grow by 1/lambda on every
    # update until P clips. Full-scale samples against delta_inv = 128 clip u'Pu on the first update.
    rng = random.Random(303)
    reference = pilot(rng)
    planted = planted_set(taps)
    windows = [received(reference[:256], planted, rng), [1024] * 512,
               full_scale(rng, 16), received(reference[:256], planted, rng)]
    return Case("est_saturate", taps, reference, windows,
                ["published", "discarded", "discarded", "published"],
                lam=0x3E000000, delta_inv=0x40000000)


def est_order2(taps):
    rng = random.Random(404)
    reference = pilot(rng)
    planted = planted_set(taps)
    windows = [received(reference[:256], planted, rng) for _ in range(2)]
    return Case("est_order2", taps, reference, windows, ["published"] * 2,
                lam=0x3FAE147B, delta_inv=0x20000000, enables=all_enables(taps) & ~0b10)


def est_long(taps):
    rng = random.Random(505)
    reference = pilot(rng)
    windows = [received(reference, planted_set(taps), rng)]
    return Case("est_long", taps, reference, windows, ["published"],
                lam=0x3FEF9DB2, delta_inv=0x00800000, floor=0x00000100)


CASES = [est_planted, est_dark, est_saturate, est_order2, est_long]


# file writing

def reference_words(reference):
    return [(reference[2 * i] & 0xFFFF) | ((reference[2 * i + 1] & 0xFFFF) << 16)
            for i in range(len(reference) // 2)]


def pair_words(samples):
    return [(samples[2 * k] & 0xFFF) | ((samples[2 * k + 1] & 0xFFF) << 12)
            for k in range(len(samples) // 2)]


def outcome_name(result, length, taps):
    if result.published is not None:
        return "published"
    if result.saturation is not None:
        return "discarded"
    if result.skipped == length - taps + 1:
        return "dark"
    return "nothing published"


def play(case):
    """Run the model over a case and return the per-window results and pending sets."""
    estimator = Estimator(case.taps, case.lam, case.delta_inv, case.floor, case.enables)
    pending = CoefficientSet(case.taps, enables=case.enables)
    outcome = []
    for index, samples in enumerate(case.windows):
        result = estimator.window(samples, case.reference)
        if result.published is not None:
            pending = result.published
        outcome.append((result, pending))

        # a case that no longer does what it was built for must not be written
        name = outcome_name(result, len(samples), case.taps)
        if name != case.outcomes[index]:
            sys.exit(f"{case.name} window {index}: {name}, expected {case.outcomes[index]}")
    return outcome


def write_case(case, directory=CASE_DIR):
    outcome = play(case)
    updates = sum(result.updates for result, _ in outcome)
    skipped = sum(result.skipped for result, _ in outcome)

    lines = ["// generated by model/gen_cases.py, do not edit",
             f"// {case.name}: TAPS {case.taps}, {len(case.windows)} windows, "
             f"{updates} updates, {skipped} skipped"]
    header = [MAGIC, case.taps, case.lam, case.delta_inv, case.floor, case.enables,
              len(case.windows)]
    lines += [f"{word:08x}" for word in header]
    lines += [f"{word:08x}" for word in reference_words(case.reference)]

    for index, (samples, (result, pending)) in enumerate(zip(case.windows, outcome)):
        assert len(samples) % 2 == 0 and 2 <= len(samples) <= REFERENCE_LENGTH
        lines.append(f"// window {index}")
        words = [len(samples)] + pair_words(samples) + [result.flags()] + pending.words()
        lines += [f"{word:08x}" for word in words]

    lines.append(f"{END:08x}")
    directory.mkdir(parents=True, exist_ok=True)
    (directory / f"{case.name}.mem").write_text("\n".join(lines) + "\n")
    return outcome


def main():
    taps = package_taps()
    total_updates = total_skipped = 0
    for build in CASES:
        case = build(taps)
        outcome = write_case(case)
        print(f"{case.name}: TAPS {taps}, lambda {case.lam:08x}, delta_inv {case.delta_inv:08x}, "
              f"floor {case.floor:08x}, enables {case.enables:04x}")
        for index, ((result, pending), samples) in enumerate(zip(outcome, case.windows)):
            state = outcome_name(result, len(samples), taps)
            if result.saturation:
                state += f" at {result.saturation}"
            print(f"  window {index}: {len(samples)} samples, {result.updates} updates, "
                  f"{result.skipped} skipped, {state}, pending c2 {pending.c2} c3 {pending.c3}")
            total_updates += result.updates
            total_skipped += result.skipped
    print(f"total: {total_updates} updates, {total_skipped} skipped")


if __name__ == "__main__":
    main()
