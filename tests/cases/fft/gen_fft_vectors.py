#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_fft_vectors.py  Reference vectors for the FFT engine testbench
# ---------------------------------------------------------------------------

import cmath
import math
import os
import random
import sys

POINTS = 128
BLOCKS = 20
INPUT_FILE = "fft_input.hex"
EXPECTED_FILE = "fft_expected.hex"

# Signed widths of the stage outputs in engine order: BF2I 64, BF2II 32,
# twiddle 1, BF2I 16, BF2II 8, twiddle 2, BF2I 4, BF2II 2, twiddle 3, BF2I 1
STAGE_WIDTHS = [17, 18, 19, 20, 21, 21, 22, 23, 23, 24]


def twiddle_table():
    cos_table = [math.floor(16384 * math.cos(2 * math.pi * e / 128) + 0.5) for e in range(128)]
    sin_table = [math.floor(16384 * math.sin(2 * math.pi * e / 128) + 0.5) for e in range(128)]
    return cos_table, sin_table


COS_TABLE, SIN_TABLE = twiddle_table()


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def sub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def minus_j(x):
    return (x[1], -x[0])


def twiddle(h, e):
    a, b = h
    c = COS_TABLE[e]
    s = SIN_TABLE[e]
    return ((a * c + b * s + 8192) >> 14, (b * c - a * s + 8192) >> 14)


class Extremes:
    def __init__(self):
        self.lowest = [0] * len(STAGE_WIDTHS)
        self.highest = [0] * len(STAGE_WIDTHS)

    def note(self, index, value):
        self.lowest[index] = min(self.lowest[index], *value)
        self.highest[index] = max(self.highest[index], *value)


