"""Arithmetic constants for the RTL"""

import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.tdoa_model import (  # noqa: E402
    ANGLE_BITS, FIT_SHIFT, TWIDDLE_ITERATIONS, atan_table, cordic_growth, fit_constants, rotator_atan,
    rotator_gain, twiddle_start, twiddle_table,
)


def signed_hex(value, bits):
    return f"{bits}'h{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def main():
    # Rotator angle tables
    print("Rotator atan tables a(i), W = stages + 3 bits per turn")
    for stages in range(12, 17):
        width = stages + 3
        values = ", ".join(str(value) for value in rotator_atan(stages))
        print(f"  stages {stages}, W = {width}: {values}")

    # Rotator gain
    print("Rotator gain K = round(2^16 / sqrt(2) / growth)")
    for stages in range(12, 17):
        print(f"  stages {stages}: K = {rotator_gain(stages)}, growth {cordic_growth(stages):.12f}")

    # Fit CORDIC
    print(f"Fit CORDIC atan table A(i), {ANGLE_BITS} bits per turn")
    print("  " + ", ".join(str(value) for value in atan_table(ANGLE_BITS, TWIDDLE_ITERATIONS)))
    growth = cordic_growth(TWIDDLE_ITERATIONS)
    print(f"Fit CORDIC growth G ({TWIDDLE_ITERATIONS} iterations) = {growth:.15f}")
    print(f"  twiddle start x = round(2^17 / G) = {twiddle_start()}")

    # Twiddle words
    print("Twiddle words, cosine in bits 13:0 and sine in bits 27:14")
    table = twiddle_table()
    for row in range(0, len(table), 8):
        words = " ".join(f"{word:07x}" for word in table[row:row + 8])
        print(f"  {row:2d}: {words}")

    # Least-squares constants
    print(f"Fit constants g(r, c) = round(G(r, c) * 2^F(r)), F = {FIT_SHIFT}")
    for r, row in enumerate(fit_constants()):
        for c, value in enumerate(row):
            bits = value.bit_length() + 1
            print(f"  g({r},{c}) = {value} ({bits} bits signed, {signed_hex(value, bits)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
