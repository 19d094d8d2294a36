#!/usr/bin/env python3
import argparse
import os
import random

PASSES = 52
OFFSET = 24576

REGULAR = [
    [0, 0, 0, 128, 0, 0, 0, 0], [0, 2, -6, 126, 8, -2, 0, 0],
    [0, 2, -10, 122, 18, -4, 0, 0], [0, 2, -12, 116, 28, -8, 2, 0],
    [0, 2, -14, 110, 38, -10, 2, 0], [0, 2, -14, 102, 48, -12, 2, 0],
    [0, 2, -16, 94, 58, -12, 2, 0], [0, 2, -14, 84, 66, -12, 2, 0],
    [0, 2, -14, 76, 76, -14, 2, 0], [0, 2, -12, 66, 84, -14, 2, 0],
    [0, 2, -12, 58, 94, -16, 2, 0], [0, 2, -12, 48, 102, -14, 2, 0],
    [0, 2, -10, 38, 110, -14, 2, 0], [0, 2, -8, 28, 116, -12, 2, 0],
    [0, 0, -4, 18, 122, -10, 2, 0], [0, 0, -2, 8, 126, -6, 2, 0],
]
SMOOTH = [
    [0, 0, 0, 128, 0, 0, 0, 0], [0, 2, 28, 62, 34, 2, 0, 0],
    [0, 0, 26, 62, 36, 4, 0, 0], [0, 0, 22, 62, 40, 4, 0, 0],
    [0, 0, 20, 60, 42, 6, 0, 0], [0, 0, 18, 58, 44, 8, 0, 0],
    [0, 0, 16, 56, 46, 10, 0, 0], [0, -2, 16, 54, 48, 12, 0, 0],
    [0, -2, 14, 52, 52, 14, -2, 0], [0, 0, 12, 48, 54, 16, -2, 0],
    [0, 0, 10, 46, 56, 16, 0, 0], [0, 0, 8, 44, 58, 18, 0, 0],
    [0, 0, 6, 42, 60, 20, 0, 0], [0, 0, 4, 40, 62, 22, 0, 0],
    [0, 0, 4, 36, 62, 26, 0, 0], [0, 0, 2, 34, 62, 28, 2, 0],
]
SHARP = [
    [0, 0, 0, 128, 0, 0, 0, 0], [-2, 2, -6, 126, 8, -2, 2, 0],
    [-2, 6, -12, 124, 16, -6, 4, -2], [-2, 8, -18, 120, 26, -10, 6, -2],
    [-4, 10, -22, 116, 38, -14, 6, -2], [-4, 10, -22, 108, 48, -18, 8, -2],
    [-4, 10, -24, 100, 60, -20, 8, -2], [-4, 10, -24, 90, 70, -22, 10, -2],
    [-4, 12, -24, 80, 80, -24, 12, -4], [-2, 10, -22, 70, 90, -24, 10, -4],
    [-2, 8, -20, 60, 100, -24, 10, -4], [-2, 8, -18, 48, 108, -22, 10, -4],
    [-2, 6, -14, 38, 116, -22, 10, -4], [-2, 6, -10, 26, 120, -18, 8, -2],
    [-2, 4, -6, 16, 124, -12, 6, -2], [0, 2, -2, 8, 126, -6, 2, -2],
]


def taps(code, phase):
    return {1: SMOOTH, 2: SHARP}.get(code, REGULAR)[phase]


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def predict(window, filter_x, filter_y, phase_x, phase_y):
    horizontal = taps(filter_x, phase_x)
    vertical = taps(filter_y, phase_y)
    inter = [[round2(sum(horizontal[t] * window[r][x + t] for t in range(8)), 3)
              for x in range(16)] for r in range(23)]
    pred = [[round2(sum(vertical[t] * inter[y + t][x] for t in range(8)), 7)
             for x in range(16)] for y in range(16)]
    return inter, pred


def extreme_window(largest):
    # Samples of 1023 where the horizontal and vertical tap signs agree (or
    # differ) give the largest (or smallest) output at rows and columns 0 and 8.
    signs = [t > 0 for t in SHARP[8]]
    return [[1023 if (signs[r % 8] == signs[c % 8]) == largest else 0 for c in range(23)]
            for r in range(23)]


def random_window(rng):
    style = rng.randrange(3)
    if style == 0:
        return [[rng.randrange(1024) for _ in range(23)] for _ in range(23)]
    if style == 1:
        return [[rng.choice((0, 1023)) for _ in range(23)] for _ in range(23)]
    base = rng.randrange(1024)
    return [[min(1023, max(0, base + rng.randrange(-40, 41))) for _ in range(23)]
            for _ in range(23)]


def build(seed):
    rng = random.Random(seed)
    settings = [(2, 2, 8, 8), (2, 2, 8, 8)]
    windows = [extreme_window(True), extreme_window(False)]
    horizontal = [(f, p) for f in range(3) for p in range(16)]
    vertical = list(horizontal)
    rng.shuffle(vertical)
    for (filter_x, phase_x), (filter_y, phase_y) in zip(horizontal, vertical):
        settings.append((filter_x, filter_y, phase_x, phase_y))
    settings.append((3, 3, rng.randrange(16), rng.randrange(16)))
    settings.append((3, 1, rng.randrange(16), rng.randrange(16)))
    while len(windows) < len(settings):
        windows.append(random_window(rng))
    assert len(settings) == PASSES
    return settings, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected sample, to see the bench fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    settings, windows = build(args.seed)
    inter_values = []
    expected = []
    for (filter_x, filter_y, phase_x, phase_y), window in zip(settings, windows):
        inter, pred = predict(window, filter_x, filter_y, phase_x, phase_y)
        inter_values += [v for row in inter for v in row]
        for strip in range(4):
            for row in range(16):
                for half in range(2):
                    column = 4 * strip + 2 * half
                    first = int(strip == 0 and row == 0 and half == 0)
                    last = int(strip == 3 and row == 15 and half == 1)
                    word = (first << 40) | (last << 39) | (strip << 37) | (row << 33) | (half << 32)
                    word |= (pred[row][column] + OFFSET) << 16
                    word |= pred[row][column + 1] + OFFSET
                    expected.append(word)

    # The directed passes must reach both ends of the specification's ranges.
    _, top = predict(windows[0], 2, 2, 8, 8)
    _, bottom = predict(windows[1], 2, 2, 8, 8)
    assert top[0][0] == 36956 and bottom[0][0] == -20588
    assert max(inter_values) == 23529 and min(inter_values) == -7161

    if args.corrupt:
        expected[len(expected) // 2] ^= 1

    with open(os.path.join(args.out, "window.hex"), "w") as handle:
        for window in windows:
            for row in window:
                padded = row + [0]
                for word in range(4):
                    value = 0
                    for index in range(6):
                        value |= padded[6 * word + index] << (10 * index)
                    handle.write(f"{value:016x}\n")
    with open(os.path.join(args.out, "pass.hex"), "w") as handle:
        for filter_x, filter_y, phase_x, phase_y in settings:
            handle.write(f"{(filter_x << 10) | (filter_y << 8) | (phase_x << 4) | phase_y:03x}\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        for word in expected:
            handle.write(f"{word:011x}\n")


if __name__ == "__main__":
    main()
