#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cases.py  Writes the testbench cases under tests/cases
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
import textwrap
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rfe_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

PHASE_STEPS = 512
PHASE_TABLE = np.exp(2j * np.pi * np.arange(PHASE_STEPS) / PHASE_STEPS)


# ---------------------------------------------------------------------------
# Case definitions
# ---------------------------------------------------------------------------

def code_of(bands):
    return sum(band << (3 * t) for t, band in enumerate(bands))


def hann_window():
    return tuple(int(math.floor(32768 * 0.5 * (1 - math.cos(2 * math.pi * n / 128)) + 0.5))
                 for n in range(128))


# Target fields: range bin, rotation r0, bin position j, level dBFS, angle deg.
# Range and Doppler offsets in quarter bins follow as optional fields.
CASES = {
    "workload": {
        "text": "Reset configuration. Eight targets at distinct range bins from 32 to 95 "
                "cover every rotation, and a second target shares range bin 57. A weak "
                "target at -55 dBFS and a strong one at -6 dBFS sit in the same frame. "
                "At the reset shifts (0x17) only the Doppler pass saturates on the "
                "strong target, and every target is decided at its own rotation.",
        "config": model.Config(),
        "seed": 11,
        "noise_rms": 4.0,
        "targets": [
            (33, 0,  3, -30.0, -40.0),
            (40, 5, 11, -30.0, -25.0),
            (48, 2,  7, -30.0, -10.0),
            (57, 7,  0, -30.0,   0.0),
            (57, 2,  8, -36.0,  12.0),
            (64, 1, 14, -30.0,  20.0),
            (71, 6,  5, -30.0,  30.0),
            (80, 3,  9, -30.0,  45.0),
            (95, 4, 15, -30.0,  55.0),
            (20, 3,  2,  -6.0,   5.0),
            (110, 6, 12, -55.0, -15.0),
        ],
    },
    "config_b": {
        "text": "CODE bands 3, 6, 0, 5, 1, 7 with empty bands 2 and 4, SHIFT 0x53 and a "
                "Hann window. A target at -2 dBFS saturates both passes, two targets lie "
                "between bins, and the rest are on the grid.",
        "config": model.Config(code=code_of([3, 6, 0, 5, 1, 7]), empty=2 | (4 << 3),
                               shift=0x53, window=hann_window()),
        "seed": 8023,
        "noise_rms": 4.0,
        "targets": [
            (36, 1,  4, -24.0, -30.0),
            (45, 6, 10, -24.0, -12.0),
            (62, 0, 15, -24.0,   8.0, 2, 0),
            (70, 4,  1, -24.0,  33.0, 0, 1),
            (88, 7,  6, -30.0,  50.0),
            (101, 2, 13, -18.0, -5.0),
            (15, 5,  9,  -2.0,  18.0),
            (120, 3, 0, -50.0, -48.0),
        ],
    },
    "ambiguous": {
        "text": "EMPTY 0x29 (empty bands 1 and 5, four bands apart) with CODE bands 4, 0, "
                "6, 2, 7, 3, otherwise the reset configuration. Rotations 4 to 7 cannot "
                "be told from rotations 0 to 3, so the decision returns r0 mod 4 and "
                "STATUS.code_ambiguous is set.",
        "config": model.Config(code=code_of([4, 0, 6, 2, 7, 3]), empty=1 | (5 << 3)),
        "seed": 37,
        "noise_rms": 4.0,
        "targets": [
            (34, 0,  6, -30.0, -35.0),
            (43, 4,  6, -30.0, -20.0),
            (52, 1, 12, -30.0,  -5.0),
            (66, 5,  3, -30.0,  10.0),
            (75, 2,  9, -30.0,  25.0),
            (83, 6, 14, -30.0,  40.0),
            (92, 7,  1, -30.0,  60.0),
            (12, 3, 10, -24.0,   0.0),
        ],
    },
}


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def gaussian_noise(generator, count, rms):
    # Box-Muller on random(), the only generator output that Python keeps
    # stable across releases, so the committed cases stay reproducible.
    values = np.empty(count)
    for index in range(0, count, 2):
        radius = rms * math.sqrt(-2.0 * math.log(1.0 - generator.random()))
        angle = 2.0 * math.pi * generator.random()
        values[index] = radius * math.cos(angle)
        if index + 1 < count:
            values[index + 1] = radius * math.sin(angle)
    return values


