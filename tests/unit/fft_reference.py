#!/usr/bin/env python3
"""FFT reference and stimulus for the ofe_fft testbench."""

import argparse
import math
import os

import numpy as np

SIZES = {0: 1024, 1: 2048, 2: 4096}


def cordic_table():
    angles = [round(math.atan(2.0 ** -i) * 2 ** 32 / (2 * math.pi)) for i in range(24)]
    cosine = []
    sine = []
    for g in range(513):
        x = 652032874
        y = 0
        z = g << 20
        for i in range(24):
            if z >= 0:
                x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
            else:
                x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
        cosine.append((x * 32767 + 2 ** 29) >> 30)
        sine.append((y * 32767 + 2 ** 29) >> 30)
    return cosine, sine


def twiddle(e, tc, ts):
    o = e // 512
    g = e % 512
    m = 512 - g
    table = [
        (tc[g], ts[g]),
        (ts[m], tc[m]),
        (-ts[g], tc[g]),
        (-tc[m], ts[m]),
        (-tc[g], -ts[g]),
        (-ts[m], -tc[m]),
        (ts[g], -tc[g]),
        (tc[m], -ts[m]),
    ]
    return table[o]


def sat16(v):
    return np.clip(v, -32768, 32767)


# the array definition of the specification, section FFT, bit for bit
def transform(samples, n, tc, ts):
    x = np.array(samples, dtype=np.int64).reshape(n, 2)
    for s in range(1, 13):
        span = 1 << (12 - s)
        if 2 * span > n:
            continue

        # butterfly
        blocks = x.reshape(-1, 2, span, 2)
        first = blocks[:, 0]
        second = blocks[:, 1]
        upper = (first + second + 1) >> 1
        # 32767 - (-32768) rounds to 32768, limited to 32767 as in the hardware
        lower = sat16((first - second + 1) >> 1)

        # trivial twiddle
        if s % 2 == 1:
            half = span // 2
            part = lower[:, half:, :].copy()
            lower[:, half:, 0] = part[:, :, 1]
            lower[:, half:, 1] = sat16(-part[:, :, 0])
        x = np.stack([upper, lower], axis=1).reshape(n, 2)

        # twiddle
        if s % 2 == 0 and s < 12:
            t = np.arange(n)
            if 4 * span > n:
                offset = t % (2 * span)
                e = np.where(offset >= span, (offset - span) * (4096 // (2 * span)), 0)
            else:
                size = 4 * span
                offset = t % size
                q = offset // span
                r = offset % span
                e = r * np.array([0, 2, 1, 3])[q] * (4096 // size)
            cs = np.array([twiddle(int(v), tc, ts) for v in e], dtype=np.int64)
            c = cs[:, 0]
            sn = cs[:, 1]
            i = x[:, 0]
            q_ = x[:, 1]
            ni = sat16((i * c + q_ * sn + 2 ** 14) >> 15)
            nq = sat16((q_ * c - i * sn + 2 ** 14) >> 15)
            keep = e == 0
            x = np.stack([np.where(keep, i, ni), np.where(keep, q_, nq)], axis=1)
    return x


def bit_reverse(t, bits):
    return int(format(t, "0{}b".format(bits))[::-1], 2)


def make_symbol(rng, n, kind):
    if kind == "full":
        return rng.integers(-32768, 32768, size=(n, 2))
    if kind == "edge":
        return rng.choice(np.array([-32768, -32767, 32767, 32766]), size=(n, 2))
    if kind == "tone":
        k = rng.integers(0, n)
        t = np.arange(n)
        i = np.round(20000 * np.cos(2 * np.pi * k * t / n))
        q = np.round(20000 * np.sin(2 * np.pi * k * t / n))
        return np.stack([i, q], axis=1).astype(np.int64)
    scale = rng.choice([300, 3000, 9000])
    return np.clip(np.round(rng.normal(0, scale, size=(n, 2))), -32768, 32767).astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=14)
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    print("fft_reference: building the twiddle table")
    tc, ts = cordic_table()

    # start with 2,048, 1,024 and 2,048 points back to back, then random
    sizes = [1, 0, 1, 2, 0, 2, 1]
    while len(sizes) < args.symbols:
        sizes.append(int(rng.integers(0, 3)))
    kinds = ["full", "edge", "tone", "normal"]

    stimulus = []
    expected = []
    for number, size in enumerate(sizes):
        n = SIZES[size]
        bits = n.bit_length() - 1
        tag = int(rng.integers(0, 1 << 18))
        kind = kinds[number % len(kinds)]
        # no gap, a short one, or one that lets the pipeline run empty
        draw = rng.random()
        if number in (1, 2) or draw < 0.5:
            gap = 0
        elif draw < 0.85:
            gap = int(rng.integers(1, 3000))
        else:
            gap = int(rng.integers(4200, 9000))
        for _ in range(gap):
            junk = int(rng.integers(0, 1 << 32))
            stimulus.append((0, 0, int(rng.integers(0, 3)), int(rng.integers(0, 1 << 18)), junk))
        samples = make_symbol(rng, n, kind)
        for t in range(n):
            iq = ((int(samples[t, 0]) & 0xFFFF) << 16) | (int(samples[t, 1]) & 0xFFFF)
            stimulus.append((1, int(t == 0), size, tag, iq))
        result = transform(samples, n, tc, ts)
        for t in range(n):
            iq = ((int(result[t, 0]) & 0xFFFF) << 16) | (int(result[t, 1]) & 0xFFFF)
            expected.append((bit_reverse(t, bits), int(t == 0), int(t == n - 1), tag, iq))
        print("fft_reference: symbol {} of {} points ({}, gap {})".format(number, n, kind, gap))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for valid, first, size, tag, iq in stimulus:
            word = (valid << 53) | (first << 52) | (size << 50) | (tag << 32) | iq
            f.write("{:014x}\n".format(word))
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for index, first, last, tag, iq in expected:
            word = (index << 52) | (first << 51) | (last << 50) | (tag << 32) | iq
            f.write("{:016x}\n".format(word))
    with open(os.path.join(args.out, "counts.hex"), "w") as f:
        f.write("{:08x}\n{:08x}\n".format(len(stimulus), len(expected)))
    print("fft_reference: {} input cycles, {} outputs".format(len(stimulus), len(expected)))


if __name__ == "__main__":
    main()
