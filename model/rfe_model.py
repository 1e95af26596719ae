# ---------------------------------------------------------------------------
# rfe_model.py  Bit-accurate reference model of Fujieda-RFE
# ---------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

# ---------------------------------------------------------------------------
# Sizes and reset values
# ---------------------------------------------------------------------------

CHIRPS        = 128
SAMPLES       = 128
CHANNELS      = 8
TRANSMITTERS  = 6
BANDS         = 8
BAND_BINS     = 16
ENGINE_W      = 24

RESET_CODE    = 0x2c688
RESET_EMPTY   = 0x3e
RESET_SHIFT   = 0x17
RESET_WINDOW  = 0x8000

ENGINE_LIMIT  = 1 << (ENGINE_W - 1)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Output position T of a block carries frequency bin BIN_OF_POSITION[T]
BIN_OF_POSITION = np.array([bitrev(t, 7) for t in range(128)])

# ---------------------------------------------------------------------------
# Twiddle ROM
# ---------------------------------------------------------------------------

TWIDDLE_COS = np.array([int(np.floor(16384 * np.cos(2 * np.pi * e / 128) + 0.5)) for e in range(128)],
                       dtype=np.int64)
TWIDDLE_SIN = np.array([int(np.floor(16384 * np.sin(2 * np.pi * e / 128) + 0.5)) for e in range(128)],
                       dtype=np.int64)


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

@dataclass
class Config:
    code:   int = RESET_CODE
    empty:  int = RESET_EMPTY
    shift:  int = RESET_SHIFT
    window: tuple = (RESET_WINDOW,) * SAMPLES

    def bands(self):
        return [(self.code >> (3 * t)) & 7 for t in range(TRANSMITTERS)]

    def empty_bands(self):
        return self.empty & 7, (self.empty >> 3) & 7

    def range_shift(self):
        return self.shift & 0xf

    def doppler_shift(self):
        return (self.shift >> 4) & 0xf

    def code_ambiguous(self):
        e1, e2 = self.empty_bands()
        return (e2 - e1) % BANDS == 4


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def sat16(value):
    clipped = np.clip(value, -32768, 32767)
    return clipped, bool(np.any(clipped != value))


def apply_window(re, im, coef):
    re_out, re_sat = sat16((re * coef + (1 << 14)) >> 15)
    im_out, im_sat = sat16((im * coef + (1 << 14)) >> 15)
    return re_out, im_out, re_sat or im_sat


def pass_output(re, im, shift):
    if shift > 0:
        re = (re + (1 << (shift - 1))) >> shift
        im = (im + (1 << (shift - 1))) >> shift
    re_out, re_sat = sat16(re)
    im_out, im_sat = sat16(im)
    return re_out, im_out, re_sat or im_sat


def check_engine_width(*values):
    for value in values:
        if np.any(value >= ENGINE_LIMIT) or np.any(value < -ENGINE_LIMIT):
            raise OverflowError("engine data exceeds 24 bits")


def twiddle(re, im, e):
    c = TWIDDLE_COS[e]
    s = TWIDDLE_SIN[e]
    re_out = (re * c + im * s + (1 << 13)) >> 14
    im_out = (im * c - re * s + (1 << 13)) >> 14
    return re_out, im_out


# ---------------------------------------------------------------------------
# Radix-2^2 transform
# ---------------------------------------------------------------------------