# Signal model. A target g has a range bin R, a Doppler bin v = 16 r0 + j, a
# peak level L in dBFS and an angle theta. Transmitter t (band k_t in CODE)
# puts its echo at Doppler bin (v + 16 k_t) mod 128, so channel c receives at
# sample n of chirp m
#
#   x[c, m, n] = sum over g, t of  A exp(j 2 pi (R n + ((v + 16 k_t) mod 128) m) / 128)
#                                    exp(j pi (8 t + c) sin(theta))
#              + complex Gaussian noise
#
# with A = 32768 10^(L / 20) / 6, so the six echoes of one target never sum
# above L. The phase term is that of virtual element 8 t + c of a
# half-wavelength array. R and v may carry an offset in quarter bins, so a
# target can sit between bins. I and Q are rounded to the nearest integer and
# clipped to 16 bits. Noise is rms per component.
def make_samples(case):
    config = case["config"]
    bands = config.bands()
    chirp = np.arange(model.CHIRPS)[:, np.newaxis]
    sample = np.arange(model.SAMPLES)[np.newaxis, :]
    signal = np.zeros((model.CHANNELS, model.CHIRPS, model.SAMPLES), dtype=complex)

    for target in case["targets"]:
        range_bin, rotation, position, level, angle = target[:5]
        range_offset, doppler_offset = target[5:] if len(target) > 5 else (0, 0)
        amplitude = 32768 * 10 ** (level / 20) / model.TRANSMITTERS
        range_q = 4 * range_bin + range_offset
        doppler = model.BAND_BINS * rotation + position

        for t, band in enumerate(bands):
            doppler_q = 4 * ((doppler + model.BAND_BINS * band) % 128) + doppler_offset
            tone = PHASE_TABLE[(range_q * sample + doppler_q * chirp) % PHASE_STEPS]
            for channel in range(model.CHANNELS):
                element = 8 * t + channel
                phase = math.pi * element * math.sin(math.radians(angle))
                signal[channel] += amplitude * complex(math.cos(phase), math.sin(phase)) * tone

    generator = random.Random(case["seed"])
    count = signal.size
    noise_i = gaussian_noise(generator, count, case["noise_rms"]).reshape(signal.shape)
    noise_q = gaussian_noise(generator, count, case["noise_rms"]).reshape(signal.shape)

    raw_i = np.floor(signal.real + noise_i + 0.5)
    raw_q = np.floor(signal.imag + noise_q + 0.5)
    sample_i = np.clip(raw_i, -32768, 32767).astype(np.int64)
    sample_q = np.clip(raw_q, -32768, 32767).astype(np.int64)
    clipped = int(np.count_nonzero(sample_i != raw_i) + np.count_nonzero(sample_q != raw_q))
    return sample_i, sample_q, clipped


# ---------------------------------------------------------------------------
# File text
# ---------------------------------------------------------------------------

def header(name):
    return f"// Generated by model/cases.py, case {name}\n"


def lane_word(i, q):
    return f"{q & 0xffff:04x}{i & 0xffff:04x}"


def stimulus_text(name, sample_i, sample_q):
    lines = [header(name)]
    for chirp in range(model.CHIRPS):
        for sample in range(model.SAMPLES):
            lanes = [lane_word(sample_i[c, chirp, sample], sample_q[c, chirp, sample])
                     for c in reversed(range(model.CHANNELS))]
            lines.append("".join(lanes) + "\n")
    return "".join(lines)


def config_text(name, config):
    values = [config.code, config.empty, config.shift] + list(config.window)
    return header(name) + "".join(f"{value:06x}\n" for value in values)


def expected_text(name, frame):
    lines = [header(name)]
    for word in frame.words:
        tag = (int(word["last"]) << 17) | (word["tx"] << 14) | (word["doppler"] << 7) | word["range"]
        lanes = [lane_word(i, q) for i, q in reversed(word["lanes"])]
        lines.append(f"{tag:06x}" + "".join(lanes) + "\n")
    return "".join(lines)


def status_text(name, frame):
    return header(name) + f"{model.status_word(frame):06x}\n"


def description_text(name, case, frame, clipped):
    config = case["config"]
    e1, e2 = config.empty_bands()
    lines = [
        f"Case {name}",
        "",
        textwrap.fill(case["text"], 78),
        "",
        f"CODE   0x{config.code:05x}  bands of transmitters 0 to 5: {config.bands()}",
        f"EMPTY  0x{config.empty:02x}     e1 = {e1}, e2 = {e2}",
        f"SHIFT  0x{config.shift:02x}     range shift {config.range_shift()}, Doppler shift {config.doppler_shift()}",
        f"WINDOW {'rectangular (0x8000)' if set(config.window) == {0x8000} else 'Hann'}",
        f"Noise  {case['noise_rms']} LSB rms in I and in Q, seed {case['seed']}, {clipped} samples clipped",
        "",
        "Targets (R and v = 16 r0 + j in bins, level is the peak of the six echoes;",
        "r is the rotation that the model decides at (R, j)):",
        "",
        "     R       v    r0    j   level dBFS   angle deg    r",
    ]
    for target in case["targets"]:
        range_bin, rotation, position, level, angle = target[:5]
        range_offset, doppler_offset = target[5:] if len(target) > 5 else (0, 0)
        decided = int(frame.rotation[range_bin, position])
        lines.append(f"{range_bin + range_offset / 4:6.2f}  {16 * rotation + position + doppler_offset / 4:6.2f}"
                     f"  {rotation:4d}  {position:3d}  {level:11.1f}  {angle:10.1f}  {decided:3d}")

    range_flags = "".join(str(int(flag)) for flag in frame.range_sat)
    doppler_flags = "".join(str(int(flag)) for flag in frame.doppler_sat)
    lines += [
        "",
        "Files: stimulus.hex (16,384 samples of eight lanes), config.hex (CODE, EMPTY, SHIFT,",
        "WINDOW[0..127]), expected.hex (12,288 output words), status.hex (flags after the frame).",
        "",
        f"Range saturation, channels 0 to 7:   {range_flags}",
        f"Doppler saturation, channels 0 to 7: {doppler_flags}",
        f"code_ambiguous: {int(frame.code_ambiguous)}",
        "",
    ]
    return "\n".join(lines)


def build_case(name):
    """Text of every file of one case, by file name."""
    case = CASES[name]
    sample_i, sample_q, clipped = make_samples(case)
    frame = model.run_frame(sample_i, sample_q, case["config"])
    return {
        "stimulus.hex": stimulus_text(name, sample_i, sample_q),
        "config.hex":   config_text(name, case["config"]),
        "expected.hex": expected_text(name, frame),
        "status.hex":   status_text(name, frame),
        "case.txt":     description_text(name, case, frame, clipped),
    }


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="directory of the case folders")
    args = parser.parse_args()

    for name in args.names:
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in build_case(name).items():
            (folder / file_name).write_text(text)
        print(f"wrote {folder}")


if __name__ == "__main__":
    main()
