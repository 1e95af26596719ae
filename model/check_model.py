#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_model.py  Self-checks of the reference model and cases
# ---------------------------------------------------------------------------

import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cases
import rfe_model as model

results = []


def report(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:44s} {detail}")


# ---------------------------------------------------------------------------
# Literal transcription of the transform, one block at a time
# ---------------------------------------------------------------------------

def scalar_twiddle(value, e):
    a, b = value
    c = int(model.TWIDDLE_COS[e])
    s = int(model.TWIDDLE_SIN[e])
    return ((a * c + b * s + (1 << 13)) >> 14, (b * c - a * s + (1 << 13)) >> 14)


def scalar_stage(x, n):
    if n == 2:
        return [(x[0][0] + x[1][0], x[0][1] + x[1][1]), (x[0][0] - x[1][0], x[0][1] - x[1][1])]
    y = [None] * n
    for k1 in range(2):
        for k2 in range(2):
            for i in range(n // 4):
                sign = (-1) ** k1
                a = (x[i][0] + sign * x[i + n // 2][0], x[i][1] + sign * x[i + n // 2][1])
                b = (x[i + n // 4][0] + sign * x[i + 3 * n // 4][0],
                     x[i + n // 4][1] + sign * x[i + 3 * n // 4][1])
                # (-j)^k1 (-1)^k2 b
                if k1 == 1:
                    b = (b[1], -b[0])
                if k2 == 1:
                    b = (-b[0], -b[1])
                h = (a[0] + b[0], a[1] + b[1])
                y[n // 2 * k1 + n // 4 * k2 + i] = scalar_twiddle(h, (128 // n) * i * (k1 + 2 * k2))
    result = []
    for m in range(4):
        result += scalar_stage(y[m * n // 4:(m + 1) * n // 4], n // 4)
    return result


# ---------------------------------------------------------------------------
# Floating-point recursion with the rounding bound of every output
# ---------------------------------------------------------------------------

TWIDDLE_EXACT = np.exp(-2j * np.pi * np.arange(128) / 128)
TWIDDLE_ROM = (model.TWIDDLE_COS - 1j * model.TWIDDLE_SIN) / 16384
TWIDDLE_ERROR = np.abs(TWIDDLE_ROM - TWIDDLE_EXACT)
ROUNDING = 0.5 * np.sqrt(2)


def float_stage(x, n):
    """Exact transform in engine order, and for each output a bound on the error of the fixed one.

    A twiddle product of the engine differs from the exact one by at most
    0.5 sqrt(2) (rounding, absent when e = 0) plus |h| |w_rom - w|. Every
    output of the following sub-transform collects each such error once with
    unit gain, so the bound of an output is the sum of these terms over the
    sub-blocks that lead to it.
    """
    if n == 2:
        y = np.concatenate([x[:, 0:1] + x[:, 1:2], x[:, 0:1] - x[:, 1:2]], axis=1)
        return y, np.zeros(y.shape)

    quarter = n // 4
    parts = [x[:, m * quarter:(m + 1) * quarter] for m in range(4)]
    index = np.arange(quarter)
    y = np.empty_like(x)
    contribution = np.empty((x.shape[0], 4))

    for k1 in range(2):
        a = parts[0] + (-1) ** k1 * parts[2]
        b = parts[1] + (-1) ** k1 * parts[3]
        for k2 in range(2):
            h = a + (-1j) ** k1 * (-1) ** k2 * b
            e = (128 // n) * index * (k1 + 2 * k2)
            start = n // 2 * k1 + n // 4 * k2
            y[:, start:start + quarter] = h * TWIDDLE_EXACT[e]
            error = np.abs(h) * TWIDDLE_ERROR[e] + ROUNDING * (e != 0)
            contribution[:, 2 * k1 + k2] = error.sum(axis=1)

    blocks = x.shape[0]
    sub, sub_bound = float_stage(y.reshape(blocks * 4, quarter), quarter)
    bound = sub_bound.reshape(blocks, 4, quarter) + contribution[:, :, np.newaxis]
    return sub.reshape(blocks, n), bound.reshape(blocks, n)


def to_natural(engine_order):
    natural = np.empty_like(engine_order)
    natural[:, model.BIN_OF_POSITION] = engine_order
    return natural


# ---------------------------------------------------------------------------
# Transform checks
# ---------------------------------------------------------------------------

def test_blocks():
    rng = np.random.default_rng(2024)
    blocks = {}
    blocks["random 16-bit"] = (rng.integers(-32768, 32768, (256, 128)),
                               rng.integers(-32768, 32768, (256, 128)))
    blocks["random full-scale corners"] = (rng.choice([-32768, 32767], (256, 128)),
                                           rng.choice([-32768, 32767], (256, 128)))
    blocks["small noise"] = (np.rint(rng.normal(0, 4, (256, 128))).astype(np.int64),
                             np.rint(rng.normal(0, 4, (256, 128))).astype(np.int64))

    # Largest real part at bin k: every sample on the corner nearest exp(+j 2 pi k n / 128)
    n = np.arange(128)
    aligned_i = np.array([np.where(np.cos(2 * np.pi * k * n / 128) >= 0, 32767, -32768) for k in range(128)])
    aligned_q = np.array([np.where(np.sin(2 * np.pi * k * n / 128) >= 0, 32767, -32768) for k in range(128)])
    blocks["aligned worst case"] = (aligned_i, aligned_q)

    tone = 32767 * np.exp(2j * np.pi * np.outer(np.arange(128), n) / 128)
    blocks["full-scale tones"] = (np.rint(tone.real).astype(np.int64), np.rint(tone.imag).astype(np.int64))
    return blocks


def check_transform():
    rng = np.random.default_rng(7)
    scalar_in = rng.integers(-32768, 32768, (8, 128, 2))
    vector_re, vector_im = model.fft128(scalar_in[:, :, 0], scalar_in[:, :, 1])
    same = True
    for block in range(scalar_in.shape[0]):
        literal = scalar_stage([tuple(int(v) for v in pair) for pair in scalar_in[block]], 128)
        same &= all(literal[t] == (vector_re[block, t], vector_im[block, t]) for t in range(128))
    report("recursion, literal vs vector", same, "8 random blocks, bit for bit")

    report("twiddle ROM end points",
           (model.TWIDDLE_COS[0], model.TWIDDLE_SIN[0], model.TWIDDLE_COS[32], model.TWIDDLE_SIN[32],
            model.TWIDDLE_COS[16]) == (16384, 0, 0, 16384, 11585))

    for name, (re, im) in test_blocks().items():
        x = re + 1j * im
        reference = np.fft.fft(x, axis=1)
        exact, bound = float_stage(x.astype(complex), 128)
        float_error = np.abs(to_natural(exact) - reference).max()
        report(f"float recursion, {name}", float_error <= 1e-9 * np.abs(reference).max() + 1e-9,
               f"max |error| {float_error:.2e}")

        try:
            fixed_re, fixed_im = model.fft128_natural(re, im)
        except OverflowError as error:
            report(f"fixed transform, {name}", False, str(error))
            continue
        error = np.maximum(np.abs(fixed_re - reference.real), np.abs(fixed_im - reference.imag))
        limit = 1.01 * to_natural(bound) + 1e-3
        peak = np.abs(np.concatenate([fixed_re, fixed_im])).max()
        report(f"fixed transform, {name}", bool(np.all(error <= limit)),
               f"max error {error.max():6.2f} LSB, bound {limit.min():6.1f} to {limit.max():6.1f}, "
               f"peak {peak / model.ENGINE_LIMIT:.3f} of 2^23")


# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------

def check_rounding():
    values = np.array([-3, -2, -1, 0, 1, 2, 3, 5], dtype=np.int64)
    re, _, flag = model.pass_output(values, values, 1)
    report("pass output rounding, s = 1", list(re) == [-1, -1, 0, 0, 1, 1, 2, 3] and not flag, str(re.tolist()))

    re, _, flag = model.pass_output(np.array([1 << 20, -(1 << 20) - 1]), np.zeros(2, dtype=np.int64), 4)
    report("pass output saturation", list(re) == [32767, -32768] and flag, str(re.tolist()))

    re, _, flag = model.apply_window(np.array([-32768, 32767, 3]), np.zeros(3, dtype=np.int64),
                                     np.array([0xffff, 0x8000, 0x4000]))
    report("window rounding and saturation", list(re) == [-32768, 32767, 2] and flag, str(re.tolist()))


# ---------------------------------------------------------------------------
# Band decision on hand-made powers
# ---------------------------------------------------------------------------

def check_decision():
    e1, e2 = 6, 7
    band_power = np.full((8, 8), 1000, dtype=np.int64)
    for r in range(8):
        band_power[r, (e1 + r) % 8] = 3
        band_power[r, (e2 + r) % 8] = 4
    decided = model.decide(band_power, e1, e2)
    report("decision, clear rotation", list(decided) == list(range(8)), str(decided.tolist()))

    equal = np.full((1, 8), 5, dtype=np.int64)
    zero = np.zeros((1, 8), dtype=np.int64)
    report("decision, all equal gives r = 0", model.decide(equal, e1, e2)[0] == 0 and model.decide(zero, e1, e2)[0] == 0)

    # cost(2) = cost(5) = 2 and every other cost is larger
    tie = np.array([[1, 9, 9, 9, 1, 1, 9, 1]], dtype=np.int64)
    costs = model.rotation_costs(tie, 2, 3)[0]
    decided = model.decide(tie, 2, 3)[0]
    report("decision, tie gives lowest r", decided == 2 and costs[2] == costs[5] == costs.min(), f"costs {costs.tolist()}")

    # 35-bit sums: eight channels of the largest power
    top = np.full((1, 8), 8 * (2 ** 31), dtype=np.int64)
    top[0, 3] = 8 * (2 ** 31) - 1
    report("decision, 35-bit band powers", model.decide(top, 3, 3)[0] == 0, "e1 = e2 = 3")

    rng = np.random.default_rng(5)
    powers = rng.integers(0, 2 ** 35, (4096, 8))
    costs = model.rotation_costs(powers, 1, 5)
    decided = model.decide(powers, 1, 5)
    ambiguous = model.Config(empty=1 | (5 << 3))
    report("decision, ambiguous code",
           bool(np.all(costs[:, :4] == costs[:, 4:])) and decided.max() <= 3 and ambiguous.code_ambiguous(),
           f"r from {decided.min()} to {decided.max()}")

    report("code_ambiguous flag only at 4 apart",
           [model.Config(empty=e1 | (e2 << 3)).code_ambiguous() for e1, e2 in [(6, 7), (2, 6), (7, 3), (1, 4), (5, 5)]]
           == [False, True, True, False, False])


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

def check_cases():
    for name in cases.CASES:
        folder = cases.CASES_DIR / name
        written = cases.build_case(name)
        differing = []
        for file_name, text in written.items():
            path = folder / file_name
            if not path.is_file() or path.read_text() != text:
                differing.append(file_name)
        report(f"case {name} matches cases.py", not differing,
               "differs: " + ", ".join(differing) if differing else f"{len(written)} files")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    start = time.time()
    check_transform()
    check_rounding()
    check_decision()
    check_cases()
    failed = results.count(False)
    print(f"run time {time.time() - start:.1f} s")
    print(f"check_model: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