def stage(re, im, n):
    """One radix-2^2 stage on every row of re, im (shape blocks x n), then the rest."""
    if n == 2:
        out_re = np.concatenate([re[:, 0:1] + re[:, 1:2], re[:, 0:1] - re[:, 1:2]], axis=1)
        out_im = np.concatenate([im[:, 0:1] + im[:, 1:2], im[:, 0:1] - im[:, 1:2]], axis=1)
        check_engine_width(out_re, out_im)
        return out_re, out_im

    quarter = n // 4
    x_re = [re[:, m * quarter:(m + 1) * quarter] for m in range(4)]
    x_im = [im[:, m * quarter:(m + 1) * quarter] for m in range(4)]
    index = np.arange(quarter)
    y_re = np.empty_like(re)
    y_im = np.empty_like(im)

    for k1 in range(2):
        sign = 1 - 2 * k1
        a_re = x_re[0] + sign * x_re[2]
        a_im = x_im[0] + sign * x_im[2]
        b_re = x_re[1] + sign * x_re[3]
        b_im = x_im[1] + sign * x_im[3]

        for k2 in range(2):
            # h = a + (-j)^k1 (-1)^k2 b
            if k1 == 0:
                h_re = a_re + (1 - 2 * k2) * b_re
                h_im = a_im + (1 - 2 * k2) * b_im
            else:
                h_re = a_re + (1 - 2 * k2) * b_im
                h_im = a_im - (1 - 2 * k2) * b_re
            check_engine_width(a_re, a_im, b_re, b_im, h_re, h_im)

            e = (128 // n) * index * (k1 + 2 * k2)
            t_re, t_im = twiddle(h_re, h_im, e)
            check_engine_width(t_re, t_im)

            start = n // 2 * k1 + n // 4 * k2
            y_re[:, start:start + quarter] = t_re
            y_im[:, start:start + quarter] = t_im

    blocks = re.shape[0]
    sub_re, sub_im = stage(y_re.reshape(blocks * 4, quarter), y_im.reshape(blocks * 4, quarter), quarter)
    return sub_re.reshape(blocks, n), sub_im.reshape(blocks, n)


def fft128(re, im):
    """Engine transform of each row, output in engine order (position T holds bin bitrev7(T))."""
    re = np.asarray(re, dtype=np.int64).reshape(-1, 128)
    im = np.asarray(im, dtype=np.int64).reshape(-1, 128)
    check_engine_width(re, im)
    return stage(re, im, 128)


def fft128_natural(re, im):
    """Engine transform of each row, reordered to natural bin order."""
    out_re, out_im = fft128(re, im)
    natural_re = np.empty_like(out_re)
    natural_im = np.empty_like(out_im)
    natural_re[:, BIN_OF_POSITION] = out_re
    natural_im[:, BIN_OF_POSITION] = out_im
    return natural_re, natural_im


# ---------------------------------------------------------------------------
# Channel passes
# ---------------------------------------------------------------------------

def range_pass(sample_re, sample_im, config):
    """Samples [channel, chirp, sample] to range bins [channel, chirp, bin], with flags per channel."""
    channels = sample_re.shape[0]
    coef = np.array(config.window, dtype=np.int64)
    flags = np.zeros(channels, dtype=bool)
    out_re = np.empty_like(sample_re)
    out_im = np.empty_like(sample_im)

    for channel in range(channels):
        w_re, w_im, window_sat = apply_window(sample_re[channel], sample_im[channel], coef[np.newaxis, :])
        f_re, f_im = fft128_natural(w_re, w_im)
        out_re[channel], out_im[channel], output_sat = pass_output(f_re, f_im, config.range_shift())
        flags[channel] = window_sat or output_sat

    return out_re, out_im, flags


def doppler_pass(range_re, range_im, config):
    """Range bins [channel, chirp, bin] to Doppler outputs [channel, bin, Doppler bin], with flags."""
    channels = range_re.shape[0]
    chirps = range_re.shape[1]
    coef = np.array(config.window[:chirps], dtype=np.int64)
    flags = np.zeros(channels, dtype=bool)
    out_re = np.empty_like(range_re)
    out_im = np.empty_like(range_im)

    for channel in range(channels):
        # Corner turn: one row per range bin, chirps along the row
        turned_re = range_re[channel].T
        turned_im = range_im[channel].T
        w_re, w_im, window_sat = apply_window(turned_re, turned_im, coef[np.newaxis, :])
        f_re, f_im = fft128_natural(w_re, w_im)
        out_re[channel], out_im[channel], output_sat = pass_output(f_re, f_im, config.doppler_shift())
        flags[channel] = window_sat or output_sat

    return out_re, out_im, flags


def magnitude(re, im):
    return re * re + im * im


# ---------------------------------------------------------------------------
# Band decision
# ---------------------------------------------------------------------------

def band_powers(power_sum):
    """Channel sums [bin, Doppler bin] to band powers [bin, j, q]."""
    return power_sum.reshape(-1, BANDS, BAND_BINS).transpose(0, 2, 1)


def rotation_costs(band_power, e1, e2):
    rotations = np.arange(BANDS)
    return band_power[..., (e1 + rotations) % BANDS] + band_power[..., (e2 + rotations) % BANDS]


def decide(band_power, e1, e2):
    """Rotation of least cost along the last axis, the lowest r on a tie."""
    return np.argmin(rotation_costs(band_power, e1, e2), axis=-1)


# ---------------------------------------------------------------------------
# Frame
# ---------------------------------------------------------------------------

@dataclass
class Frame:
    range_re:       np.ndarray
    range_im:       np.ndarray
    doppler_re:     np.ndarray
    doppler_im:     np.ndarray
    power_sum:      np.ndarray
    rotation:       np.ndarray
    range_sat:      np.ndarray
    doppler_sat:    np.ndarray
    code_ambiguous: bool
    words:          list


def output_order():
    """(range bin, bin position, transmitter) in the order the words leave the block."""
    order = []
    for b in range(128):
        for m in range(BAND_BINS):
            j = bitrev(m, 4)
            for t in range(TRANSMITTERS):
                order.append((b, j, t))
    return order


def run_frame(sample_re, sample_im, config):
    """One frame of samples [channel, chirp, sample] through the whole block."""
    sample_re = np.asarray(sample_re, dtype=np.int64)
    sample_im = np.asarray(sample_im, dtype=np.int64)

    range_re, range_im, range_sat = range_pass(sample_re, sample_im, config)
    doppler_re, doppler_im, doppler_sat = doppler_pass(range_re, range_im, config)

    power_sum = magnitude(doppler_re, doppler_im).sum(axis=0)
    e1, e2 = config.empty_bands()
    rotation = decide(band_powers(power_sum), e1, e2)

    bands = config.bands()
    last = output_order()[-1]
    words = []
    for b, j, t in output_order():
        r = int(rotation[b, j])
        k = BAND_BINS * ((bands[t] + r) % BANDS) + j
        lanes = [(int(doppler_re[c, b, k]), int(doppler_im[c, b, k])) for c in range(sample_re.shape[0])]
        words.append({
            "range":   b,
            "doppler": BAND_BINS * r + j,
            "tx":      t,
            "last":    (b, j, t) == last,
            "lanes":   lanes,
        })

    return Frame(range_re, range_im, doppler_re, doppler_im, power_sum, rotation,
                 range_sat, doppler_sat, config.code_ambiguous(), words)


def status_word(frame):
    """Saturation flags of every channel and code_ambiguous, packed as in status.hex."""
    value = 0
    for channel, (range_flag, doppler_flag) in enumerate(zip(frame.range_sat, frame.doppler_sat)):
        value |= int(range_flag) << (2 * channel)
        value |= int(doppler_flag) << (2 * channel + 1)
    value |= int(frame.code_ambiguous) << 16
    return value
