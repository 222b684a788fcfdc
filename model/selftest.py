"""Model self-test"""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

import numpy

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.tdoa_model import (  # noqa: E402
    ELEMENTS, FIT_SHIFT, TdoaModel, cordic_growth, decode_report, encode_calibration_report,
    encode_descriptor, encode_sounding_report, fit_constants, ifft, normal_inverse, pack_lanes,
    phase_accumulator, pick, rotate, rotator_atan, rotator_gain, twiddle_entry, twiddle_start,
    vector_angle,
)

TURN = 1 << 32

# Rotator error bound in output LSB, by stage count
ROTATOR_BOUND = {12: 40, 13: 16, 14: 8, 15: 4, 16: 4}
VECTOR_BOUND = 6
IFFT_BOUND = 4
HALF_BIN_BOUND = 2
TWIDDLE_BOUND = 1
FLAT_BOUND = 0.005
FIT_SLOPE_BOUND = 2
ARMED_SYMBOL = 7


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail=""):
        status = "ok" if passed else "FAIL"
        print(f"  {name}: {status}{' (' + detail + ')' if detail else ''}", flush=True)
        if not passed:
            self.failures.append(name)


def section(title):
    print(title, flush=True)


# Stream helpers

def filler(rng):
    return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(4)]


def symbol_beats(user, length, start, comb, element, rng):
    beats = []
    for index in range(length):
        offset = index - start
        k = offset // comb
        if offset >= 0 and offset % comb == 0 and k < ELEMENTS:
            lanes = [element(k, index, chain) for chain in range(4)]
        else:
            lanes = filler(rng)
        beats.append((pack_lanes(lanes), index == length - 1, user))
    return beats


def panel_stream(start, comb, element, rng, length=2100, armed_length=None):
    leading = symbol_beats(ARMED_SYMBOL - 1, 40, 0, 1, lambda k, n, c: (0, 0), rng)
    armed = symbol_beats(ARMED_SYMBOL, armed_length or length, start, comb, element, rng)
    trailing = symbol_beats(ARMED_SYMBOL + 1, 10, 0, 1, lambda k, n, c: (0, 0), rng)
    return leading + armed + trailing


def to_element(value):
    return (max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag))))


