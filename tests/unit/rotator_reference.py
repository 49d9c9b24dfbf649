#!/usr/bin/env python3
"""Rotator reference model.

Recomputes every rotated sample logged by the antenna testbench and compares
it bit for bit. Each log line holds I, Q, P, k, L, I' and Q' as decimal
integers, with I, Q, I' and Q' signed.
"""

import math
import sys

ANGLES = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
          163, 81, 41, 20, 10, 5, 3, 1]


def saturate(value):
    return max(-32768, min(32767, value))


def rotate(i_in, q_in, phase, index, log_points):
    """Rotate one sample as the specification's Rotator section defines."""
    phi = (phase - index * (1 << (15 - log_points))) % 65536

    # Fold into the right half plane
    quadrant = phi >> 14
    if quadrant in (1, 2):
        x, y, z = -i_in, -q_in, phi - 32768
    else:
        x, y, z = i_in, q_in, phi
    z = ((z + 32768) % 65536) - 32768

    # Scale by 4
    x <<= 2
    y <<= 2
    z <<= 2

    # Iterate
    for step, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle

    # Correct the gain
    i_out = saturate((x * 19898 + (1 << 16)) >> 17)
    q_out = saturate((y * 19898 + (1 << 16)) >> 17)
    return i_out, q_out


def ideal(i_in, q_in, phase, index, log_points):
    phi = (phase - index * (1 << (15 - log_points))) % 65536
    theta = 2.0 * math.pi * phi / 65536.0
    return (i_in * math.cos(theta) - q_in * math.sin(theta),
            i_in * math.sin(theta) + q_in * math.cos(theta))


def main():
    if len(sys.argv) != 2:
        print("usage: rotator_reference.py LOG")
        return 2

    passed = 0
    failed = 0
    worst = 0.0
    with open(sys.argv[1], encoding="ascii") as log:
        for number, line in enumerate(log, start=1):
            fields = [int(word) for word in line.split()]
            if len(fields) != 7:
                print(f"line {number}: expected 7 fields, found {len(fields)}")
                failed += 1
                continue
            i_in, q_in, phase, index, log_points, i_out, q_out = fields
            expected = rotate(i_in, q_in, phase, index, log_points)
            if expected == (i_out, q_out):
                passed += 1
            else:
                failed += 1
                if failed <= 10:
                    print(f"line {number}: rotate({i_in}, {q_in}, {phase}, {index}, {log_points})"
                          f" = {expected}, logged ({i_out}, {q_out})")

            # Track the error against the exact rotation where it does not saturate
            exact = ideal(i_in, q_in, phase, index, log_points)
            if max(abs(exact[0]), abs(exact[1])) < 32767:
                worst = max(worst, abs(exact[0] - expected[0]), abs(exact[1] - expected[1]))

            if number % 20000 == 0:
                print(f"checked {number} samples")

    print(f"largest error against the exact rotation: {worst:.2f} LSB")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
