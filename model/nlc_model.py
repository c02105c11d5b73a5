"""Bit-exact model of the Palencia-NLC compensation filter and its RLS estimator.

Every value is a plain Python int in the chip's fixed-point format, so the model and the RTL
must agree bit for bit. The filter corrects one sample at a time with the set that was active
for its pair, and the estimator runs one captured window at a time with P and w kept between
windows.
"""

SAMPLE_MIN, SAMPLE_MAX = -2048, 2047
COEFF_MIN, COEFF_MAX = -(1 << 15), (1 << 15) - 1
WORD_MIN, WORD_MAX = -(1 << 31), (1 << 31) - 1

LAMBDA_RESET = 0x3FBE76C9
DELTA_INV_RESET = 0x08000000
FLOOR_RESET = 0x00000400

LAMBDA_RANGE = (0x3E000000, 0x3FFFFFFF)
DELTA_INV_RANGE = (0x00800000, 0x40000000)
FLOOR_RANGE = (0, 0x7FFFFFFF)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clip(value, low, high):
    return min(max(value, low), high)


def round_half_even(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def all_enables(taps):
    return 0b11 | (((1 << taps) - 1) << 8)


def term_enabled(enables, order, tap):
    return bool((enables >> (order - 2)) & 1 and (enables >> (8 + tap)) & 1)


class CoefficientSet:
    def __init__(self, taps, c2=None, c3=None, enables=None):
        self.taps = taps
        self.c2 = list(c2) if c2 is not None else [0] * taps
        self.c3 = list(c3) if c3 is not None else [0] * taps
        self.enables = all_enables(taps) if enables is None else enables

    def words(self):
        return [((c3 & 0xFFFF) << 16) | (c2 & 0xFFFF) for c2, c3 in zip(self.c2, self.c3)]

    def __eq__(self, other):
        return (self.c2, self.c3, self.enables) == (other.c2, other.c3, other.enables)

    def __repr__(self):
        return f"CoefficientSet(c2={self.c2}, c3={self.c3}, enables={self.enables:#06x})"


class CompensationFilter:
    """Corrects one sample at a time.

    A sample corrected with order 3 disabled keeps p3 = 0 in the history, so when order 3 is
    enabled again the older taps of the first samples read zero for it (plan, Arithmetic).
    """

    def __init__(self, taps):
        self.taps = taps
        self.reset()

    def reset(self):
        self.history = [(0, 0)] * self.taps

    def sample(self, x, coefficients):
        cube = x * x * x if (coefficients.enables >> 1) & 1 else 0
        self.history = [(x, cube)] + self.history[:-1]

        total = x << 36
        for m, (past, past_cube) in enumerate(self.history):
            if term_enabled(coefficients.enables, 2, m):
                total -= (coefficients.c2[m] * past * past) << 11
            if term_enabled(coefficients.enables, 3, m):
                total -= coefficients.c3[m] * past_cube

        return clip(round_half_even(total, 36), SAMPLE_MIN, SAMPLE_MAX)

    def pair(self, lane0, lane1, coefficients):
        return self.sample(lane0, coefficients), self.sample(lane1, coefficients)

    def run(self, samples, coefficients):
        return [self.sample(x, coefficients) for x in samples]


class Saturation(Exception):
    def __init__(self, step):
        super().__init__(step)
        self.step = step


class WindowResult:
    def __init__(self):
        self.updates = 0
        self.skipped = 0
        self.saturation = None
        self.published = None

    def flags(self):
        return (int(self.published is not None)
                | (int(self.saturation is not None) << 1)
                | ((self.skipped & 0xFFFF) << 16))


class Estimator:
    def __init__(self, taps, lam=LAMBDA_RESET, delta_inv=DELTA_INV_RESET,
                 floor=FLOOR_RESET, enables=None):
        for name, value, (low, high) in (("lambda", lam, LAMBDA_RANGE),
                                         ("delta_inv", delta_inv, DELTA_INV_RANGE),
                                         ("floor", floor, FLOOR_RANGE)):
            if not low <= value <= high:
                raise ValueError(f"{name} {value:#x} outside {low:#x}..{high:#x}")

        self.taps = taps
        self.size = 2 * taps
        self.lam = lam
        self.delta_inv = delta_inv
        self.floor = floor
        self.enables = all_enables(taps) if enables is None else enables
        self.terms = [j for j in range(self.size)
                      if term_enabled(self.enables, 2 + j // taps, j % taps)]
        self.peak = dict.fromkeys(("P", "pi", "a", "D", "gamma", "k", "e", "w"), 0)
        self.restart()

    def restart(self):
        self.inverse_lambda = ((1 << 61) + self.lam) // (2 * self.lam)
        self.p = [[self.delta_inv if i == j else 0 for j in range(self.size)]
                  for i in range(self.size)]
        self.w = [0] * self.size
        self.peak["P"] = max(self.peak["P"], self.delta_inv)

    def sat(self, value, step):
        if not WORD_MIN <= value <= WORD_MAX:
            raise Saturation(step)
        self.peak[step] = max(self.peak[step], abs(value))
        return value

    def update(self, x, s):
        """One update for the samples x[m] = y[i - m] and the reference s[i]; False when skipped."""
        taps, terms, p, w = self.taps, self.terms, self.p, self.w
        sat = self.sat

        # regressors and desired value
        u = [0] * self.size
        for m in range(taps):
            u[m] = (x[m] * x[m]) << 8
            u[taps + m] = rnd(x[m] * x[m] * x[m], 3)
        d = (x[0] << 19) - (s << 15)

        # pi = P u and the floor test
        pi = [0] * self.size
        for i in terms:
            pi[i] = sat(rnd(sum(p[i][j] * u[j] for j in terms), 30), "pi")

        a = sum(u[j] * pi[j] for j in terms)
        if sat(rnd(a, 30), "a") < self.floor:
            return False

        # gain
        denominator = sat(rnd(a + (self.lam << 23), 30), "D")
        if denominator <= 0:
            raise Saturation("gamma")
        gamma = ((1 << 54) + denominator) // (2 * denominator)
        if gamma >= 1 << 31:
            raise Saturation("gamma")
        self.peak["gamma"] = max(self.peak["gamma"], gamma)

        k = [0] * self.size
        for i in terms:
            k[i] = sat(rnd(pi[i] * gamma, 30), "k")

        # error and weights
        e = sat(rnd((d << 30) - sum(w[j] * u[j] for j in terms), 30), "e")

        for i in terms:
            w[i] = sat(rnd((w[i] << 23) + k[i] * e, 23), "w")

        # upper triangle of P, mirrored
        for index, i in enumerate(terms):
            for j in terms[index:]:
                t = sat(rnd((p[i][j] << 23) - k[i] * pi[j], 23), "P")
                p[i][j] = p[j][i] = sat(rnd(t * self.inverse_lambda, 30), "P")

        return True

    def publish(self):
        c2, c3 = [0] * self.taps, [0] * self.taps
        for j in self.terms:
            value = clip(rnd(self.w[j], 16), COEFF_MIN, COEFF_MAX)
            if j < self.taps:
                c2[j] = value
            else:
                c3[j - self.taps] = value
        return CoefficientSet(self.taps, c2, c3, self.enables)

    def window(self, y, s):
        """Run one captured window y against the reference s."""
        result = WindowResult()
        for i in range(self.taps - 1, len(y)):
            x = [y[i - m] for m in range(self.taps)]
            try:
                if self.update(x, s[i]):
                    result.updates += 1
                else:
                    result.skipped += 1
            except Saturation as event:
                result.saturation = event.step
                self.restart()
                return result

        if result.updates:
            result.published = self.publish()
        return result
