#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rfe_fft_twiddle_rom.py  Writes the FFT twiddle ROM module
# ---------------------------------------------------------------------------

import math
import os

RULE = "-" * 75
SIZES = (128, 32, 8)


def coefficient(points, index):
    half = points // 2
    quarter = points // 4
    k1 = 1 if index & half else 0
    k2 = 1 if index & quarter else 0
    exponent = (128 // points) * (index % quarter) * (k1 + 2 * k2)
    cosine = math.floor(16384 * math.cos(2 * math.pi * exponent / 128) + 0.5)
    sine = math.floor(16384 * math.sin(2 * math.pi * exponent / 128) + 0.5)
    return exponent, cosine, sine


def literal(value):
    return f"-16'sd{-value}" if value < 0 else f"16'sd{value}"


def table(points):
    bits = points.bit_length() - 1
    lines = [f"    case (index[{bits - 1}:0])"]
    for index in range(points):
        exponent, cosine, sine = coefficient(points, index)
        pair = f"{{{literal(cosine)}, {literal(sine)}}};"
        lines.append(f"      {bits}'d{index:<3}: {{cosine, sine}} = {pair:<26}  // e = {exponent}")
    lines.append("    endcase")
    return lines


def main():
    lines = [
        f"// {RULE}",
        "// rfe_fft_twiddle_rom.sv  Twiddle table, written by rfe_fft_twiddle_rom.py",
        f"// {RULE}",
        "",
        "module rfe_fft_twiddle_rom #(",
        "  parameter int POINTS = 128",
        ") (",
        "  input  logic [6:0]         index,",
        "  output logic signed [15:0] cosine,",
        "  output logic signed [15:0] sine",
        ");",
        "",
    ]
    for number, points in enumerate(SIZES):
        keyword = "if" if number == 0 else "end else if"
        lines.append(f"  {keyword} (POINTS == {points}) begin : g_points_{points}")
        lines.append("    always_comb begin")
        lines += ["  " + line for line in table(points)]
        lines.append("    end")
    lines += [
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rfe_fft_twiddle_rom.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
