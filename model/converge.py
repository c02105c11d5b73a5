"""Long model runs: convergence on the planted distortion, format peaks, and the dark window."""

import math
import random

from gen_cases import dark, package_taps, pilot, planted_set, received
from nlc_model import CoefficientSet, CompensationFilter, Estimator

WINDOW = 2048
WINDOWS = 20


def error_dbfs(samples, reference, coefficients):
    """Error power of the corrected window against the pilot, in dB of full scale."""
    corrected = CompensationFilter(coefficients.taps).run(samples, coefficients)
    power = sum((16 * z - s) ** 2 for z, s in zip(corrected, reference)) / len(reference)
    return 10 * math.log10(power / 2 ** 30) if power else -math.inf


def converge(taps):
    rng = random.Random(606)
    reference = pilot(rng)
    planted = planted_set(taps)
    estimator = Estimator(taps)
    zero = CoefficientSet(taps)
    active = zero

    print(f"convergence: TAPS {taps}, {WINDOWS} windows of {WINDOW} samples, "
          f"lambda {estimator.lam:08x}, delta_inv {estimator.delta_inv:08x}, floor {estimator.floor:08x}")
    print(f"planted c2 {planted.c2} c3 {planted.c3}")

    # each window is corrected with the set that is active during it, learned up to the window before
    skipped = discarded = 0
    for index in range(WINDOWS + 1):
        samples = received(reference, planted, rng)
        before = error_dbfs(samples, reference, zero)
        after = error_dbfs(samples, reference, active)
        print(f"window {index:2d}: error {before:6.1f} dBFS uncorrected, {after:6.1f} dBFS corrected, "
              f"drop {before - after:5.1f} dB")
        if index == WINDOWS:
            ideal = error_dbfs(samples, reference, planted)
            print(f"window {index:2d}: error {ideal:6.1f} dBFS with the planted set")
            break

        result = estimator.window(samples, reference)
        if index == 0:
            first = dict(estimator.peak)
            estimator.peak = dict.fromkeys(first, 0)
        skipped += result.skipped
        discarded += result.saturation is not None
        if result.published is not None:
            active = result.published

    print(f"learned c2 {active.c2} c3 {active.c3}")
    print(f"updates skipped {skipped}, sets discarded {discarded}")

    for label, peak in (("window 0", first), (f"windows 1 to {WINDOWS - 1}", estimator.peak)):
        print(f"{label}: max |P| {peak['P'] / 2 ** 23:.6f}, max |pi| {peak['pi'] / 2 ** 23:.6f}, "
              f"max |k| {peak['k'] / 2 ** 23:.6f}, max D {peak['D'] / 2 ** 23:.6f} (Q8.23, limit 256)")
        print(f"{label}: max |w| {peak['w'] / 2 ** 30:.6f}, max |e| {peak['e'] / 2 ** 30:.6f}, "
              f"max gamma {peak['gamma'] / 2 ** 30:.6f} (Q1.30, limit 2)")


def dark_window(taps, floor):
    rng = random.Random(707)
    reference = pilot(rng)
    planted = planted_set(taps)
    estimator = Estimator(taps, floor=floor)
    active, active_source = CoefficientSet(taps), "reset"
    ready = False

    print(f"dark window: TAPS {taps}, windows of {WINDOW} samples, floor {floor:08x}")
    for index, kind in enumerate(["normal", "normal", "normal", "dark", "normal", "normal"]):
        samples = received(reference, planted, rng) if kind == "normal" else dark(rng, WINDOW)

        # a ready set swaps in at the boundary pair
        if ready:
            active, active_source, ready = pending, pending_source, False
        error = error_dbfs(samples, reference, active) if kind == "normal" else None

        state = ([row[:] for row in estimator.p], estimator.w[:])
        result = estimator.window(samples, reference)
        unchanged = state == (estimator.p, estimator.w)

        if result.published is not None:
            pending, pending_source, ready = result.published, f"window {index}", True
        outcome = ("published" if result.published is not None
                   else f"discarded ({result.saturation})" if result.saturation else "nothing published")
        line = (f"window {index} {kind}: {result.updates} updates, {result.skipped} skipped, {outcome}, "
                f"P and w {'unchanged' if unchanged else 'changed'}")
        if error is not None:
            line += f", error {error:6.1f} dBFS with the set from {active_source}"
        print(line)


def main():
    taps = package_taps()
    converge(taps)
    print()
    dark_window(taps, Estimator(taps).floor)
    print()
    dark_window(taps, 0)


if __name__ == "__main__":
    main()