def stage(x, n, level, extremes):
    if n == 2:
        low = add(x[0], x[1])
        high = sub(x[0], x[1])
        extremes.note(9, low)
        extremes.note(9, high)
        return [low, high]
    y = [None] * n
    for k1 in range(2):
        for k2 in range(2):
            for i in range(n // 4):
                if k1 == 0:
                    a = add(x[i], x[i + n // 2])
                    b = add(x[i + n // 4], x[i + 3 * n // 4])
                else:
                    a = sub(x[i], x[i + n // 2])
                    b = sub(x[i + n // 4], x[i + 3 * n // 4])
                    b = minus_j(b)
                h = add(a, b) if k2 == 0 else sub(a, b)
                extremes.note(3 * level, a)
                extremes.note(3 * level, b)
                extremes.note(3 * level + 1, h)
                t = twiddle(h, (128 // n) * i * (k1 + 2 * k2))
                extremes.note(3 * level + 2, t)
                y[n // 2 * k1 + n // 4 * k2 + i] = t
    result = []
    for m in range(4):
        result += stage(y[m * n // 4:(m + 1) * n // 4], n // 4, level + 1, extremes)
    return result


def bitrev7(value):
    return int(format(value, "07b")[::-1], 2)


def check_against_dft(block, output):
    # Rounding adds up to 32 LSB and the 14-bit twiddles about 1.5e-4 of the
    # summed input magnitude, far below the error of a misplaced bin
    tolerance = 32 + 1.5e-4 * sum(abs(complex(*sample)) for sample in block)
    for position, value in enumerate(output):
        k = bitrev7(position)
        exact = sum(complex(*block[n]) * cmath.exp(-2j * math.pi * k * n / POINTS) for n in range(POINTS))
        if abs(exact - complex(*value)) > tolerance:
            raise SystemExit(f"bin {k} differs from the DFT: {value} against {exact}")


def check_width_bounds():
    # Largest magnitude after each stage, from 16-bit inputs, with the twiddle
    # gain and half an LSB of rounding in each component
    gain = max(math.hypot(c, s) for c, s in zip(COS_TABLE, SIN_TABLE)) / 16384
    largest_input = math.hypot(32768, 32768)
    bounds = []
    magnitude = largest_input
    components = 32768
    for level in range(3):
        components = 2 * components
        bounds.append(components)
        components = 2 * components
        bounds.append(components)
        magnitude = 4 * magnitude * gain + math.sqrt(0.5)
        components = magnitude
        bounds.append(components)
    bounds.append(2 * components)
    for bound, width in zip(bounds, STAGE_WIDTHS):
        if bound > 2 ** (width - 1):
            raise SystemExit(f"stage width {width} too narrow for {bound:.0f}")


def saturate(value):
    return max(-32768, min(32767, int(round(value))))


def tone(bin_index, amplitude=32767.0):
    return [(saturate(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS)),
             saturate(amplitude * math.sin(2 * math.pi * bin_index * n / POINTS))) for n in range(POINTS)]


def corner_tone(bin_index):
    # Every sample at a full-scale corner within 45 degrees of the tone, the
    # largest growth that 16-bit inputs can give
    block = []
    for n in range(POINTS):
        phase = 2 * math.pi * bin_index * n / POINTS + math.pi / 4
        block.append((32767 if math.cos(phase) >= 0 else -32768, 32767 if math.sin(phase) >= 0 else -32768))
    return block


def impulse(position, value):
    block = [(0, 0)] * POINTS
    block[position] = value
    return block


def make_blocks():
    generator = random.Random(20240117)
    blocks = [
        impulse(0, (32767, 0)),
        impulse(37, (-32768, -32768)),
        impulse(127, (12345, -23456)),
        [(-32768, -32768)] * POINTS,
        [(32767, -32768)] * POINTS,
        tone(1),
        tone(45),
        tone(64),
        tone(127, 20000.0),
        corner_tone(7),
        corner_tone(100),
        corner_tone(0),
        [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(POINTS)],
        [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767))) for _ in range(POINTS)],
        [(generator.randint(-100, 100), generator.randint(-100, 100)) for _ in range(POINTS)],
        [((-32768 if n % 2 else 32767), (32767 if n % 4 < 2 else -32768)) for n in range(POINTS)],
        [(a[0] // 2 + b[0] // 2, a[1] // 2 + b[1] // 2) for a, b in zip(tone(3), tone(90))],
        [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(POINTS)],
        [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(POINTS)],
        [(generator.randint(-32768, 32767), 0) for _ in range(POINTS)],
    ]
    assert len(blocks) == BLOCKS
    return blocks


def hex_field(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    check_width_bounds()
    extremes = Extremes()
    input_lines = []
    expected_lines = []
    for block in make_blocks():
        output = stage(block, POINTS, 0, extremes)
        check_against_dft(block, output)
        for re, im in block:
            input_lines.append(hex_field(im, 16) + hex_field(re, 16))
        for re, im in output:
            expected_lines.append(hex_field(im, 24) + hex_field(re, 24))
    for lowest, highest, width in zip(extremes.lowest, extremes.highest, STAGE_WIDTHS):
        if lowest < -2 ** (width - 1) or highest >= 2 ** (width - 1):
            raise SystemExit(f"values {lowest} to {highest} overflow a {width}-bit stage")
    header = "// Generated by tests/cases/fft/gen_fft_vectors.py, do not edit\n"
    with open(os.path.join(folder, INPUT_FILE), "w") as handle:
        handle.write("// " + "-" * 75 + "\n")
        handle.write(f"// {INPUT_FILE}  FFT engine input blocks, {{Q, I}} per line\n")
        handle.write("// " + "-" * 75 + "\n")
        handle.write(header)
        handle.write("\n".join(input_lines) + "\n")
    with open(os.path.join(folder, EXPECTED_FILE), "w") as handle:
        handle.write("// " + "-" * 75 + "\n")
        handle.write(f"// {EXPECTED_FILE}  FFT engine outputs in engine order\n")
        handle.write("// " + "-" * 75 + "\n")
        handle.write(header)
        handle.write("\n".join(expected_lines) + "\n")
    ranges = " ".join(f"{lowest}..{highest}" for lowest, highest in zip(extremes.lowest, extremes.highest))
    print("stage ranges: " + ranges, file=sys.stderr)


if __name__ == "__main__":
    main()
