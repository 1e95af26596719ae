#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# dynamic_range.py  Output SNR of one channel against shifts
# ---------------------------------------------------------------------------

import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cases
import rfe_model as model

RANGE_BIN   = 40
DOPPLER_BIN = 21
NOISE_RMS   = 4.0
OTHER_SHIFT = 0x44

# Name: amplitude in LSB, noise seed, whether the noise floor loss is shown.
# The loss means nothing for the full-scale target, whose fixed-point floor
# rounds to zero at the shifts that hold it.
TARGETS = {
    "weak, 0.4 LSB":         (0.4,     101, True),
    "full scale, 32000 LSB": (32000.0, 202, False),
}


def make_block(amplitude, seed):
    rng = np.random.default_rng(seed)
    n = np.arange(128)
    phase = 2 * np.pi * (RANGE_BIN * n[np.newaxis, :] + DOPPLER_BIN * n[:, np.newaxis]) / 128
    signal = amplitude * np.exp(1j * phase)
    noisy = signal + rng.normal(0, NOISE_RMS, signal.shape) + 1j * rng.normal(0, NOISE_RMS, signal.shape)
    sample_i = np.clip(np.floor(noisy.real + 0.5), -32768, 32767).astype(np.int64)
    sample_q = np.clip(np.floor(noisy.imag + 0.5), -32768, 32767).astype(np.int64)
    return sample_i[np.newaxis], sample_q[np.newaxis]


def target_snr(spectrum, peak):
    """Power of the noiseless target peak over the mean power of every other bin."""
    others = np.ones(spectrum.shape, dtype=bool)
    others[RANGE_BIN, DOPPLER_BIN] = False
    noise = np.mean(np.abs(spectrum[others]) ** 2)
    if noise == 0:
        return None
    return 10 * np.log10(peak ** 2 / noise)


def measure(sample_i, sample_q, amplitude, shift):
    config = model.Config(shift=shift)
    range_re, range_im, range_sat = model.range_pass(sample_i, sample_q, config)
    doppler_re, doppler_im, doppler_sat = model.doppler_pass(range_re, range_im, config)
    fixed = doppler_re[0] + 1j * doppler_im[0]

    # Floating-point reference [range bin, Doppler bin], scaled by the same shifts
    scale = 2.0 ** -(config.range_shift() + config.doppler_shift())
    exact = np.fft.fft2(sample_i[0] + 1j * sample_q[0]).T * scale

    error = fixed - exact
    peak = amplitude * 128 * 128 * scale
    fixed_snr = target_snr(fixed, peak)
    loss = None if fixed_snr is None else fixed_snr - target_snr(exact, peak)
    return {
        "range_sat":   bool(range_sat[0]),
        "doppler_sat": bool(doppler_sat[0]),
        "snr":         10 * np.log10(np.sum(np.abs(exact) ** 2) / np.sum(np.abs(error) ** 2)),
        "peak_error":  float(np.abs(error).max()),
        "target_loss": loss,
    }


def best_shift(sample_i, sample_q, amplitude):
    """Highest SNR against the float model; within 0.5 dB of it, the smallest total shift."""
    results = {}
    # Shifts above 9 only lose bits for any 16-bit input, so the search stops there
    for range_shift in range(10):
        for doppler_shift in range(10):
            shift = range_shift | (doppler_shift << 4)
            results[shift] = measure(sample_i, sample_q, amplitude, shift)
    top = max(result["snr"] for result in results.values())
    near = [shift for shift, result in results.items() if result["snr"] >= top - 0.5]
    return min(near, key=lambda shift: ((shift & 0xf) + (shift >> 4), shift & 0xf))


def check_workload():
    case = cases.CASES["workload"]
    sample_i, sample_q, _ = cases.make_samples(case)
    for shift in (model.RESET_SHIFT, OTHER_SHIFT):
        frame = model.run_frame(sample_i, sample_q, model.Config(shift=shift))
        right = sum(int(frame.rotation[target[0], target[2]]) == target[1] for target in case["targets"])
        print(f"workload scene at SHIFT 0x{shift:02x}: {right} of {len(case['targets'])} targets decided "
              f"at their own rotation, range saturation {'yes' if frame.range_sat.any() else 'no'}, "
              f"Doppler saturation {'yes' if frame.doppler_sat.any() else 'no'}")


def main():
    start = time.time()
    print(f"One channel, range bin {RANGE_BIN}, Doppler bin {DOPPLER_BIN}, rectangular window, "
          f"noise {NOISE_RMS} LSB rms in I and Q")
    print()
    print(f"{'target':24s} {'SHIFT':6s} {'setting':12s} {'range sat':>9s} {'Doppler sat':>11s} "
          f"{'SNR vs float':>12s} {'peak error':>10s} {'target SNR loss':>15s}")
    print(f"{'':24s} {'':6s} {'':12s} {'':>9s} {'':>11s} {'dB':>12s} {'LSB':>10s} {'dB':>15s}")

    for name, (amplitude, seed, show_loss) in TARGETS.items():
        sample_i, sample_q = make_block(amplitude, seed)
        settings = [(model.RESET_SHIFT, "reset"), (best_shift(sample_i, sample_q, amplitude), "best"),
                    (OTHER_SHIFT, "other")]
        for shift, label in settings:
            result = measure(sample_i, sample_q, amplitude, shift)
            loss = f"{result['target_loss']:.2f}" if show_loss else "-"
            print(f"{name:24s} 0x{shift:02x}   {label:12s} {'yes' if result['range_sat'] else 'no':>9s} "
                  f"{'yes' if result['doppler_sat'] else 'no':>11s} {result['snr']:12.1f} "
                  f"{result['peak_error']:10.1f} {loss:>15s}")

    print()
    check_workload()
    print()
    print(f"run time {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
