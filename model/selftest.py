# Reference model self-test

import argparse
import sys

import numpy as np

from model.bodkin_model import (COEF_V_ADDRESS, CTRL_ADDRESS, Xpic, round_shift, saturate,
                                slice_symbol, working_copy)
from model.make_cases import (Case, centre_start, ctrl_word, dual_link, figures, random_symbols,
                              receive, simulate)


def check(condition, message):
    print("  %-58s %s" % (message, "ok" if condition else "FAILED"))
    return condition


def number_formats():
    print("number formats")
    passed = True
    passed &= check(round_shift(128, 8) == 1 and round_shift(127, 8) == 0, "half up at +0.5")
    passed &= check(round_shift(-128, 8) == 0 and round_shift(-129, 8) == -1, "half up at -0.5")
    passed &= check(saturate(2048, 12) == 2047 and saturate(-2049, 12) == -2048, "12-bit saturation")
    passed &= check(working_copy((32767, -32768)) == (511, -512), "working copy saturates")
    passed &= check(working_copy((16384, -32)) == (256, 0), "working copy of 1.0 and -0.5 LSB")
    for qam in range(5):
        step = 1 << (8 - qam)
        levels = sorted({slice_symbol(y, qam) for y in range(-2048, 2048)})
        expected = list(range(-(512 - step), 512, 2 * step))
        passed &= check(levels == expected, "%d-QAM slicer levels" % 4 ** (qam + 1))
    passed &= check(slice_symbol(-17, 7) == slice_symbol(-17, 4), "qam 7 acts as 1024-QAM")

    # x*w = 2^19 j needs a 21-bit sum of two products
    model = Xpic(10)
    model.apb_write(COEF_V_ADDRESS, 0x80008000)
    model.apb_write(CTRL_ADDRESS, 0x11)
    outputs = model.run_frame([[(-512, -512)] * 2] + [[(0, 0)] * 2] * 3)
    passed &= check(outputs == [(0, 0), (0, 2047)], "x = w = -512-512j gives V Q of +2047")
    return passed


def convergence(taps, frames, mu_shift):
    print("convergence at TAPS = %d, %d symbols, mu_shift %d" % (taps, frames, mu_shift))
    rng = np.random.default_rng(100 + taps)
    link = dual_link(rng)
    case = Case("selftest", "")
    case.symbols = random_symbols(rng, 2 * frames, 1).reshape(2, frames)
    case.qam_by_symbol = [1] * frames
    case.samples = receive(link, case.symbols, 28.0, rng)
    # Put the centre tap on an even sample, where the pulse peaks
    centre = taps // 2 - 1 + (taps // 2) % 2
    case.start(centre_start(slot=centre), ctrl_word(qam=1, mu_shift=mu_shift))
    lines = figures(case, simulate(case, taps), blocks=4)
    for first, last, lag, order, mse, decibel, errors, total in lines:
        print("  frames %5d to %5d: MSE %8.1f (%6.1f dB), %4d symbol errors in %d"
              % (first, last, mse, decibel, errors, total))
    before, after = lines[0], lines[-1]
    passed = check(after[5] < before[5] - 10.0, "MSE drops by more than 10 dB")
    passed &= check(after[6] == 0, "no symbol errors in the last quarter")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Self-test of the Bodkin-XPIC reference model")
    parser.add_argument("--mu-shift", type=int, default=10)
    parser.add_argument("--frames", type=int, default=2400)
    arguments = parser.parse_args()
    passed = number_formats()
    for taps in (10, 12, 14):
        passed &= convergence(taps, arguments.frames, arguments.mu_shift)
    print("SELFTEST %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
