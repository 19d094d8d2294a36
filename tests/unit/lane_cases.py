#!/usr/bin/env python3
import argparse
import os
import random

PASSES = 40
OFFSET = 24576
LOWEST = -20588
HIGHEST = 36956
DISTANCE = [(9, 7), (11, 5), (12, 4), (13, 3)]


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def clip1(value):
    return min(max(value, 0), 1023)


def blend(p0, p1, kind, invert, dist_index, mask):
    if kind == 0:
        return clip1(round2(p0 + p1, 5))
    if kind == 1:
        w0, w1 = DISTANCE[dist_index][invert], DISTANCE[dist_index][1 - invert]
        return clip1(round2(w0 * p0 + w1 * p1, 8))
    if kind == 2:
        m = mask
    else:
        m = min(64, 38 + round2(abs(p0 - p1), 6) // 16)
    if invert:
        m = 64 - m
    return clip1(round2(m * p0 + (64 - m) * p1, 10))


def hadamard(values):
    a, b, c, d = values
    return [a + b + c + d, a - b + c - d, a + b - c - d, a - b - c + d]


def satd4x4(block):
    rows = [hadamard(row) for row in block]
    columns = [hadamard([rows[y][x] for y in range(4)]) for x in range(4)]
    return sum(abs(v) for column in columns for v in column)


def pass_cost(context, pairs):
    kind, invert, dist_index, mask_select, forced, rate, lam = context
    residual = [[0] * 16 for _ in range(16)]
    for index, pair in enumerate(pairs):
        strip, row, half = index // 32, (index // 2) % 16, index % 2
        for k in range(2):
            p0 = pair["pred0"][k] - OFFSET
            p1 = pair["pred1"][k] - OFFSET
            mask = pair["mask1" if mask_select else "mask0"][k]
            value = blend(p0, p1, kind, invert, dist_index, mask)
            residual[row][4 * strip + 2 * half + k] = pair["source"][k] - value
    satd = 0
    for y in range(0, 16, 4):
        for x in range(0, 16, 4):
            satd += satd4x4([residual[y + i][x:x + 4] for i in range(4)])
    if forced:
        return 0xFFFFFFFF
    return min(256 * satd + lam * rate, 0xFFFFFFFF)


def random_pairs(rng, style):
    pairs = []
    for _ in range(128):
        pair = {}
        if style == "steps":
            # Differences at the edges of the difference weight's steps.
            pair["pred1"] = [rng.randrange(-4000, 4000) + OFFSET for _ in range(2)]
            pair["pred0"] = []
            for k in range(2):
                step = rng.randrange(-56, 57) * 1024 + rng.choice((-33, -32, -31, 30, 31, 32, 33))
                pair["pred0"].append(min(max(pair["pred1"][k] + step, LOWEST + OFFSET), HIGHEST + OFFSET))
        for name in ("pred0", "pred1"):
            if style == "steps":
                break
            if style == "extreme":
                values = [rng.choice((LOWEST, HIGHEST)) for _ in range(2)]
            elif style == "near":
                base = rng.randrange(0, 1024 * 16)
                values = [base + rng.randrange(-300, 300) for _ in range(2)]
            else:
                values = [rng.randrange(LOWEST, HIGHEST + 1) for _ in range(2)]
            pair[name] = [v + OFFSET for v in values]
        if style == "extreme":
            pair["source"] = [rng.choice((0, 1023)) for _ in range(2)]
        else:
            pair["source"] = [rng.randrange(1024) for _ in range(2)]
        for name in ("mask0", "mask1"):
            pair[name] = [rng.choice((0, 64, rng.randrange(65))) for _ in range(2)]
        pairs.append(pair)
    return pairs


def build(seed):
    rng = random.Random(seed)
    contexts = []
    passes = []
    for index in range(PASSES):
        kind = index % 4
        invert = (index // 4) % 2
        context = [kind, invert, rng.randrange(4), rng.randrange(2), 0,
                   rng.randrange(1 << 16), rng.randrange(1 << 16)]
        if index % 7 == 6:
            context[4] = 1
        if index % 5 == 0:
            context[5] = context[6] = 0
        if index % 11 == 3:
            context[5] = context[6] = 0xFFFF
        style = ("random", "extreme", "near", "steps")[(index // 4) % 4] if kind == 3 else ("random", "extreme", "near")[index % 3]
        contexts.append(context)
        passes.append(random_pairs(rng, style))
    return contexts, passes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected cost, to see the bench fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    contexts, passes = build(args.seed)
    costs = [pass_cost(c, p) for c, p in zip(contexts, passes)]
    assert 0xFFFFFFFF in [c for c, x in zip(costs, contexts) if not x[4]], "no saturated cost"
    if args.corrupt:
        index = next(i for i in range(PASSES // 2, PASSES)
                     if not contexts[i][4] and costs[i] != 0xFFFFFFFF)
        costs[index] ^= 1 << 8

    with open(os.path.join(args.out, "pairs.hex"), "w") as handle:
        for pairs in passes:
            for pair in pairs:
                value = 0
                for field, width in (("pred0", 16), ("pred1", 16), ("source", 10),
                                     ("mask0", 8), ("mask1", 8)):
                    for k in range(2):
                        value = (value << width) | pair[field][k]
                handle.write(f"{value:029x}\n")
    with open(os.path.join(args.out, "context.hex"), "w") as handle:
        for kind, invert, dist_index, mask_select, forced, rate, lam in contexts:
            value = (kind << 37) | (invert << 36) | (dist_index << 34) | (mask_select << 33)
            value |= (forced << 32) | (rate << 16) | lam
            handle.write(f"{value:010x}\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        for context, cost in zip(contexts, costs):
            handle.write(f"{(context[4] << 32) | cost:09x}\n")


if __name__ == "__main__":
    main()
