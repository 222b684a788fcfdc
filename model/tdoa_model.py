"""Lovebird-TDOA reference model"""

import math
from fractions import Fraction
from functools import lru_cache

ELEMENTS = 256
ROTATOR_STAGES = 12
CHAINS = 4
PANELS = 4
FIT_SHIFT = (40, 48, 60)
ANGLE_BITS = 20
TWIDDLE_ITERATIONS = 16
TWIDDLE_WORDS = 64

# Report flag bits
BIT_CALIBRATION = 18
BIT_ERROR = 19
FLAG_BITS = {"late": 20, "short": 21, "reset": 22, "timeout": 23, "overflow": 24}
BIT_SPAN = 25


# Integer helpers

def rsh(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def rdiv(x, d):
    return (2 * x + d) // (2 * d)


def sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return max(low, min(high, x))


def signed(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def round_half_up(value):
    return math.floor(value + 0.5)


def trunc_div(num, den):
    quotient = abs(num) // abs(den)
    return quotient if (num >= 0) == (den > 0) else -quotient


# Rotator constants

def angle_width(stages):
    if not 12 <= stages <= 16:
        raise ValueError(f"rotator stages must be 12 to 16, not {stages}")
    return stages + 3


@lru_cache(maxsize=None)
def atan_table(width, count):
    return tuple(round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << width)) for i in range(count))


def cordic_growth(count):
    growth = 1.0
    for i in range(count):
        growth *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return growth


@lru_cache(maxsize=None)
def rotator_atan(stages=ROTATOR_STAGES):
    return atan_table(angle_width(stages), stages)


@lru_cache(maxsize=None)
def rotator_gain(stages=ROTATOR_STAGES):
    angle_width(stages)
    return round_half_up(65536.0 / math.sqrt(2.0) / cordic_growth(stages))


@lru_cache(maxsize=None)
def fit_atan():
    return atan_table(ANGLE_BITS, TWIDDLE_ITERATIONS)


@lru_cache(maxsize=None)
def twiddle_start():
    return round_half_up((1 << 17) / cordic_growth(TWIDDLE_ITERATIONS))


# Phase accumulator

def phase_accumulator(P, S, D, count=ELEMENTS):
    phases = []
    phase = P & 0xFFFFFFFF
    step = S & 0xFFFFFFFF
    for _ in range(count):
        phases.append(phase)
        phase = (phase + step) & 0xFFFFFFFF
        step = (step + D) & 0xFFFFFFFF
    return phases


def rotator_angle(phi, stages=ROTATOR_STAGES):
    width = angle_width(stages)
    return rsh(phi & 0xFFFFFFFF, 32 - width) % (1 << width)


# CORDIC rotator

def rotate(i, q, theta, stages=ROTATOR_STAGES):
    width = angle_width(stages)
    atan = rotator_atan(stages)
    gain = rotator_gain(stages)

    # Split off the quadrant
    z = (-theta) % (1 << width)
    quadrant = ((z + (1 << (width - 3))) >> (width - 2)) % 4
    residual = signed(z - quadrant * (1 << (width - 2)), width)

    # Pre-rotate by quarter turns
    x = i * 4
    y = q * 4
    for _ in range(quadrant):
        x, y = -y, x

    # Micro-rotations
    for k in range(stages):
        if residual >= 0:
            x, y, residual = x - (y >> k), y + (x >> k), residual - atan[k]
        else:
            x, y, residual = x + (y >> k), y - (x >> k), residual + atan[k]

    # Correct the gain
    return sat(rsh(x * gain, 18), 16), sat(rsh(y * gain, 18), 16)


def rotate_element(i, q, phi, stages=ROTATOR_STAGES):
    return rotate(i, q, rotator_angle(phi, stages), stages)


# Twiddle table