def sequence_turns(k, seq_phase, seq_step, seq_second):
    return (seq_phase + k * seq_step + seq_second * k * (k - 1) // 2) / TURN


def delay_element(delay_bins, amplitude, seq):
    def element(k, index, chain):
        turns = -k * delay_bins / ELEMENTS + sequence_turns(k, *seq) + 0.1 * chain
        return to_element(amplitude * cmath.exp(2j * math.pi * turns))
    return element


# Checks

def check_constants(checker):
    section("constants")
    worst = 0.5
    values = []
    for width in range(15, 21):
        values += [math.atan(2.0 ** -i) / (2 * math.pi) * (1 << width) for i in range(16)]
    for stages in range(12, 17):
        values.append(65536.0 / math.sqrt(2.0) / cordic_growth(stages))
    values.append((1 << 17) / cordic_growth(16))
    for value in values:
        worst = min(worst, abs(value - math.floor(value) - 0.5))
    checker.check("no float constant near a rounding tie", worst > 1e-6, f"closest {worst:.3g}")

    inverse = normal_inverse()
    ties = [inverse[r][c] * (1 << FIT_SHIFT[r]) for r in range(3) for c in range(3)]
    exact = all((value - math.floor(value)) != 0.5 for value in ties)
    checker.check("fit constants are not ties", exact, f"g(0,0) = {fit_constants()[0][0]}")

    first = all(rotator_atan(stages)[0] == 1 << stages for stages in range(12, 17))
    checker.check("a(0) is one eighth turn for 12 to 16 stages", first)


def check_twiddles(checker):
    section("twiddle table")
    worst = 0.0
    for t in range(64):
        cosine, sine = twiddle_entry(t)
        angle = 2 * math.pi * t / 256
        worst = max(worst, abs(cosine - 8192 * math.cos(angle)), abs(sine - 8192 * math.sin(angle)))
    checker.check(f"64 entries against cos and sin within {TWIDDLE_BOUND} LSB", worst <= TWIDDLE_BOUND,
                  f"worst {worst:.2f} LSB, start value {twiddle_start()}")


def check_accumulator(checker, rng):
    section("phase accumulator")
    passed = True
    for _ in range(20):
        P, S, D = (rng.randrange(TURN) for _ in range(3))
        phases = phase_accumulator(P, S, D)
        expected = [(P + k * S + D * k * (k - 1) // 2) % TURN for k in range(ELEMENTS)]
        passed &= phases == expected
    checker.check("20 random term sets against the closed form", passed)


def check_rotator(checker, rng):
    section("rotator against floating-point rotation by minus theta, divided by sqrt(2)")
    for stages in range(12, 17):
        width = stages + 3
        worst = 0.0
        for trial in range(4000):
            if trial < 64:
                i, q = rng.choice([(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)])
            else:
                i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
            theta = rng.randrange(1 << width)
            out = rotate(i, q, theta, stages)
            exact = complex(i, q) * cmath.exp(-2j * math.pi * theta / (1 << width)) / math.sqrt(2)
            exact = complex(max(-32768, min(32767, exact.real)), max(-32768, min(32767, exact.imag)))
            worst = max(worst, abs(out[0] - exact.real), abs(out[1] - exact.imag))
        bound = ROTATOR_BOUND[stages]
        checker.check(f"{stages} stages, K = {rotator_gain(stages)}, within {bound} LSB",
                      worst <= bound, f"worst {worst:.2f} LSB over 4000 elements")


def check_vectoring(checker, rng):
    section("vectoring CORDIC against atan2")
    worst = 0.0
    count = 0
    while count < 5000:
        i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        if abs(complex(i, q)) < 8192:
            continue
        count += 1
        exact = (math.atan2(q, i) / (2 * math.pi)) % 1.0 * 65536
        error = (vector_angle(i, q) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    checker.check(f"5000 elements of magnitude 8192 or more within {VECTOR_BOUND} LSB of 2^-16 turn",
                  worst <= VECTOR_BOUND, f"worst {worst:.2f}")


def check_ifft(checker, rng):
    section("IFFT against numpy.fft.ifft")
    worst = 0.0
    for trial in range(20):
        points = []
        for _ in range(ELEMENTS):
            value = rng.uniform(0, 32767) * cmath.exp(2j * math.pi * rng.random())
            points.append(to_element(value))
        if trial == 0:
            points = [(32767, 0)] * ELEMENTS
        bins = ifft(points)
        exact = numpy.fft.ifft(numpy.array([complex(*p) for p in points]))
        for n in range(ELEMENTS):
            worst = max(worst, abs(bins[n][0] - exact[n].real), abs(bins[n][1] - exact[n].imag))
    checker.check(f"20 blocks of up to full scale within {IFFT_BOUND} LSB", worst <= IFFT_BOUND,
                  f"worst {worst:.2f} LSB")


def sounding(model, tag, delay_bins, start=5, comb=1, threshold=96, amplitude=20000, seq=(0, 0, 0), rng=None):
    rng = rng or random.Random(tag)
    descriptor = encode_descriptor(0, ARMED_SYMBOL, start, comb, threshold, tag, *seq)
    streams = [panel_stream(start, comb, delay_element(delay_bins, amplitude, seq), rng) for _ in range(4)]
    return [decode_report(word) for word, _ in model.occasion(descriptor, streams)]


def check_delay(checker, rng, corrupt):
    section("sounding with a known delay")
    model = TdoaModel()
    seq = (rng.randrange(TURN), rng.randrange(TURN), rng.randrange(1 << 20))
    cases = [(37, 37 * 128, 0), (-20, -20 * 128, 0), (37.5, 37 * 128 + 64, HALF_BIN_BOUND),
             (-31.5, -31 * 128 - 64, HALF_BIN_BOUND)]
    for index, (delay_bins, expected, bound) in enumerate(cases):
        if index == 0 and corrupt:
            expected += 1
        reports = sounding(model, 0x100 + index, delay_bins, seq=seq, rng=rng)
        delays = [report["delay"] for report in reports]
        clean = all(not report["error"] and report["span"] for report in reports)
        close = all(abs(delay - expected) <= bound for delay in delays)
        checker.check(f"delay {delay_bins} bins reported as {expected}, within {bound}, on every panel",
                      clean and close, f"reported {delays}")


def chain_response(phase, slope, curvature, amplitude=20000):
    def response(n):
        return amplitude * cmath.exp(2j * math.pi * (phase + slope * n + curvature * n * n))
    return response


def calibrate(model, tag, responses, start, comb, seq, rng, short_panel=None):
    def element_for(panel):
        def element(k, index, chain):
            turns = sequence_turns(k, *seq)
            return to_element(responses[panel][chain](index) * cmath.exp(2j * math.pi * turns))
        return element

    descriptor = encode_descriptor(1, ARMED_SYMBOL, start, comb, 0, tag, *seq)
    streams = []
    for panel in range(4):
        length = start + 100 if panel == short_panel else 2100
        streams.append(panel_stream(start, comb, element_for(panel), rng, armed_length=length))
    return [decode_report(word) for word, _ in model.occasion(descriptor, streams)]


def residual_spread(model):
    worst_spread = 0.0
    worst_mean = 0.0
    for record in model.trace["panels"]:
        for chain in range(4):
            angles = [math.atan2(q, i) / (2 * math.pi) for i, q in record["captured"][chain]]
            deviations = [(a - angles[0] + 0.5) % 1.0 - 0.5 for a in angles]
            mean = angles[0] + sum(deviations) / len(deviations)
            worst_spread = max(worst_spread, max(deviations) - min(deviations))
            worst_mean = max(worst_mean, abs((mean + 0.5) % 1.0 - 0.5))
    return worst_spread, worst_mean


def check_calibration(checker, rng):
    section("calibration then sounding at another start and comb (R3)")
    responses = []
    for panel in range(4):
        chains = []
        for chain in range(4):
            slope = rng.uniform(-0.003, 0.003)
            curvature = rng.uniform(-3e-8, 3e-8)
            chains.append((rng.random(), slope, curvature))
        responses.append(chains)
    functions = [[chain_response(*terms) for terms in chains] for chains in responses]

    plans = [
        ((0, 4), (300, 2), False),
        ((0, 1), (1023, 4), True),
        ((1023, 4), (0, 1), True),
    ]
    for (cal_start, cal_comb), (start, comb), outside in plans:
        model = TdoaModel()
        seq = (rng.randrange(TURN), rng.randrange(TURN), rng.randrange(1 << 16))
        reports = calibrate(model, 0x200, functions, cal_start, cal_comb, seq, rng)
        clean = all(report["calibration"] and not report["error"] for report in reports)
        slope_error = 0.0
        for report in reports:
            true_slope = responses[report["panel"]][report["chain"]][1]
            slope_error = max(slope_error, abs(report["delay"] - true_slope * (1 << 20)))
        checker.check(f"calibration at start {cal_start}, comb {cal_comb}: 16 clean reports, "
                      f"slope within {FIT_SLOPE_BOUND} LSB",
                      clean and len(reports) == 16 and slope_error <= FIT_SLOPE_BOUND,
                      f"worst slope error {slope_error:.2f} LSB, calibrated {model.calibrated():04b}")

        def element_for(panel):
            def element(k, index, chain):
                turns = sequence_turns(k, *sounding_seq)
                return to_element(functions[panel][chain](index) * cmath.exp(2j * math.pi * turns))
            return element

        sounding_seq = (rng.randrange(TURN), rng.randrange(TURN), rng.randrange(1 << 16))
        descriptor = encode_descriptor(0, ARMED_SYMBOL, start, comb, 128, 0x201, *sounding_seq)
        streams = [panel_stream(start, comb, element_for(panel), rng) for panel in range(4)]
        reports = [decode_report(word) for word, _ in model.occasion(descriptor, streams)]
        spread, mean = residual_spread(model)
        spans = [report["span"] for report in reports]
        delays = [report["delay"] for report in reports]
        checker.check(f"sounding at start {start}, comb {comb}: residual phase flat within {FLAT_BOUND} turn",
                      spread <= FLAT_BOUND and mean <= FLAT_BOUND,
                      f"spread {spread:.5f}, offset {mean:.5f} turn")
        checker.check(f"sounding at start {start}, comb {comb}: span flag {outside}, delay 0",
                      spans == [outside] * 4 and delays == [0] * 4, f"span {spans}, delay {delays}")


def check_full_scale(checker):
    section("full-scale elements (R5)")
    model = TdoaModel()
    descriptor = encode_descriptor(0, ARMED_SYMBOL, 0, 1, 128, 0x300, 1 << 29, 0, 0)
    rng = random.Random(5)
    streams = [panel_stream(0, 1, lambda k, n, c: (32767, 32767), rng) for _ in range(4)]
    reports = [decode_report(word) for word, _ in model.occasion(descriptor, streams)]
    first = model.trace["panels"][0]["captured"][0][0]
    bound = ROTATOR_BOUND[model.rotator_stages]
    checker.check(f"(32767, 32767) turned by -45 degrees stays within 16 bits, within {bound} LSB of (32767, 0)",
                  abs(first[0] - 32767) <= bound and abs(first[1]) <= bound and all(-32768 <= value <= 32767 for value in first),
                  f"element 0 gives {first}")
    peak = model.trace["panels"][0]["search"]["peak"]
    checker.check("profile peak holds four full-scale lanes in 32 bits",
                  peak >= int(0.99 * 4 * 32767 ** 2) and reports[0]["delay"] == 0,
                  f"peak {peak}, field {reports[0]['peak']:#06x}, delay {reports[0]['delay']}")

    step = 40 << 24
    descriptor = encode_descriptor(0, ARMED_SYMBOL, 0, 1, 128, 0x301, 0, step, 0)
    reports = [decode_report(word) for word, _ in model.occasion(descriptor, streams)]
    delays = [report["delay"] for report in reports]
    peak = model.trace["panels"][0]["search"]["peak"]
    checker.check("full-scale path at 40 bins reported at 5120",
                  delays == [5120] * 4 and peak >= int(0.99 * 4 * 32767 ** 2),
                  f"delays {delays}, peak {peak}")


def check_capture_faults(checker, rng):
    section("picker, flags and refused descriptors")
    element = delay_element(10, 20000, (0, 0, 0))
    short = panel_stream(1023, 4, element, rng, armed_length=1272)
    elements, flags, count = pick(short, ARMED_SYMBOL, 1023, 4)
    checker.check("1,272-element symbol at start 1,023, comb 4 ends short with 63 elements",
                  flags["short"] and count == 63 and len(elements) == 63, f"count {count}")

    stream = panel_stream(5, 1, element, rng)
    _, flags, count = pick(stream, ARMED_SYMBOL, 5, 1, armed_at=60)
    checker.check("arm after the armed symbol began answers late", flags["late"] and count == 0)
    _, flags, count = pick(stream, ARMED_SYMBOL + 5, 5, 1)
    checker.check("missing symbol never ends the capture", not flags["ended"] and count == 0)

    model = TdoaModel()
    descriptor = encode_descriptor(0, ARMED_SYMBOL, 1023, 4, 128, 0x400)
    streams = [panel_stream(1023, 4, element, rng, armed_length=1272 if p == 1 else 2100) for p in range(4)]
    flagged = [{}, {}, {"reset": True}, {"overflow": True}]
    reports = [decode_report(word) for word, _ in model.occasion(descriptor, streams, (0, 0, 0, 0), flagged)]
    pattern = [(r["error"], r["short"], r["reset"], r["overflow"]) for r in reports]
    expected = [(False, False, False, False), (True, True, False, False),
                (True, False, True, False), (True, False, False, True)]
    checker.check("short, reset and overflow reach their panels' reports", pattern == expected, f"{pattern}")

    for name, beats in (
        ("kind 2", encode_descriptor(2, ARMED_SYMBOL, 0, 1, 0, 0x401)),
        ("tlast on beat 1", encode_descriptor(0, ARMED_SYMBOL, 0, 1, 0, 0x402)[:1] + [(0, True)]),
        ("no tlast on beat 2", encode_descriptor(0, ARMED_SYMBOL, 0, 1, 0, 0x403)[:2] + [(0, False)]),
    ):
        out = model.occasion(beats, streams)
        tag = beats[0][0] >> 32 & 0xFFFF
        checker.check(f"{name} refused with a single error beat",
                      out == [(tag | 1 << 19, True)], f"{[hex(word) for word, _ in out]}")
    checker.check("OCCASIONS counts occasions and error beats", model.occasions_register() == (1 | 6 << 16),
                  f"{model.occasions_register():#010x}")


def check_keep(checker, rng):
    section("kept terms after a flagged calibration")
    model = TdoaModel()
    functions = [[chain_response(rng.random(), rng.uniform(-0.002, 0.002), 0) for _ in range(4)]
                 for _ in range(4)]
    calibrate(model, 0x500, functions, 0, 2, (0, 0, 0), rng)
    before = [dict(kept) for kept in model.kept]
    reports = calibrate(model, 0x501, functions, 100, 1, (0, 0, 0), rng, short_panel=2)
    kept_same = model.kept[2] == before[2] and model.kept[0]["s"] == 100
    flags = [report["short"] for report in reports]
    checker.check("short panel keeps its earlier terms and span, others take the new ones",
                  kept_same and flags == [False] * 8 + [True] * 4 + [False] * 4,
                  f"calibrated {model.calibrated():04b}")


def check_formats(checker, rng):
    section("report formats")
    passed = True
    for _ in range(200):
        flags = {name: rng.random() < 0.3 for name in ("late", "short", "reset", "timeout", "overflow")}
        word = encode_sounding_report(rng.randrange(65536), rng.randrange(4), flags, True,
                                      rng.randint(-4160, 28608), rng.randrange(65536))
        fields = decode_report(word)
        passed &= fields["error"] == any(flags.values()) and all(fields[n] == v for n, v in flags.items())
        word = encode_calibration_report(1, 3, 2, flags, 4095, -32768, -128)
        fields = decode_report(word)
        passed &= (fields["chain"], fields["phase"], fields["delay"], fields["curvature"]) == (2, 4095, -32768, -128)
    checker.check("200 encode and decode round trips", passed)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-test of the Lovebird-TDOA reference model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="add one LSB to the first expected delay, so that the test must fail")
    args = parser.parse_args(argv)
    rng = random.Random(args.seed)
    checker = Checker()

    check_constants(checker)
    check_twiddles(checker)
    check_accumulator(checker, rng)
    check_rotator(checker, rng)
    check_vectoring(checker, rng)
    check_ifft(checker, rng)
    check_formats(checker, rng)
    check_delay(checker, rng, args.corrupt)
    check_calibration(checker, rng)
    check_full_scale(checker)
    check_capture_faults(checker, rng)
    check_keep(checker, rng)

    if checker.failures:
        print(f"SELFTEST FAIL: {len(checker.failures)} checks failed", flush=True)
        for name in checker.failures:
            print(f"  {name}")
        return 1
    print("SELFTEST PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