def twiddle_entry(t):
    atan = fit_atan()
    x = twiddle_start()
    y = 0
    z = t << 12
    for k in range(TWIDDLE_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - atan[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + atan[k]
    cosine = max(0, min(16383, rsh(x, 4)))
    sine = max(0, min(16383, rsh(y, 4)))
    return cosine, sine


@lru_cache(maxsize=None)
def twiddle_table():
    words = []
    for t in range(TWIDDLE_WORDS):
        cosine, sine = twiddle_entry(t)
        words.append(cosine | (sine << 14))
    return tuple(words)


def twiddle(t, table=None):
    if table is None:
        table = twiddle_table()
    if not 0 <= t < 128:
        raise ValueError(f"twiddle index {t} out of range")
    word = table[t % 64]
    cosine = word & 0x3FFF
    sine = word >> 14
    if t < 64:
        return cosine, sine
    return -sine, cosine


# IFFT

def bitrev8(p):
    return int(f"{p:08b}"[::-1], 2)


def ifft_stage(points, stage, table=None):
    if table is None:
        table = twiddle_table()
    span = 128 >> stage
    result = list(points)
    for j in range(ELEMENTS):
        if j % (2 * span) >= span:
            continue
        (a_re, a_im), (b_re, b_im) = points[j], points[j + span]
        cosine, sine = twiddle((j % span) << stage, table)
        e_re = a_re - b_re
        e_im = a_im - b_im
        result[j] = (sat(rsh(a_re + b_re, 1), 16), sat(rsh(a_im + b_im, 1), 16))
        result[j + span] = (
            sat(rsh(e_re * cosine - e_im * sine, 14), 16),
            sat(rsh(e_re * sine + e_im * cosine, 14), 16),
        )
    return result


def ifft_positions(points, table=None):
    if len(points) != ELEMENTS:
        raise ValueError("the IFFT takes exactly 256 points")
    for re, im in points:
        if sat(re, 16) != re or sat(im, 16) != im:
            raise ValueError(f"IFFT input ({re}, {im}) is not 16-bit")
    if table is None:
        table = twiddle_table()
    for stage in range(8):
        points = ifft_stage(points, stage, table)
    return points


def ifft(points, table=None):
    positions = ifft_positions(points, table)
    bins = [None] * ELEMENTS
    for p, value in enumerate(positions):
        bins[bitrev8(p)] = value
    return bins


# Delay profile and first-path search

def profile(lanes):
    bins = []
    for n in range(ELEMENTS):
        power = sum(lane[n][0] ** 2 + lane[n][1] ** 2 for lane in lanes)
        bins.append(min(power, 0xFFFFFFFF))
    return bins, max(bins)


def profile_words(bins):
    words = []
    for w in range(ELEMENTS // 4):
        words.append(sum(bins[4 * w + lane] << (32 * lane) for lane in range(4)))
    return words


def first_path(bins, threshold):
    peak = max(bins)
    limit = (peak * threshold) >> 8

    def window(w):
        return bins[(w + 224) % ELEMENTS]

    # Find the first crossing
    w = 0
    while window(w) < limit:
        w += 1

    # Climb to the local maximum
    while w < 255 and window(w + 1) > window(w):
        w += 1

    # Interpolate
    n = (w + 224) % ELEMENTS
    before = bins[(n - 1) % ELEMENTS]
    centre = bins[n]
    after = bins[(n + 1) % ELEMENTS]
    num = after - before
    den = 2 * centre - before - after
    frac = 0 if den <= 0 else max(-64, min(64, trunc_div(64 * num, den)))
    return {
        "peak": peak,
        "limit": limit,
        "position": w,
        "bin": n,
        "frac": frac,
        "delay": (w - 32) * 128 + frac,
    }


def search(bins, threshold):
    result = first_path(bins, threshold)
    return result["delay"], result["peak"] >> 16


# Vectoring CORDIC and fit

def vector_angle(i, q):
    atan = fit_atan()
    if i < 0:
        x, y, z = -i, -q, 1 << 19
    else:
        x, y, z = i, q, 0
    for k in range(TWIDDLE_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + atan[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - atan[k]
    return rsh(z % (1 << ANGLE_BITS), 4) % (1 << 16)


def unwrap(angles):
    unwrapped = [signed(angles[0], 16)]
    for k in range(1, len(angles)):
        unwrapped.append(unwrapped[-1] + signed(angles[k] - angles[k - 1], 16))
    return unwrapped


def moments(unwrapped):
    m0 = sum(unwrapped)
    m1 = sum(k * u for k, u in enumerate(unwrapped))
    m2 = sum(k * k * u for k, u in enumerate(unwrapped))
    return m0, m1, m2


def _inverse3(matrix):
    size = 3
    work = [list(row) + [Fraction(int(r == c)) for c in range(size)] for r, row in enumerate(matrix)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if work[r][col] != 0)
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [v / scale for v in work[col]]
        for r in range(size):
            if r != col and work[r][col] != 0:
                factor = work[r][col]
                work[r] = [v - factor * p for v, p in zip(work[r], work[col])]
    return [row[size:] for row in work]


def normal_inverse():
    sums = [Fraction(sum(k ** power for k in range(ELEMENTS))) for power in range(5)]
    return _inverse3([[sums[r + c] for c in range(3)] for r in range(3)])


def fit_constants():
    inverse = normal_inverse()
    constants = []
    for r in range(3):
        row = []
        for c in range(3):
            scaled = inverse[r][c] * (1 << FIT_SHIFT[r])
            row.append(math.floor(scaled + Fraction(1, 2)))
        constants.append(row)
    return constants


_FIT_CONSTANTS = fit_constants()


def fit_moments(m0, m1, m2):
    g = _FIT_CONSTANTS
    alpha = rsh(g[0][0] * m0 + g[0][1] * m1 + g[0][2] * m2, 24)
    beta = rsh(g[1][0] * m0 + g[1][1] * m1 + g[1][2] * m2, 32)
    gamma = rsh(g[2][0] * m0 + g[2][1] * m1 + g[2][2] * m2, 32)
    return alpha, beta, gamma


def fit(angles):
    if len(angles) != ELEMENTS:
        raise ValueError("the fit takes exactly 256 angles")
    return fit_moments(*moments(unwrap(angles)))


def refer(alpha, beta, gamma, s, m):
    c = sat(rdiv(gamma, m * m), 32)
    b = sat(rdiv(beta, m) - rsh(2 * c * s, 12), 32)
    a = (alpha - b * s - rsh(c * s * s, 12)) % (1 << 32)
    return a, b, c


def report_terms(a, b, c):
    return a >> 20, sat(b >> 12, 16), sat(c >> 16, 8)


# Conversion at arm

def convert(a, b, c, s, m, seq_phase=0, seq_step=0, seq_second=0):
    P = a + b * s + rsh(c * s * s, 12) + seq_phase
    S = m * b + rsh(2 * c * s * m, 12) + rsh(c * m * m, 12) + seq_step
    D = rsh(2 * c * m * m, 12) + seq_second
    return P % (1 << 32), S % (1 << 32), D % (1 << 32)


def span_inside(s, m, kept_s, kept_m):
    return kept_s <= s and s + 255 * m <= kept_s + 255 * kept_m


# Panel stream and picker

def pack_lanes(lanes):
    word = 0
    for c, (i, q) in enumerate(lanes):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * c)
    return word


def unpack_lanes(word):
    lanes = []
    for c in range(CHAINS):
        lane = (word >> (32 * c)) & 0xFFFFFFFF
        lanes.append((signed(lane, 16), signed(lane >> 16, 16)))
    return lanes


def symbol_starts(beats):
    starts = []
    begin = True
    for index, (_, last, user) in enumerate(beats):
        if begin:
            starts.append((index, user & 0xFF))
        begin = bool(last)
    return starts


def pick(beats, symbol, start, comb, armed_at=0):
    flags = {"late": False, "short": False, "ended": False}
    elements = []

    # Answer late if the armed symbol is the one under way
    starts = symbol_starts(beats)
    earlier = [user for index, user in starts if index < armed_at]
    if earlier and earlier[-1] == symbol:
        flags["late"] = True
        flags["ended"] = True
        return elements, flags, 0

    # Find the armed symbol
    begin = next((index for index, user in starts if index >= armed_at and user == symbol), None)
    if begin is None:
        return elements, flags, 0

    # Keep every comb-th element from the start
    wanted = start
    for offset, (data, last, _) in enumerate(beats[begin:]):
        if offset == wanted:
            elements.append(unpack_lanes(data))
            wanted += comb
            if len(elements) == ELEMENTS:
                flags["ended"] = True
                break
        if last:
            flags["short"] = True
            flags["ended"] = True
            break
    return elements, flags, len(elements)


# Descriptor and report beats

def encode_descriptor(kind, symbol, start, comb, threshold, tag, seq_phase=0, seq_step=0, seq_second=0):
    if not 1 <= comb <= 4:
        raise ValueError(f"comb must be 1 to 4, not {comb}")
    beat0 = (
        (kind & 0x3)
        | ((symbol & 0xFF) << 2)
        | ((start & 0x3FF) << 10)
        | (((comb - 1) & 0x3) << 20)
        | ((threshold & 0xFF) << 22)
        | ((tag & 0xFFFF) << 32)
    )
    beat1 = (seq_phase & 0xFFFFFFFF) | ((seq_step & 0xFFFFFFFF) << 32)
    beat2 = seq_second & 0xFFFFFFFF
    return [(beat0, False), (beat1, False), (beat2, True)]


def decode_descriptor(beats):
    beat0 = beats[0][0]
    fields = {
        "kind": beat0 & 0x3,
        "symbol": (beat0 >> 2) & 0xFF,
        "start": (beat0 >> 10) & 0x3FF,
        "comb": ((beat0 >> 20) & 0x3) + 1,
        "threshold": (beat0 >> 22) & 0xFF,
        "tag": (beat0 >> 32) & 0xFFFF,
        "seq_phase": 0,
        "seq_step": 0,
        "seq_second": 0,
    }
    if len(beats) > 1:
        fields["seq_phase"] = beats[1][0] & 0xFFFFFFFF
        fields["seq_step"] = (beats[1][0] >> 32) & 0xFFFFFFFF
    if len(beats) > 2:
        fields["seq_second"] = beats[2][0] & 0xFFFFFFFF
    lasts = [bool(last) for _, last in beats]
    fields["valid"] = fields["kind"] in (0, 1) and lasts == [False, False, True]
    return fields


def _flag_bits(flags):
    word = 0
    for name, bit in FLAG_BITS.items():
        if flags.get(name):
            word |= 1 << bit
    if word:
        word |= 1 << BIT_ERROR
    return word


def encode_sounding_report(tag, panel, flags, span, delay, peak_field):
    word = (tag & 0xFFFF) | ((panel & 0x3) << 16) | _flag_bits(flags)
    if span:
        word |= 1 << BIT_SPAN
    word |= (delay & 0xFFFF) << 32
    word |= (peak_field & 0xFFFF) << 48
    return word


def encode_calibration_report(tag, panel, chain, flags, phase, delay, curvature):
    word = (tag & 0xFFFF) | ((panel & 0x3) << 16) | (1 << BIT_CALIBRATION) | _flag_bits(flags)
    word |= (chain & 0x3) << 25
    word |= (phase & 0xFFF) << 28
    word |= (delay & 0xFFFF) << 40
    word |= (curvature & 0xFF) << 56
    return word


def encode_error_report(tag):
    return (tag & 0xFFFF) | (1 << BIT_ERROR)


def decode_report(word):
    fields = {
        "tag": word & 0xFFFF,
        "panel": (word >> 16) & 0x3,
        "calibration": bool((word >> BIT_CALIBRATION) & 1),
        "error": bool((word >> BIT_ERROR) & 1),
    }
    for name, bit in FLAG_BITS.items():
        fields[name] = bool((word >> bit) & 1)
    if fields["calibration"]:
        fields["chain"] = (word >> 25) & 0x3
        fields["phase"] = (word >> 28) & 0xFFF
        fields["delay"] = signed(word >> 40, 16)
        fields["curvature"] = signed(word >> 56, 8)
    else:
        fields["span"] = bool((word >> BIT_SPAN) & 1)
        fields["delay"] = signed(word >> 32, 16)
        fields["peak"] = (word >> 48) & 0xFFFF
    return fields


def defined_mask(word):
    if not (word >> BIT_ERROR) & 1:
        return (1 << 64) - 1
    if (word >> BIT_CALIBRATION) & 1:
        return (1 << 28) - 1
    return (1 << 32) - 1


# Block model

class TdoaModel:
    def __init__(self, rotator_stages=ROTATOR_STAGES):
        angle_width(rotator_stages)
        self.rotator_stages = rotator_stages
        self.table = twiddle_table()
        self.reset()

    def reset(self):
        self.kept = [
            {"valid": False, "s": 0, "m": 1, "terms": [(0, 0, 0)] * CHAINS}
            for _ in range(PANELS)
        ]
        self.occasions = 0
        self.error_reports = 0
        self.trace = None

    def calibrated(self):
        return sum(1 << p for p in range(PANELS) if self.kept[p]["valid"])

    def status(self):
        return 1 | (self.calibrated() << 4)

    def occasions_register(self):
        return (self.occasions & 0xFFFF) | ((self.error_reports & 0xFFFF) << 16)

    def panel_terms(self, panel, start, comb, seq_phase, seq_step, seq_second, zero):
        kept = self.kept[panel]
        terms = []
        for chain in range(CHAINS):
            a, b, c = (0, 0, 0) if zero or not kept["valid"] else kept["terms"][chain]
            terms.append(convert(a, b, c, start, comb, seq_phase, seq_step, seq_second))
        span = not kept["valid"] or not span_inside(start, comb, kept["s"], kept["m"])
        return terms, span

    def capture(self, elements, terms):
        captured = [[None] * ELEMENTS for _ in range(CHAINS)]
        for chain in range(CHAINS):
            phases = phase_accumulator(*terms[chain])
            for k, lanes in enumerate(elements):
                i, q = lanes[chain]
                captured[chain][k] = rotate_element(i, q, phases[k], self.rotator_stages)
        return captured

    def occasion(self, descriptor_beats, panel_beats, armed_at=(0, 0, 0, 0), panel_flags=None):
        descriptor = decode_descriptor(descriptor_beats)
        trace = {"descriptor": descriptor, "panels": []}
        self.trace = trace

        # Refuse a bad descriptor
        if not descriptor["valid"]:
            self.error_reports += 1
            return [(encode_error_report(descriptor["tag"]), True)]

        calibration = descriptor["kind"] == 1
        start = descriptor["start"]
        comb = descriptor["comb"]
        reports = []
        fits = []
        for panel in range(PANELS):
            extra = (panel_flags or [{}] * PANELS)[panel] or {}

            # Pick and rotate
            terms, span = self.panel_terms(
                panel, start, comb, descriptor["seq_phase"], descriptor["seq_step"],
                descriptor["seq_second"], calibration)
            elements, picked, count = pick(
                panel_beats[panel], descriptor["symbol"], start, comb, armed_at[panel])
            flags = {
                "late": picked["late"],
                "short": picked["short"],
                "reset": bool(extra.get("reset")),
                "timeout": bool(extra.get("timeout")) or not picked["ended"],
                "overflow": bool(extra.get("overflow")),
            }
            failed = any(flags.values())
            captured = self.capture(elements, terms) if count == ELEMENTS else None
            record = {"terms": terms, "span": span, "flags": flags, "count": count,
                      "elements": elements, "captured": captured}
            trace["panels"].append(record)

            # Calibration: fit every chain
            if calibration:
                results = []
                for chain in range(CHAINS):
                    if failed:
                        results.append((0, 0, 0))
                        continue
                    angles = [vector_angle(i, q) for i, q in captured[chain]]
                    results.append(refer(*fit(angles), start, comb))
                record["fit"] = results
                fits.append((failed, results))
                for chain, (a, b, c) in enumerate(results):
                    phase, delay, curvature = report_terms(a, b, c)
                    word = encode_calibration_report(
                        descriptor["tag"], panel, chain, flags, phase, delay, curvature)
                    reports.append(word)
                continue

            # Sounding: profile and search
            if failed:
                delay, peak_field = 0, 0
            else:
                bins_per_chain = [ifft(captured[chain], self.table) for chain in range(CHAINS)]
                bins, _ = profile(bins_per_chain)
                record["bins"] = bins
                record["search"] = first_path(bins, descriptor["threshold"])
                delay, peak_field = search(bins, descriptor["threshold"])
            reports.append(encode_sounding_report(
                descriptor["tag"], panel, flags, span, delay, peak_field))

        # Keep the terms of clean panels
        if calibration:
            for panel, (failed, results) in enumerate(fits):
                if not failed:
                    self.kept[panel] = {"valid": True, "s": start, "m": comb, "terms": results}

        self.occasions += 1
        self.error_reports += sum(1 for word in reports if (word >> BIT_ERROR) & 1)
        return [(word, index == len(reports) - 1) for index, word in enumerate(reports)]
